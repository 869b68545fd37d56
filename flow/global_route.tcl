# Global routing

source flow/open.tcl
source flow/report.tcl
read_db $build_dir/7_cts.odb
set ::scan_en_free 1
set ::clock_tree_built 1
read_constraints $func_sdc
set_parasitics
set_dont_use $dont_use_cells

# Route signals on M2 to M7 and the clock from M4; M1 serves pin access only, and M8 and M9
# carry power. The M7 blockages of the floorplan already take a third of that layer.
set_routing_layers -signal M2-M7 -clock M4-M7
set_global_routing_layer_adjustment M2 0.45
set_global_routing_layer_adjustment M3 0.3
set_global_routing_layer_adjustment M4-M7 0.2

# Route; any overflow left after the congestion passes stops the stage
global_route -congestion_iterations 50 -congestion_report_file $build_dir/reports/8_grt_congestion.rpt -verbose
puts "global_route: routed without overflow"
estimate_parasitics -global_routing
report_stage 8_grt_before_repair

# Repair on the routed parasitics. The incremental router lost count of an edge's usage during
# this repair (GRT-0229, usage 65535), so the design is routed again in full afterwards.
repair_design
set_case_analysis 0 [get_ports scan_en]
repair_timing -setup -setup_margin $setup_margin_ps -repair_tns 100
unset_case_analysis [get_ports scan_en]
repair_timing -hold -hold_margin $hold_margin_ps
set_placement_padding -global -left $cell_padding -right $cell_padding
detailed_placement
global_route -congestion_iterations 50 -congestion_report_file $build_dir/reports/8_grt_congestion_repair.rpt -verbose
puts "global_route: repairs rerouted without overflow"
check_placement -verbose

# Fill every row before detailed routing. The decap cells carry M1 shapes, so the router must see them.
# Each flavor has its own fill, because a gap must be filled with its neighbours' implant.
set fill_cells {}
foreach flavor {R L SL} {
  foreach pattern {DECAPx10 DECAPx6 DECAPx4 DECAPx2 DECAPx1 FILLER FILLERxp5} {
    lappend fill_cells ${pattern}_ASAP7_75t_$flavor
  }
}
filler_placement $fill_cells
check_placement -verbose
global_connect

estimate_parasitics -global_routing
report_stage 8_grt
write_db $build_dir/8_grt.odb
puts "global_route: wrote $build_dir/8_grt.odb"
