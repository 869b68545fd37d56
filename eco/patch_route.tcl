# Repair of the new nets and incremental route

source flow/open.tcl
source flow/report.tcl
source flow/netlist.tcl
source flow/route_setup.tcl
source eco/patch_common.tcl
read_db $build_dir/2_scan.odb
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set ::clock_tree_built 1
set ::scan_en_free 1
read_constraints $func_sdc
set_parasitics
set_dont_use $dont_use_cells
read_start_database $build_dir

# Repair slew, capacitance and fanout, then hold, on the changed nets alone. Every other net is
# held, so that the repair buffers only nets that are routed again anyway. Setup waits for the
# extracted parasitics of the repair stage, because the other nets' wires are only estimated here.
set changed [dict create]
foreach net [changed_nets] {
  dict set changed $net 1
}
set held {}
foreach net [$block getNets] {
  if {![dict exists $changed $net] && [$net getSigType] ni {POWER GROUND} && ![$net isDoNotTouch]} {
    $net setDoNotTouch 1
    lappend held $net
  }
}
estimate_parasitics -placement
report_stage eco_patch
repair_design -slew_margin $grt_slew_margin -cap_margin $grt_cap_margin
repair_timing -hold -hold_margin $hold_margin_ps -skip_buffer_removal
foreach net $held {
  $net setDoNotTouch 0
}
puts "patch_route: [dict size $changed] changed nets repaired, [llength $held] held"

name_new_buffers eco1_repair_
restore_old_footprints
make_room_and_place [new_cells]
route_changed_nets eco_route
write_db $build_dir/3_route.odb
puts "patch_route: wrote $build_dir/3_route.odb"
