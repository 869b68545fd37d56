R25: release 1.2, three levels from a clean clone
=================================================

R25 is one uninterrupted ``make signoff RECORD=1 RELEASE=1`` in a fresh clone
of 51fe5d3, started at 10:39:25 UTC on 2026-12-26, with nothing else heavy
on the machine. The make built release 1.0's closed block from the RTL to
GDS on 8 threads, its Vt recovery ECO, Functional ECO 1 on that database on
14 threads, signed the three levels ``scu``, ``scu_vt`` and ``scu_eco1`` off
one after another with ``--record`` and then again with ``--release`` (14
jobs each), ran the own checks of each level, wrote release 1.0's abstract
from the ``scu_vt`` database and built and checked the hand-off views of the
ECO's database against its pins.

It was not restarted. Make ended at 16:52:55 UTC, 22,410 s (6 h 13 min)
after the start. Its exit status was not captured (the command line wrote
only the log); make prints a ``***`` line for a failing recipe, and the log
has none, and the target's last step, the hand-off self-test, printed
``handoff-check: self-test passed``. 51fe5d3 is release 1.2.

Verdicts
--------

Printed by the make, in this order (the last line of each sign-off log):

.. code-block:: text

   SIGNOFF PASS scu: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS scu_vt: 28 passed; not applicable: lock, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS scu_eco1: 28 passed; not applicable: lock, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS scu: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS scu_vt: 29 passed; not applicable: lock, antenna, rebuilt, levels, faults
   SIGNOFF PASS scu_eco1: 29 passed; not applicable: lock, antenna, rebuilt, levels, faults

The first three are the ``--record`` pass: ``record`` is not applicable in
it and writes 15 figures of each level to ``runs/signoff.csv``. The
``scu`` and ``scu_vt`` rows it wrote equal R14's (the file's release 1.0
rows did not change); the 15 ``scu_eco1`` rows are new. The last three are
the ``--release`` pass, in which ``record`` compares each level's figures
with those rows and passes. ``lock`` is not applicable in a clone that
stands alone. The report of each level is the ``--release`` pass's
(``build/signoff/<level>/report.json`` in the clone).

Repeatability
-------------

- ``scu`` and ``scu_vt``: ``1_synth.v``, ``final.v`` and ``final.def`` of
  both equal the working checkout's, byte for byte.
- ``scu_eco1``: every report of the patch, scan, route and repair stages and
  ``final.def`` equal R24's 14-thread chain (3c9de0c), byte for byte;
  ``runs/scu_eco1.png``, drawn again from R25's ``final.def``, is the same
  file.

Wall time of each stage
-----------------------

From the make's ``times.txt`` files; the GDS writes, which print no time,
from the files' dates.

.. list-table::
   :header-rows: 1

   * - stage
     - wall time (s)
   * - synthesis, floorplan, power grid
     - 45, 20, 16
   * - global placement, placement
     - 237, 425
   * - scan, clock tree, global route
     - 88, 374, 421
   * - detailed route (8 threads)
     - 7,509
   * - closure ECO, finish
     - 331, 153
   * - GDS of ``scu``
     - about 145
   * - Vt recovery ECO (3 threads), GDS of ``scu_vt``
     - 868, about 190
   * - patched tree, its synthesis, netlist compare
     - 35 for synthesis, the rest about 20
   * - ECO patch, scan (14 threads)
     - 66, 25
   * - ECO route
     - 1,142
   * - ECO repair
     - 1,933
   * - ECO hold
     - 1,191
   * - ECO close
     - 1,246
   * - ECO finish, GDS of ``scu_eco1``
     - 150, about 140
   * - sign-off, ``--record``: ``scu``, ``scu_vt``, ``scu_eco1`` (14 jobs, one at a time)
     - 571, 641, 650
   * - sign-off, ``--release``: ``scu``, ``scu_vt``, ``scu_eco1``
     - 575, 613, 592
   * - own checks of the three levels, release 1.0's abstract, hand-off views and their check
     - about 2,400
   * - whole run, start to the end of make
     - 22,410

Figures
-------

All from this run's ``--release`` pass ("signoff") or the named script.

.. list-table::
   :header-rows: 1

   * - figure
     - ``scu``
     - ``scu_vt``
     - ``scu_eco1``
   * - setup, func, SS (signoff)
     - +3.6 ps
     - +3.9 ps
     - +5.1 ps, ``product_q[3]`` to ``sum[18]`` in ``u_mac_array.g_band[2].g_column[1]``
   * - hold, FF (signoff)
     - +1.2 ps
     - +2.0 ps
     - +7.0 ps, a MAC flop's ``QN`` to an output tag flop's ``SI``
   * - setup, shift, SS (signoff)
     - +6.40 ns
     - +6.28 ns
     - +6.27 ns
   * - worst slew at SS (signoff)
     - 319.5 ps at ``u_ocache.g_tag[121].u_tag_gate/SE``
     - the same
     - 316.6 ps at ``u_mac_array.g_band[0].g_column[0].u_column/product_q[21]/SI``
   * - clock slew at TT (signoff)
     - 37.5 ps
     - 37.5 ps
     - 48.6 ps at ``u_cfg.g_counter[2].count[15]/CLK``
   * - clock insertion and global skew at SS (signoff)
     - 308 ps, 57 ps
     - the same
     - 322 ps, 124 ps
   * - port registers from the mean arrival (signoff)
     - 27.9 ps
     - 27.9 ps
     - 25.5 ps
   * - cells at synthesis, placed (signoff)
     - 51,757; 62,358
     - 51,757; 62,358
     - 52,542; 63,379
   * - cells added, removed, resized, moved (signoff)
     - n/a
     - 0, 0, 11,780, 0
     - 1,137, 116, 329, 0; 7,001 nets routed again
   * - cell area, utilization with taps (signoff)
     - 9,846 um2, 59.5%
     - the same
     - 9,983 um2, 60.1%
   * - wire length (signoff)
     - 446,754 um
     - the same
     - 480,114 um
   * - power on the workload, TT; leakage with the macros (signoff)
     - 82.68 mW; 1.226 mW
     - 82.57 mW; 1.201 mW
     - 82.61 mW; 1.205 mW
   * - static IR drop, VDD and VSS (signoff)
     - 1.75%, 1.86%
     - 1.75%, 1.86%
     - 1.75%, 1.85%
   * - logic leakage at SS, Vt mix (``eco/patch_close.tcl``)
     - n/a
     - 357.8 uW; SLVT 2.3%, LVT 5.7%, RVT 92.0% (the ECO's start)
     - 379.6 uW; SLVT 2.6%, LVT 5.9%, RVT 91.5%
   * - coverage, mutants (signoff)
     - 100%, 99.4%; 93.3%, 90%
     - the same
     - 100%, 99.4%; 96.7%, 90% (survivors: the same three expressions as release 1.0's)
   * - DRC, LVS, router violations (signoff)
     - clean, clean, 0
     - clean, clean, 0
     - clean, clean, 0

Own checks
----------

All pass, as printed by the make.

- ``scu`` and ``scu_vt``: four-state PASS; scan shift 17 passed, 0 failed
  (11,591 scan flops, core chains of 718 to 719 flops and the ring chain of
  100); lockstep PASS (seeds 1 to 4, 100,000 cycles each); measure 10
  passed, 0 failed on each.
- ``scu_eco1`` (``make eco1-checks``): four-state PASS on the patched RTL;
  hit latency 11 cycles, limit 12, on the patched RTL; scan shift 17
  passed, 0 failed (11,735 scan flops, core chains of 727 to 728 flops, the
  ring chain of 100); lockstep of the patched RTL against the ECO netlist
  PASS; measure 10 passed, 0 failed: utilization 55.9% (read on release
  1.0's placed database, which the script takes for that figure), SLVT 2.6%
  and RVT 91.5% (LVT 5.9%) of 63,379 cells, port registers within 12.3 ps
  of their mean at SS, clock slew 30.0 ps at typical by the script's own
  reading.
- Release 1.0's abstract, written from R25's ``scu_vt`` database into
  ``build/reference-1.0/scu.lef`` (886 signal pins).
- ``make handoff handoff-check`` on the ECO's database: 58 passed, 0 failed,
  888 of 888 pins compared with release 1.0's abstract on direction, use,
  layer and rectangle, and the die 191.592 x 128.520 um at the origin as
  the reference's. Its self-test fails a moved pin (``pair_valid``) and a
  missing pin (``m_axi_rdata[7]``), both against the check and against the
  reference.

Releases 1.0 and 1.1 as released
--------------------------------

Read on the repository, not built again beside R25 (a second detailed route
does not fit in the machine's memory beside the release run's):

- ``git diff --stat 3e01e50 51fe5d3`` on every file that a build stage, own
  check or hand-off script of release 1.0 or 1.1 reads (``rtl/``,
  ``constraints/``, ``flow/*.tcl``, ``flow/gds.py``, ``flow/clock_gate.v``,
  ``eco/vt_recovery.tcl``, ``eco/vt.mk``, ``tests/``, ``tb/``, ``sim/``,
  ``design.json``, ``design_8533.json``, ``grade/8533.patch``,
  ``grade/retime.tcl``, ``signoff/scu.limits.toml``,
  ``signoff/scu.shared.toml``, ``signoff/scu_8533*``) lists only the two
  added files of ``tests/cases/ref_layer_counts``, which only the patched
  bench reads. Against 401db95 it lists in addition release 1.1's own
  additions (``flow/pin_places.tcl``, ``flow/write_pin_places.tcl``, the
  hand-off check's pin comparison, the ``vt-residue`` target), none of which
  a release 1.0 stage reads.
- The grade's tree, made by ``make grade-tree`` from a ``git archive`` of
  3e01e50 and from the working tree, differs (``diff -rq``, build folders
  left out) only in make files, the README, the sign-off configurations of
  the 1 GHz levels, the ECO's added files and ``flow/picture.py``'s optional
  highlight.
- One of those make-level differences did change what release 1.1's target
  would build: ``flow/handoff.mk``'s default source became
  ``build/scu_eco1``, and the grade's tree inherits it, so
  ``make signoff-8533`` would have built the grade's views from a functional
  ECO that the grade does not have. 50d8f97 (after R25's commit; it changes
  only ``grade/grade.mk``) names ``build/scu_vt`` in the grade's sub-makes
  again; the grade tree's ``HANDOFF_DB`` read ``build/scu_eco1/final.odb``
  before it and ``build/scu_vt/final.odb`` after it.
- R25 built release 1.0's two levels again at 51fe5d3: its ``--record``
  pass wrote their 30 rows of ``runs/signoff.csv`` equal to R14's, and the
  netlists and DEF equal the working checkout's (Repeatability above).

Global clock skew of ``scu_eco1``
---------------------------------

The signoff command reports a global clock skew at SS (``clock_skew_ns``) of
56.6 ps on ``scu_vt`` and 123.9 ps on ``scu_eco1``. No limit applies to it.

A probe read each level's ``final.odb`` and ``final.spef`` with the kit's SS
Liberty and the functional SDC, and took each ``clk`` register's clock
arrival midway between its early and late value, clock gates and macros left
out, as ``tests/measure`` does for the port registers. The spread of these
arrivals is 56.6 and 123.9 ps, the reported figures, and the probe's setup
WNS at SS is 3.9 and 5.1 ps. Read again with the FF Liberty, it gives hold
WNS of 2.0 and 7.0 ps, as signed off.

Two changes make the larger spread. The first is the counters' clock
branch. The 128 counter flops and 12 flag flops are clocked at 395.3 to
421.4 ps, 35 to 61 ps after the latest register of the start database, and
``u_cfg.g_counter[0].count[17]`` is the latest sink. Each counter gate hangs
on ``delaynet_29_clk`` beside ``u_cfg.g_config_gate[0].u_gate`` and copies
its two levels of ``BUFx12f``, but not its layout. In the final DEF the
first level stands 12 to 17 um from its gate (0.5 um for the reference
gate), although the scan stage put it on the gate's place, and drives four
leaf buffers up to 51 um away over 8.9 to 25.9 fF (3.7 um and 1.4 fF for
the reference gate). Each counter's 35 flops are spread over about 40 by 50
to 55 um. No ECO stage balances the clock tree, since no script that
``eco/eco1.mk`` runs calls a clock tree command. From ``delaybuf_29_clk``, at 275.8 ps for both, the
counter branch is 61.8 ps slower:

.. list-table::
   :header-rows: 1

   * - stage (SS, ps)
     - ``u_cfg.g_config_gate[0]`` to ``u_cfg.feature_low[16]``
     - ``u_cfg.g_counter[0]`` to ``count[17]``
   * - wire to the gate, gate
     - 0.9, 33.9
     - 3.5, 48.5
   * - wire, first buffer level
     - 0.2, 23.9
     - 1.3, 37.1
   * - wire, leaf buffer
     - 0.7, 21.2
     - 12.8, 29.1
   * - wire to the flop
     - 3.1
     - 13.4
   * - clock pin arrival
     - 359.6
     - 421.4

The second change is the ECO route. 458 of the 1,950 clock nets of
``scu_vt`` have different wires in ``scu_eco1``'s DEF, among them the port
net ``clk`` (10.8 fF extracted before, 15.6 fF after) and ``clknet_0_clk``.
Two of them also gained pins, ``delaynet_29_clk`` the four counter gates
(1.8 to 3.5 fF, its driver's slew 14.3 to 25.7 ps) and ``clkdelay_net_25``
the four event flops. Of the clock nets whose wires did not change, 30
gained and 11 lost more than 0.5 fF, which can only be coupling to changed
neighbours. Every register of the start database is clocked 6.8 to 28.3 ps
later (median 12.3 ps), so the spread among them grows from 56.6 to
62.6 ps. The 43 ``u_cfg`` registers below ``delaynet_29_clk`` moved most,
27.0 to 28.3 ps.

.. list-table::
   :header-rows: 1

   * - clock pin arrival at SS (ps)
     - ``scu_vt``
     - ``scu_eco1``
   * - ``u_fcache.install_line[211]``, earliest on ``scu_vt``
     - 281.9
     - 307.3
   * - ``u_weights.g_store[0].g_half[1].half[81]``, earliest on ``scu_eco1``
     - 283.9
     - 297.6
   * - ``u_ocache.g_tag[45].tag[14]``, latest on ``scu_vt``
     - 338.5
     - 356.3
   * - ``u_cfg.feature_low[10]``, latest of the start database on ``scu_eco1``
     - 332.5
     - 360.2
   * - ``u_cfg.g_counter[0].count[17]``, latest on ``scu_eco1``
     - n/a
     - 421.4
   * - 140 counter and flag flops
     - n/a
     - 395.3 to 421.4
   * - 4 event flops
     - n/a
     - 320.7 to 321.8
   * - clock gate pins (187, then 191)
     - 122.8 to 254.0
     - 134.7 to 279.3
   * - macro clock pins (9)
     - 304.1 to 336.4
     - 315.5 to 344.4
   * - global skew
     - 56.6
     - 123.9
   * - spread of the start database's registers
     - 56.6
     - 62.6
   * - global skew at FF
     - 50.1
     - 75.7

No timed path fails at SS or FF. The worst setup slack at SS into or out of the counter
and flag flops is 59.4 ps, and the worst hold slack at FF into them is
10.0 ps (``u_cfg.g_counter[1].count[17]``), both above the block's worst.
Over the 859 registers that moved 20 ps or more, the worst setup slack at SS
went from 7.7 to 23.0 ps and the worst hold slack at FF from 2.0 to 9.9 ps.
No port register is among them. The 754 port registers of the start
database (as ``tests/measure/measure.tcl`` defines them) moved 7.5 to
16.8 ps with the mean arrival (308.4 to 322.3 ps), and the three new ones,
``u_cfg.count_event[1]`` to ``[3]``, sit at 321.6 to 321.8 ps. Their worst
distance from the mean at SS went from 20.0 to 17.4 ps, at
``u_pair_in.spare_out_row[12]`` both times. Their worst hold slack at FF
went from 2.1 to 12.5 ps, and their worst setup slack at SS from 7.7 ps
(``u_axi.m_axi_araddr[39]``) to 6.6 ps (``u_axi.refill_clear``). The path
from ``u_ocache.refill_valid`` to ``u_axi.refill_clear`` lost 22.5 ps (29.1
to 6.6 ps). Its launch clock is 17.6 ps later and its capture clock 12.4 ps
later, which costs 5.2 ps, and its data path is 17.3 ps slower, spread
over its stages. The largest step is 6.2 ps at ``_26294_``, whose net now
carries 10.9 fF instead of 9.6 fF.

The probe was a one-off OpenROAD script, run on 4 threads for each level at
SS and then at FF, which wrote every clock pin's arrival, slew, tree path and
worst slack through its pins, and every clock tree cell's input and output
arrival. Short Python scripts compared the two levels, the clock nets'
capacitance in the SPEF files and their wires in the DEF files. The probe is
not kept in the repository.

Not checked: the slacks are the worst through each register's pins, and
only the ``u_axi.refill_clear`` path was traced. The TT corner was not read.
The probe reads the kit's SEQ Liberty, while the sign-off reads copies
without the ``when`` conditions of the clock gate arcs, and the skew figures
agree all the same. Which clock nets the route moved by its own choice and
which it moved because of the new cells was not separated.
