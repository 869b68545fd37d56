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
