# Surfbird-SCU

The SCU is the sparse convolution unit of an automotive lidar perception SoC.
It takes one kernel offset's list of (input row, output row) pairs at a time,
reorders them so that pairs whose input row is cached issue while misses are
fetched, multiplies each 8-channel INT8 row by the offset's 8x8 weights in an
8-column MAC array, and accumulates INT32 partial sums in an output cache
behind one 256-bit AXI4 master. It is hardened flat in ASAP7 at 1 GHz with
nine SRAM macros and about 51,000 standard cells.

![routed block](runs/scu_final.png)

The routed block of run R11: RVT cells blue, LVT orange, SLVT red, the nine
macros grey, and the nine M7 channels kept for the SoC's buses hatched green.

The block is **not signed off**. `make signoff` has built it from a clean
clone to GDS and run the whole `signoff run signoff/scu.toml` on it in both
modes at the slow, typical and fast corners. With `signoff/pending` it gives
`SIGNOFF OPEN`: 27 checks pass and one, `rtl`, is open on a fault of the
command (a `tool:` row) for which the project's own `tests/lockstep` stands
in. Timing, electrical rules, routing, DRC, LVS and IR drop pass.

**RTL freeze.** The RTL is frozen at commit 013e54d. The outline, computed
from the frozen netlist at 54% utilization and 3:2, is a core of
189.432 x 126.360 um in a die of 191.592 x 128.520 um, fixed in
`flow/settings.tcl`. Later RTL changes need a reason from a report, a review
finding or a failing test.

## Targets and results

Figures are from run R11 (`runs/r11-grid-and-eco.rst`): the frozen netlist
built by `make signoff` from commit 62b5445, its ECO, finish and sign-off
at 48bf200. "signoff" marks a figure of the signoff command.

| target | limit | measured | run |
|---|---|---|---|
| hit-only pairs per 1,000 cycles | at least 1,000 | 1,000 (signoff) | R11 |
| hit latency, pair taken to row written | at most 12 cycles | 11 | `tests/hit_latency` |
| cells at synthesis | about 50,000 (ceiling 100,000) | 51,757 (signoff) | R11 |
| cells placed and routed | | 62,358, 9,846 um2 | R11 |
| outline | 54%, 3:2 | core 189.432 x 126.360 um, 54.0% at the floorplan | R11 |
| utilization placed | 52 to 60% | 55.9% placed, 59.5% routed with taps (signoff) | R11 |
| clk setup, func, SS | met | +3.6 ps (signoff) | R11 |
| clk hold, func, FF | met | +1.2 ps (signoff) | R11 |
| setup and hold, shift | met | setup +6.40 ns at SS, hold +1.2 ps at FF (signoff) | R11 |
| port registers from the mean arrival | 5% of the period or 30 ps | within 27.9 ps (signoff); 12.8 ps (`tests/measure`) | R11 |
| clock insertion at SS | | 308 ps, skew 57 ps (signoff) | R11 |
| clock slew at typical | at most 60 ps | 37.5 ps (signoff) | R11 |
| power on the workload | | 82.7 mW (signoff; macros by their typical views) | R11 |
| static IR drop per rail | 3% | 1.75% VDD, 1.86% VSS (signoff) | R11 |
| routing, DRC, LVS | clean | clean, no marker beyond stock blocks' rules (signoff) | R11 |
| gate-level bench, equivalence, crossings | pass | pass (signoff); RTL against the final netlist by `tests/lockstep` | R11 |
| RTL coverage | 90% lines and branches | 100%, 99.4% (signoff) | R11 |
| mutants caught | 85% and 70% | 93.3%, 90% (signoff) | R11 |
| scan chains | 16 on clk, 1 on ring_clk | 16 x 718/719 and 1 x 100 flops, every bit shifts (`tests/scan_shift`) | R11 |
| SLVT share after the Vt ECO | at most 32% | 5.4% before the ECO (`tests/measure`) | R11 |
| RVT share after the Vt ECO | at least 30% | 74.3% before the ECO (`tests/measure`) | R11 |

The runs table and the record of each run are in `runs/`.

## Open

- The `rtl` check's random runs report 1,392 differences, each in the first
  cycle, in registers whose next states the same check proves equal to the
  RTL. The row in `signoff/pending` starts with `tool:`, and
  `tests/lockstep` (the RTL and the final netlist side by side from reset,
  every output compared) stands in and passes.
- R11's `make signoff` stopped twice on flow faults and was restarted in the
  same clone after each fix, which kept the stages whose inputs had not
  changed (`runs/r11-grid-and-eco.rst`).
- The Vt recovery ECO has not been done; the Vt mix above is the closure
  netlist's.
- Four mutants survive; each is argued equivalent at the ports in
  `runs/f1-function-checks.rst`.
- The block is one flat level, so flat timing across a hierarchy does not
  apply.

## Layout of the repository

| folder | contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file; top `scu` |
| `sim/macros/` | behavioural models of the three ASAP7 macros |
| `tb/` | self-checking top-level testbench (twelve runs) |
| `model/` | bit-exact Python reference model and the Murphi models of the ordering rules |
| `tests/` | own tests: two-node ring, hit latency, scan shift, four-state, lockstep against the netlist, measurements; `tests/cases/` holds the generated reference layer |
| `constraints/` | SDC for the modes `func` and `shift` (ps, fF) |
| `flow/` | Yosys and OpenROAD scripts, one per stage, settings in `flow/settings.tcl` |
| `signoff/` | sign-off configuration and the specification's limits |
| `doc/` | specification, interface, design review |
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
make gds              # scan, clock tree, routing, closure ECO, finish and build/scu/final.gds (about 2.5 hours on 8 threads)
make eco              # the closure ECO alone: repairs on extracted parasitics, Vt swaps first, a full reroute only if a wire must change
make scan-shift four-state lockstep measure   # own checks on the final database
make signoff          # everything above, then signoff run signoff/scu.toml and the own checks; RECORD=1 writes runs/signoff.csv
```

The test command, which CI runs through `.ci/run`:

```
make ci
```

It runs `signoff run signoff/scu.toml --only lock,design,bench,coverage,mutants`,
the reference model tests, the ring-chain, hit-latency and four-state tests, the flow
through global placement, `signoff run --early` on the placed database and
the floorplan target check.
