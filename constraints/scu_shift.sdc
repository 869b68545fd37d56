# Surfbird-SCU scan shift mode (ps, fF)

# Clocks
# The tester shifts both chains' clocks from one 100 MHz source.
create_clock -name clk -period 10000 [get_ports clk]
create_clock -name ring_clk -period 10000 [get_ports ring_clk]
set_clock_uncertainty -setup 28 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# Test controls
# Select the scan path in every flop, open every clock gate and bypass the reset synchronizers.
set_case_analysis 1 [get_ports scan_mode]
set_case_analysis 1 [get_ports scan_en]

# Hold both resets released, as the tester does while it shifts.
set_case_analysis 1 [get_ports rst_n]
set_case_analysis 1 [get_ports ring_rst_n]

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
set core_inputs [get_ports -filter "direction == input" {m_axi_* pair_*}]
set core_outputs [get_ports -filter "direction == output" {m_axi_* pair_*}]
set ring_inputs [get_ports {ring_in_valid ring_in_data*}]
set ring_outputs [get_ports {ring_out_valid ring_out_data*}]
set core_scan_inputs {}
set core_scan_outputs {}
for {set chain 0} {$chain < 16} {incr chain} {
  lappend core_scan_inputs [get_ports "scan_in\[$chain\]"]
  lappend core_scan_outputs [get_ports "scan_out\[$chain\]"]
}
set ring_scan_inputs [get_ports {scan_in[16]}]
set ring_scan_outputs [get_ports {scan_out[16]}]

# Drivers and loads, as in functional mode
set_driving_cell -lib_cell BUFx8_ASAP7_75t_R -pin Y [get_ports clk]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [get_ports {rst_n ring_clk ring_rst_n scan_en scan_mode}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [get_ports -filter "direction == input" m_axi_*]
set_load 3 [get_ports -filter "direction == output" m_axi_*]
set_driving_cell -lib_cell BUFx8_ASAP7_75t_R -pin Y [get_ports {pair_valid pair_data*}]
set_load 10 [get_ports pair_ready]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y $ring_inputs
set_load 5 $ring_outputs
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [concat $core_scan_inputs $ring_scan_inputs]
set_load 5 [concat $core_scan_outputs $ring_scan_outputs]

# Port budgets against the mean clock arrival at the registers
source /opt/signoff/sdc.tcl
set core_outside [at_mean_arrival clk]
set ring_outside [at_mean_arrival ring_clk]

# Ports on clk, three tenths of the shift period outside
set_input_delay {*}$core_outside -max 3000 [concat $core_inputs $core_scan_inputs]
set_input_delay {*}$core_outside -min 0 [concat $core_inputs $core_scan_inputs]
set_output_delay {*}$core_outside -max 3000 [concat $core_outputs $core_scan_outputs]
set_output_delay {*}$core_outside -min 0 [concat $core_outputs $core_scan_outputs]

# Ports on ring_clk
set_input_delay {*}$ring_outside -max 3000 [concat $ring_inputs $ring_scan_inputs]
set_input_delay {*}$ring_outside -min 0 [concat $ring_inputs $ring_scan_inputs]
set_output_delay {*}$ring_outside -max 3000 [concat $ring_outputs $ring_scan_outputs]
set_output_delay {*}$ring_outside -min 0 [concat $ring_outputs $ring_scan_outputs]

# Crossings between clk and ring_clk
# Both clocks come from the tester's one source here, but no chain crosses them, and every
# functional path between them ends at a scu_sync first stage or on a field that the request and
# acknowledge handshake holds. Each is bounded to one shift period without latency, as in
# functional mode, and is not checked for hold.
set_max_delay 10000 -ignore_clock_latency -from [get_clocks ring_clk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks clk]
set_max_delay 10000 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks ring_clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks ring_clk]
