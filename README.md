# Surfbird-SCU

The SCU is the sparse convolution unit of an automotive lidar perception SoC.
It takes one kernel offset's list of (input row, output row) pairs at a time,
reorders them so that pairs whose input row is cached go first while misses
are fetched, multiplies each 8-channel INT8 row by the offset's 8x8 weights
in an 8-column MAC array, and accumulates INT32 partial sums in an output
cache behind one 256-bit AXI4 master. It is hardened flat in ASAP7 at 1 GHz
with nine SRAM macros and about 52,500 standard cells (63,379 placed and
routed).

<img src="runs/scu_eco1.png" alt="routed ECO block" width="320">

Release 1.2's routed block (R25): RVT blue, LVT orange, SLVT red, macros
grey, M7 channels hatched green, the ECO's new cells magenta.

Levels, all with the same limits: `scu`, the closed block; `scu_vt`, after
the Vt recovery ECO (release 1.0's hand-off); `scu_eco1`, after Functional
ECO 1 (release 1.2's hand-off, `build/scu_eco1/final.odb`,
`doc/integration.rst`). The 8533 grade (`clk` at 937.5 ps, `doc/spec.rst`)
has `scu_8533`, `scu_8533_vt` (release 1.1's hand-off) and `scu_8533_rec`,
after the hold buffer recovery ECO (release 1.3's hand-off,
`build/8533/build/scu_rec/final.odb`).

## Releases

| release | commit | run | contents |
|---|---|---|---|
| 1.0 | 401db95 | R14 | `scu`, `scu_vt` |
| 1.1 | 3e01e50 | R19 | 1.0 unchanged, and the speed grade 8533 |
| 1.2 | 51fe5d3 | R25 | Functional ECO 1: four read-only layer counters, `ID` 0x5C0A_0002 |
| 1.3 | 19eeb15 | R27 | hold buffer recovery on the 8533 grade, `scu_8533_rec`; 1 GHz unchanged |

How each release was made and what it leaves: `runs/releases.rst`. Run
records: `runs/README.rst`. `runs/signoff.csv` holds the recorded figures.

### Targets at 1 GHz (releases 1.0 and 1.2)

`scu`, `scu_vt`: R14 (`make signoff RECORD=1`, clean clone of 401db95); R25
built both again with the same recorded figures and added the `--release`
verdicts. `scu_eco1`: R25 (`make signoff RECORD=1 RELEASE=1`, clean clone of
51fe5d3). Figures are the signoff command's unless a script is named. R28
built `scu_eco1` again at 8e98fe4 for the integration notes' clock, scan and
hand-off figures: the same layout picture, and `--release` gave `SIGNOFF
PASS`, 30 passed, with its 15 recorded figures equal to R25's rows of
`runs/signoff.csv` at the file's precision.

| target | limit | `scu` | `scu_vt` | `scu_eco1` |
|---|---|---|---|---|
| verdict | SIGNOFF PASS | PASS, 27 passed (R14); `--release`: PASS, 28 (R25) | PASS, 28 passed (R14); `--release`: PASS, 29 (R25) | `--release`: PASS, 29 passed |
| hit-only pairs per 1,000 cycles | at least 1,000 | 1,000 | 1,000 | 1,000 |
| hit latency, pair taken to row written (`tests/hit_latency`) | at most 12 cycles | 11 | same RTL | 11, patched RTL |
| cells at synthesis | about 50,000 (ceiling 100,000) | 51,757 | 51,757 | 52,542 |
| cells placed and routed | | 62,358, 9,846 um2 | the same; 11,780 resized, none added or moved | 63,379, 9,983 um2; 1,137 added, 116 removed, 329 resized (flavor), none moved |
| die area | at most 24,624 um2 | 24,623 um2 | 24,623 um2 | 24,623 um2 |
| utilization placed (`tests/measure`) | 52 to 60% | 55.9%; 59.5% routed with taps (signoff) | 55.9% | 60.1% routed with taps (signoff) |
| clk setup, func, SS | met | +3.6 ps | +3.9 ps | +5.1 ps |
| clk hold, FF | met | +1.2 ps | +2.0 ps | +7.0 ps |
| setup, shift, SS | met | +6.40 ns | +6.28 ns | +6.27 ns |
| worst slew | 320 ps | 319.5 ps | 319.5 ps | 316.6 ps |
| port registers from mean arrival | 5% of period or 30 ps | within 27.9 ps | within 27.9 ps | within 25.5 ps |
| clock insertion, skew at SS | | 308 ps, 57 ps | unchanged | 322 ps, 124 ps |
| clock slew at typical | at most 60 ps | 37.5 ps | 37.5 ps | 48.6 ps |
| power on the workload, TT | | 82.68 mW | 82.57 mW | 82.61 mW |
| leakage, TT, with macros | | 1.226 mW | 1.201 mW | 1.205 mW |
| logic leakage at SS, hot idle (`eco/vt_recovery.tcl`; `scu_eco1`: `tests/measure`) | | 522.5 uW | 359.1 uW, 31.3% less | 381.2 uW, against 359.1 uW (read in R26 from R25's databases) |
| static IR drop per rail | 3% | 1.75% VDD, 1.86% VSS | 1.75%, 1.86% | 1.75%, 1.85% |
| routing, DRC, LVS | clean | clean | clean | clean |
| gate-level bench, equivalence, crossings | pass | pass | pass | pass, patched bench |
| RTL against final netlist (signoff `rtl`, `tests/lockstep`) | pass | 7 of 7, 0 differences in 64 random runs; lockstep passes | the same | pass; lockstep of patched RTL against ECO netlist passes |
| RTL coverage, lines, branches | 90% | 100%, 99.4% | 100%, 99.4% | 100%, 99.4% |
| mutants caught | 85% and 70% | 93.3%, 90% | 93.3%, 90% | 96.7%, 90% |
| scan chains, every bit shifts (`tests/scan_shift`) | 16 on clk, 1 on ring_clk | 16 x 718/719, 1 x 100 flops | the same | 16 x 727/728, 1 x 100 flops |
| SLVT share (`tests/measure`) | at most 32% | 5.4% | 2.3% | 2.6% |
| RVT share (`tests/measure`) | at least 30% | 74.3% | 92.0% | 91.5% |
| hand-off views (`tests/handoff`) | built, read back | | 55 of 55 (R14) | 58 of 58, 888 of 888 pins equal to release 1.0's |

### Targets of the speed grade 8533 (release 1.1)

Both columns: R19 (`make signoff-8533 RECORD=1 RELEASE=1`, clean clone of
3e01e50; sign-off passes after its make, `runs/releases.rst`). R27 built
both again to the byte (GDS but for time stamps) and printed their
`--release` verdicts from its make: `scu_8533` PASS, 28 passed; `scu_8533_vt` PASS, 29 passed.

| target | limit at 937.5 ps | `scu_8533` | `scu_8533_vt` |
|---|---|---|---|
| verdict, `--release` | SIGNOFF PASS | PASS, 29 passed | PASS, 30 passed |
| hit-only pairs per 1,000 cycles | at least 1,000 | 1,000 | 1,000 |
| cells placed and routed | | 69,687, 10,420 um2 | the same |
| die area | at most 24,624 um2 | 24,623 um2 | the same |
| clk setup, func, SS | met | +9.5 ps | +5.2 ps |
| clk hold, FF | met | +15.1 ps | +15.0 ps |
| setup, shift, SS | met | +6.35 ns | +6.29 ns |
| worst slew | 320 ps | 272.4 ps | 310.1 ps |
| port registers from mean arrival | 46.9 ps | within 29.9 ps | the same |
| clock insertion, skew at SS | | 303 ps, 68 ps | the same |
| clock slew at typical | at most 60 ps | 36.8 ps | the same |
| power on the workload, TT | | 88.38 mW | 88.24 mW |
| logic leakage at SS, hot idle (`eco/vt_recovery.tcl`) | | 685.2 uW | 420.9 uW, 38.6% less |
| static IR drop per rail | 3% | 1.87% VDD, 1.98% VSS | 1.86%, 1.98% |
| routing, DRC, LVS | clean | clean | clean |
| SLVT share (`tests/measure`) | at most 32% | 6.3% | 2.2% |
| RVT share (`tests/measure`) | at least 30% | 73.8% | 91.2% |
| hand-off views (`tests/handoff`) | built, read back | | 58 of 58 |

### Targets of release 1.3

`scu_8533_rec`: R27 (release 1.3, clean clone of 19eeb15, in the two makes
that `runs/releases.rst` declares; the second is `make signoff-8533
RECORD=1 RELEASE=1`). Its chain equals the development run R26 to the
byte. Figures are the `--release` pass's unless a script is named.

| target | limit at 937.5 ps | `scu_8533_rec` (R27) |
|---|---|---|
| verdict, `--release` | SIGNOFF PASS | PASS, 29 passed; `--record`: PASS, 28 |
| hold buffers (`eco/hold_survey.py`) | every one that hold at FF (5 ps) and setup at SS allow goes | 10,475 before, 8,059 removed, 2,416 kept, each with its reason |
| cells placed and routed, cell area | | 61,636, 9,833 um2 (R19: 69,687, 10,420 um2; 1 GHz: 62,358, 9,846 um2); 8 added, 8,059 removed, 1 resized, none moved |
| clk setup, func, SS | met | +5.2 ps |
| clk hold, FF, func and shift | met | +5.1 ps |
| setup, shift, SS | met | +6.33 ns |
| worst slew | 320 ps | 313.6 ps |
| port registers from mean arrival | 46.9 ps | within 29.0 ps |
| clock skew at SS, clock slew at typical | at most 60 ps slew | 66.7 ps, 36.4 ps |
| nets routed again | | 16,297 |
| power on the workload, TT | | 87.75 mW |
| logic leakage at SS, func mode (`tests/measure`) | | 413.1 uW (R19's `scu_8533_vt`: 420.9 uW; 1 GHz `scu_vt`: 359.1 uW) |
| static IR drop, worst rail | 3% | 1.98% |
| routing, DRC, LVS | clean | clean |
| SLVT, RVT share (`tests/measure`) | at most 32%, at least 30% | 2.5%, 90.1% |
| scan shift, lockstep, four-state, hit latency | pass | 17 of 17 chains, pass (four seeds), pass, 11 cycles |
| hand-off views (`tests/handoff`) | built, read back | 58 of 58, 888 of 888 pins equal to release 1.0's; port hold at FF 9.3 ps |

## Open

Nothing in sign-off is pending (`signoff/pending` is gone). Limits of the
evidence, detailed in `runs/releases.rst`:

- SRAM macros have typical-only views and no layout: arcs through them, the
  hold slack of `scu` and `scu_vt` and the macro power are estimates.
- Surviving mutants (four in release 1.0, three in `scu_eco1`) are argued
  equivalent at the ports.
- The Vt ECO leaves SLVT and LVT cells on tight paths.
- Shift mode: OpenSTA leaves the endpoints behind the kit's clock gates
  unconstrained; the signoff command times them.
- One flat level: flat timing across a hierarchy does not apply.
- Release 1.0 was signed off without the release bars (R14); R25 ran them
  and both levels passed.
- `scu_eco1`: thin margins; higher clock skew, clock slew and leakage; the
  repair stage sizes on wire-load models.
- 8533 grade: Functional ECO 1 on it is a later job; worst slew at a
  scheduler entry's clock gate enable (313.6 ps in `scu_8533_rec`). Release
  1.1's verdicts came from sign-off passes after R19's make; R27's make
  printed `--release` verdicts for all three levels.
- `scu_8533_rec`: hold at FF is 5.1 ps, the ECO's own margin, where release
  1.1 had 15.0 ps. The route stage's three fault passes leave its 53 faults,
  which the hold stage's route clears; a wider pass was tested only in part
  (R26). 2,416 hold buffers stay, each with its reason.
- CI with the ECO's bench and early sign-off: `.ci/run` on a clean clone
  with an empty HOME passed in 854 s at 0549660 and 1,084 s at f50deb1, at
  the default 8 threads and 8 sign-off jobs, alone on the machine; at
  c57a708 it passed in 1,116 s with `SCU_THREADS=6 SIGNOFF_JOBS=6`, beside
  R25's placement and clock tree, at d1859df (release 1.2's records) in
  831 s at the defaults, alone on the machine, at 327ab4b in 1,000 s
  with `SCU_THREADS=4 SIGNOFF_JOBS=4`, beside a 10-thread route test, and at
  19eeb15 (release 1.3's commit) in 1,155 s with the same settings, beside
  the release run's first make, at 8e98fe4 in 1,112 s with the same
  settings, beside R28's detailed route, and at e68ea35 in 761 s at the
  defaults, alone on the machine.

## Layout of the repository

`rtl/` SystemVerilog, top `scu`; `sim/macros/`, `tb/` macro models and
testbench; `model/` reference and Murphi models; `tests/` own tests;
`constraints/` SDC; `flow/` Yosys and OpenROAD scripts; `eco/` Vt recovery
ECO, Functional ECO 1; `grade/` the 8533 grade; `signoff/` limits and level
configurations; `doc/` specification, interface, design review, integration
notes, build; `runs/` run records, releases. Details: `doc/build.rst`.

## Tools

The project needs the `signoff` command (the sign-off; only `SIGNOFF PASS`
counts as signed off), Yosys with `read_slang`, OpenROAD, Verilator 5,
Icarus Verilog, KLayout, the ASAP7 platform under `$FLOW_HOME/platforms/asap7`,
Python 3 with pytest, rsync and patch for the speed grade's tree, and Rumur
for `make model`.

## Use

`doc/build.rst` describes each target.

```
make place check-floorplan gds eco   # closed block, build/scu
make scan-shift four-state lockstep measure
make vt vt-gds vt-checks vt-residue  # Vt recovery ECO, build/scu_vt
make eco1 eco1-gds eco1-checks eco1-picture eco1-ref-counts eco1-tree-TARGET  # build/scu_eco1
make handoff handoff-check           # hand-off views and their check
make signoff RECORD=1 RELEASE=1      # three levels, --record then --release
make 8533-TARGET signoff-8533 reference-lef   # the 8533 grade, build/8533
make 8533-rec 8533-rec-gds 8533-rec-checks     # hold buffer recovery, build/8533/build/scu_rec
make pin-places model
```

The test command, which CI runs through `.ci/run`:

```
make ci
```

It runs `signoff run signoff/scu.toml --only lock,design,bench,coverage,mutants`,
the reference model tests and those of the recovery ECO's parasitics merge, the ring-chain, hit-latency and four-state tests, the flow
through global placement, `signoff run --early` on the placed database and
the floorplan target check, then the 8533 grade's flow through global
placement and `signoff run signoff/scu_8533.toml --early` on it, and last the
patched bench on `scu_eco1` (`--only design,bench`) and
`signoff run signoff/scu_eco1.toml --early` on the patched netlist.
