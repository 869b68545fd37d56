R26: hold buffer recovery on the 8533 grade, development
========================================================

R26 develops the hold buffer recovery ECO (level ``scu_8533_rec``) on
release 1.1's hand-off database. It is a development run on the working
checkout, not the release run. The grade was not built again: R19's grade
build folder (release 1.1, 3e01e50) was copied into ``build/8533/build``,
and ``make -C build/8533 build/scu/final.odb build/scu_vt/final.odb`` then
ran nothing, because every stage's recorded input hashes matched the
working tree's.

Where the hold buffers are
--------------------------

``eco/hold_survey.tcl`` read ``scu_8533_vt`` (``build/scu_vt/final.odb``
with its ``final.spef``) once in each mode, and ``eco/hold_survey.py``
summed the tables. Hold buffers are the cells named ``hold`` and a number,
which only ``repair_timing -hold`` writes. Every one of them is a
``BUFx2`` with one input and one output, so the name and the function agree.

.. list-table::
   :header-rows: 1

   * - hold buffers of ``scu_8533_vt``
     - count
   * - all
     - 10,475
   * - added by the tree stage's repair (25 ps margin, placement estimates)
     - 10,099
   * - added by the global route stage's repair
     - 376
   * - added by the closure ECO
     - 0
   * - RVT, LVT, SLVT
     - 10,468, 1, 6
   * - behind another hold buffer in a chain (chains of up to 7)
     - 3,044
   * - on scan paths, from a flop's ``QN`` to an ``SI`` pin
     - 7,828
   * - ending on a macro data pin (typical views only)
     - 421
   * - ending on a functional ``D`` pin of a flop
     - 153

By the unit of the register or macro that they end on: output cache 2,784,
feature cache 1,339, MAC array 1,318, weights 1,017, scheduler 944, AXI 833,
pair input 79, configuration 66 and ring node 62, and 2,033 that end on
logic gates ahead of a register. The largest endpoint groups are the output
tags' ``SI`` pins (2,166), the weight store's ``SI`` pins (1,000) and the
feature cache's install line (794 on ``SI``, 92 on ``D``). The survey's
full table, with each buffer's hold slack at FF in ``func`` and in ``shift``
and the slack that removing it alone would leave, is written by
``make 8533-rec-survey`` to ``build/8533/build/scu_rec/survey/``.

The leftover that the survey gives for one buffer removed alone is its slack
less its own delay, on the old wires. It allowed 10,449 of the 10,475, but
it counts neither chains nor the wire that a removal changes, which the
removal stage below does.

Margin for a rebuild
--------------------

The grade's stage reports give the worst hold slack at FF at global route
and after the extracted detailed route:

.. list-table::
   :header-rows: 1

   * - run
     - global route
     - detailed route, extracted
     - drift
   * - R14, 1 GHz (15 ps margin)
     - +11.4 ps
     - +1.2 ps
     - -10.2 ps
   * - R16, 8533 (25 ps margin)
     - +18.4 ps
     - not reached
     -
   * - R19, 8533 (25 ps margin)
     - +19.8 ps
     - +15.1 ps
     - -4.7 ps

The larger drift, 10.2 ps, plus the closure ECO's 5 ps margin, rounded up,
gives 16 ps, which the specification's grade section now names as the
margin for a rebuild. The grade's flow keeps 25 ps.

Leakage: one count for every level
----------------------------------

``eco/vt_recovery.tcl`` gave 359.1 uW for ``scu_vt`` and
``eco/patch_apply.tcl`` 357.8 uW for the same database. Both sum the same
cells' leakage at SS. The difference is the state of ``scan_en``: the scan
flops' leakage depends on it, and the Vt recovery ECO sums with the
functional mode's case analysis (``scan_en`` held low), while the functional
ECO's stages set ``::scan_en_free`` before they read the constraints and sum
with ``scan_en`` free. One session on ``build/scu_vt/final.odb`` read:

.. code-block:: text

   leak: no constraints 357.80 uW
   leak: func, scan_en free 357.80 uW
   leak: func, scan_en 0 359.14 uW
   leak: func, scan_en 0, parasitics 359.14 uW

The functional mode, in which the SoC idles, is the one that counts.
``tests/measure`` now sums the logic leakage at SS in that mode for every
level (its ``measure: logic leakage`` line). It reads 359.1 uW for
``scu_vt`` and 381.2 uW for ``scu_eco1``, whose R25 record gave 379.6 uW
from ``eco/patch_close.tcl``. The functional ECO's stage lines are left as
they are, since they are inputs of release 1.2's build, and they count with
``scan_en`` free, about 1.3 to 1.6 uW low.

The removal stage, three versions
---------------------------------

Each version ran ``eco/hold_remove.tcl`` on ``scu_8533_vt`` with the rule of
the specification (hold at FF at least 5 ps with ``scan_en`` free, setup at
SS kept, no new electrical violation). The figures at the end of the stage
are its own, on the parasitics that it builds for the joined nets.

.. list-table::
   :header-rows: 1

   * - version
     - A
     - B
     - C
   * - joined net's parasitics
     - both old wires, tied
     - both old wires, tied
     - spanning tree over its pins
   * - buffers in one batch
     - one per endpoint
     - none on one path
     - none on one path
   * - batches
     - 12, stopped with 353 buffers not yet worked
     - 7
     - 6
   * - removed, kept
     - 7,979, 2,143
     - 8,217, 2,258
     - 8,059, 2,416
   * - kept for hold, setup, slew
     - 2,132, 8, 3
     - 2,240, 15, 3
     - 2,403, 13, 0
   * - hold, setup at the end of the stage
     - +5.1 ps, +4.2 ps
     - +5.1 ps, +5.2 ps
     - +5.0 ps, +5.2 ps
   * - route of the joined nets (``eco/hold_route.tcl``)
     - 7,324 nets, 0 faults, 17 min on 10 threads
     - 7,522 nets, 40 faults after 64 iterations, 30 min on 14 threads
     - see below

Version A let setup fall to +4.2 ps, under its own 5 ps floor: a path lost
slack in batches that did not touch it, through nets joined in earlier
batches, and the stage only looked for the batch's own nets on a failing
path. The setup floor is now guarded 1 ps above, so that such a path is
stopped before it reaches 5 ps. One buffer per endpoint kept the buffers
that end on logic gates, whose cones share endpoints, waiting for a batch of
their own. From version B on, two buffers wait for each other only where one
lies in the other's fan-out cone, which is where their delays add.

Version B's route ended with 40 faults around (123-132, 4-11) um, where
kept clock nets (``clknet_0_u_ocache.g_tag[117].tag_clock``,
``clknet_leaf_23_clk``) left a rerouted net no room. ``eco/hold_route.tcl``
now routes the nets of any fault left again, kept clock nets among them, in
up to three passes. Extracted after the route, version B read setup +5.8 ps
and hold -22.8 ps (TNS -149.4 ps) at FF, at the feature banks' ``wd_in``
pins:

.. code-block:: text

   u_fcache.g_bank[2].u_bank.u_macro/wd_in[31], hold at FF
                                  start    stage B    routed
   QN net capacitance (fF)          2.5       11.0       4.0
   arrival at the pin (ps)        342.4      293.4     231.4
   slack (ps)                     +88.3      +39.3     -22.8

The start database had six hold buffers in a chain from the flop's ``QN``
and one after the inverter. Joining their old wires, which run back and
forth through the buffers' places, gave the ``QN`` net 11.0 fF, while the
route drew 4.0 fF from the flop straight to the inverter. So version C draws
each joined net again as a spanning tree over its pins at the kit's signal
wire resistance and capacitance, which is the short route that hold must
survive, and keeps the start extraction for every other net.

Version B's repair stage then swapped 924 cells to faster flavors: the
functional ECO's repair takes its setup target from the flow's settings,
20 ps on the grade. ``eco/patch_repair.tcl`` now takes it from
``ECO_SETUP_MARGIN_PS`` where that is set, and ``eco/rec.mk`` sets the ECO's
5 ps. Functional ECO 1 does not set it, so its stage runs as released. That
run was stopped in its repair.

Version C through the chain
---------------------------

Version C ran as ``make 8533-rec`` on 14 threads from 0866b8b's scripts,
except the route stage, whose fault passes were the first form (below).

.. list-table::
   :header-rows: 1

   * - stage
     - wall time (s)
     - setup WNS, SS
     - hold WNS, FF
     - cells, cell area
   * - start, ``scu_8533_vt`` (stage report)
     -
     - +5.2 ps
     - +15.0 ps
     - 69,687, 10,420 um2
   * - removal (its own estimate)
     - 1,019
     - +5.2 ps
     - +5.0 ps
     - 61,628
   * - route, extracted
     - 3,474
     - +5.3 ps
     - +3.7 ps
     - 61,628, 9,832 um2
   * - repair (no swap, no buffer needed)
     - about 300
     - +5.3 ps
     - +3.7 ps
     - 61,628, 9,832 um2
   * - hold: 8 buffers for the 8 endpoints under 5 ps
     - see below
     -
     -
     -

The drawn nets held: the estimate at the end of the removal and the
extraction after the route differ by 1.3 ps of hold and 0.1 ps of setup.
The repair stage found no electrical violation, and with the ECO's 5 ps
setup target it swapped nothing. Its leakage line, which counts with
``scan_en`` free, read 411.4 uW at SS against R19's 420.9 uW: the hold
buffers are ``BUFx2`` RVT, the cell with the least leakage, so removing 8,059
of them takes back cell area (6%) and little leakage.

The route of 7,455 nets ended its 64 iterations with 53 faults in the
scheduler's corner, around (12-20, 30-36) um, between kept clock nets of the
window entries' clock gates and rerouted nets. Three passes that routed only
the faults' own 39 nets again each ended with the same 53. The route stage
now routes every net with a wire within 2, 4 and 6 um of the faults in its
passes (576 nets in the first). A test of that pass on a copy of the routed
database was stopped in its first iteration, because it and the hold stage's
route together ran the machine out of memory, and the kernel killed the hold
stage. The hold stage was then run again alone. So the route fix is written
but not yet tested, and this chain carries the 53 faults.

The hold stage's repair put 8 ``eco1_hold_*`` buffers on the 8 endpoints
under 5 ps, and its route of 727 nets (the new buffers' nets, their
neighbours' and the scan_en tree) ended with no fault, so the 53 faults of
the route stage were gone with it. The close stage swapped one driver to a
faster flavor for two slew violations at SS. Stage times: hold 1,070 s,
close 237 s, finish 143 s.

.. code-block:: text

   patch_hold: setup 5.3 -> 5.2 ps, hold 3.7 -> 5.1 ps
   patch_close: setup 5.2 -> 5.2 ps, hold 5.1 -> 5.1 ps, electrical violations 2 -> 0 at slow, 0 -> 0 at fast

Sign-off and own checks
-----------------------

``signoff run signoff/scu_8533_rec.toml`` (no ``--record``, no
``--release``) on the routed database gave 28 passed and two failures:

.. code-block:: text

   FAIL  frozen       11 of 12 items passed, 180 s
           fail listed: 1 frozen.except names that match no change: eco1_*
   ERROR record       0 of 1 items passed, 0 s
           error run: runs/signoff.csv has no row for scu_8533_rec: run once with --record, and commit it
   SIGNOFF FAIL scu_8533_rec (not signed off): 28 passed; failed: frozen, record

Cells that the repair stages add change no start cell, so ``eco1_*`` was
dropped from ``except``, and ``--only frozen`` then passed (12 of 12, with
V7, M8, V8 and M9 kept). ``record`` needs the release run's ``--record``
pass. Every other check passed, routing, DRC, LVS and both modes' timing
among them.

.. list-table::
   :header-rows: 1

   * - figure (signoff unless a script is named)
     - ``scu_8533_vt`` (R19)
     - ``scu_8533_rec`` (R26)
   * - setup, func, SS
     - +5.2 ps
     - +5.2 ps
   * - hold, FF, func and shift
     - +15.0 ps
     - +5.1 ps
   * - setup, shift, SS
     - +6.29 ns
     - +6.33 ns
   * - cells placed, cell area
     - 69,687, 10,420 um2
     - 61,636, 9,833 um2
   * - cells added, removed, resized, moved
     - none added or moved
     - 8, 8,059, 1, 0
   * - nets routed again
     -
     - 16,297
   * - power on the workload, TT
     - 88.24 mW
     - 87.75 mW
   * - clock skew, clock slew, port skew
     - 68 ps, 36.8 ps, 29.9 ps
     - 66.7 ps, 36.4 ps, 29.0 ps
   * - static IR drop, worst rail
     - 1.98%
     - 1.98%
   * - logic leakage at SS, func mode (``tests/measure``)
     - 420.9 uW (``eco/vt_recovery.tcl``, the same count)
     - 413.1 uW
   * - SLVT, LVT, RVT (``tests/measure``)
     - 2.2%, 6.6%, 91.2%
     - 2.5%, 7.4%, 90.1%
   * - placed utilization (``tests/measure``)
     - 56.3%
     - 56.3%, read from the grade's own placed database

``make 8533-rec-checks`` passed: scan shift through all 17 chains (16 of 718
or 719 flops, one of 100), lockstep of the RTL against the recovery netlist
(four seeds of 100,000 cycles), four-state, the hit latency of 11 cycles,
``tests/measure`` and the hold buffer survey of both databases, which found
every kept buffer in the removal report and no removed one left.

.. list-table::
   :header-rows: 1

   * - unit
     - hold buffers before
     - removed
     - kept
   * - output cache
     - 2,784
     - 2,410
     - 374
   * - ending on logic
     - 2,033
     - 1,279
     - 754
   * - feature cache
     - 1,339
     - 604
     - 735
   * - MAC array
     - 1,318
     - 1,152
     - 166
   * - weights
     - 1,017
     - 919
     - 98
   * - scheduler
     - 944
     - 786
     - 158
   * - AXI
     - 833
     - 734
     - 99
   * - pair input, configuration, ring node
     - 207
     - 175
     - 32
   * - all
     - 10,475
     - 8,059
     - 2,416

The removal report keeps 2,403 buffers for hold (the drawn-net slack that
removing them would leave is under 5 ps) and 13 for setup paths that need
them. Leakage falls by only 7.8 uW, 1.9%: a hold buffer is a ``BUFx2`` RVT,
the kit's buffer with the least leakage. The grade's leakage above the 1 GHz
block (413.1 against 359.1 uW) lies in its faster and larger logic, not in
its hold buffers. Cell area falls by 5.6%, below the 1 GHz block's.

Releases 1.0, 1.1 and 1.2
-------------------------

This was read from the repository, not built. Since 51fe5d3 (release 1.2),
the only changed file that a build stage of releases 1.0, 1.1 or 1.2 reads is
``eco/patch_repair.tcl``. It now reads its setup target from
``ECO_SETUP_MARGIN_PS`` where that is set, and ``eco/eco1.mk`` does not set
it, so release 1.2's repair stage runs the same commands. Its input hash has
changed, so ``make signoff`` runs the functional ECO again from its repair
stage. ``tests/measure/measure.tcl`` gains a leakage line and keeps its
verdicts. ``grade/grade.mk`` now builds and signs off ``scu_8533_rec`` and
writes the grade's views from it. Release 1.1's two levels are built by the
same stages with the same inputs as in R19.

What failed or went unchecked
-----------------------------

- The route stage's wider fault passes were tested only in part. After the
  chain, the first pass ran on a copy of its route stage's database (53
  faults) on 10 threads: 576 nets within 2 um of the faults and the scan_en
  tree, 1,043 nets in all, were routed again, and the detailed route's
  iterations read 9,419, 935, 409, 69, 31, 29, 14 and 14 faults in 50
  minutes, when the session ended (iterations 4 to 7 took 1 to 7 minutes
  each). In this chain the hold stage's route cleared the 53 faults. 11 of
  the 14 faults left involve the window entries' gated clock nets
  (``clknet_0_u_sched.g_entry[*].entry_clock``), which a pass routes again
  with their double-spacing rule, and 3 are M3 spacing to ``VSS``; 24 of the
  first route's 53 involve the same clock nets. The release (19eeb15) went back to this chain's first form,
  so that it runs the chain that was run to sign-off.
- Versions A and B's chains were stopped. A ran only to its route, and B to
  its repair.
- ``signoff`` ran without ``--record`` and ``--release``.
- The hand-off views of this chain's database were built after it, in the
  next session (2026-12-26, 23:14 to 23:24 UTC, 3 threads, 603 s, beside the
  release run's first make): ``make -C build/8533 HANDOFF_SOURCE=build/scu_rec
  handoff handoff-check`` with the grade's limits and R19's release 1.0 pins.
  ``tests/handoff`` gave 58 passed and 0 failed, and its self-test passed.
  Port hold at FF on the model: 9.3 ps at ``m_axi_rdata[182]``, 10.5 ps at
  ``pair_data[3]``, 30.3 ps at ``ring_in_data[14]``; port setup at SS: 44.0,
  48.3 and 1,333.1 ps; model against flat timing within 0.00 ps at both
  corners; 888 of 888 reference pins equal.
- The survey's one-buffer leftover on the final database still shows 165
  kept buffers at 5 ps or more. That figure counts only the buffer's own
  delay on the old wires, and the removal stage kept them on its drawn-net
  timing. They were not tried one by one on routed parasitics.
- One test of the wider passes was stopped, and the OOM killer ended one
  hold stage. Two routes at once do not fit in the machine's memory.
- ``violator_pins`` in ``eco/patch_swap.tcl`` returns the report's pin
  names without escapes, and ``findITerm`` finds no pin whose instance name
  has brackets. A violating net is still found through any other pin of it
  whose name has none, and the removal stage escapes the names itself. The
  functional ECO's stages were left as they are.
