# Surfbird-SCU closed block
include = "signoff/scu.limits.toml"
design = "design.json"
patience = 4

[files]
synth = "build/scu/1_synth.v"
odb = "build/scu/final.odb"
gds = "build/scu/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/scu_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/scu_shift.sdc"]

# Macros with the project's own models; the kit ships no usable model of the register file
[[macro]]
name = "fakeram_256x64"
model = ["sim/macros/fakeram_256x64.sv"]

[[macro]]
name = "fakeram7_256x32"
model = ["sim/macros/fakeram7_256x32.sv"]

[[macro]]
name = "fakeregfile_128x64"
model = ["sim/macros/fakeregfile_128x64.sv"]

[[inserted]]
hold = { scan_en = 0, scan_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and the chains stitched after synthesis"

# AXI fields that the block never varies: 32-byte beats at aligned addresses, one or two beats,
# write ID 0 and full strobes
[[allow]]
what = "constant_output"
names = ["m_axi_awid", "m_axi_awlen", "m_axi_awsize", "m_axi_awburst", "m_axi_wstrb", "m_axi_wlast",
  "m_axi_arsize", "m_axi_arburst",
  "m_axi_awaddr[0]", "m_axi_awaddr[1]", "m_axi_awaddr[2]", "m_axi_awaddr[3]", "m_axi_awaddr[4]",
  "m_axi_araddr[0]", "m_axi_araddr[1]", "m_axi_araddr[2]", "m_axi_araddr[3]", "m_axi_araddr[4]",
  "m_axi_arlen[1]", "m_axi_arlen[2]", "m_axi_arlen[3]", "m_axi_arlen[4]", "m_axi_arlen[5]", "m_axi_arlen[6]", "m_axi_arlen[7]"]
reason = "fixed by the interface: 256-bit INCR beats at 32-byte aligned addresses, at most two beats, write ID 0, full strobes"

# Static IR drop: the SoC's M9 grid joins each of the block's M9 straps at the north and south
# edges, and a bump row over the middle of the block feeds each strap at its centre
[power]
sources.VDD = [
  ["M9", 16.88, 1.5], ["M9", 16.88, 64.26], ["M9", 16.88, 127.0],
  ["M9", 38.48, 1.5], ["M9", 38.48, 64.26], ["M9", 38.48, 127.0],
  ["M9", 60.08, 1.5], ["M9", 60.08, 64.26], ["M9", 60.08, 127.0],
  ["M9", 81.68, 1.5], ["M9", 81.68, 64.26], ["M9", 81.68, 127.0],
  ["M9", 103.28, 1.5], ["M9", 103.28, 64.26], ["M9", 103.28, 127.0],
  ["M9", 124.88, 1.5], ["M9", 124.88, 64.26], ["M9", 124.88, 127.0],
  ["M9", 146.48, 1.5], ["M9", 146.48, 64.26], ["M9", 146.48, 127.0],
  ["M9", 168.08, 1.5], ["M9", 168.08, 64.26], ["M9", 168.08, 127.0],
  ["M9", 189.68, 1.5], ["M9", 189.68, 64.26], ["M9", 189.68, 127.0]]
sources.VSS = [
  ["M9", 6.08, 1.5], ["M9", 6.08, 64.26], ["M9", 6.08, 127.0],
  ["M9", 27.68, 1.5], ["M9", 27.68, 64.26], ["M9", 27.68, 127.0],
  ["M9", 49.28, 1.5], ["M9", 49.28, 64.26], ["M9", 49.28, 127.0],
  ["M9", 70.88, 1.5], ["M9", 70.88, 64.26], ["M9", 70.88, 127.0],
  ["M9", 92.48, 1.5], ["M9", 92.48, 64.26], ["M9", 92.48, 127.0],
  ["M9", 114.08, 1.5], ["M9", 114.08, 64.26], ["M9", 114.08, 127.0],
  ["M9", 135.68, 1.5], ["M9", 135.68, 64.26], ["M9", 135.68, 127.0],
  ["M9", 157.28, 1.5], ["M9", 157.28, 64.26], ["M9", 157.28, 127.0],
  ["M9", 178.88, 1.5], ["M9", 178.88, 64.26], ["M9", 178.88, 127.0]]

# Drivers and loads at the ports, as the SDC of each mode sets them
[[timing.port]]
name = ["m_axi_*"]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 3

[[timing.port]]
name = ["pair_*"]
driver = "BUFx8_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = ["ring_in_*", "ring_out_*"]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5

[[timing.port]]
name = ["clk"]
driver = "BUFx8_ASAP7_75t_R"

[[timing.port]]
name = ["rst_n", "ring_clk", "ring_rst_n", "scan_*"]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5

# Scan shift at 100 MHz: the tester's budget is 30% of the period on every port
[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.0, 3.0]
output_ns = [0.0, 3.0]
