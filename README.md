# Surfbird-SCU

The SCU is the sparse convolution unit of an automotive lidar perception SoC.
It takes one kernel offset's list of (input row, output row) pairs at a time,
reorders them so that pairs whose input row is cached issue while misses are
fetched, multiplies each 8-channel INT8 row by the offset's 8x8 weights in an
8-column MAC array, and accumulates INT32 partial sums in an output cache
behind one 256-bit AXI4 master. It is hardened flat in ASAP7 at 1 GHz with
nine SRAM macros and about 51,000 standard cells (62,358 placed and routed).

![routed block](runs/scu_vt.png)

The routed block of run R12 after the Vt recovery ECO of R13: RVT cells
blue, LVT orange, SLVT red, the nine macros grey, and the nine M7 channels
kept for the SoC's buses hatched green.

The design has two sign-off levels with the same limits: `scu`, the closed
block, and `scu_vt`, the same database after the Vt recovery ECO, which goes
to SoC integration.

- **`scu` is not signed off, and stands open on one fault of the command.**
  Run R12, one uninterrupted `make signoff RECORD=1` in a clean clone of
  a68117b, built the block to GDS and ran the whole
  `signoff run signoff/scu.toml` on it. With `signoff/pending` it gives
  `SIGNOFF OPEN`: 26 checks pass, and `rtl` is open on a row that starts
  with `tool:`. The scan shift, four-state, lockstep and measurement scripts
  pass on it.
- **`scu_vt` is not signed off.** Run R13 ran the ECO script on the closed
  database and `signoff run signoff/scu_vt.toml` on the result. Every check
  passed but `rtl`, on the same fault as the closed block (now in
  `signoff/pending`), and `record`, since `runs/signoff.csv` had no row for
  `scu_vt` before a run with `--record`. No run of `make signoff` has yet
  built both levels and the hand-off views together, so release 1.0 has not
  been made.

**RTL freeze.** The RTL is frozen at commit 013e54d. The outline, computed
from the frozen netlist at 54% utilization and 3:2, is a core of
189.432 x 126.360 um in a die of 191.592 x 128.520 um, fixed in
`flow/settings.tcl` and held by the specification's die area goal.

## Targets and results

Closed block: run R12 (`runs/r12-closure.rst`), `make signoff` from a clean
clone of a68117b. After the ECO: run R13 (`runs/r13-vt-recovery.rst`), the
ECO script of 314ed21 on the same closed database. "signoff" marks a figure
of the signoff command.

| target | limit | closed block, R12 | after the Vt ECO, R13 |
|---|---|---|---|
| hit-only pairs per 1,000 cycles | at least 1,000 | 1,000 (signoff) | 1,000 (signoff) |
| hit latency, pair taken to row written | at most 12 cycles | 11 (`tests/hit_latency`) | same RTL |
| cells at synthesis | about 50,000 (ceiling 100,000) | 51,757 (signoff) | 51,757 |
| cells placed and routed | | 62,358, 9,846 um2 | 62,358, 9,846 um2 |
| die area | at most 24,624 um2 | 24,623 um2 (signoff) | 24,623 um2 (signoff) |
| utilization placed | 52 to 60% | 55.9% placed, 59.5% routed with taps | 55.9% (`tests/measure`) |
| clk setup, func, SS | met | +3.6 ps (signoff) | +3.9 ps (signoff) |
| clk hold, FF | met | +1.2 ps (signoff) | +2.0 ps (signoff) |
| setup, shift, SS | met | +6.40 ns (signoff) | +6.28 ns (signoff) |
| worst slew | 320 ps | 319.5 ps (signoff) | 319.5 ps (signoff) |
| port registers from the mean arrival | 5% of the period or 30 ps | within 27.9 ps (signoff) | within 27.9 ps (signoff) |
| clock insertion at SS | | 308 ps, skew 57 ps (signoff) | unchanged |
| clock slew at typical | at most 60 ps | 37.5 ps (signoff) | 37.5 ps (signoff) |
| power on the workload, TT | | 82.7 mW (signoff; macros by their typical views) | 82.6 mW (signoff) |
| leakage, TT, with the macros | | 1.226 mW (signoff) | 1.201 mW (signoff) |
| logic cell leakage at SS, hot idle | | 522.5 uW (flow report) | 358.5 uW, 31.4% less (flow report) |
| static IR drop per rail | 3% | 1.75% VDD, 1.86% VSS (signoff) | 1.75%, 1.86% (signoff) |
| routing, DRC, LVS | clean | clean (signoff) | clean; every wire of the closed block kept (signoff `frozen`) |
| gate-level bench, equivalence, crossings | pass | pass (signoff) | pass (signoff) |
| RTL against the final netlist | pass | open on a fault of the command; `tests/lockstep` passes | the same |
| RTL coverage | 90% lines and branches | 100%, 99.4% (signoff) | 100%, 99.4% (signoff) |
| mutants caught | 85% and 70% | 93.3%, 90% (signoff) | 93.3%, 90% (signoff) |
| scan chains | 16 on clk, 1 on ring_clk | every bit of 16 x 718/719 and 1 x 100 flops shifts (`tests/scan_shift`) | the same |
| SLVT share | at most 32% | 5.4% (`tests/measure`) | 2.2% (`tests/measure`) |
| RVT share | at least 30% | 74.3% (`tests/measure`) | 92.0% (`tests/measure`) |
| hand-off views | built and read back | | 55 of 55 checks of `tests/handoff` pass |

The runs table and the record of each run are in `runs/`.

## Open

- `signoff/pending` lists two rows, `scu:rtl:random` and
  `scu_vt:rtl:random`, both faults of the command (`tool:`). The `rtl`
  check proves every register's next state and every output equal to the
  RTL, but its random runs report 1,392 differences at cycle 0, in the
  partial products of MAC bands 1 to 3. The check's own RTL read merges the
  four copies of the row register (`u_mac_array.g_band[*].band_row`) into
  one, the netlist keeps them, and its random runs start the extra copies
  from values of their own. On a scratch RTL with one shared row register
  the same check passes (`runs/r12-closure.rst`). `tests/lockstep` stands
  in: the RTL and the final netlist side by side from reset, every output
  compared, 4 x 100,000 cycles.
- Release 1.0 waits for one `make signoff` that builds both levels, signs
  both off and builds the hand-off views at one commit. The ECO figures
  above are those of R13's four-round trial. The committed script stops
  after three rounds on the same database (359.1 uW, SLVT 2.3%).
- Four mutants survive (two in each draw); each is argued equivalent at the
  ports in `runs/f1-function-checks.rst`.
- The block is one flat level, so flat timing across a hierarchy does not
  apply.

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
| `signoff/` | the specification's limits, the settings both levels share, one configuration for each level, and the pending list |
| `doc/` | specification, interface, design review, integration notes |
| `runs/` | run table, run records and the layout picture |

## Tools

The project needs the `signoff` command (the sign-off; only `SIGNOFF PASS`
counts as signed off), Yosys with `read_slang`, OpenROAD, Verilator 5,
Icarus Verilog, KLayout, the ASAP7 platform under `$FLOW_HOME/platforms/asap7`,
Python 3 with pytest, and Rumur for `make model`.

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
make handoff          # hand-off views from build/scu_vt into build/handoff (about 6 minutes)
make handoff-check    # reads the views as an integrator and shows that a moved or missing pin fails
make signoff          # both levels, signoff on each, their own checks and the hand-off; RECORD=1 writes runs/signoff.csv
```

The test command, which CI runs through `.ci/run`:

```
make ci
```

It runs `signoff run signoff/scu.toml --only lock,design,bench,coverage,mutants`,
the reference model tests, the ring-chain, hit-latency and four-state tests, the flow
through global placement, `signoff run --early` on the placed database and
the floorplan target check.
