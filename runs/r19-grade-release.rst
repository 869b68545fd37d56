R19: the 8533 grade from a clean clone, both levels signed off
===============================================================

R19 is one ``make signoff-8533 RECORD=1 RELEASE=1`` in a fresh clone of
3e01e50 on 8 threads, started at 08:43:40 UTC with an empty build folder
and the lock beside it. It was not restarted. In one make it built release
1.0's pins (release 1.0's own flow through global placement, beside the
grade's synthesis), the grade's closed block from the RTL to GDS, its Vt
recovery ECO and GDS, the own checks of both levels and the grade's
hand-off views and their check. make ended at 12:49:05 UTC (14,725 s) with
status 1, because its sign-off step had stopped at once with

.. code-block:: text

   SIGNOFF ERROR: CI and releases compare figures with the record; write it in a run of your own

for each level: the signoff command does not take ``--record`` and
``--release`` in one run. 1301b01 corrects ``grade/grade.mk`` so that
``RECORD=1 RELEASE=1`` signs off in two passes, ``--record`` first and then
``--release``. Those two passes were then run in the same clone on R19's
databases (the clone pulled to 1301b01, which changes no input of a build
stage), by the corrected target's command lines, the two levels side by
side on 7 cores each. Nothing was built again. So the release verdicts
below judge R19's databases, but they were not printed by the same make
that built them.

R18, an earlier clean clone of 3052cbd with the same command, had reached
the same global route as R17 (-13.9 ps, TNS -254 ps, +19.8 ps hold) when
the machine was shut down in its detailed route; nothing of it was kept. It
would have stopped at the same SIGNOFF ERROR.

Verdicts
--------

.. code-block:: text

   --record (from 12:49:24 UTC)
   SIGNOFF PASS scu_8533: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS scu_8533_vt: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
   --release (from 13:05:52 UTC)
   SIGNOFF PASS scu_8533: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS scu_8533_vt: 30 passed; not applicable: antenna, rebuilt, levels, faults

``lock`` passed in both (3 of 3 items, the clone beside the lock).
``record`` wrote 15 figures of each level to ``runs/signoff.csv`` in the
record pass and compared them in the release pass.

Own checks and views, from R19's make:

.. code-block:: text

   scan_shift: 17 passed, 0 failed           (closed block; 16 x 718/719 and 1 x 100 flops)
   scan_shift: 17 passed, 0 failed           (after the Vt ECO)
   four_state: PASS                          (RTL, once per level target)
   lockstep: PASS                            (seeds 1 to 4, both levels)
   measure: 10 of 10 PASS                    (both levels)
   handoff-check: 58 passed, 0 failed        (against signoff/scu_8533.limits.toml and release 1.0's pins)
   handoff-check: self-test passed           (a moved and a missing pin fail)

Release 1.0's pins came from ``make reference-lef`` in the same make: release
1.0's flow through global placement (synthesis 52 s to global placement),
then ``flow/handoff_abstract.tcl`` on its placed database. The grade's
abstract matched it: "888 of 888 reference pins compared on direction, use,
layer and rectangle" and the same SIZE and ORIGIN.

Stage by stage
--------------

The flow's own reports (``build/8533/build/scu/reports``), SS setup and FF
hold at the grade's 937.5 ps:

.. list-table::
   :header-rows: 1

   * - stage
     - setup WNS, SS (ps)
     - setup TNS, SS (ps)
     - hold WNS, FF (ps)
     - cells
     - wall time (s)
   * - synthesis, floorplan, power grid
     -
     -
     -
     - 51,757 at synthesis
     - 52, 19, 14
   * - global placement
     -
     -
     -
     -
     - 194
   * - placement (ideal clocks)
     - -3.2
     - -3.2
     - -13.7
     -
     - 979
   * - scan
     - -13.8
     - -112
     - -13.6
     - 56,598
     - 81
   * - tree built, before repair
     - -73.9
     - -2,940
     - -55.7
     - 59,093
     -
   * - clock tree (56 useful-skew buffers on 180 registers)
     - -10.6
     - -21.3
     - +23.7
     - 69,225
     - 618
   * - global route, before repair
     - -42.8
     - -3,998
     - +12.1
     - 69,225
     -
   * - global route
     - -13.9
     - -254
     - +19.8
     - 69,687
     - 602
   * - detailed route (extracted)
     - -18.3
     - -372
     - +15.1
     - 69,687
     - 8,511
   * - closure ECO (105 Vt swaps, nothing added or moved, no wire changed)
     - +9.5
     - 0
     - +15.1
     - 69,687
     - 367
   * - finish
     - +9.5
     - 0
     - +15.1
     - 69,687
     - 166
   * - Vt recovery ECO, 3 threads (four rounds)
     - +5.2
     - 0
     - +15.0
     - 69,687
     - 1,120
   * - both levels' GDS, own checks, hand-off views and their check
     -
     -
     -
     -
     - about 1,900
   * - whole make, start to exit
     -
     -
     -
     -
     - 14,725
   * - sign-off, two passes of both levels side by side
     -
     -
     -
     -
     - 2,003

Detailed routing ended with 0 router violations and 0 antenna pin
violations. Its 8,511 s on 8 threads match R14's 8,632 s for the 1 GHz
block.

The closure ECO met the grade on Vt alone: nine rounds of swaps to faster
flavors on the paths under the 20 ps setup margin took the worst slack from
-18.3 to +9.5 ps, after which ``repair_timing`` had nothing to do and no net
was rerouted. Hold at FF stayed at +15.1 ps, so the hold swaps to slower
flavors did not run. The Vt recovery ECO then took back 38.6% of the logic
leakage.

Figures
-------

All from this run. "signoff" marks the signoff command's figures (release
pass); the rest name the script that measured them.

.. list-table::
   :header-rows: 1

   * - figure
     - ``scu_8533``, closed block
     - ``scu_8533_vt``, after the Vt ECO
   * - setup, func, SS (signoff)
     - +9.5 ps
     - +5.2 ps
   * - hold, FF (signoff)
     - +15.1 ps
     - +15.0 ps
   * - setup, shift, SS (signoff)
     - +6.35 ns
     - +6.29 ns
   * - worst slew, SS (signoff)
     - 272.4 ps (limit 320)
     - 310.1 ps
   * - port registers from the mean arrival (signoff)
     - within 29.9 ps (limit 46.9)
     - the same
   * - clock insertion at SS, skew (signoff)
     - 303 ps, 68 ps
     - the same
   * - clock slew at typical (signoff)
     - 36.8 ps (limit 60)
     - the same
   * - power on the workload, TT (signoff; macros by their typical views)
     - 88.38 mW
     - 88.24 mW
   * - leakage, TT, with the macros (signoff)
     - 1.250 mW
     - 1.209 mW
   * - logic cell leakage at SS, hot idle (``eco/vt_recovery.tcl``)
     - 685.2 uW
     - 420.9 uW, 38.6% less
   * - static IR drop, VDD and VSS (signoff)
     - 1.87%, 1.98%
     - 1.86%, 1.98%
   * - die, core, utilization (signoff)
     - 24,623 um2, 23,937 um2, 61.9% routed with taps
     - the same
   * - cells placed and routed (signoff)
     - 69,687, 10,420 um2
     - 69,687; 13,466 resized, none added, moved or removed, 0 nets rerouted
   * - SLVT, LVT, RVT share (``tests/measure``)
     - 6.3%, 19.9%, 73.8%
     - 2.2%, 6.6%, 91.2%
   * - wire length, vias (signoff)
     - 477,731 um, 708,045
     - the same
   * - hit-only pairs per 1,000 cycles (signoff goal)
     - 1,000
     - 1,000

Against the 1 GHz block of R14, the grade has 7,329 more cells (69,687
against 62,358) and 6% more cell area (10,420 against 9,846 um2; this run
did not sort the difference by cell type, and R16 had shown about 5,500
more hold buffers after the tree from the 25 ps hold margin), and 31% more
logic leakage at SS before the Vt ECO (685.2 against 522.5 uW) and 17% more
after it (420.9 against 359.1 uW). The product's Vt limits (SLVT at most
32%, RVT at least 30%) hold on both databases.

The layout picture of the grade after the Vt ECO is ``runs/scu_8533_vt.png``
(``flow/picture.py`` on ``build/8533/build/scu_vt/final.def``).

Not checked
-----------

- The release verdicts were printed by two signoff passes run after R19's
  make, on its databases, as said above, not by that make.
- The macros' views are typical-only, as at 1 GHz: the hold slack and every
  arc through a macro are estimates.
- The 1 GHz levels were not run again: no input of their stages changed
  since 401db95 (`Releases <releases.rst>`_, Release 1.1).
