# Surfbird-SCU

The SCU is the sparse convolution unit of an automotive lidar perception SoC.
It takes one kernel offset's list of (input row, output row) pairs at a time,
reorders them so that pairs whose input row is cached issue while misses are
fetched, multiplies each 8-channel INT8 row by the offset's 8x8 weights in an
8-column MAC array, and accumulates INT32 partial sums in an output cache
behind one 256-bit AXI4 master. It is hardened flat in ASAP7 at 1 GHz with
nine SRAM macros and about 51,000 standard cells.

![placed block](runs/scu_place.png)

The block is **not signed off**. It is placed (run R5); clock tree, routing,
GDS and the full sign-off run are the next stage of work.

## Targets and results

| target | limit | measured | run, commit |
|---|---|---|---|
| hit-only pairs per 1,000 cycles | at least 1,000 | 1,000 | F1, 77009bd |
| hit latency, pair taken to row written | at most 12 cycles | 11 | `tests/hit_latency`, 77009bd |
| cells at first synthesis | about 50,000 (ceiling 100,000) | 51,483 with 9 macros | R2, 791d111 |
| utilization at the outline | 54% | 54.0% (placed 56.6%) | R5, 8ec977d |
| outline | 3:2 | core 189.16 x 126.09 um | R5, 8ec977d |
| clk setup at SS, placed | WNS no worse than -50 ps | -39.7 ps | R5, 8ec977d |
| ring_clk and shift setup at SS, placed | met | +1,454 ps, +6,456 ps | R5, 8ec977d |
| hold at FF | met after the clock tree | -13.8 ps before the tree | R5, 8ec977d |
| RTL coverage | 90% lines and branches | 100%, 99.4% | F1, 77009bd |
| mutants caught | 26 of 30, 14 of 20 | 28 of 30, 18 of 20 | F1, 77009bd |
| static IR drop per rail | 3% | 1.9% (flow estimate, not signoff) | R1, scratch |
| setup and hold after routing, both modes and corners | met | not run | |
| DRC, LVS, antennas, power, IR in signoff | pass | not run | |
| SLVT share after the Vt ECO | at most 32% | 6.2% placed, before closure | R5 |
| RVT share after the Vt ECO | at least 30% | 73.5% placed, before closure | R5 |

Figures come from the run records in `runs/`.

## Open

- Setup at SS misses by 39.7 ps on the output tag loop: the 128:1 tag
  select and compare of the output cache gates the scheduler's pick in the
  same cycle (`runs/r2-first-placement.rst`). It meets the placement target
  but leaves no room for the clock tree. An RTL change before RTL freeze is
  needed.
- Scan chains are swapped in on the placed database of record. The scripts
  for stitching, clock tree, routing, finish and GDS (`flow/backend.mk`) are
  written; stitching and the clock tree have run on a copy of the placed
  database, routing has not produced a routed database yet, and the full
  `signoff run` has not been run. After the tree the register arrivals spread
  too far for the 30 ps port-register limit, and setup was -56.8 ps on the
  same output tag loop.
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
| `tests/` | own tests: two-node ring, hit latency, scan shift, four-state, measurements; `tests/cases/` holds the generated reference layer |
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
make cts              # scan stitching and clock tree (in progress)
make scan-shift four-state measure   # own checks on the later databases
```

The test command, which CI runs through `.ci/run`:

```
make ci
```

It runs `signoff run signoff/scu.toml --only lock,design,bench,coverage,mutants`,
the reference model tests, the ring-chain, hit-latency and four-state tests, the flow
through global placement, `signoff run --early` on the placed database and
the floorplan target check.
