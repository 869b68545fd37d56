# Surfbird-SCU functional mode (ps, fF)

# Clocks
create_clock -name clk -period 1000 [get_ports clk]
create_clock -name ring_clk -period 4000 [get_ports ring_clk]
set_clock_uncertainty -setup 28 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# Test controls
# Hold the scan mux and the reset synchronizer bypass off, as in every functional use.
set_case_analysis 0 [get_ports scan_mode]

# Hold scan shift off. The implementation flow sets scan_en_free before reading this file,
# so that repair also sees the shift paths through the scan flops' SI pins.
if {!([info exists ::scan_en_free] && $::scan_en_free)} {
  set_case_analysis 0 [get_ports scan_en]
}

# Derates
# The macros have only a typical view, so they get twice the cell derate, and their setup and
# hold checks grow by the same 10% at both ends.
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay
set macro_cells [get_lib_cells {*/fakeram_256x64 */fakeram7_256x32 */fakeregfile_128x64}]
set_timing_derate -early 0.90 -cell_delay $macro_cells
set_timing_derate -late 1.10 -cell_delay $macro_cells
set_timing_derate -early 1.10 -cell_check $macro_cells
set_timing_derate -late 1.10 -cell_check $macro_cells

# Port groups
set axi_inputs [get_ports -filter "direction == input" m_axi_*]
set axi_outputs [get_ports -filter "direction == output" m_axi_*]
set pair_inputs [get_ports {pair_valid pair_data*}]
set pair_outputs [get_ports pair_ready]
set ring_inputs [get_ports {ring_in_valid ring_in_data*}]
set ring_outputs [get_ports {ring_out_valid ring_out_data*}]
set core_scan_inputs [get_ports scan_en]
set core_scan_outputs {}
for {set chain 0} {$chain < 16} {incr chain} {
  lappend core_scan_inputs [get_ports "scan_in\[$chain\]"]
  lappend core_scan_outputs [get_ports "scan_out\[$chain\]"]
}
set ring_scan_inputs [get_ports {scan_in[16]}]
set ring_scan_outputs [get_ports {scan_out[16]}]

# Drivers and loads, clk interfaces
# The SoC clock tree ends in a strong buffer at each unit.
set_driving_cell -lib_cell BUFx8_ASAP7_75t_R -pin Y [get_ports clk]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [get_ports rst_n]

# The NoC router sits beside the north edge: flop outputs through short wires.
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y $axi_inputs
set_load 3 $axi_outputs

# The kernel-map unit is across the spine: repeated wires, a strong last repeater and a long first segment.
set_driving_cell -lib_cell BUFx8_ASAP7_75t_R -pin Y $pair_inputs
set_load 10 $pair_outputs

# The test controller drives the scan ports through the SoC's test wiring.
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [get_ports scan_mode]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y $core_scan_inputs
set_load 5 $core_scan_outputs

# Drivers and loads, ring_clk interfaces
# Ring stages of the neighbouring units: a register and a buffer at each end.
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [get_ports {ring_clk ring_rst_n}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y $ring_inputs
set_load 5 $ring_outputs
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y $ring_scan_inputs
set_load 5 $ring_scan_outputs

# Port budgets against the mean clock arrival at the registers
source /opt/signoff/sdc.tcl
set core_outside [at_mean_arrival clk]
set ring_outside [at_mean_arrival ring_clk]

# AXI master
set_input_delay {*}$core_outside -max 375 $axi_inputs
set_input_delay {*}$core_outside -min 0 $axi_inputs
set_output_delay {*}$core_outside -max 375 $axi_outputs
set_output_delay {*}$core_outside -min 0 $axi_outputs

# Pair stream
set_input_delay {*}$core_outside -max 420 $pair_inputs
set_input_delay {*}$core_outside -min 0 $pair_inputs
set_output_delay {*}$core_outside -max 420 $pair_outputs
set_output_delay {*}$core_outside -min 0 $pair_outputs

# Scan chains on clk, half the period outside
set_input_delay {*}$core_outside -max 500 $core_scan_inputs
set_input_delay {*}$core_outside -min 0 $core_scan_inputs
set_output_delay {*}$core_outside -max 500 $core_scan_outputs
set_output_delay {*}$core_outside -min 0 $core_scan_outputs

# Configuration ring
set_input_delay {*}$ring_outside -max 2000 $ring_inputs
set_input_delay {*}$ring_outside -min 0 $ring_inputs
set_output_delay {*}$ring_outside -max 2000 $ring_outputs
set_output_delay {*}$ring_outside -min 0 $ring_outputs

# Scan chain on ring_clk
set_input_delay {*}$ring_outside -max 2000 $ring_scan_inputs
set_input_delay {*}$ring_outside -min 0 $ring_scan_inputs
set_output_delay {*}$ring_outside -max 2000 $ring_scan_outputs
set_output_delay {*}$ring_outside -min 0 $ring_scan_outputs

# Asynchronous resets
# rst_n and ring_rst_n assert at any time and release only through scu_reset_sync, so their paths
# to the synchronizers are bounded to one clk period instead of being timed to an edge. The zero
# input delay only anchors the bound at the port.
set_input_delay 0 -clock clk [get_ports rst_n]
set_input_delay 0 -clock ring_clk [get_ports ring_rst_n]
set_max_delay 1000 -ignore_clock_latency -from [get_ports rst_n] -to [get_clocks clk]
set_false_path -hold -from [get_ports rst_n] -to [get_clocks clk]
set_max_delay 1000 -ignore_clock_latency -from [get_ports ring_rst_n] -to [get_clocks ring_clk]
set_false_path -hold -from [get_ports ring_rst_n] -to [get_clocks ring_clk]

# Crossings between clk and ring_clk
# Every path between the clocks ends at a scu_sync first stage or carries a field that the request and
# acknowledge handshake holds stable until it is read. Each is bounded to one clk period without
# latency, which keeps the fields well inside the two-flop synchronizer delay.
set_max_delay 1000 -ignore_clock_latency -from [get_clocks ring_clk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks clk]
set_max_delay 1000 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks ring_clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks ring_clk]
