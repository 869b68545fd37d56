# Surfbird-SCU sign-off settings of every speed grade and level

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

# Inputs that carry nothing: every write uses ID 0, and pair word bits 61:48 are reserved
[[allow]]
what = "unread_input"
names = ["m_axi_bid", "pair_data[48]", "pair_data[49]", "pair_data[50]", "pair_data[51]", "pair_data[52]", "pair_data[53]", "pair_data[54]", "pair_data[55]", "pair_data[56]", "pair_data[57]", "pair_data[58]", "pair_data[59]", "pair_data[60]", "pair_data[61]"]
reason = "the B response's ID is always 0 because every write uses AWID 0; pair word bits 61:48 are reserved and ignored"

# Crossings between clk and ring_clk, and the resets
[[crossing]]
scheme = "synchroniser"
from = ["u_cfg.ack", "u_ring_node.req"]
reason = "request and acknowledge of the four-phase handshake between the ring node and the configuration registers, each into a scu_sync"

[[crossing]]
scheme = "qualified"
from = ["u_ring_node.req_addr", "u_ring_node.req_data", "u_ring_node.req_op"]
reason = "request fields, held by the ring node from req rising until ack is seen, taken in clk once the synchronized req is high"

[[crossing]]
scheme = "qualified"
from = ["u_cfg.resp_op", "u_cfg.resp_data"]
reason = "response fields, held by the configuration registers while ack is high, taken in ring_clk once the synchronized ack is high"

[[crossing]]
scheme = "reset"
from = ["rst_n"]
to = ["u_core_reset.release_stage"]
reason = "core reset, asserted at once and released through a two-flop reset synchronizer"

[[crossing]]
scheme = "reset"
from = ["ring_rst_n"]
to = ["u_ring_reset.release_stage"]
reason = "ring reset, asserted at once and released through a two-flop reset synchronizer"

[[crossing]]
scheme = "reset"
from = ["u_core_reset.release_stage[1]"]
reason = "the core's reset state, taken into ring_clk by the ring node's scu_sync so that requests wait for the core"

# Static IR drop: the SoC's M9 grid joins each of the block's M9 straps at the north and south
# edges, and a bump row over the middle of the block feeds each strap at its centre. The straps
# lie every 5.4 um for each net (flow/settings.tcl).
[power]
sources.VDD = [
  ["M9", 8.78, 1.5], ["M9", 8.78, 64.26], ["M9", 8.78, 127.0],
  ["M9", 14.18, 1.5], ["M9", 14.18, 64.26], ["M9", 14.18, 127.0],
  ["M9", 19.58, 1.5], ["M9", 19.58, 64.26], ["M9", 19.58, 127.0],
  ["M9", 24.98, 1.5], ["M9", 24.98, 64.26], ["M9", 24.98, 127.0],
  ["M9", 30.38, 1.5], ["M9", 30.38, 64.26], ["M9", 30.38, 127.0],
  ["M9", 35.78, 1.5], ["M9", 35.78, 64.26], ["M9", 35.78, 127.0],
  ["M9", 41.18, 1.5], ["M9", 41.18, 64.26], ["M9", 41.18, 127.0],
  ["M9", 46.58, 1.5], ["M9", 46.58, 64.26], ["M9", 46.58, 127.0],
  ["M9", 51.98, 1.5], ["M9", 51.98, 64.26], ["M9", 51.98, 127.0],
  ["M9", 57.38, 1.5], ["M9", 57.38, 64.26], ["M9", 57.38, 127.0],
  ["M9", 62.78, 1.5], ["M9", 62.78, 64.26], ["M9", 62.78, 127.0],
  ["M9", 68.18, 1.5], ["M9", 68.18, 64.26], ["M9", 68.18, 127.0],
  ["M9", 73.58, 1.5], ["M9", 73.58, 64.26], ["M9", 73.58, 127.0],
  ["M9", 78.98, 1.5], ["M9", 78.98, 64.26], ["M9", 78.98, 127.0],
  ["M9", 84.38, 1.5], ["M9", 84.38, 64.26], ["M9", 84.38, 127.0],
  ["M9", 89.78, 1.5], ["M9", 89.78, 64.26], ["M9", 89.78, 127.0],
  ["M9", 95.18, 1.5], ["M9", 95.18, 64.26], ["M9", 95.18, 127.0],
  ["M9", 100.58, 1.5], ["M9", 100.58, 64.26], ["M9", 100.58, 127.0],
  ["M9", 105.98, 1.5], ["M9", 105.98, 64.26], ["M9", 105.98, 127.0],
  ["M9", 111.38, 1.5], ["M9", 111.38, 64.26], ["M9", 111.38, 127.0],
  ["M9", 116.78, 1.5], ["M9", 116.78, 64.26], ["M9", 116.78, 127.0],
  ["M9", 122.18, 1.5], ["M9", 122.18, 64.26], ["M9", 122.18, 127.0],
  ["M9", 127.58, 1.5], ["M9", 127.58, 64.26], ["M9", 127.58, 127.0],
  ["M9", 132.98, 1.5], ["M9", 132.98, 64.26], ["M9", 132.98, 127.0],
  ["M9", 138.38, 1.5], ["M9", 138.38, 64.26], ["M9", 138.38, 127.0],
  ["M9", 143.78, 1.5], ["M9", 143.78, 64.26], ["M9", 143.78, 127.0],
  ["M9", 149.18, 1.5], ["M9", 149.18, 64.26], ["M9", 149.18, 127.0],
  ["M9", 154.58, 1.5], ["M9", 154.58, 64.26], ["M9", 154.58, 127.0],
  ["M9", 159.98, 1.5], ["M9", 159.98, 64.26], ["M9", 159.98, 127.0],
  ["M9", 165.38, 1.5], ["M9", 165.38, 64.26], ["M9", 165.38, 127.0],
  ["M9", 170.78, 1.5], ["M9", 170.78, 64.26], ["M9", 170.78, 127.0],
  ["M9", 176.18, 1.5], ["M9", 176.18, 64.26], ["M9", 176.18, 127.0],
  ["M9", 181.58, 1.5], ["M9", 181.58, 64.26], ["M9", 181.58, 127.0],
  ["M9", 186.98, 1.5], ["M9", 186.98, 64.26], ["M9", 186.98, 127.0]]
sources.VSS = [
  ["M9", 6.08, 1.5], ["M9", 6.08, 64.26], ["M9", 6.08, 127.0],
  ["M9", 11.48, 1.5], ["M9", 11.48, 64.26], ["M9", 11.48, 127.0],
  ["M9", 16.88, 1.5], ["M9", 16.88, 64.26], ["M9", 16.88, 127.0],
  ["M9", 22.28, 1.5], ["M9", 22.28, 64.26], ["M9", 22.28, 127.0],
  ["M9", 27.68, 1.5], ["M9", 27.68, 64.26], ["M9", 27.68, 127.0],
  ["M9", 33.08, 1.5], ["M9", 33.08, 64.26], ["M9", 33.08, 127.0],
  ["M9", 38.48, 1.5], ["M9", 38.48, 64.26], ["M9", 38.48, 127.0],
  ["M9", 43.88, 1.5], ["M9", 43.88, 64.26], ["M9", 43.88, 127.0],
  ["M9", 49.28, 1.5], ["M9", 49.28, 64.26], ["M9", 49.28, 127.0],
  ["M9", 54.68, 1.5], ["M9", 54.68, 64.26], ["M9", 54.68, 127.0],
  ["M9", 60.08, 1.5], ["M9", 60.08, 64.26], ["M9", 60.08, 127.0],
  ["M9", 65.48, 1.5], ["M9", 65.48, 64.26], ["M9", 65.48, 127.0],
  ["M9", 70.88, 1.5], ["M9", 70.88, 64.26], ["M9", 70.88, 127.0],
  ["M9", 76.28, 1.5], ["M9", 76.28, 64.26], ["M9", 76.28, 127.0],
  ["M9", 81.68, 1.5], ["M9", 81.68, 64.26], ["M9", 81.68, 127.0],
  ["M9", 87.08, 1.5], ["M9", 87.08, 64.26], ["M9", 87.08, 127.0],
  ["M9", 92.48, 1.5], ["M9", 92.48, 64.26], ["M9", 92.48, 127.0],
  ["M9", 97.88, 1.5], ["M9", 97.88, 64.26], ["M9", 97.88, 127.0],
  ["M9", 103.28, 1.5], ["M9", 103.28, 64.26], ["M9", 103.28, 127.0],
  ["M9", 108.68, 1.5], ["M9", 108.68, 64.26], ["M9", 108.68, 127.0],
  ["M9", 114.08, 1.5], ["M9", 114.08, 64.26], ["M9", 114.08, 127.0],
  ["M9", 119.48, 1.5], ["M9", 119.48, 64.26], ["M9", 119.48, 127.0],
  ["M9", 124.88, 1.5], ["M9", 124.88, 64.26], ["M9", 124.88, 127.0],
  ["M9", 130.28, 1.5], ["M9", 130.28, 64.26], ["M9", 130.28, 127.0],
  ["M9", 135.68, 1.5], ["M9", 135.68, 64.26], ["M9", 135.68, 127.0],
  ["M9", 141.08, 1.5], ["M9", 141.08, 64.26], ["M9", 141.08, 127.0],
  ["M9", 146.48, 1.5], ["M9", 146.48, 64.26], ["M9", 146.48, 127.0],
  ["M9", 151.88, 1.5], ["M9", 151.88, 64.26], ["M9", 151.88, 127.0],
  ["M9", 157.28, 1.5], ["M9", 157.28, 64.26], ["M9", 157.28, 127.0],
  ["M9", 162.68, 1.5], ["M9", 162.68, 64.26], ["M9", 162.68, 127.0],
  ["M9", 168.08, 1.5], ["M9", 168.08, 64.26], ["M9", 168.08, 127.0],
  ["M9", 173.48, 1.5], ["M9", 173.48, 64.26], ["M9", 173.48, 127.0],
  ["M9", 178.88, 1.5], ["M9", 178.88, 64.26], ["M9", 178.88, 127.0],
  ["M9", 184.28, 1.5], ["M9", 184.28, 64.26], ["M9", 184.28, 127.0],
  ["M9", 189.68, 1.5], ["M9", 189.68, 64.26], ["M9", 189.68, 127.0]]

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
