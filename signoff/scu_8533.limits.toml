# Surfbird-SCU sparse convolution unit, LPDDR5X-8533 speed grade: the specification's sign-off limits
kind = "block"
kit = "asap7"

# same netlist as the 1 GHz grade, planned at about 50,000 cells; this is the ceiling
cells = 100000

[limits]
ir_drop_pct = 3

[routing]
top_layer = "M7"
top_supply_layer = "M9"

# core clock, shared with the NoC and the LPDDR5X-8533 command clock (1,066.7 MHz)
[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 0.9375
uncertainty_ns = [0.008, 0.028]

# configuration ring clock, asynchronous to clk, the same in every grade
[[timing.clock]]
name = "ring_clk"
modes = ["func"]
period_ns = 4.0
uncertainty_ns = [0.008, 0.028]

# scan shift, every clock
[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.028]

# AXI4 master to the NoC router beside the block: the router's flop and wire take the same time
# in every grade
[[timing.port]]
name = ["m_axi_*"]
modes = ["func"]
input_ns = [0.0, 0.375]
output_ns = [0.0, 0.375]

# pair stream from the kernel-map unit across the spine: the same repeated wire in every grade
[[timing.port]]
name = ["pair_*"]
modes = ["func"]
input_ns = [0.0, 0.42]
output_ns = [0.0, 0.42]

# configuration ring, daisy-chained through the other units
[[timing.port]]
name = ["ring_in_*", "ring_out_*"]
modes = ["func"]
input_ns = [0.0, 2.0]
output_ns = [0.0, 2.0]

# macro power for IR analysis: the 1 GHz figures (3 mW and 2 mW) scaled by the clock to 1,066.7 MHz
[power]
macro_mw = { fakeram_256x64 = 3.2, fakeram7_256x32 = 3.2, fakeregfile_128x64 = 2.14 }

# one pair per cycle on a hit-only pair list
[[goal]]
figure = "bench_hit_pairs_per_kcycle"
min = 1000

# the outline of the 1 GHz grade, so that the SoC's four unit slots stay as they are:
# core 189.432 x 126.360 um, die 191.592 x 128.520 um
[[goal]]
figure = "die_area_um2"
max = 24624
