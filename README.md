# Surfbird-SCU

The SCU is the sparse convolution unit of an automotive lidar perception SoC.
It takes one kernel offset's list of (input row, output row) pairs at a time,
reorders them so that pairs whose input row is cached issue while misses are
fetched, multiplies each 8-channel INT8 row by the offset's 8x8 weights in an
8-column MAC array, and accumulates INT32 partial sums in an output cache
behind one 256-bit AXI4 master. It is hardened flat in ASAP7 at 1 GHz with
nine SRAM macros and about 51,000 standard cells (62,358 placed and routed).

![routed block](runs/scu_vt.png)

The routed block of release 1.0 (run R14) after the Vt recovery ECO: RVT
cells blue, LVT orange, SLVT red, the nine macros grey, and the nine M7
channels kept for the SoC's buses hatched green.

**Release 1.2 is in progress and not signed off**: Functional ECO 1, four
read-only layer counters and `ID` 0x5C0A_0002 as an ECO on release 1.0's
routed database (section Functional ECO 1 below). Its flow, patch and level
`scu_eco1` have landed, and the ECO's route converges (R23). In development
run R24 the whole ECO chain, run as the release run will run it, gave a
database that passed every sign-off check but `record` (the run had no
`--record`): setup +5.1 ps, hold +7.0 ps. The release run R25, which
records and releases it, was started at 10:39 UTC on 2026-12-26 in a clean
clone of 51fe5d3 (`runs/r25-release-1.2.rst`); its results are not in yet.

**Release 1.1 is commit 3e01e50**: release 1.0 unchanged at 1 GHz, and the
8533 speed grade (`clk` at 937.5 ps) signed off in run R19 (section Speed
grade 8533 below).

**Release 1.0 is commit 401db95.** Run R14 (`runs/r14-release.rst`), one
uninterrupted `make signoff RECORD=1` in a clean clone of 401db95 on 8
threads, built both levels, signed both off, ran the own checks of both and
built and checked the hand-off views. Every figure below comes from that
run; later commits add the 8533 grade, records, docs and report scripts,
and change no input of a 1 GHz build stage.

The design has two sign-off levels with the same limits: `scu`, the closed
block, and `scu_vt`, the same database after the Vt recovery ECO, which goes
to SoC integration.

- **`scu` is signed off:** `SIGNOFF PASS scu: 27 passed` in R14.
- **`scu_vt` is signed off:** `SIGNOFF PASS scu_vt: 28 passed` in R14,
  `frozen` among them (ports, logic, placement, clock tree, pins, outline
  and every wire from M1 to M9 kept from the closed block).
- Nothing is pending: `signoff/pending` is gone. The scan shift, four-state,
  lockstep and measurement scripts pass on both levels, and the hand-off
  check passes on the views.

**RTL freeze.** The RTL was frozen at commit 013e54d. Since then one
attribute was added (401db95): `(* keep *)` on the four copies of the MAC
row register, so that the `rtl` check's own RTL read keeps the four
registers that the netlist has. Synthesis writes the same netlist byte for
byte. The outline, computed from the frozen netlist at 54% utilization and
3:2, is a core of 189.432 x 126.360 um in a die of 191.592 x 128.520 um,
fixed in `flow/settings.tcl` and held by the specification's die area goal.

## Targets and results

Both columns: run R14, `make signoff RECORD=1` from a clean clone of
401db95 (release 1.0). "signoff" marks a figure of the signoff command; the
others name the script that measured them on that run's databases.

| target | limit | `scu`, closed block | `scu_vt`, after the Vt ECO |
|---|---|---|---|
| sign-off verdict | SIGNOFF PASS | PASS, 27 passed | PASS, 28 passed |
| hit-only pairs per 1,000 cycles | at least 1,000 | 1,000 (signoff) | 1,000 (signoff) |
| hit latency, pair taken to row written | at most 12 cycles | 11 (`tests/hit_latency`, RTL) | same RTL |
| cells at synthesis | about 50,000 (ceiling 100,000) | 51,757 (signoff) | 51,757 (signoff) |
| cells placed and routed | | 62,358, 9,846 um2 (signoff) | 62,358, 9,846 um2; 11,780 resized, none added or moved (signoff) |
| die area | at most 24,624 um2 | 24,623 um2 (signoff) | 24,623 um2 (signoff) |
| utilization placed | 52 to 60% | 55.9% (`tests/measure`), 59.5% routed with taps (signoff) | 55.9% (`tests/measure`) |
| clk setup, func, SS | met | +3.6 ps (signoff) | +3.9 ps (signoff) |
| clk hold, FF | met | +1.2 ps (signoff) | +2.0 ps (signoff) |
| setup, shift, SS | met | +6.40 ns (signoff) | +6.28 ns (signoff) |
| worst slew | 320 ps | 319.5 ps (signoff) | 319.5 ps (signoff) |
| port registers from the mean arrival | 5% of the period or 30 ps | within 27.9 ps (signoff) | within 27.9 ps (signoff) |
| clock insertion at SS | | 308 ps, skew 57 ps (signoff) | unchanged (signoff) |
| clock slew at typical | at most 60 ps | 37.5 ps (signoff) | 37.5 ps (signoff) |
| power on the workload, TT | | 82.68 mW (signoff; macros by their typical views) | 82.57 mW (signoff) |
| leakage, TT, with the macros | | 1.226 mW (signoff) | 1.201 mW (signoff) |
| logic cell leakage at SS, hot idle | | 522.5 uW (`eco/vt_recovery.tcl`) | 359.1 uW, 31.3% less (`eco/vt_recovery.tcl`) |
| static IR drop per rail | 3% | 1.75% VDD, 1.86% VSS (signoff) | 1.75%, 1.86% (signoff) |
| routing, DRC, LVS | clean | clean (signoff) | clean (signoff) |
| gate-level bench, equivalence, crossings | pass | pass (signoff) | pass (signoff) |
| RTL against the final netlist | pass | 7 of 7, 0 differences in 64 random runs (signoff); `tests/lockstep` passes | the same |
| RTL coverage | 90% lines and branches | 100%, 99.4% (signoff) | 100%, 99.4% (signoff) |
| mutants caught | 85% and 70% | 93.3%, 90% (signoff) | 93.3%, 90% (signoff) |
| scan chains | 16 on clk, 1 on ring_clk | every bit of 16 x 718/719 and 1 x 100 flops shifts (`tests/scan_shift`) | the same (`tests/scan_shift`) |
| SLVT share | at most 32% | 5.4% (`tests/measure`) | 2.3% (`tests/measure`) |
| RVT share | at least 30% | 74.3% (`tests/measure`) | 92.0% (`tests/measure`) |
| hand-off views | built and read back | | 55 of 55 checks of `tests/handoff` pass; its self-test fails a moved and a missing pin |

The runs table and the record of each run are in `runs/`; `runs/signoff.csv`
holds the figures that R14 recorded for both levels.

## Open

Nothing in sign-off. What the block hands on as limits of its evidence:

- The SRAM macros have typical-only timing views and no layout in the kit.
  Every arc that passes through a macro, the hold slack above (its path ends
  at a feature bank macro's data pin) and the macro share of power are
  estimates, and the SoC merges the macros' layouts into the GDS
  (`doc/integration.rst`).
- Four mutants survive (two in each draw); each is argued equivalent at the
  ports in `runs/f1-function-checks.rst`.
- 1,207 SLVT and 1,661 LVT logic cells remain after the ECO, on paths
  into the output cache and the scheduler with too little setup slack to
  swap; `runs/r14-release.rst` sorts them by unit and slack.
- In the shift mode OpenSTA leaves 6,270 endpoints behind the kit's clock
  gates unconstrained, because the `ICGx1` clock arc carries a condition; the
  signoff command times them, and the hand-off check reports the count.
- The block is one flat level, so flat timing across a hierarchy does not
  apply.
- `signoff run --release` (the release bars) was not run at 401db95; R14
  ran both configurations without it.

Release 1.2 (Functional ECO 1) is open:

- `scu_eco1` is not signed off, and its release run has not been made.
  Development run R23 (`runs/r23-eco1-route.rst`) made the ECO's route
  converge: R22's route kept about 700 faults because the router checked the
  released clock wires at their non-default rule's double spacing, and the
  new flops' own M2 shapes shorted with kept wires that crossed their places.
  The route stage now lifts the rule from the kept clock nets for the route
  only, routes the nets that cross a new cell, takes the fill out during the
  route and puts it back after, as release 1.0's closure ECO did. Routing the
  whole block again (R23's first attempt) converged too but moved flop
  arrivals by up to 27 ps and left setup at -75.8 ps.
- Sign-off reads of R23's databases (runs with an `--out` of their own, not
  recorded):
  - First chain: 24 checks pass, among them `frozen`, `equiv`, `rtl`, `drc`
    and `electrical`. `lvs`, `routing` and `parasitics` fail on 981 nets
    without wires. `slack` fails on hold (-3.1 ps), and `clocks` on 124.2 ps
    of clock slew at the counter flops. The route procedure ran the global
    route before it destroyed the old wires of the nets to route, so 981 of
    them got no guide; it now destroys them first and stops if a net to
    route has no guide. The scan stage now splits the counters' last clock
    buffer level, and a hold stage (`eco/patch_hold.tcl`) buffers the last
    hold misses.
  - Second chain, with those fixes: `SIGNOFF FAIL scu_eco1: 27 passed;
    failed: slack, electrical, record`. It fails on setup (-73.4 ps on
    `m_axi_arready` into `u_axi.m_axi_araddr[*]`) and on 108 slew misses at
    SS. `record` errs only because the run had no `--record`. `lvs`,
    `routing`, `clocks`, `frozen`, `equiv`, `rtl`, `drc`, `gatesim` and the
    function group pass, and hold passes at +5.6 ps. The repair stage caused
    both misses: it routed all 7,602 of the patch's nets and neighbours again
    and lengthened release 1.0's nets (`net10148` from 117.9 to 145.5 um).
    It now routes only what changed since the routed database (f5c1e8c).
    In a third chain, the repair stage's own report with that change read
    setup -2.2 ps, hold +4.5 ps and 27 slew or capacitance violations at SS;
    after its hold stage, setup -2.3 ps and 15 slew violations.
  - R24 (`runs/r24-eco1-close.rst`): a close stage (`eco/patch_close.tcl`)
    on the third chain's hold database buffered the two violating nets
    driven by counter flops, which stay RVT, and swapped one driver and 8
    cells of setup paths to faster flavors: setup +0.4 ps, hold +5.1 ps, no
    electrical violation in its own report. Sign-off read: `SIGNOFF FAIL
    scu_eco1: 29 passed; failed: record`, with setup +0.35 ps and hold
    +7.0 ps; `record` fails only because the run had no `--record`. Scan
    shift (17 of 17), lockstep and measure (10 of 10) pass on it. The stage
    ran on 7 threads beside a release 1.0 build.
  - R24, whole chain (3c9de0c, 14 threads, as the release run will run it;
    1.5 h from the patch stage to GDS): the close stage with its setup
    target raised to 5 ps swapped 1 driver and 166 path cells and read
    setup +5.1 ps. Sign-off read: `SIGNOFF FAIL scu_eco1: 29 passed;
    failed: record`; setup +5.1 ps, hold +7.0 ps, worst slew 316.6 ps,
    clock slew 48.6 ps, `frozen` with 0 changes outside the list. Logic
    leakage at SS 379.6 uW against 357.8 uW at the start; Vt mix SLVT 2.6%,
    LVT 5.9%, RVT 91.5%; 1,137 cells added, 116 removed, none resized or
    moved. `make eco1-checks` passes (four-state, hit latency 11, scan
    shift 17 of 17, lockstep, measure 10 of 10), and `make handoff
    handoff-check` passes 58 of 58 with all 888 pins equal to release
    1.0's.
  - Own checks on the second chain's database: scan shift (17 of 17),
    lockstep, measure (10 of 10), four-state and hit latency (11 cycles) all
    pass. The Vt mix is SLVT 2.5%, LVT 5.9%, RVT 91.6%. Logic leakage at SS
    is 373.3 uW against 357.8 uW at the start. 1,153 cells were added, 116
    removed, none resized or moved.
- Weakness found and kept: the hold stage's first route (before the clock
  fix) stayed between 4 and 18 router faults for 20 iterations in the MAC
  array's first columns, where the rerouted wireless nets meet kept wires.
- CI with the ECO's bench and early sign-off: `.ci/run` on a clean clone of
  0549660 with an empty HOME passed in 854 s (14 m 14 s) at the default 8
  threads and 8 sign-off jobs, alone on the machine; on a clean clone of
  f50deb1 (the Makefile's includes reordered) it passed in 1,084 s, its
  placed database byte for byte the working checkout's.
- The release run R25 is running: one uninterrupted
  `make signoff RECORD=1 RELEASE=1` in a clean clone of 51fe5d3, with
  nothing else heavy on the machine. The estimate is about 6.4 h
  (R14's stages for `scu` and `scu_vt`, 3.3 h on 8 threads; the ECO's
  stages, about 1.5 h on 14 threads; two sign-off passes of three levels,
  one level at a time, about 1 h; own checks and hand-off views, about
  0.6 h). Three sign-off runs side by side used 45.5 of the machine's 47 GB
  in R24, so the target now runs them one after another.
- `make signoff` could not start before f50deb1: the ECO's make rules were
  read after the target that names the ECO's files, so it asked for
  `/final.gds`. Fixed by the order of the includes. A `make -n` of the
  target then ran it for real (make runs recipe lines that call `$(MAKE)`
  even under `-n`): `--record` passes on the working checkout's three
  databases gave `SIGNOFF PASS` for `scu`, `scu_vt` and `scu_eco1` (29
  passed); their rows were discarded (`runs/r24-eco1-close.rst`).
- A preview of the release bars on the working checkout's `scu` and
  `scu_vt` databases passed every check with `--release` but `drc` and
  `lvs`, which erred because those checkouts had no GDS; with the GDS
  written, both passed in a run of their own (`runs/r24-eco1-close.rst`).
- A split release run was tried and abandoned. Release 1.0's two levels
  were built in a clean clone of 8457a77 on 8 threads, to take the ECO's
  stages and sign-off at the release commit afterwards. Its detailed route
  was killed by the kernel for lack of memory (27.4 GB resident) 1 h 24 min
  in, while a development ECO stage routed beside it (about 25 GB): the
  machine has 47 GB. A detailed route of the block and one of the ECO do not
  fit side by side; the runs are kept one at a time.
- The `[frozen]` table of `scu_eco1` keeps V7, M8, V8 and M9 (signal routes
  use M2 to M7, so those layers may change) and lists the
  116 removed cells by name; it passed in the sign-off read.

## Functional ECO 1 (release 1.2, in progress)

![routed ECO block](runs/scu_eco1.png)

The routed block after Functional ECO 1, from development run R24's
14-thread chain (3c9de0c, not the release run): the same colors as above,
with the ECO's 1,137 new cells in magenta, most of them in one cluster
left of the centre, where the patch stage placed them beside the logic that
they connect to.

Release 1.2 adds the layer counters `LAYER_CYCLES`, `LAYER_PAIRS`,
`LAYER_FILLS` and `LAYER_WRITEBACKS` (0x30 to 0x3C) and `ID` 0x5C0A_0002,
as a functional ECO on release 1.0's routed database after the Vt recovery
ECO (`build/scu_vt/final.odb`). The release 1.0 RTL, scripts and databases
stay as they are: `eco/eco1.patch` holds the RTL, testbench and model
changes, and `make eco1-TARGET` runs any target in the patched copy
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

What has run:

- `signoff run signoff/scu_eco1.toml --only design,bench`: 16 of 16 bench
  items pass with the patched bench, which predicts every counter from the
  ports; `--only coverage,mutants` passes (100% of lines, 99.4% of branches;
  the three survivors are release 1.0's, argued equivalent in
  `runs/f1-function-checks.rst`). The locked bench still passes on `scu`.
- Trials on the 8533 grade's database (R21) fixed the counters' structure and
  the route stage. Development runs on a 1 GHz database: R22
  (`runs/r22-eco1-dev.rst`, the route did not converge) and R23
  (`runs/r23-eco1-route.rst`: the route converged, the repaired database
  was finished and read by sign-off, with the misses listed under Open).
- On the patched RTL: `make eco1-four-state eco1-hit-latency` pass (hit
  latency 11 cycles, limit 12).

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
