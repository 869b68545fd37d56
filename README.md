# Surfbird-SCU

The SCU is the sparse convolution unit of an automotive lidar perception SoC.
It takes one kernel offset's list of (input row, output row) pairs at a time,
reorders them so that pairs whose input row is cached issue while misses are
fetched, multiplies each 8-channel INT8 row by the offset's 8x8 weights in an
8-column MAC array, and accumulates INT32 partial sums in an output cache
behind one 256-bit AXI4 master. It is hardened flat in ASAP7 at 1 GHz with
nine SRAM macros and about 52,500 standard cells (63,379 placed and routed).

![routed ECO block](runs/scu_eco1.png)

The routed block of release 1.2 (run R25) after Functional ECO 1: RVT cells
blue, LVT orange, SLVT red, the nine macros grey, the nine M7 channels kept
for the SoC's buses hatched green, and the ECO's 1,137 new cells magenta.

**Release 1.2 is commit 51fe5d3, run R25** (`runs/r25-release-1.2.rst`):
Functional ECO 1, four read-only layer counters and `ID` 0x5C0A_0002 as an
ECO on release 1.0's routed database (section Functional ECO 1 below). R25
is one uninterrupted `make signoff RECORD=1 RELEASE=1` in a clean clone of
51fe5d3, started at 10:39 UTC: it built release 1.0's two levels again (8
threads), ran the ECO on them (14 threads), signed the three levels off one
after another with `--record` and then with `--release`, ran the own checks
of each and built and checked the ECO's hand-off views, in 22,410 s (6 h 13 min). Its
`--release` pass printed:

- **`scu`:** `SIGNOFF PASS scu: 28 passed`
- **`scu_vt`:** `SIGNOFF PASS scu_vt: 29 passed`, `frozen` among them
- **`scu_eco1`:** `SIGNOFF PASS scu_eco1: 29 passed`, `frozen` among them
  (ports, pins, pin order, outline, every kept cell's placement and the
  kept clock tree, with the ECO's 116 removed cells and 168 clock tree
  changes listed under `except`)

It is the first run of the release bars on the 1 GHz levels. The database
that goes to SoC integration is now `build/scu_eco1/final.odb` and its views
(`doc/integration.rst` says what the SoC must update). Commits after 51fe5d3
change the 8533 grade's make rule (50d8f97), docs and run records, and no
input of a 1 GHz build stage.

**Release 1.1 is commit 3e01e50**: release 1.0 unchanged at 1 GHz, and the
8533 speed grade (`clk` at 937.5 ps) signed off in run R19 (section Speed
grade 8533 below).

**Release 1.0 is commit 401db95.** Run R14 (`runs/r14-release.rst`), one
uninterrupted `make signoff RECORD=1` in a clean clone of 401db95 on 8
threads, built both levels, signed both off, ran the own checks of both and
built and checked the hand-off views. R25 built both levels again at
51fe5d3, and its `--record` pass wrote release 1.0's 30 rows of
`runs/signoff.csv` with the figures that R14 had recorded, unchanged.

The design has three sign-off levels with the same limits: `scu`, the closed
block; `scu_vt`, the same database after the Vt recovery ECO (release 1.0's
hand-off); and `scu_eco1`, that database after Functional ECO 1 (release
1.2's hand-off). Nothing is pending: `signoff/pending` is gone. The scan
shift, four-state, lockstep and measurement scripts pass on all three, and
the hand-off check passes on the ECO's views with every pin equal to release
1.0's.

**RTL freeze.** The RTL was frozen at commit 013e54d. Since then one
attribute was added (401db95): `(* keep *)` on the four copies of the MAC
row register, so that the `rtl` check's own RTL read keeps the four
registers that the netlist has. Synthesis writes the same netlist byte for
byte. The outline, computed from the frozen netlist at 54% utilization and
3:2, is a core of 189.432 x 126.360 um in a die of 191.592 x 128.520 um,
fixed in `flow/settings.tcl` and held by the specification's die area goal.
Functional ECO 1 changes the RTL only in a patched copy (`eco/eco1.patch`,
applied in `build/eco1`); `rtl/` is the frozen RTL.

## Targets and results

Columns `scu` and `scu_vt`: release 1.0, run R14, `make signoff RECORD=1`
from a clean clone of 401db95; R25 built both again at 51fe5d3 with the
same recorded figures and added their `--release` verdicts. Column
`scu_eco1`: release 1.2, run R25, `make signoff RECORD=1 RELEASE=1` from a
clean clone of 51fe5d3. "signoff" marks a figure of the signoff command; the
others name the script that measured them on that run's databases.

| target | limit | `scu`, closed block | `scu_vt`, after the Vt ECO | `scu_eco1`, after Functional ECO 1 |
|---|---|---|---|---|
| sign-off verdict | SIGNOFF PASS | PASS, 27 passed (R14); with `--release` PASS, 28 passed (R25) | PASS, 28 passed (R14); with `--release` PASS, 29 passed (R25) | with `--release` PASS, 29 passed |
| hit-only pairs per 1,000 cycles | at least 1,000 | 1,000 (signoff) | 1,000 (signoff) | 1,000 (signoff) |
| hit latency, pair taken to row written | at most 12 cycles | 11 (`tests/hit_latency`, RTL) | same RTL | 11 (`tests/hit_latency`, patched RTL) |
| cells at synthesis | about 50,000 (ceiling 100,000) | 51,757 (signoff) | 51,757 (signoff) | 52,542 (signoff) |
| cells placed and routed | | 62,358, 9,846 um2 (signoff) | 62,358, 9,846 um2; 11,780 resized, none added or moved (signoff) | 63,379, 9,983 um2; 1,137 added, 116 removed, 329 resized (flavor only), none moved (signoff; `eco/patch_close.tcl` counts the same) |
| die area | at most 24,624 um2 | 24,623 um2 (signoff) | 24,623 um2 (signoff) | 24,623 um2 (signoff) |
| utilization placed | 52 to 60% | 55.9% (`tests/measure`), 59.5% routed with taps (signoff) | 55.9% (`tests/measure`) | 60.1% routed with taps (signoff); `tests/measure` reads the placed figure on release 1.0's placed database only |
| clk setup, func, SS | met | +3.6 ps (signoff) | +3.9 ps (signoff) | +5.1 ps (signoff) |
| clk hold, FF | met | +1.2 ps (signoff) | +2.0 ps (signoff) | +7.0 ps (signoff) |
| setup, shift, SS | met | +6.40 ns (signoff) | +6.28 ns (signoff) | +6.27 ns (signoff) |
| worst slew | 320 ps | 319.5 ps (signoff) | 319.5 ps (signoff) | 316.6 ps at a MAC flop's `SI` (signoff); the tag gates' `SE` branch was split |
| port registers from the mean arrival | 5% of the period or 30 ps | within 27.9 ps (signoff) | within 27.9 ps (signoff) | within 25.5 ps (signoff) |
| clock insertion at SS | | 308 ps, skew 57 ps (signoff) | unchanged (signoff) | 322 ps, skew 124 ps (signoff) |
| clock slew at typical | at most 60 ps | 37.5 ps (signoff) | 37.5 ps (signoff) | 48.6 ps, at a counter flop (signoff) |
| power on the workload, TT | | 82.68 mW (signoff; macros by their typical views) | 82.57 mW (signoff) | 82.61 mW (signoff) |
| leakage, TT, with the macros | | 1.226 mW (signoff) | 1.201 mW (signoff) | 1.205 mW (signoff) |
| logic cell leakage at SS, hot idle | | 522.5 uW (`eco/vt_recovery.tcl`) | 359.1 uW, 31.3% less (`eco/vt_recovery.tcl`) | 379.6 uW against 357.8 uW on its start database (`eco/patch_close.tcl`, which counts differently from `eco/vt_recovery.tcl`) |
| static IR drop per rail | 3% | 1.75% VDD, 1.86% VSS (signoff) | 1.75%, 1.86% (signoff) | 1.75%, 1.85% (signoff) |
| routing, DRC, LVS | clean | clean (signoff) | clean (signoff) | clean (signoff) |
| gate-level bench, equivalence, crossings | pass | pass (signoff) | pass (signoff) | pass, with the patched bench (signoff) |
| RTL against the final netlist | pass | 7 of 7, 0 differences in 64 random runs (signoff); `tests/lockstep` passes | the same | pass (signoff `rtl`); `tests/lockstep` of the patched RTL against the ECO netlist passes |
| RTL coverage | 90% lines and branches | 100%, 99.4% (signoff) | 100%, 99.4% (signoff) | 100%, 99.4% (signoff) |
| mutants caught | 85% and 70% | 93.3%, 90% (signoff) | 93.3%, 90% (signoff) | 96.7%, 90% (signoff) |
| scan chains | 16 on clk, 1 on ring_clk | every bit of 16 x 718/719 and 1 x 100 flops shifts (`tests/scan_shift`) | the same (`tests/scan_shift`) | every bit of 16 x 727/728 and 1 x 100 flops shifts (`tests/scan_shift`) |
| SLVT share | at most 32% | 5.4% (`tests/measure`) | 2.3% (`tests/measure`) | 2.6% (`tests/measure`) |
| RVT share | at least 30% | 74.3% (`tests/measure`) | 92.0% (`tests/measure`) | 91.5% (`tests/measure`) |
| hand-off views | built and read back | | 55 of 55 checks of `tests/handoff` pass (R14); its self-test fails a moved and a missing pin | 58 of 58 checks of `tests/handoff` pass, 888 of 888 pins equal to release 1.0's; its self-test fails a moved and a missing pin |

The runs table and the record of each run are in `runs/`; `runs/signoff.csv`
holds the figures that R14 recorded for `scu` and `scu_vt` (written again
unchanged by R25), R25's for `scu_eco1`, and R19's for the 8533 grade.

## Open

Nothing in sign-off. What the block hands on as limits of its evidence:

- The SRAM macros have typical-only timing views and no layout in the kit.
  Every arc that passes through a macro, the hold slack of `scu` and
  `scu_vt` above (its path ends at a feature bank macro's data pin) and the
  macro share of power are estimates, and the SoC merges the macros'
  layouts into the GDS (`doc/integration.rst`).
- Four mutants survive in release 1.0's levels (two in each draw); each is
  argued equivalent at the ports in `runs/f1-function-checks.rst`. With the
  patched bench, three survive in `scu_eco1` (R25): the same expressions of
  `scu_sched.sv`, `scu_fcache.sv` and `scu_weights.sv`, none in the
  counters.
- 1,207 SLVT and 1,661 LVT logic cells remain after the Vt ECO, on paths
  into the output cache and the scheduler with too little setup slack to
  swap; `runs/r14-release.rst` sorts them by unit and slack.
- In the shift mode OpenSTA leaves the endpoints behind the kit's clock
  gates unconstrained (6,270 in release 1.0), because the `ICGx1` clock arc
  carries a condition; the signoff command times them, and the hand-off
  check reports the count.
- The block is one flat level, so flat timing across a hierarchy does not
  apply.
- Release 1.0 was signed off without the release bars (R14); R25 ran them
  on the same two databases, built again at 51fe5d3, and both passed.

Release 1.2 (Functional ECO 1), what it leaves:

- Margins of `scu_eco1` (R25): setup +5.1 ps, hold +7.0 ps, worst slew
  316.6 of 320 ps. That slew is on `eco1_n522`, which the new counter flop
  `u_cfg.g_counter[3].count[6]` (`SDFHx1`, RVT, the flow's rule for flops)
  drives from `QN` to three counter gates and to the `SI` pin of
  `u_mac_array.g_band[0].g_column[0].u_column/product_q[21]`, 37.5 um
  away: the scan stage spliced the counter flop ahead of a MAC array flop,
  and one pin carries both the function and the scan load. It was read on
  R24's database, whose DEF R25's equals byte for byte; the stage was not
  changed.
- The global clock skew at SS rose from 57 ps to 124 ps, and the clock slew
  at typical from 37.5 to 48.6 ps at a counter flop. The signoff command
  sets no limit on global skew, and the port registers stay within 25.5 ps
  of their mean; which registers make the spread was not looked into.
- Logic leakage at SS rose from 357.8 to 379.6 uW (6.1%), counted by the
  ECO's own report; the close stage's 5 ps setup target took 8.2 uW of it
  (R24).
- The repair stage's `repair_design` estimates nets by wire-load models on
  the extracted database (EST-0027) rather than by its parasitics; after its
  route it left 27 of its 109 slew and capacitance misses, which the hold
  and close stages cleared. This is the ECO's form of R20's unbuffered
  `u_axi.fill_hold_line[13]`, recorded in R24.
- The 8533 grade stays at release 1.1; the same ECO on its database is a
  later job (`ECO1_START_DB`, `ECO1_START_NETLIST` and `ECO1_PATCH` name the
  start). Release 1.1 was not built again: R25's record lists which of its
  inputs changed since 3e01e50 (two added test files that only the patched
  bench reads) and the one make rule that would have changed what
  `make signoff-8533` builds, its hand-off views' source, set back in
  50d8f97 after R25's commit.
- CI with the ECO's bench and early sign-off: `.ci/run` on a clean clone
  with an empty HOME passed in 854 s at 0549660 and 1,084 s at f50deb1, at
  the default 8 threads and 8 sign-off jobs, alone on the machine; at
  c57a708 it passed in 1,116 s with `SCU_THREADS=6 SIGNOFF_JOBS=6`, beside
  R25's placement and clock tree, and at d1859df (release 1.2's records) in
  831 s at the defaults, alone on the machine.

## Functional ECO 1 (release 1.2)

![routed block of release 1.0](runs/scu_vt.png)

The ECO's start: release 1.0's routed block after the Vt recovery ECO (run
R14), in the same colors as the picture at the top. The ECO's 1,137 new
cells (magenta at the top) sit mostly in one cluster left of the centre,
where the patch stage placed them beside the logic that they connect to.

Release 1.2 adds the layer counters `LAYER_CYCLES`, `LAYER_PAIRS`,
`LAYER_FILLS` and `LAYER_WRITEBACKS` (0x30 to 0x3C) and `ID` 0x5C0A_0002,
as a functional ECO on release 1.0's routed database after the Vt recovery
ECO (`build/scu_vt/final.odb`). The release 1.0 RTL, scripts and databases
stay as they are: `eco/eco1.patch` holds the RTL, testbench and model
changes, and `make eco1-tree-TARGET` runs any target in the patched copy
`build/eco1`. The plan, its review and the exact counting rules are in
`doc/spec.rst` (Functional ECO 1), `doc/design_review.rst` (rows U1 to U5)
and `doc/interface.rst` (Layer counters, Where requests meet).

The ECO is a chain of make stages, each with a saved database in
`build/scu_eco1`. `ECO1_START_DB`, `ECO1_START_NETLIST` and `ECO1_PATCH` name
the start database, the netlist it was built from and the patch.

| stage | script | what it does |
|---|---|---|
| synthesis | `flow/synth.tcl` in `build/eco1` | the patched RTL with release 1.0's script and settings |
| compare | `eco/compare_netlists.py` | register by register against the released netlist: equal cone structures, else 8,192 random vectors; writes the cones to copy |
| patch | `eco/patch_apply.tcl` | copies the changed cones into the routed database, removes what drives nothing, places the new cells beside their logic with every other cell locked |
| clock and scan | `eco/patch_scan.tcl` | new gates at the configuration gates' depth with the same buffer levels, event flops on the nearest `clk` leaf, `scan_en` branches for the new pins, the output tag gates' branch split, the new flops spliced into the 16 chains |
| route | `eco/patch_route.tcl` | slew and hold repair on the changed nets; every fill and decap cell out; the changed nets, the nets of cells within 2 um of a new cell, the nets whose wires cross a new cell on M1 or M2 and the `scan_en` tree routed again, every other net keeping its wires (kept clock nets without their non-default rule during the route only); fill back after the route |
| repair | `eco/patch_repair.tcl` | on extracted parasitics: flavor swaps first, then slew and hold buffers, routed as in the route stage |
| hold | `eco/patch_hold.tcl` | the last hold misses buffered on extracted parasitics; nets without wires routed; stops if any net of two or more pins has no wires |
| close | `eco/patch_close.tcl` | on extracted parasitics: a buffer beside each violator's driver that may not change flavor (the counter flops stay RVT), routed as in the route stage; then flavor swaps of the other violators' drivers and of the cells of failing setup paths whose hold slack is more than 15 ps, and any swap that leaves a hold path under 5 ps taken back; prints what remains |
| finish | `eco/patch_finish.tcl` | release 1.0's `flow/finish.tcl` on the close stage's database: database, DEF, netlist, SPEF |

Why the route keeps the clock wires, takes the fill out and lifts the kept
clock nets' non-default rule is in `runs/r23-eco1-route.rst`: routing the
whole block again converged but moved flop arrivals by up to 27 ps, and
the rule made the router read about 500 of the released clock wires as too
close to the rails.

How it closed, run by run (each record in `runs/`):

- R21 (`runs/r21-eco1-trial.rst`), trials on the 8533 grade's database,
  fixed the counters' structure and the route stage's first form.
- R22 (`runs/r22-eco1-dev.rst`), on a 1 GHz database rebuilt by release
  1.0's scripts: the route kept about 700 faults, because the router checked
  the released clock wires at their non-default rule's double spacing and
  the new flops' own M2 shapes shorted with kept wires that crossed their
  places.
- R23 (`runs/r23-eco1-route.rst`): the route stage lifts the rule from the
  kept clock nets for the route only, routes the nets that cross a new cell
  and takes the fill out during the route; the route converged. Routing the
  whole block again converged too, but moved flop arrivals by up to 27 ps
  and left setup at -75.8 ps, so the ECO keeps every other wire. Sign-off
  reads found 981 nets without wires (the global route ran before their old
  wires were destroyed), hold and counter clock slew misses, and, after the
  repair stage routed all 7,602 of the patch's nets and neighbours again,
  -73.4 ps of setup and 108 slew misses. The repair stage now routes only
  what changed since the routed database, and a hold stage was added.
- R24 (`runs/r24-eco1-close.rst`): a close stage buffers the violators
  whose driver may not change flavor and swaps the rest and the cells of
  setup paths under +5 ps. The whole chain on 14 threads gave a database
  that passed every sign-off check but `record` (setup +5.1 ps, hold
  +7.0 ps).
- R25 (`runs/r25-release-1.2.rst`), the release run, repeated R24's chain
  at 51fe5d3: its `final.def` equals R24's byte for byte, and all three
  levels passed with `--release`.
- The `[frozen]` table of `scu_eco1` keeps V7, M8, V8 and M9 (signal routes
  use M2 to M7, so those layers may change) and lists the 116 removed cells
  by name.
- A split release run was tried before R25 and abandoned: its detailed
  route was killed for lack of memory (27.4 GB resident) while a
  development ECO route (about 25 GB) ran beside it on the machine's
  47 GB. `make signoff` could not start before f50deb1 (the ECO's make
  rules were read after the target that names its files), and a `make -n`
  of the target then ran it for real, because make runs recipe lines that
  call `$(MAKE)` even under `-n`; those sign-off rows were discarded
  (`runs/r24-eco1-close.rst`).
- The patched bench: `signoff run signoff/scu_eco1.toml --only design,bench`
  passes 16 of 16 bench items, predicting every counter from the ports, and
  CI runs it. The locked bench still passes on `scu` and `scu_vt` (R25).

## Speed grade 8533

The SoC's LPDDR5X-8533 bin runs `clk` at 937.5 ps. The grade is the same
RTL, macros, modes, outline and pins as release 1.0, closed at the faster
clock with its own levels `scu_8533` and `scu_8533_vt` and limits
`signoff/scu_8533.limits.toml`. `doc/spec.rst` (Speed grade 8533) derives
where the 62.5 ps come from and lists the means; `grade/8533.patch` holds
every difference from the release 1.0 tree.

**Release 1.1 adds the 8533 grade: commit 3e01e50, run R19**
(`runs/r19-grade-release.rst`). R19 is one uninterrupted
`make signoff-8533 RECORD=1 RELEASE=1` in a clean clone of 3e01e50 on 8
threads: release 1.0's pins, the grade's closed block to GDS, its Vt recovery
ECO, the own checks of both levels and the grade's hand-off views and their
check, in 14,725 s. Its sign-off step stopped at once with `SIGNOFF ERROR`
(the signoff command writes the record only in a run of its own), so the
two sign-off passes, `--record` and then `--release`, ran afterwards in the
same clone on R19's databases with the command lines of the corrected target
(1301b01), building nothing:

- **`scu_8533` is signed off:** `SIGNOFF PASS scu_8533: 29 passed` with `--release`.
- **`scu_8533_vt` is signed off:** `SIGNOFF PASS scu_8533_vt: 30 passed` with
  `--release`, `frozen` among them (13,466 cells resized, none added, moved
  or removed, 0 nets rerouted).
- The scan shift, four-state, lockstep and measurement scripts pass on both
  levels; `tests/handoff` passes 58 of 58 on the grade's views against the
  grade's limits, with all 888 pins equal to release 1.0's.

Both columns: run R19 (3e01e50). The 1 GHz grade's figures are in the table
above.

| target | limit at 937.5 ps | `scu_8533`, closed block | `scu_8533_vt`, after the Vt ECO |
|---|---|---|---|
| sign-off verdict, `--release` | SIGNOFF PASS | PASS, 29 passed | PASS, 30 passed |
| hit-only pairs per 1,000 cycles | at least 1,000 | 1,000 (signoff) | 1,000 (signoff) |
| cells placed and routed | | 69,687, 10,420 um2 (signoff) | the same |
| die area | at most 24,624 um2 | 24,623 um2 (signoff) | the same |
| clk setup, func, SS | met | +9.5 ps (signoff) | +5.2 ps (signoff) |
| clk hold, FF | met | +15.1 ps (signoff) | +15.0 ps (signoff) |
| setup, shift, SS | met | +6.35 ns (signoff) | +6.29 ns (signoff) |
| worst slew | 320 ps | 272.4 ps (signoff) | 310.1 ps (signoff) |
| port registers from the mean arrival | 46.9 ps | within 29.9 ps (signoff) | the same |
| clock insertion at SS | | 303 ps, skew 68 ps (signoff) | the same |
| clock slew at typical | at most 60 ps | 36.8 ps (signoff) | the same |
| power on the workload, TT | | 88.38 mW (signoff) | 88.24 mW (signoff) |
| logic cell leakage at SS, hot idle | | 685.2 uW (`eco/vt_recovery.tcl`) | 420.9 uW, 38.6% less |
| static IR drop per rail | 3% | 1.87% VDD, 1.98% VSS (signoff) | 1.86%, 1.98% (signoff) |
| routing, DRC, LVS | clean | clean (signoff) | clean (signoff) |
| SLVT share | at most 32% | 6.3% (`tests/measure`) | 2.2% (`tests/measure`) |
| RVT share | at least 30% | 73.8% (`tests/measure`) | 91.2% (`tests/measure`) |
| hand-off views | built and read back | | 58 of 58 checks of `tests/handoff` pass |

![routed block of the 8533 grade](runs/scu_8533_vt.png)

The 8533 grade's routed block of R19 after its Vt recovery ECO (same colors).

How it closed: useful skew on the registers that end the output tag compare
and the pick (56 tree buffers on 180 registers) brought global route to
-13.9 ps, detailed route read -18.3 ps extracted, and the closure ECO met the
clock with 105 swaps to faster flavors and nothing added or moved (+9.5 ps).
R15, R16, R17, R18 and R20 are the grade's other runs (`runs/`).

Open for the grade:

- The release verdicts come from the two sign-off passes after R19's make,
  not from the make itself (above).
- CI time: `.ci/run` on a clean clone of 678b5ef with an empty HOME, on an
  otherwise idle machine at the flow's default 8 threads, passed in
  14 m 10 s, within the 20-minute aim; beside R19's detailed route on 4
  threads it had taken 21 m 28 s.
- The worst slew after the grade's Vt ECO is 310.1 of 320 ps, at the enable
  of a scheduler entry's clock gate.

Release 1.0's sign-off stands: none of the 41 source files that its stages
read (their hashes in R14's input records) has changed since 401db95.

## Layout of the repository

| folder | contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file; top `scu` |
| `sim/macros/` | behavioural models of the three ASAP7 macros |
| `tb/` | self-checking top-level testbench (twelve runs) |
| `model/` | bit-exact Python reference model and the Murphi models of the ordering rules |
| `tests/` | own tests: two-node ring, hit latency, scan shift, four-state, lockstep against the netlist, measurements, the hand-off views; `tests/cases/` holds the generated reference layer and the hand-off check's pin faults |
| `constraints/` | SDC for the modes `func` and `shift` (ps, fF) |
| `flow/` | Yosys and OpenROAD scripts, one per stage, settings in `flow/settings.tcl`; `handoff_*.tcl` write the hand-off views |
| `eco/` | the Vt recovery ECO on the closed database and its make rules |
| `grade/` | the 8533 speed grade: its patch on the release 1.0 tree, its make rules, the re-timing script and the useful-skew probe |
| `signoff/` | the specification's limits of each grade, the settings that the levels share and one configuration for each level |
| `doc/` | specification, interface, design review, integration notes |
| `runs/` | run table, run records and the layout picture |

## Tools

The project needs the `signoff` command (the sign-off; only `SIGNOFF PASS`
counts as signed off), Yosys with `read_slang`, OpenROAD, Verilator 5,
Icarus Verilog, KLayout, the ASAP7 platform under `$FLOW_HOME/platforms/asap7`,
Python 3 with pytest, rsync and patch for the speed grade's tree, and Rumur
for `make model`.

## Use

```
make place            # synthesis through detailed placement, build/scu/5_place.odb
make check-floorplan  # floorplan and scan targets on the placed database
make model            # Murphi models (not part of CI; about 4 minutes)
make gds              # scan, clock tree, routing, closure ECO, finish and build/scu/final.gds (about 3 hours on 8 threads)
make eco              # the closure ECO alone: repairs on extracted parasitics, Vt swaps first, a full reroute only if a wire must change
make scan-shift four-state lockstep measure   # own checks on the final database
make vt               # the Vt recovery ECO on build/scu/final.odb, into build/scu_vt (about 20 minutes)
make vt-gds vt-checks # its GDS, and scan shift, lockstep and measure on the ECO database
make vt-residue       # where the ECO left SLVT and LVT cells, by unit and slack (about 15 minutes)
make eco1             # Functional ECO 1 on build/scu_vt/final.odb, into build/scu_eco1
make eco1-gds eco1-checks   # its GDS; four-state, hit latency, scan shift, lockstep and measure on it
make eco1-picture     # the routed ECO block by flavor with the new cells in magenta (build/scu_eco1/reports/final.png)
make eco1-tree-TARGET # any target in the patched copy build/eco1, e.g. make eco1-tree-synth
make eco1-ref-counts  # tests/cases/ref_layer_counts from the patched reference model
make handoff          # hand-off views from build/scu_eco1 into build/handoff (about 6 minutes)
make handoff-check    # reads the views as an integrator and shows that a moved or missing pin fails
make signoff          # scu, scu_vt and scu_eco1, signoff on each, their own checks, release 1.0's abstract and the
                      # hand-off views checked against its pins; RECORD=1 RELEASE=1: a --record pass, then a --release pass
make pin-places       # flow/pin_places.tcl from release 1.0's routed database build/scu/final.odb
```

The 8533 speed grade is the same tree with `grade/8533.patch` applied, built
in `build/8533`. Any target above runs there as `make 8533-TARGET`:

```
make 8533-place       # the grade through detailed placement, build/8533/build/scu/5_place.odb
make 8533-gds         # the grade's closed block to GDS
make signoff-8533     # both levels of the grade, signoff on each (RECORD=1 RELEASE=1: a --record pass,
                      # then a --release pass), own checks,
                      # hand-off views and their check against release 1.0's pins (REFERENCE_LEF, by
                      # default build/reference/scu.lef, written by release 1.0's flow through
                      # global placement beside the grade's run)
make reference-lef    # release 1.0's pins alone, build/reference/scu.lef
```

The test command, which CI runs through `.ci/run`:

```
make ci
```

It runs `signoff run signoff/scu.toml --only lock,design,bench,coverage,mutants`,
the reference model tests, the ring-chain, hit-latency and four-state tests, the flow
through global placement, `signoff run --early` on the placed database and
the floorplan target check, then the 8533 grade's flow through global
placement and `signoff run signoff/scu_8533.toml --early` on it, and last the
patched bench on `scu_eco1` (`--only design,bench`) and
`signoff run signoff/scu_eco1.toml --early` on the patched netlist.
