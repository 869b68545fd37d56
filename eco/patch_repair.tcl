# Timing and electrical repair of the routed patch

source flow/open.tcl
source flow/report.tcl
source flow/netlist.tcl
source flow/route_setup.tcl
source eco/patch_common.tcl
source eco/patch_swap.tcl
read_db $build_dir/3_route.odb
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set ::clock_tree_built 1
set ::scan_en_free 1
read_constraints $func_sdc
set_dont_use $dont_use_cells
set_parasitics
read_start_database $build_dir

# The grade's flow keeps a 20 ps setup margin, so an ECO on the grade passes the ECO's own
if {[info exists ::env(ECO_SETUP_MARGIN_PS)]} {
  set setup_margin_ps $::env(ECO_SETUP_MARGIN_PS)
}

extract_and_read $build_dir/3_route.odb 3_route
report_stage eco_route

set setup_before [setup_wns]
set hold_before [sta::worst_slack -corner fast -min]
set slow_before [violators slow]
set fast_before [violators fast]
puts [format "patch_repair: after the route, setup %.1f ps, hold %.1f ps, %d and %d electrical violations at slow and fast" \
  $setup_before $hold_before $slow_before $fast_before]

# Flavor first: no wire changes
set setup_swaps [swap_paths max $setup_margin_ps]
set hold_swaps [swap_paths min $eco_hold_margin_ps]
puts [format "patch_repair: %d swaps to faster flavors, %d to slower; setup %.1f ps, hold %.1f ps" \
  $setup_swaps $hold_swaps [setup_wns] [sta::worst_slack -corner fast -min]]

# Then sizing and buffers, which need the changed nets routed again. The routed database stands
# in for the start database meanwhile, so that only the new buffers' nets and their neighbours are
# routed again: measured against the start, R23's second chain routed all 7,602 of the patch's
# nets and neighbours again and lengthened net10148 from 117.9 to 145.5 um (setup -44 to -58 ps).
if {[violators slow] || [violators fast] || [setup_wns] < 0 || [sta::worst_slack -corner fast -min] < 0} {
  take_current_as_reference
  repair_design -slew_margin $eco_slew_margin -cap_margin $eco_cap_margin
  set_case_analysis 0 [get_ports scan_en]
  if {[sta::worst_slack -corner slow -max] < 0} {
    repair_timing -setup -setup_margin $setup_margin_ps -skip_buffer_removal
  }
  unset_case_analysis [get_ports scan_en]
  if {[sta::worst_slack -corner fast -min] < 0} {
    repair_timing -hold -hold_margin $eco_hold_margin_ps -skip_buffer_removal
  }
  name_new_buffers eco1_repair_post_
  restore_old_footprints
  make_room_and_place [new_cells]
  route_changed_nets eco_repair
  read_start_database $build_dir
  write_db $build_dir/9_eco_rerouted.odb
  extract_and_read $build_dir/9_eco_rerouted.odb 9_eco_rerouted
}

set setup_after [setup_wns]
set hold_after [sta::worst_slack -corner fast -min]
puts [format "patch_repair: setup %.1f -> %.1f ps, hold %.1f -> %.1f ps, electrical violations %d -> %d at slow, %d -> %d at fast" \
  $setup_before $setup_after $hold_before $hold_after \
  $slow_before [violators slow] $fast_before [violators fast]]
report_stage 9_eco
set file [open $build_dir/reports/eco_leakage.txt a]
puts $file [format "eco    logic cell leakage at SS %.1f uW; %s" [logic_leakage_uw slow] [flavor_mix]]
close $file
puts "patch_repair: [exec cat $build_dir/reports/eco_leakage.txt]"
report_cell_changes $build_dir/reports/eco_cells.txt
write_db $build_dir/9_eco.odb
puts "patch_repair: wrote $build_dir/9_eco.odb"
