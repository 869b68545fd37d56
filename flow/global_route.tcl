# Global routing

source flow/open.tcl
source flow/report.tcl
source flow/route_setup.tcl
read_db $build_dir/7_cts.odb
set ::scan_en_free 1
set ::clock_tree_built 1
read_constraints $func_sdc
set_parasitics
set_dont_use $dont_use_cells

# Layers and capacity as flow/route_setup.tcl gives them
route_setup

# Route; any overflow left after the congestion passes stops the stage
global_route -congestion_iterations 50 -congestion_report_file $build_dir/reports/8_grt_congestion.rpt -verbose
puts "global_route: routed without overflow"
estimate_parasitics -global_routing
report_stage 8_grt_before_repair

# Repair on the routed parasitics, with margins for the extracted ones. This also catches the long
# scan nets of the chains reordered after the tree; repair_design in the tree stage itself crashed
# on a pin of a net that the reorder removed (signal 11 in dbNetwork::findFlatDbNet). The
# incremental router lost count of an edge's usage during this repair (GRT-0229, usage 65535),
# so the design is routed again in full afterwards.
repair_design -slew_margin $grt_slew_margin -cap_margin $grt_cap_margin
set_case_analysis 0 [get_ports scan_en]
repair_timing -setup -setup_margin $setup_margin_ps -repair_tns 100
unset_case_analysis [get_ports scan_en]
repair_timing -hold -hold_margin $hold_margin_ps
set_placement_padding -global -left $cell_padding -right $cell_padding
detailed_placement
global_route -congestion_iterations 50 -congestion_report_file $build_dir/reports/8_grt_congestion_repair.rpt -verbose
puts "global_route: repairs rerouted without overflow"
check_placement -verbose

# Fill every row before detailed routing (flow/route_setup.tcl)
filler_placement $fill_cells
check_placement -verbose
global_connect

estimate_parasitics -global_routing
report_stage 8_grt
write_db $build_dir/8_grt.odb
puts "global_route: wrote $build_dir/8_grt.odb"
