# Surfbird-SCU sparse convolution unit: the specification's sign-off limits
kind = "block"
kit = "asap7"

# planned size is about 50,000 cells; this is the ceiling
cells = 100000

[limits]
ir_drop_pct = 3

[routing]
top_layer = "M7"
top_supply_layer = "M9"

# core clock, shared with the NoC and the LPDDR5X-8000 command clock
[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 1.0
uncertainty_ns = [0.008, 0.028]

# configuration ring clock, asynchronous to clk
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

# AXI4 master to the NoC router beside the block
[[timing.port]]
name = ["m_axi_*"]
modes = ["func"]
input_ns = [0.0, 0.375]
output_ns = [0.0, 0.375]

# pair stream from the kernel-map unit across the spine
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

# macro power for IR analysis
[power]
macro_mw = { fakeram_256x64 = 3.0, fakeram7_256x32 = 3.0, fakeregfile_128x64 = 2.0 }

# one pair per cycle on a hit-only pair list
[[goal]]
figure = "bench_hit_pairs_per_kcycle"
min = 1000

# outline fixed at RTL freeze: core 189.432 x 126.360 um at 54% and 3:2, die 191.592 x 128.520 um
[[goal]]
figure = "die_area_um2"
max = 24624
