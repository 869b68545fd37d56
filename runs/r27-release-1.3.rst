R27: release 1.3, the 8533 grade with its hold buffer recovery
==============================================================

R27 builds and signs off the 8533 grade's three levels ``scu_8533``,
``scu_8533_vt`` and ``scu_8533_rec`` from a fresh clone of 19eeb15 in
``/var/cache/scu-release-1.3``, in the two makes that ``releases.rst``
declared before the start, because the whole takes about seven hours and a
session holds eight at most:

1. ``make grade-tree && make -C build/8533 build/scu/final.gds
   build/scu/final.v build/scu_vt/final.gds build/scu_vt/final.v
   build/scu_rec/final.gds build/scu_rec/final.v``, the goals that
   ``signoff-8533`` makes first, started at 23:11:44 UTC on 2026-12-26. The
   command line appended make's exit status to the log.
2. ``make signoff-8533 RECORD=1 RELEASE=1`` in the same clone, started by a
   script that waited for the first make's ``exit 0``.

Neither make was restarted. The base levels ran on the flow's pinned 8
threads and the recovery chain on its pinned 14. CI (``.ci/run`` at 19eeb15,
4 threads, 4 sign-off jobs, empty HOME) ran beside the first make's first
hour and passed in 1,155 s; the hand-off views of R26's database were built
beside it on 3 threads (``r26-hold-recovery-dev.rst``).

First make
----------

The first make ended at 04:33:15 UTC on 2026-12-27, 19,291 s (5 h 22 min)
after its start, and its log's last lines are ``exit 0`` and the time. Stage
times are from the make's ``times.txt`` files; the GDS writes, which print
no time, from the files' dates.

.. list-table::
   :header-rows: 1

   * - stage
     - wall time (s)
   * - synthesis, floorplan, power grid
     - 42, 18, 16
   * - global placement, placement
     - 196, 960
   * - scan, clock tree, global route
     - 82, 628, 563
   * - detailed route (8 threads)
     - 7,593
   * - closure ECO, finish, GDS of ``scu_8533``
     - 352, 161, about 150
   * - Vt recovery ECO (3 threads), GDS of ``scu_8533_vt``
     - 1,117, about 225
   * - hold buffer removal (14 threads)
     - 1,044
   * - route of the joined nets, with three fault passes
     - 4,210
   * - repair, hold, close, finish
     - 353, 1,370, 333, 173
   * - GDS of ``scu_8533_rec``
     - about 160

The recovery chain is R26's to the byte: ``1_remove.odb``, the removal
report, ``3_route.odb``, ``9_hold.odb``, ``9_close.odb``, ``final.odb``,
``final.v``, ``final.def`` and the cell change report equal R26's by
``md5sum``, and ``final.gds`` differs from R26's in 267 structure time stamps
and no other record. As in R26, the route of 7,455 nets ended with 53 faults,
its three passes over the faults' 39 nets each left them, and the hold
stage's route of 727 nets cleared them. The route stage took 4,210 s against
R26's 3,474 s, and the hold stage 1,370 s against 1,070 s, for the same
result.

Release 1.1 builds as released
------------------------------

Every database, netlist and DEF that the first make wrote for ``scu_8533``
and ``scu_8533_vt`` is byte for byte R19's (release 1.1, 3e01e50):
``1_synth.v``, the floorplan, placement, scan, tree, global route and route
databases, ``final.odb``, ``final.v`` and ``final.def`` of both levels, by
``md5sum`` against R19's build folder. The two GDS files differ from R19's
only in the time stamps of their library and structure records: read record
by record, 10,401,109 and 10,414,739 records, of which 247 and 267 time
stamps differ and no other record. ``scu_8533_vt``'s ``final.spef`` differs
in its ``*DATE`` line alone.

Releases 1.0 and 1.2
--------------------

These were read from the repository, not built. From 51fe5d3 (release 1.2)
to 19eeb15, the only changed file that a build stage of release 1.0 or 1.2
reads is ``eco/patch_repair.tcl``: it takes its setup target from
``ECO_SETUP_MARGIN_PS`` where that is set, and ``eco/eco1.mk`` does not set
it, so Functional ECO 1's repair stage runs the same commands; its input hash
has changed, so ``make signoff`` runs that ECO again from its repair stage.
The top ``Makefile`` includes ``eco/rec.mk``, whose variables are all named
``REC_*``, and runs the parasitics merge's tests in ``make ci``;
``flow/backend.mk`` lost a variable that only the grade's old target read;
``tests/measure/measure.tcl`` gained a leakage line and keeps its verdicts.
No build stage of release 1.0's two levels reads a changed file.

Second make
-----------

``make signoff-8533 RECORD=1 RELEASE=1`` started at 04:33:19 UTC in the same
clone, found the three levels' databases, netlists and GDS up to date by
their inputs' content, and built release 1.0's pins through global placement
beside the sign-off passes. It ended at 06:46:31 UTC with ``exit 0``, the status that its command
line appended to the log, 7,992 s after its start.

.. list-table::
   :header-rows: 1

   * - step
     - wall time (s)
   * - sign-off, ``--record``: ``scu_8533``, ``scu_8533_vt``, ``scu_8533_rec`` (14 jobs, one at a time)
     - 737, 713, 658
   * - sign-off, ``--release``: the same
     - 684, 778, 717 (all six passes: 4,287)
   * - own checks of the three levels, hand-off views and their check
     - about 3,700
   * - both makes, start of the first to the end of the second
     - 27,287 (7 h 35 min), of which 4 s between the makes

Verdicts
--------

Printed by the second make, in this order (the last line of each sign-off
log):

.. code-block:: text

   SIGNOFF PASS scu_8533: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS scu_8533_vt: 28 passed; not applicable: lock, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS scu_8533_rec: 28 passed; not applicable: lock, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS scu_8533: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS scu_8533_vt: 29 passed; not applicable: lock, antenna, rebuilt, levels, faults
   SIGNOFF PASS scu_8533_rec: 29 passed; not applicable: lock, antenna, rebuilt, levels, faults

The first three are the ``--record`` pass, which wrote the 15 recorded
figures of ``scu_8533_rec`` to ``runs/signoff.csv`` and left the rows of
``scu_8533`` and ``scu_8533_vt`` as R19 wrote them. The last three are the
``--release`` pass, in which ``record`` compares each level's figures with
those rows. ``lock`` is not applicable in a clone that stands alone.
``frozen`` passed on ``scu_8533_rec``: ports, pins, pin order, outline, the
placement of every kept cell and the clock tree as released, the removed
buffers and the repairs' cells under ``except``, and V7, M8, V8 and M9
unchanged. These are the grade's first release verdicts printed by its own
make; R19's came from sign-off passes after it.

Figures
-------

From the ``--release`` pass of ``scu_8533_rec`` (``signoff``) or the named
script. Every figure of the report equals R26's development report, the RTL
simulation's run time aside.

.. list-table::
   :header-rows: 1

   * - figure
     - ``scu_8533_vt`` (R19, release 1.1)
     - ``scu_8533_rec`` (R27)
   * - setup, func, SS
     - +5.2 ps
     - +5.2 ps
   * - hold, FF, func and shift
     - +15.0 ps
     - +5.1 ps
   * - setup, shift, SS
     - +6.29 ns
     - +6.33 ns
   * - worst slew (SS)
     - 310.1 ps
     - 313.6 ps, ``u_sched.g_entry[18].set[0]`` ``SE``
   * - cells placed, cell area
     - 69,687, 10,420 um2
     - 61,636, 9,833 um2 (1 GHz ``scu_vt``: 62,358, 9,846 um2)
   * - cells added, removed, resized, moved
     - none added or moved
     - 8, 8,059, 1, 0
   * - nets routed again
     -
     - 16,297
   * - power on the workload, TT
     - 88.24 mW
     - 87.75 mW
   * - clock skew at SS, clock slew at typical, port registers from mean arrival
     - 68 ps, 36.8 ps, 29.9 ps
     - 66.7 ps, 36.4 ps, 29.0 ps
   * - static IR drop, worst rail
     - 1.98%
     - 1.98%
   * - routing, DRC, LVS
     - clean
     - clean
   * - logic leakage at SS, func mode (``tests/measure``)
     - 420.9 uW
     - 413.1 uW
   * - SLVT, LVT, RVT (``tests/measure``)
     - 2.2%, 6.6%, 91.2%
     - 2.5%, 7.4%, 90.1%
   * - placed utilization (``tests/measure``)
     - 56.3%
     - 56.3%

``tests/measure`` reads the placed utilization of ``scu_8533_rec`` from the
grade's own placed database, ``build/8533/build/scu/5_place.odb``
(``make rec-measure`` depends on it), since the recovery moves no cell and
has no placement stage of its own.

Own checks and views
--------------------

Printed by the second make after the sign-off passes:

- ``scu_8533`` (``backend-checks``): four-state, scan shift through all 17
  chains, lockstep, ``tests/measure`` 10 passed (utilization 56.3%, SLVT
  6.3%, logic leakage at SS 685.2 uW), as in R19.
- ``scu_8533_vt`` (``vt-checks``): the same checks pass, SLVT 2.2%, logic
  leakage at SS 420.9 uW.
- ``scu_8533_rec`` (``rec-checks``): four-state pass; hit latency 11 cycles
  on all 24 warm hits (limit 12); scan shift through all 17 chains (16 of
  718 or 719 flops, one of 100), 0 wrong bits; lockstep of the RTL against
  the recovery netlist, four seeds, pass; ``tests/measure`` 10 passed, SLVT
  2.5%, RVT 90.1% (LVT 7.4%), port registers within 24.3 ps of the mean at
  SS, logic leakage at SS in func mode 413.1 uW over 61,636 logic cells;
  then the hold buffer survey of both databases, which counted 10,475
  before, 8,059 removed and 2,416 in the final database.

The views of ``scu_8533_rec`` (GDS, abstract LEF, netlists, SPEF and
Liberty at SS and FF, the SDC of each mode) were built from
``build/scu_rec`` into ``build/8533/build/handoff`` and checked against
release 1.0's pins, which this make built through global placement:
``tests/handoff`` gave 58 passed and 0 failed, 888 of 888 reference pins
equal, port hold at FF 9.3 ps at ``m_axi_rdata[182]``, 10.5 ps at
``pair_data[3]`` and 30.3 ps at ``ring_in_data[14]``, and the model within
0.00 ps of flat timing at both corners. Its self-test passed (a moved and a
missing pin each fail it).

Releases 1.0 and 1.2
--------------------

These were read from the repository, not built. From 51fe5d3 (release 1.2)
to 19eeb15, the only changed file that a build stage of release 1.0 or 1.2
reads is ``eco/patch_repair.tcl``: it takes its setup target from
``ECO_SETUP_MARGIN_PS`` where that is set, and ``eco/eco1.mk`` does not set
it, so Functional ECO 1's repair stage runs the same commands; its input hash
has changed, so ``make signoff`` runs that ECO again from its repair stage.
The top ``Makefile`` includes ``eco/rec.mk``, whose variables are all named
``REC_*``, and runs the parasitics merge's tests in ``make ci``;
``flow/backend.mk`` lost a variable that only the grade's old target read;
``tests/measure/measure.tcl`` gained a leakage line and keeps its verdicts.
No build stage of release 1.0's two levels reads a changed file.

What failed or went unchecked
-----------------------------

- The recovery's route stage keeps R26's three fault passes, which leave the
  route's 53 faults; the hold stage's route clears them. The wider pass of
  8c68e46 was tested only in part (R26) and is not in the release.
- The release ran as two makes, declared before the start, not as one.
- The hold buffer survey's one-buffer estimate was not tried one by one on
  routed parasitics for the kept buffers (R26).
- Releases 1.0 and 1.2 were not built again; their inputs were read.
