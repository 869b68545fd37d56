R13: Vt recovery ECO on the closed database
============================================

R13 ran ``eco/vt_recovery.tcl`` on the closed database of R11
(``build/scu/final.odb``), which R12 rebuilt bit for bit from a clean clone
(the same stage reports and the same ``final.v``). The ECO swaps logic cells
to slower flavors in place, ranked by leakage saved per picosecond of slack
spent, and undoes the swaps on any path that falls under 5 ps of setup slack
at SS, as ``doc/spec.rst`` describes. Then
``signoff run signoff/scu_vt.toml`` judged the result against the same limits
as the closed block, with a ``[frozen]`` table that starts from the closed
database. The views of ``make handoff`` were built from it and passed their
own check.

Trial and final script
----------------------

The first full trial ran four rounds. The round log:

.. list-table::
   :header-rows: 1

   * - round
     - candidates
     - ranked
     - kept
     - undone
     - logic leakage at SS (uW)
     - WNS at SS (ps)
   * - start
     -
     -
     -
     -
     - 522.5
     - 3.6
   * - 1
     - 13,896
     - 12,354
     - 11,391
     - 963
     - 382.7
     - 3.7
   * - 2
     - 4,228
     - 1,814
     - 1,474
     - 340
     - 363.0
     - 3.9
   * - 3
     - 2,937
     - 324
     - 123
     - 201
     - 359.1
     - 3.9
   * - 4
     - 2,868
     - 212
     - 22
     - 190
     - 358.5
     - 3.9

Rounds 3 and 4 tried the same few hundred cells on tight paths and kept
little, so the script now stops once a round recovers less than 1% of the
starting leakage (after round 3 here). A variant that never retried a cell
whose swap had been undone recovered 14 uW less, because the undo takes back
half of a failing path's swaps at once, so the retry stays. Sign-off below
judged the four-round trial. The final script gives rounds 1 to 3 of the
table exactly.

An earlier attempt read the slack of ``find_timing_paths`` results in
seconds against margins in picoseconds and timed setup with scan shift free
(``report_stage`` lifts the case analysis when it returns). Both are fixed:
every slack is converted to ps, and the case analysis is set after the stage
report.

Sign-off and own checks
-----------------------

.. list-table::
   :header-rows: 1

   * - figure
     - closed block (R11)
     - after the ECO (R13)
   * - setup, func, SS
     - +3.6 ps
     - +3.9 ps
   * - hold, FF
     - +1.2 ps
     - +2.0 ps
   * - setup, shift, SS
     - +6.40 ns
     - +6.28 ns
   * - worst slew
     - 319.5 ps (an ICG's SE pin)
     - 319.5 ps (the same pin)
   * - IR drop, VDD and VSS
     - 1.75%, 1.86%
     - 1.75%, 1.86%
   * - power on the workload, TT
     - 82.68 mW
     - 82.57 mW
   * - leakage, signoff's figure at TT with the macros
     - 1.226 mW
     - 1.201 mW
   * - logic cell leakage at SS, hot idle (flow report)
     - 522.5 uW
     - 358.5 uW (31.4% recovered)
   * - SLVT, LVT, RVT of 62,358 cells
     - 5.4%, 20.3%, 74.3%
     - 2.2%, 5.7%, 92.0%

``signoff run signoff/scu_vt.toml`` (on 4 cores) gave SIGNOFF FAIL with
28 checks passed and two failed: ``rtl``, on the same random-run fault as
the closed block, and ``record``, because ``runs/signoff.csv`` had no row for
``scu_vt`` yet (a run with ``--record`` writes it). ``frozen`` passed all 24
items: ports, logic, placement, clock tree, pins, pin order, outline and the
wires of every layer from M1 to M9 are those of the closed database. The
``scu_vt:rtl:random`` row then stood in ``signoff/pending`` with the closed
block's reason, until 401db95 mended the cause and removed both rows
(``runs/r14-release.rst``).

The own checks passed on the trial's netlist and database: ``tests/scan_shift``
shifted every bit of the 17 chains, ``tests/lockstep`` matched the RTL on
4 x 100,000 cycles, and ``tests/measure`` passed 10 of 10, with SLVT 2.2% and
RVT 92.0% of 62,358 cells (fill, tap and decap cells excluded) and
utilization 55.9%. ``tests/four_state`` simulates the RTL, which the ECO
keeps. The final script (three rounds) ended at 359.1 uW, 31.3% recovered,
with SLVT 2.3% and RVT 92.0%.

Most of the leakage is in cells at TT that the swap cannot reach: the
macros hold 1.16 of the 1.20 mW of signoff's leakage figure. At SS and 100 C
the logic cells dominate, and there the ECO recovers 164 uW.

What stops further recovery
---------------------------

The 2.2% SLVT and 5.7% LVT cells that stay (about 4,950) are cells whose
slack is under 5 ps plus three times their own swap cost, or whose swap was
undone because a path through them or through one of their side loads fell
under 5 ps. In the last round 2,613 of 2,937 candidates were below that
slack, and 201 of the 324 tried were undone. Where they lie was not mapped
cell by cell. The closed block's tight endpoints are in the output cache and
the scheduler (``doc/spec.rst``, Vt mix), and flops, clock gates and the
LVT clock tree keep their flavor by rule.

Make path
---------

The new part of ``make signoff`` (the ECO, its GDS, both sign-off runs side
by side, the own checks of both levels and ``make handoff handoff-check``)
ran once end to end in a scratch clone of 314ed21. That clone held R11's
stage outputs with their input records rewritten, so make started at the
ECO, and the two sign-off runs were replaced by a stub that printed a
verdict, so the recipe was tested and the checks were not. Make ended with
status 0: the ECO took 1,207 s on 3 threads, scan shift passed 17 chains on
both levels, lockstep and four-state passed, measure passed 10 of 10 on both
levels, and the hand-off check passed and failed its two faulty views as
intended.
