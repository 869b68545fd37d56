Releases
========

One section for each release: its commit and release run, how it was made
and what it leaves. The headline figures of each release, with the run that
gave each, are in the targets tables of the `README <../README.md>`_
(Targets at 1 GHz, Targets of the speed grade 8533), and every run's own
figures are in its record (`Runs <README.rst>`_). This file refers to them
and does not repeat them.

The 1 GHz design has three sign-off levels with the same limits: ``scu``,
the closed block; ``scu_vt``, the same database after the Vt recovery ECO;
and ``scu_eco1``, that database after Functional ECO 1. The 8533 grade has
``scu_8533`` and ``scu_8533_vt``, with the limits of
``signoff/scu_8533.limits.toml``.

Release 1.0
-----------

Release 1.0 is commit 401db95, run `R14 <r14-release.rst>`_: one
uninterrupted ``make signoff RECORD=1`` in a clean clone of 401db95 on 8
threads. It built both levels, signed both off, ran the own checks of both
and built and checked the hand-off views, which it took from ``scu_vt``.

- RTL. The RTL was frozen at commit 013e54d; the one attribute added since
  (401db95) and the outline that the frozen netlist fixed are in *SCU
  specification*, Status and Floorplan.
- Release bars. R14 signed release 1.0 off without the release bars
  (``--release``). `R25 <r25-release-1.2.rst>`_ built both levels again at
  51fe5d3 and ran the bars on them, and both passed: its ``--record`` pass
  wrote release 1.0's rows of ``runs/signoff.csv`` with the figures that R14
  had recorded, unchanged (R25, Releases 1.0 and 1.1 as released).
- Hand-off views. The self-test of ``tests/handoff`` fails a moved and a
  missing pin, as it must.
- Vt recovery ECO. The SLVT and LVT logic cells that it leaves lie on paths
  into the output cache and the scheduler with too little setup slack to
  swap; ``make vt-residue`` sorts them by unit and slack (R14, What stops
  further recovery). The ECO's method is in *SCU specification*, Vt mix.
- Mutants. Four mutants survive in release 1.0's levels, two in each draw;
  each is argued equivalent at the ports in `F1 <f1-function-checks.rst>`_.
- Macros. The SRAM macros have typical-only timing views and no layout in
  the kit. Every arc that passes through a macro, the hold slack of ``scu``
  and ``scu_vt`` (its path ends at a feature bank macro's data pin) and the
  macro share of power (the signoff command's power figure takes the macros
  by their typical views) are estimates, and the SoC merges the macros'
  layouts into the GDS (*SCU integration notes*, Hand-off views).
- Shift mode. OpenSTA leaves the endpoints behind the kit's clock gates
  unconstrained, because the ``ICGx1`` clock arc carries a condition; the
  signoff command times them, and the hand-off check reports the count
  (*SCU integration notes*, Hand-off views).
- Hierarchy. The block is one flat level, so flat timing across a hierarchy
  does not apply.

Release 1.1: speed grade 8533
-----------------------------

Release 1.1 is commit 3e01e50: release 1.0 unchanged at 1 GHz, and the 8533
speed grade signed off in run `R19 <r19-grade-release.rst>`_. The SoC's
LPDDR5X-8533 bin runs ``clk`` at 937.5 ps. The grade is the same RTL,
macros, modes, outline and pins as release 1.0, closed at the faster clock;
*SCU specification*, Speed grade 8533, derives where the 62.5 ps come from
and lists the means, and ``grade/8533.patch`` holds every difference from
the release 1.0 tree.

R19 is one uninterrupted ``make signoff-8533 RECORD=1 RELEASE=1`` in a clean
clone of 3e01e50 on 8 threads: release 1.0's pins, the grade's closed block
to GDS, its Vt recovery ECO, the own checks of both levels and the grade's
hand-off views and their check. Its sign-off step stopped at once with
``SIGNOFF ERROR`` (the signoff command writes the record only in a run of
its own), so the two sign-off passes, ``--record`` and then ``--release``,
ran afterwards in the same clone on R19's databases with the command lines
of the corrected target (1301b01), building nothing. The release verdicts
therefore come from those two passes, not from the make itself.

- ``scu_8533_vt`` passed with ``frozen`` among its checks (the cells resized
  and nothing added, moved or removed: R19, Figures).
- The scan shift, four-state, lockstep and measurement scripts pass on both
  levels. ``tests/handoff`` checks the grade's views against the grade's
  limits, with every pin equal to release 1.0's.
- How it closed: useful skew on the registers that end the output tag
  compare and the pick, then a closure ECO of swaps to faster flavors that
  added and moved nothing (*SCU specification*, Speed grade 8533, Outcome;
  R19, Stage by stage). R15, R16, R17, R18 and R20 are the grade's other
  runs (`Runs <README.rst>`_).
- The worst slew after the grade's Vt ECO is at the enable of a scheduler
  entry's clock gate.
- CI time: ``.ci/run`` on a clean clone of 678b5ef with an empty HOME, on an
  otherwise idle machine at the flow's default 8 threads, passed in
  14 m 10 s, within the 20-minute aim; beside R19's detailed route on 4
  threads it had taken 21 m 28 s.
- Release 1.0's sign-off stands: none of the 41 source files that its stages
  read (their hashes in R14's input records) has changed since 401db95.

.. image:: scu_8533_vt.png
   :alt: routed block of the 8533 grade
   :width: 360px

The 8533 grade's routed block of R19 after its Vt recovery ECO, in the
colors of the other pictures (*Runs*, after the table).

Release 1.2: Functional ECO 1
-----------------------------

Release 1.2 is commit 51fe5d3, run `R25 <r25-release-1.2.rst>`_. It adds the
layer counters ``LAYER_CYCLES``, ``LAYER_PAIRS``, ``LAYER_FILLS`` and
``LAYER_WRITEBACKS`` (0x30 to 0x3C) and ``ID`` 0x5C0A_0002, as a functional
ECO on release 1.0's routed database after the Vt recovery ECO
(``build/scu_vt/final.odb``). The release 1.0 RTL, scripts and databases
stay as they are: ``eco/eco1.patch`` holds the RTL, testbench and model
changes, and ``make eco1-tree-TARGET`` runs any target in the patched copy
``build/eco1``. The plan, its review and the exact counting rules are in
*SCU specification* (Functional ECO 1), *Design review* (rows U1 to U5) and
*SCU interface* (Layer counters, Where requests meet). What the SoC must
update is in *SCU integration notes*, Release 1.2: layer counters.

The release run
~~~~~~~~~~~~~~~

R25 is one uninterrupted ``make signoff RECORD=1 RELEASE=1`` in a clean
clone of 51fe5d3, started at 10:39 UTC: it built release 1.0's two levels
again (8 threads), ran the ECO on them (14 threads), signed the three levels
off one after another with ``--record`` and then with ``--release``, ran the
own checks of each and built and checked the ECO's hand-off views; its wall
time is in the record. It is the first run of the release bars on the 1 GHz
levels.

- ``scu_vt`` and ``scu_eco1`` passed with ``frozen`` among their checks. For
  ``scu_eco1`` it covers the ports, pins, pin order, outline, every kept
  cell's placement and the kept clock tree, with the ECO's removed cells and
  168 clock tree changes listed under ``except``. The ``[frozen]`` table of
  ``scu_eco1`` keeps V7, M8, V8 and M9 (signal routes use M2 to M7, so those
  layers may change) and lists the removed cells by name.
- The scan shift, four-state, lockstep and measurement scripts pass on all
  three levels, and the hand-off check passes on the ECO's views with every
  pin equal to release 1.0's; its self-test fails a moved and a missing pin.
- The database that goes to SoC integration is ``build/scu_eco1/final.odb``
  and its views.
- Commits after 51fe5d3 change the 8533 grade's make rule (50d8f97), docs
  and run records, and no input of a 1 GHz build stage.

Notes to the figures of ``scu_eco1`` in the README's table:

- Cells placed and routed: ``eco/patch_close.tcl`` counts the same added,
  removed and resized cells as the signoff command; the resized cells
  changed flavor only.
- Utilization placed: ``tests/measure`` reads the placed figure on release
  1.0's placed database only, so the table gives the routed figure of the
  signoff command.
- Worst slew: at a MAC flop's ``SI`` pin. The output tag clock gates'
  ``SE`` branch, which set release 1.0's worst slew, was split by the scan
  stage.
- Clock slew at typical: at a counter flop.
- Logic leakage at SS: ``eco/patch_close.tcl`` counts differently from
  ``eco/vt_recovery.tcl``, so its start figure, not release 1.0's column,
  is the one to compare with.
- Bench: the patched bench. ``signoff run signoff/scu_eco1.toml --only
  design,bench`` passes 16 of 16 bench items, predicting every counter from
  the ports, and CI runs it. The locked bench still passes on ``scu`` and
  ``scu_vt`` (R25).
- Mutants: with the patched bench three survive in ``scu_eco1``, the same
  expressions of ``scu_sched.sv``, ``scu_fcache.sv`` and ``scu_weights.sv``
  as in release 1.0, none in the counters.

The ECO's stages
~~~~~~~~~~~~~~~~

.. image:: scu_vt.png
   :alt: routed block of release 1.0
   :width: 360px

The ECO's start: release 1.0's routed block after the Vt recovery ECO (run
R14), in the same colors as the README's picture. The ECO's new cells
(magenta there) sit mostly in one cluster left of the centre, where the
patch stage placed them beside the logic that they connect to.

The ECO is a chain of make stages, each with a saved database in
``build/scu_eco1``. ``ECO1_START_DB``, ``ECO1_START_NETLIST`` and
``ECO1_PATCH`` name the start database, the netlist it was built from and
the patch.

.. list-table::
   :header-rows: 1
   :widths: 12 22 66

   * - stage
     - script
     - what it does
   * - synthesis
     - ``flow/synth.tcl`` in ``build/eco1``
     - the patched RTL with release 1.0's script and settings
   * - compare
     - ``eco/compare_netlists.py``
     - register by register against the released netlist: equal cone
       structures, else 8,192 random vectors; writes the cones to copy
   * - patch
     - ``eco/patch_apply.tcl``
     - copies the changed cones into the routed database, removes what
       drives nothing, places the new cells beside their logic with every
       other cell locked
   * - clock and scan
     - ``eco/patch_scan.tcl``
     - new gates at the configuration gates' depth with the same buffer
       levels, event flops on the nearest ``clk`` leaf, ``scan_en`` branches
       for the new pins, the output tag gates' branch split, the new flops
       spliced into the 16 chains
   * - route
     - ``eco/patch_route.tcl``
     - slew and hold repair on the changed nets; every fill and decap cell
       out; the changed nets, the nets of cells within 2 um of a new cell,
       the nets whose wires cross a new cell on M1 or M2 and the
       ``scan_en`` tree routed again, every other net keeping its wires
       (kept clock nets without their non-default rule during the route
       only); fill back after the route
   * - repair
     - ``eco/patch_repair.tcl``
     - on extracted parasitics: flavor swaps first, then slew and hold
       buffers, routed as in the route stage
   * - hold
     - ``eco/patch_hold.tcl``
     - the last hold misses buffered on extracted parasitics; nets without
       wires routed; stops if any net of two or more pins has no wires
   * - close
     - ``eco/patch_close.tcl``
     - on extracted parasitics: a buffer beside each violator's driver that
       may not change flavor (the counter flops stay RVT), routed as in the
       route stage; then flavor swaps of the other violators' drivers and of
       the cells of failing setup paths whose hold slack is more than 15 ps,
       and any swap that leaves a hold path under 5 ps taken back; prints
       what remains
   * - finish
     - ``eco/patch_finish.tcl``
     - release 1.0's ``flow/finish.tcl`` on the close stage's database:
       database, DEF, netlist, SPEF

Why the route keeps the clock wires, takes the fill out and lifts the kept
clock nets' non-default rule is in `R23 <r23-eco1-route.rst>`_: routing the
whole block again converged but moved flop arrivals and cost setup
(Attempt 1), and the rule made the router read about 500 of the released
clock wires as too close to the rails (Attempt 2).

How it closed
~~~~~~~~~~~~~

Run by run; the figures are in each record.

- `R21 <r21-eco1-trial.rst>`_, trials on the 8533 grade's database, fixed
  the counters' structure and the route stage's first form.
- `R22 <r22-eco1-dev.rst>`_, on a 1 GHz database rebuilt by release 1.0's
  scripts: the route's faults stopped falling, because the router checked the
  released clock wires at their non-default rule's double spacing and the
  new flops' own M2 shapes shorted with kept wires that crossed their
  places.
- `R23 <r23-eco1-route.rst>`_: the route stage lifts the rule from the kept
  clock nets for the route only, routes the nets that cross a new cell and
  takes the fill out during the route; the route converged. Routing the
  whole block again converged too, but moved flop arrivals and left setup
  failing, so the ECO keeps every other wire. Sign-off reads found nets
  without wires (the global route ran before their old wires were
  destroyed), hold and counter clock slew misses, and, after the repair
  stage routed all of the patch's nets and neighbours again, setup and
  slew misses. The repair stage now routes only what changed since the
  routed database, and a hold stage was added.
- `R24 <r24-eco1-close.rst>`_: a close stage buffers the violators whose
  driver may not change flavor and swaps the rest and the cells of setup
  paths under +5 ps. The whole chain on 14 threads gave a database that
  passed every sign-off check but ``record``.
- R25, the release run, repeated R24's chain at 51fe5d3: its ``final.def``
  equals R24's byte for byte, and all three levels passed with
  ``--release``.
- A split release run was tried before R25 and abandoned: its detailed
  route was killed for lack of memory (27.4 GB resident) while a
  development ECO route (about 25 GB) ran beside it on the machine's 47 GB.
  ``make signoff`` could not start before f50deb1 (the ECO's make rules
  were read after the target that names its files), and a ``make -n`` of
  the target then ran it for real, because make runs recipe lines that call
  ``$(MAKE)`` even under ``-n``; those sign-off rows were discarded (R24,
  The release target's prerequisites).

What it leaves
~~~~~~~~~~~~~~

- Margins. Setup, hold and worst slew of ``scu_eco1`` are thin (README's
  table). The worst slew is on ``eco1_n522``, which the new counter flop
  ``u_cfg.g_counter[3].count[6]`` (``SDFHx1``, RVT, the flow's rule for
  flops) drives from ``QN`` to three counter gates and to the ``SI`` pin of
  ``u_mac_array.g_band[0].g_column[0].u_column/product_q[21]``, 37.5 um
  away: the scan stage spliced the counter flop ahead of a MAC array flop,
  and one pin carries both the function and the scan load. It was read on
  R24's database, whose DEF R25's equals byte for byte; the stage was not
  changed.
- Clock. The global clock skew at SS and the clock slew at typical rose
  against release 1.0 (README's table). The signoff command sets no limit on
  global skew, and the port registers stay within their limit of the mean
  arrival; which registers make the spread was not looked into.
- Leakage. Logic leakage at SS rose by 6.1% over the ECO's start database,
  counted by the ECO's own report (README's table); the close stage's 5 ps
  setup target took part of it (R24, The whole chain on 14 threads).
- Repair sizing. The repair stage's ``repair_design`` estimates nets by
  wire-load models on the extracted database (EST-0027) rather than by its
  parasitics; after its route it left some of its slew and capacitance
  misses, which the hold and close stages cleared (R24, What the hold stage
  left). This is the ECO's form of R20's unbuffered
  ``u_axi.fill_hold_line[13]``, recorded in R24.
- The 8533 grade stays at release 1.1. The same ECO on its database is a
  later job (``ECO1_START_DB``, ``ECO1_START_NETLIST`` and ``ECO1_PATCH``
  name the start). Release 1.1 was not built again: R25's record lists which
  of its inputs changed since 3e01e50 (two added test files that only the
  patched bench reads) and the one make rule that would have changed what
  ``make signoff-8533`` builds, its hand-off views' source, set back in
  50d8f97 after R25's commit.
- CI with the ECO's bench and early sign-off: its times are in the README,
  Open.

Release 1.3
-----------

Release 1.3, hold buffer recovery on the 8533 grade (level
``scu_8533_rec``), is commit 19eeb15, run `R27 <r27-release-1.3.rst>`_.
R26 (``r26-hold-recovery-dev.rst``) developed the level on release 1.1's
database in the working checkout, and R27's chain equals it to the byte.

The release run is ``make signoff-8533 RECORD=1 RELEASE=1`` in a clean clone
at one commit. It builds release 1.0's pins, ``scu_8533`` and ``scu_8533_vt``
as R19 did (about 3.5 hours, 2.4 of them the grade's detailed route on the
pinned 8 threads), then ``scu_8533_rec`` (about 2 hours on 14 threads), signs
the three levels off twice (about 1.2 hours), and runs the own checks and the
views. That is about 7 hours, more than one session can hold, so the run is
split in two makes in the same clone at the same commit: first the databases
and GDS of the three levels, with the same goals that ``signoff-8533`` makes
first::

   make grade-tree && make -C build/8533 build/scu/final.gds build/scu/final.v \
     build/scu_vt/final.gds build/scu_vt/final.v build/scu_rec/final.gds build/scu_rec/final.v

then ``make signoff-8533 RECORD=1 RELEASE=1``, which finds every database up
to date by its inputs' content and goes on to the sign-off passes, the
checks and the views. (A goal such as ``8533-build/scu/final.gds`` does not
reach the grade's pattern rule, since make matches a pattern without a slash
against the file name only.)

The release commit is 19eeb15. Its route stage keeps R26's fault passes, so
that the recovery chain is the one R26 ran to sign-off; the wider passes of
8c68e46 were tested only in part (``r26-hold-recovery-dev.rst``). The first
make started at 23:11:44 UTC on 2026-12-26 in a fresh clone and ended with
exit 0 after 5 h 22 min; the second started at 04:33:19 UTC. Both levels of
release 1.1 were rebuilt to the byte (GDS but for time stamps), and the
second make printed ``SIGNOFF PASS`` with ``--release`` for ``scu_8533``,
``scu_8533_vt`` and ``scu_8533_rec``. Figures, times and checks: R27.
