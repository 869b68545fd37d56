R23: Functional ECO 1, the route on the 1 GHz database
======================================================

R23 continues R22 on the same working checkout and the same start database
(``build/scu_vt/final.odb`` rebuilt by release 1.0's scripts, R22). The
patch and scan stages are R22's; only the route and repair stages changed.
The ECO stages run on 14 threads (``ECO1_THREADS``), alone on the machine.
It is a development run, not the release run that release 1.2 needs.

Attempt 1: the whole block routed again (681bcf3)
-------------------------------------------------

R22's incremental route kept about 700 faults through every iteration. The
first change tried what release 1.0's closure ECO (``flow/eco.tcl``) does:
destroy every signal and clock wire, route the block globally and in detail
again, with the fill placed before the route. The detailed route converged
like release 1.0's (R14's figures from its own full route):

.. list-table::
   :header-rows: 1

   * - iteration
     - attempt 1 violations
     - minutes (14 threads)
     - R14's full route (8 threads)
   * - 0
     - 19,510
     - 13.7
     - 18,246
   * - 1
     - 2,797
     - 19.2
     - 2,434
   * - 2
     - 1,986
     - 15.2
     - 1,695
   * - 3
     - 99
     - 9.6
     - 79
   * - 4
     - 19
     - 5.9
     - 21
   * - 5
     - 18
     - 0.8
     - 21
   * - 6
     - 0
     - 17.3
     - 0

The stage took 5,084 s, the detailed route 1 h 22 min. On the extracted
database the repair stage read setup -75.8 ps (TNS -5,382 ps), hold -34.2
ps and 51 slew, capacitance or fanout violations at the slow corner, against
+3.9 ps and +2.0 ps on the start database.

The cause is the clock. Rerouted clock nets moved flop arrivals: the worst
path, ``u_ocache.miss_active`` to ``u_ocache.bypass_q[126]``, launches 26.7 ps
later (338.9 to 365.6 ps) and captures 12.2 ps earlier (343.0 to 330.8 ps)
than on the start database, 38.9 ps of the 75.8. The next endpoints
(``u_axi.m_axi_awaddr[*]``, ``m_axi_araddr[*]``, the output cache's row
macro) are of the same kind. The repair stage swapped 608 cells to faster
flavors (setup -26.6 ps), then began a second full route for 188 buffers; it
was stopped there, since a second route of the clock nets moves their
arrivals again. The database and log are kept outside the repository.

Attempt 2: only the changed nets, without fill
----------------------------------------------

Release 1.0's closure ECO placed the fill and decap cells after its
detailed route, so the router had never seen them beside the wires that
the start database keeps; R22 left them in place and read faults between
kept wires and ``VDD`` and ``VSS``. Attempt 2 keeps every clock wire and
every unchanged net's wire, takes all 83,182 fill and decap cells out,
routes the 1,248 changed nets, the nets of cells within 2 um of a new cell
(4,680) and the ``scan_en`` tree (371), and fills the rows again after the
route. Without the ``scan_en`` tree the route stopped on DRT-1231 at
``u_sched.entry_older[346]``'s ``SE`` pin, with the fill out as well, so the
tree stays in.

With the tree, the detailed route gave 16,686 violations after iteration 0
and 2,430 after iteration 1: M1 metal spacing 148 and M2 metal spacing 542,
as in R22 (152 and 547), so the fill was not their cause. The router's
report after iteration 1 sorts them:

.. list-table::
   :header-rows: 1

   * - faults
     - kind
     - between
   * - 429
     - M2 metal spacing
     - a kept clock net's wire and a ``VDD`` or ``VSS`` rail
   * - 172
     - M3 metal spacing
     - a routed net (mostly the ``scan_en`` tree and the patch's) and a
       ``VSS`` strap
   * - 81
     - M2 metal spacing
     - a kept clock wire and a signal
   * - 67
     - M1 metal spacing
     - a clock gate's output net and the gate itself (the output tags', the
       scheduler's entries', the configuration gates')
   * - 46
     - M1 metal spacing
     - a kept clock wire and ``VDD``
   * - 561
     - rechecks on M2 and M3
     - routed nets

One M2 case: ``clknet_0_u_sched.g_entry[16].entry_clock`` ends 27 nm below
the ``VDD`` rail at y = 33.21 um. The clock tree's root nets carry the
non-default rule ``CTS_NDR_*`` (18 nm wide, 36 nm apart on M1 to M3; 398 of
the 1,958 clock nets), in the start database as in release 1.0's route
stage. The router that routed them in release 1.0 ended with no violation;
read back from the database with their wires kept, they are checked at the
rule's double spacing against shapes that neither the router nor the ECO
may move. 27 nm is above the layer's own 18 nm spacing. Attempt 2 was
stopped in its third iteration.

Attempt 3: kept clock nets without their non-default rule during the route
--------------------------------------------------------------------------

Attempt 3 takes the rule off the 398 nets that keep their wires, for the
detailed route only, and puts it back after it; nets that are routed again
keep theirs. Everything else is attempt 2's. The faults between kept wires
and the rails went, and the router's iterations shortened from 15 to 20
minutes to one or two:

.. list-table::
   :header-rows: 1

   * - iteration
     - 0
     - 1
     - 2
     - 3
     - 4
     - 5
     - 6
     - 7
     - 8
     - 9
     - 10
     - 11
   * - violations
     - 15,307
     - 1,583
     - 955
     - 262
     - 144
     - 116
     - 111
     - 99
     - 60
     - 53
     - 43
     - 41
   * - minutes
     - 5.1
     - 4.8
     - 1.7
     - 1.3
     - 0.8
     - 0.6
     - 0.7
     - 0.7
     - 1.4
     - 1.6
     - 0.9
     - 0.6

Of the 41 left after iteration 11, 21 were M2 shorts or end-of-line faults
between a new flop (``u_cfg.g_counter[*].count[*]``, ``count_event[2]``)
and a kept wire that crosses its place: clock leaf nets
(``clknet_leaf_297_clk_regs``, ``clknet_1_0__leaf_u_cfg.config_clk[0]``),
``clkdelay_net_*`` and signals. The scan flops carry M2 shapes of their own,
and the kept wire ran over fill. Neither side may move, so the route was
stopped in iteration 12.

Attempt 4: nets that cross a new cell routed again too (6d4aa8f)
----------------------------------------------------------------

Attempt 4 adds every net with a wire or via on M1 or M2 over a new cell's
place to the nets routed again, clock nets included: 75 more nets, 6,374 in
all (1,248 changed, 4,680 beside new cells, 75 crossing, 371 of the
``scan_en`` tree). The detailed route converged in 17 iterations and 24 min
27 s, with the stage at 1,612 s:

.. code-block:: text

   violations by iteration: 15105 1555 841 266 128 76 62 62 13 12 9 8 8 3 3 3 0
   patch: 0 routing violations
   DPL-0001 Placed 106696 filler instances.

The last faults lay among the patch's own nets in the configuration
registers' region, which the router could move. The fill and decap cells go
back after the route (106,696 instances, against the 83,182 taken out and
the 5,978 removed to make room, since the new fill pieces are smaller).

Repair on attempt 4's route
---------------------------

On the extracted route the repair stage read setup -43.0 ps (TNS -586.6
ps), hold -15.5 ps and 110 slew, capacitance or fanout violations at the
slow corner and 27 at the fast one. The worst setup path,
``u_cfg.output_low[6]`` to ``u_axi.m_axi_awaddr[36]``, launches 15.7 ps later
than on the start database (338.9 to 354.6 ps): the configuration
registers' clock now also drives the counters' gates. The slew violations
sat on the patch's own nets (``eco1_g588/A1`` 372.6 ps against 320) and on
``SE`` pins of the output cache (340.5 ps at ``u_ocache.bypass_q[161]``).
182 swaps to faster flavors brought setup to +0.9 ps; 103 slew and hold
buffers and a second route of this kind (7,422 nets, 29 iterations, no
violation left) followed. The stage took 2,799 s and wrote:

.. code-block:: text

   patch_repair: setup -43.0 -> 0.8 ps, hold -15.5 -> -14.0 ps, electrical violations 110 -> 0 at slow, 27 -> 0 at fast
   start  logic cell leakage at SS 357.8 uW; 62358 cells, SLVT 2.3%, LVT 5.7%, RVT 92.0%
   eco    logic cell leakage at SS 372.3 uW; 63361 cells, SLVT 2.5%, LVT 5.9%, RVT 91.6%
   patch: logic cells added: 1119, removed: 116, resized: 0, flavor changed: 179, moved: 0

The 13 hold misses left (-14.0 ps at ``u_axi.r_data_in[208]``) are the
paths from ``m_axi_rdata[*]`` through an input buffer, an AND2 and an AO21,
whose capture clock arrives later than before.

Wires lost in the repair stage
------------------------------

A sign-off run on the finish of that database (``--out`` of its own, not
recorded) passed ``lock``, ``design``, ``size``, ``placement``,
``structure``, ``frozen`` (11 of 11) and ``equiv`` (6 of 6), and failed
``lvs``: 981 of 63,598 nets open, such as ``m_axi_araddr[5]`` (``output775/Y``
does not reach its port). A script on the saved databases counted the
signal nets of two or more pins without any wire: none in the start
database and none in ``3_route.odb``, 981 in ``9_eco_rerouted.odb`` (the
repair stage's database right after its route), 132 of them port nets, and
none of the 981 with a route guide. They are scan and data nets of
``u_axi`` and the MAC array's first columns, not among the nets that the
repair's route destroyed. Which step removed their wires (the resizer's
repairs or the detailed route, which may change nets without guides) is
not known.

The hold stage (``eco/patch_hold.tcl``) therefore counts every such net as
changed and routes it with the new buffers' nets, and stops with an error
if any net of two or more pins is left without wires.

The cause was found afterwards by running the repair stage again on a copy
of ``3_route.odb`` with the commands wrapped to count the nets without
wires: 15 after ``repair_design`` and 103 after ``repair_timing`` (the new
buffers' nets), 103 after the global route, and at the detailed route the
7,422 nets to route, 981 of which had no guide. The global route ran while
those nets still had their wires and gave them none; the route procedure
then destroyed their wires and the detailed router, which routes only along
guides, left them. The procedure now destroys the wires first, then routes
globally, and stops (FLW-76) if a net to route has no guide; the same
wrapped run then counted 0 such nets.

Sign-off read of the repaired database
--------------------------------------

The full sign-off run on the finish of the repaired database (before the
hold stage existed; ``--out`` of its own, no record, so its last line is
``SIGNOFF FAIL`` with ``record`` in error for want of a row) gave these
verdicts, 24 checks passing:

.. code-block:: text

   PASS  frozen       11 of 11 items passed
   PASS  equiv        6 of 6 items passed
   PASS  rtl          7 of 7 items passed
   PASS  drc          3 of 3 items passed
   PASS  electrical   13 of 13 items passed   (worst slew 309.1 ps at SS, u_ocache.g_tag[87].tag[0]/SE; release 1.0: 319.5)
   PASS  bench, coverage, mutants, gatesim, crossings, power, ir, grid, macros, sdc, constrained, exceptions
   FAIL  lvs, routing, parasitics   981 nets open (the lost wires above)
   FAIL  slack        hold/func/FF -3.1 ps (m_axi_rdata[208] to u_axi.r_data_in[208]), hold/func/TT -0.6 ps; setup/func/SS +0.8 ps
   FAIL  clocks       slew/func/TT 124.2 ps (at most 60) at u_cfg.g_counter[1].count[24]/CLK; 119 of 11,741 pins over

The clock slew is the patch's: the scan stage copied the reference gate's
two buffer levels as a chain, so one BUFx12f drove all 35 flops of a
counter, spread over up to 48 um. The scan stage now gives the last level
one buffer for each group of at most 10 sinks, at the group's centre
(4 per counter, 20 clock buffers in all; same level count).

First hold stage
----------------

The hold stage's first run on the repaired database found 37 hold
endpoints and inserted 42 buffers; with the 981 wireless nets it routed
1,760 nets. Its detailed route went 8,959, 828, 421, 38, 28, 28, 13 and then
stayed between 4 and 18 for 20 iterations (M2 shorts between routed nets
and kept wires in the MAC array's first columns and ``u_axi``). It was
stopped after iteration 26 at 4 faults, to start the chain again from the
scan stage with the clock fix.

Second chain (9569729 and cecb0ca)
-----------------------------------

The chain ran again from the scan stage with the split leaf level (4 leaf
buffers for each counter's 35 sinks). The route stage (old route procedure)
routed 6,418 nets with no violation left in 1,705 s. The repair stage, with
the corrected procedure, read setup -44.0 ps, hold -8.6 ps and 66 and 6
electrical violations after the route; 174 swaps to faster flavors gave
+0.3 ps; then 126 slew and hold buffers and a route of 7,602 nets (0
violations, no net without a guide) gave:

.. code-block:: text

   patch_repair: setup -44.0 -> -58.0 ps, hold -8.6 -> 2.5 ps, electrical violations 66 -> 123 at slow, 6 -> 91 at fast
   patch: logic cells added: 1149, removed: 116, resized: 0, flavor changed: 174, moved: 0

The worst setup path now runs from ``m_axi_arready`` through ``place10149``
(BUFx3, 23 loads, 40.3 fF) into ``u_axi.m_axi_araddr[6]``. That net,
``net10148``, is 117.9 um long in the start database and in the route
stage's database, and 145.5 um after the repair stage routed it again as a
neighbour of a new buffer. The repair stage measures "new" against the start
database, so every route after the first routes all the patch's nets and
their neighbours again (7,602 nets here), and each such route can lengthen
release 1.0's critical nets. The hold stage already routes only what changed
since the database it reads (556 nets). The repair stage now does the same
through ``take_current_as_reference`` (after this chain; not yet run).

The hold stage then found 4 endpoints within its 5 ps margin, inserted 4 buffers
and routed 556 nets (0 violations): ``patch_hold: setup -58.0 -> -57.7 ps,
hold 2.5 -> 5.1 ps`` and ``every net of two or more pins has wires``.
Finish and GDS followed (the ``final`` report: setup -57.7 ps, hold +5.1
ps, 63,395 standard cells, 9,984 um2).

Sign-off read of the second chain's database
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``signoff run signoff/scu_eco1.toml -j 14 --out`` (a folder of its own, no
``--record``), 559 s:

.. code-block:: text

   SIGNOFF FAIL scu_eco1 (not signed off): 27 passed; failed: slack, electrical, record; not applicable: antenna, rebuilt, levels, faults
   FAIL  slack        setup/func/SS: -0.073407 ns, m_axi_arready to u_axi.m_axi_araddr[6]$_DFFE_PP_/D; 26 of 24306 endpoints miss
   FAIL  electrical   slew/func/SS: 108 pins over; worst _27654_/A1 0.3963 ns (at most 0.32); slew/func/FF: worst u_ocache.g_tag[87].tag[0]$_DFF_P_/SE 0.384 ns
   ERROR record       runs/signoff.csv has no row for scu_eco1 (the run had no --record)
   PASS  lvs, routing, parasitics, clocks (16 of 16), frozen (11 of 11), equiv, rtl, drc, gatesim, bench, coverage, mutants, crossings, power, ir, sdc, constrained, exceptions, corners, grid, macros, size, structure, placement, design, lock, goals
   figures: setup_slack_ns=-0.073407 hold_slack_ns=0.00559 cell_area_um2=9984.1 power_mw=82.617

The lost wires and the counters' clock slew are gone, and hold passes. What
fails is what the repair stage's wide route did: setup on the
``m_axi_arready`` paths and 108 slew misses at SS, among them the output
tags' ``SE`` pins that R22's ``scan_en`` split had brought to 309.1 ps.

Own checks on the same database, run by their scripts directly (the make
targets would have rebuilt the chain, whose route procedure had changed):

.. code-block:: text

   scan_shift: 17 passed, 0 failed            (16 chains of 727 or 728 flops and the ring chain)
   lockstep: PASS                             (patched RTL against build/scu_eco1/final.v)
   measure: 10 passed, 0 failed
   four_state: PASS, HIT LATENCY PASS (11 cycles, limit 12; on the patched RTL)
   final  logic cell leakage at SS 373.3 uW; 63395 cells, SLVT 2.5%, LVT 5.9%, RVT 91.6%   (start 357.8 uW, SLVT 2.3%, RVT 92.0%)
   logic cells added 1153, removed 116, resized 0, flavor changed 174, moved 0

Status
------

A third chain runs from the patch stage with f5c1e8c. Its route stage, now
destroying the wires before the global route, routed 6,418 nets with no
violation left in 1,078 s, but the repair stage read setup -59.4 ps, hold
-7.9 ps and 109 and 76 electrical violations after it (the second chain's
route, with the global route first: -44.0 ps, -8.6 ps, 66 and 6). 165 swaps
to faster flavors gave +0.7 ps. The repair's route then took 1,853 nets
(against 7,602), and stopped once on DRT-1231, so that it started again
with one more net. The stage ended:

.. code-block:: text

   patch_repair: setup -59.4 -> -2.2 ps, hold -7.9 -> 4.5 ps, electrical violations 109 -> 27 at slow, 76 -> 0 at fast
   patch: logic cells added: 1132, removed: 116, resized: 0, flavor changed: 165, moved: 0

against the second chain's -58.0 ps and 123 and 91 violations. Its hold
stage routed 545 nets: ``patch_hold: setup -2.2 -> -2.3 ps, hold 4.5 -> 5.0
ps`` and ``every net of two or more pins has wires``. When this record was
last written its finish and GDS were running; no sign-off read of it had
run. None of these databases has passed sign-off; the second
chain's is the best so far (27 checks pass, setup -73.4 ps and slew fail).
