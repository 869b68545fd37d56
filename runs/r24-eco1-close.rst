R24: Functional ECO 1, the close stage
======================================

R24 adds a stage between the hold stage and finish, ``eco/patch_close.tcl``,
for what R23's third chain left: setup -2.3 ps and 15 slew violations at
SS. It is a development run on the same working checkout and start database
as R22 and R23, not the release run.

Inputs
------

The close stage read R23's third chain's hold-stage database. That stage
(8457a77's scripts, 14 threads) had written its routed database
``9_hold_routed.odb`` and its reports when its run was stopped, but not yet
``9_hold.odb``, which the stage writes from the same block after it reads
the start database's records back (no change to the block). The close stage
ran on a copy of ``9_hold_routed.odb`` in a folder of its own, on 7 threads,
because a clean clone built release 1.0's levels on 8 threads beside it.
Finish (``eco/patch_finish.tcl``) and the GDS write ran the same way, and
their outputs were copied to ``build/scu_eco1`` for the sign-off read.

What the hold stage left
------------------------

On the extracted database (the stage's own report):

.. code-block:: text

   patch_close: before, setup -2.3 ps, hold 5.0 ps, 15 and 0 electrical violations at slow and fast

- Setup: ``pair_valid`` into ``u_pair_in.spare_out_row[7]``. The path runs
  through three hold buffers that the repair stage put on ``input692``'s net
  (``eco1_repair_83``, ``_84``, ``_93``) and then through ``_39576_``
  (AND2x6, 49 loads) and ``place9302`` (54 loads).
- Slew, limit 320 ps at SS:

  - ``eco1_n399``, driven by ``u_cfg.g_counter[2].count[5]`` QN (SDFHx1):
    20.3 fF of wire to five loads between x = 57 and 95 um, up to 372.9 ps;
  - ``eco1_n39``, driven by ``u_cfg.g_counter[0].count[12]`` QN: 18.2 fF,
    up to 337.0 ps;
  - ``net11852`` of the ``scan_en`` tree (``place11853``, BUFx10 RVT, 70
    loads): ``place11852/A`` 322.2 ps and two output tag ``SE`` pins at 321.2
    and 320.9 ps, just over release 1.0's 319.5 ps after the tree was routed
    again.

A trial on a copy of the same database, with its extracted parasitics read
at both corners, ran release 1.0's ``swap_faster_drivers`` (drivers of the
violators one flavor faster). It cleared all 15, but two of its five swaps
took the counter flops to LVT, which the flow's rule (flops RVT only) bars.
``repair_design``, run after it in the same trial, warned ``EST-0027: no
estimated parasitics. Using wire load models``, found 5 slew violations that
the extracted timing did not have and buffered 4 nets. The repair stage
calls ``repair_design`` the same way, which may be why its route left 27
violations of the 109 it started from.

What the stage does
-------------------

1. Each violating net whose driver may not change flavor (a flop, a clock
   cell) or is SLVT already gets a ``BUFx4f_ASAP7_75t_R`` beside its driver
   (``insert_buffer``, renamed ``eco1_close_N``). The buffers are legalised
   with every other cell locked and routed as in the hold stage, with the
   hold stage's database as the reference.
2. The drivers of the remaining violators move one flavor faster.
3. The cells of setup paths under the target move one flavor faster where
   the worst hold slack through their pin on the path is above 15 ps (the
   hold margin of 5 ps plus 10 ps).
4. Any swapped cell on a hold path under 5 ps is swapped back.

The stage prints what remains and does not stop on it.

Result
------

.. code-block:: text

   patch_close: 2 violating nets whose driver cannot be swapped get a buffer
   patch: 2 cells legalised, 74 fill and decap cells removed within 1 um of them
   patch: route attempt 1, 546 nets routed again, 544 of them had wires; ...
   patch: 0 routing violations
   patch_close: after the buffers, setup -2.2 ps, hold 5.1 ps, 3 and 0 electrical violations at slow and fast
   patch_close: 1 drivers and 8 cells of setup paths swapped to faster flavors, 0 swapped back for hold
   patch_close: setup -2.3 -> 0.4 ps, hold 5.0 -> 5.1 ps, electrical violations 15 -> 0 at slow, 0 -> 0 at fast
   patch_close: every net of two or more pins has wires

The detailed route took 21 min 24 s on 7 threads (iteration 0 started at
7,528 faults). Finish reported setup +0.4 ps and hold +5.1 ps, 63,379
standard cells and 9,983 um2.

Sign-off read (not recorded)
----------------------------

``signoff run signoff/scu_eco1.toml -j 7 --out build/signoff_dev/close1``,
932 s:

.. code-block:: text

   SIGNOFF FAIL scu_eco1 (not signed off): 29 passed; failed: record; not applicable: antenna, rebuilt, levels, faults
   ERROR record       0 of 1 items passed, 0 s
           error run: runs/signoff.csv has no row for scu_eco1: run once with --record, and commit it
   figures: ... cell_area_um2=9982.8 wire_length_um=4.8011e+05 power_mw=82.603 period_ns=1 setup_slack_ns=0.000352 hold_slack_ns=0.007037 ...

Every check but ``record`` passes: ``slack`` (39 of 39; setup +0.35 ps,
hold +7.0 ps), ``electrical`` (13 of 13), ``lvs``, ``routing``,
``parasitics``, ``clocks`` (16 of 16), ``frozen`` (11 of 11), ``equiv``,
``rtl``, ``drc``, ``gatesim``, ``bench``, ``coverage``, ``mutants``,
``power``, ``ir`` and the rest. ``record`` errs because the run had no
``--record``: the record belongs to the release run.

Own checks on the same database, by their scripts directly:

.. code-block:: text

   scan_shift: 17 passed, 0 failed
   lockstep: PASS
   measure: 10 passed, 0 failed
   logic  added 1137, removed 116, resized 0, flavor changed 171, moved 0
   final  logic cell leakage at SS 371.4 uW; 63379 cells, SLVT 2.5%, LVT 5.9%, RVT 91.6%

After the read (9d50c0a)
------------------------

Setup passed by 0.35 ps at sign-off. The route of the release run (14
threads) will not be this one, so the stage's setup target was raised from
0 to 5 ps before the commit: paths under +5 ps get the guarded swaps. That
change has not run as a stage. A trial of its swaps alone on the close
stage's routed database (the driver swap, then paths under +5 ps with the
same guard) swapped 166 cells and read setup +5.1 ps, hold +5.1 ps and no
electrical violation at either corner, with nothing swapped back; the
release run is its first run as a stage.

The whole chain on 14 threads (3c9de0c)
---------------------------------------

A 7-thread run of the close stage with the 5 ps target was stopped in its
route, because a release build's detailed route beside it had been killed
by the kernel for lack of memory (`Releases <releases.rst>`_, Release 1.2,
How it closed). The whole ECO chain then ran as the release run will run it,
``make build/scu_eco1/final.gds build/scu_eco1/final.v`` on 14 threads in
the working checkout at 3c9de0c, alone on the machine, from the patch stage
(the patch's common procedures had changed) on the same start database:

.. list-table::
   :header-rows: 1

   * - stage
     - wall time (s)
     - the stage's report
   * - patch
     - 75
     - 888 cells created, 116 removed
   * - clock and scan
     - 25
     - 4 clock gates, 144 flops, 20 clock buffers
   * - route
     - 1,050
     - 0 routing violations
   * - repair
     - 1,803
     - setup -59.4 -> -2.2 ps, hold -7.9 -> 4.5 ps, electrical 109 -> 27 at slow, 76 -> 0 at fast
   * - hold
     - 1,109
     - setup -2.2 -> -2.3 ps, hold 4.5 -> 5.0 ps
   * - close
     - 1,127
     - setup -2.3 -> 5.1 ps, hold 5.0 -> 5.1 ps, electrical 15 -> 0 at slow, 0 -> 0 at fast
   * - finish
     - 137
     - setup +5.1 ps, hold +5.1 ps, 63,379 standard cells, 9,983 um2

The repair and hold stages repeated the third chain's figures exactly (the
swap procedures moved to ``eco/patch_swap.tcl`` without a change of
behaviour). The close stage buffered the same two nets and swapped 1 driver
and 166 cells of setup paths, with none swapped back; its detailed route
took 12 min 4 s (peak 26.7 GB).

Sign-off read (not recorded), ``signoff run signoff/scu_eco1.toml -j 14
--out build/signoff_dev/chain4``, 540 s:

.. code-block:: text

   SIGNOFF FAIL scu_eco1 (not signed off): 29 passed; failed: record; not applicable: antenna, rebuilt, levels, faults
   figures: ... cell_area_um2=9982.8 wire_length_um=4.8011e+05 power_mw=82.607 period_ns=1 setup_slack_ns=0.005101 hold_slack_ns=0.007037 ...

- ``slack``: setup +5.1 ps at SS
  (``u_mac_array.g_band[2].g_column[1].u_column/product_q[3]`` to
  ``sum[18]``), hold +7.0 ps.
- ``electrical``: worst slew 316.6 ps at SS, on the ``SI`` pin of
  ``u_mac_array.g_band[0].g_column[0].u_column/product_q[21]``; the tags'
  ``SE`` branch (``place11852/A``) reads 304.2 ps at FF.
- ``frozen``: 0 changes of ports, placement, clock tree, pins, pin order,
  outline, V7, M8, V8 and M9, and no name of ``except`` left unmatched.
- ``clocks``: clock slew 48.6 ps at the counter flops (limit 60); port
  skew within 17.4 ps at SS.
- Coverage 100% of lines, 99.4% of branches; mutants 96.7% and 90%.
- IR drop 1.75% VDD, 1.85% VSS; power 82.61 mW on the workload at TT.
- ``record`` errs because the run had no ``--record``.

ECO figures (``eco/patch_close.tcl``'s reports):

.. code-block:: text

   logic  added 1137, removed 116, resized 0, flavor changed 329, moved 0
   final  logic cell leakage at SS 379.6 uW; 63379 cells, SLVT 2.6%, LVT 5.9%, RVT 91.5%   (start 357.8 uW)

The target of 5 ps cost 8.2 uW of leakage at SS against the target of 0
(371.4 uW in the 7-thread read above).

Own checks on the same database, ``make eco1-checks`` (exit 0):

.. code-block:: text

   four_state: PASS
   hit_latency: maximum 11 cycles, limit 12
   scan_shift: 17 passed, 0 failed          (16 chains of 727 or 728 flops on clk, 100 on ring_clk)
   lockstep: PASS
   measure: 10 passed, 0 failed             (SLVT 2.6%, RVT 91.5%, LVT 5.9% of 63,379 cells; utilization 55.9%)

Hand-off views of the same database, ``make handoff handoff-check`` with
``HANDOFF_REFERENCE_LEF`` from ``scu_vt`` (release 1.0's pins), exit 0:

.. code-block:: text

   handoff-check: PASS 888 of 888 reference pins compared on direction, use, layer and rectangle
   handoff-check: 58 passed, 0 failed
   handoff-check: self-test passed

The release bars on the 1 GHz levels, a preview
-----------------------------------------------

The release bars had never run on ``scu`` and ``scu_vt``. On the working
checkout's databases of both levels (release 1.0's scripts, rebuilt in
R22), ``signoff run signoff/scu.toml --release`` and the same for
``scu_vt`` (``-j 8``, folders of their own):

.. code-block:: text

   SIGNOFF FAIL scu (not signed off): 27 passed; failed: drc, lvs; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF FAIL scu_vt (not signed off): 28 passed; failed: drc, lvs; not applicable: antenna, rebuilt, levels, faults

``drc`` and ``lvs`` erred only because those checkouts' GDS files had not
been written (``files.gds: there is no file build/scu/final.gds``). With
the GDS written by ``flow/gds.py``, ``--only drc,lvs`` (a release run may
not take ``--only``) passed on both: ``lvs`` 7 of 7, ``drc`` 3 of 3.
``record`` passed on both against R14's rows. These are previews, not
verdicts: the release run makes the verdicts.

Memory of the sign-off step
---------------------------

The release target ran its levels' sign-off side by side, on 5 cores each.
Three plain runs that way on the working checkout's databases (started 60 s
apart, as the target did) took 1,508 s. All three verdicts were as before:
``SIGNOFF PASS scu: 29 passed``, ``SIGNOFF PASS scu_vt: 30 passed``, and
``scu_eco1`` 29 passed with only ``record`` failing. Memory in use, sampled
every 10 s, peaked at 45.5 GB of the machine's 47 GB, about 5 minutes in.
One ``scu_vt`` run alone on 14 cores took 597 s and peaked at 26.9 GB. The
target now runs the levels one after another on 14 cores
(``SIGNOFF_LEVEL_JOBS``): about 10 minutes a level and pass, against 25
minutes a pass side by side.

The release target's prerequisites
----------------------------------

``make signoff`` could not have started: ``eco/eco1.mk`` was included after
``flow/backend.mk``, so the target's prerequisites ``$(ECO1_BUILD)/final.gds``
and ``final.v``, which make expands as it reads the rule, read
``/final.gds`` (``make: *** No rule to make target '/final.gds', needed by
'signoff'``, also at ee5b10c before this change). The Makefile now includes
``eco/eco1.mk`` first; ``make -p`` lists the prerequisites with
``build/scu_eco1``.

A ``make -n signoff RECORD=1 RELEASE=1`` meant as a dry run of the changed
target ran its recipe for real, because make runs a recipe line that calls
``$(MAKE)`` even under ``-n``. It signed the working checkout's three levels
off with ``--record``, one after another on 14 cores, before it was
stopped in the ``--release`` pass of ``scu``:

.. code-block:: text

   SIGNOFF PASS scu: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record      (508 s)
   SIGNOFF PASS scu_vt: 29 passed; not applicable: antenna, rebuilt, levels, faults, record            (550 s)
   SIGNOFF PASS scu_eco1: 29 passed; not applicable: antenna, rebuilt, levels, faults, record          (686 s)

The rows that it wrote to ``runs/signoff.csv`` were discarded: they are of
development databases, not of the release run. ``make -n`` is no dry run
of this target.

