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

# Repair slew, capacitance and fanout on the changed nets alone. Every other net is held, so
# that the repair buffers only nets that are routed again anyway.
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
foreach net $held {
  $net setDoNotTouch 0
}
puts "patch_route: [dict size $changed] changed nets repaired, [llength $held] held"

# Name the repair's buffers after the patch and legalise them
set repaired 0
foreach inst [$block getInsts] {
  if {[is_new_cell $inst] && ![string match eco1_* [$inst getName]] && [is_buffer $inst]} {
    $inst rename eco1_repair_$repaired
    incr repaired
  }
}
set new_insts [lmap inst [$block getInsts] {expr {[is_new_cell $inst] ? $inst : [continue]}}]
set fill [lmap inst [$block getInsts] {expr {[[$inst getMaster] getName] in $fill_cells ? $inst : [continue]}}]
set freed [cells_near $fill [lmap inst $new_insts {$inst getLocation}] [expr {round(1.0 * $dbu)}] [expr {round(0.27 * $dbu)}]]
foreach inst $freed {
  odb::dbInst_destroy $inst
}
place_new_cells $new_insts
puts "patch_route: $repaired repair buffers on the patch's nets, [llength $new_insts] new cells legalised"

# Fill the rows again before routing, as the flow does, because the decap cells carry M1 shapes
filler_placement $fill_cells
check_placement -verbose

# Route the changed nets alone. Global route runs on the whole block, so that the changed nets
# see the others' demand, and then only the changed nets keep their guides and lose their old
# wires. Detailed route keeps the wires of every net without a guide. The incremental global route
# (-start_incremental) routed none of the changed nets here, because it only sees changes made
# after it starts.
route_setup
set dirty [changed_nets]
global_route -congestion_iterations 50 -congestion_report_file $build_dir/reports/eco_congestion.rpt
set rerouted [dict create]
set destroyed 0
foreach net $dirty {
  dict set rerouted $net 1
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
    incr destroyed
  }
}
foreach net [$block getNets] {
  if {![dict exists $rerouted $net] && [$net getWire] ne "NULL"} {
    $net clearGuides
  }
}
puts "patch_route: [llength $dirty] nets changed, $destroyed of them had wires, the others keep theirs"
set drc_report $build_dir/reports/eco_route_drc.rpt
detailed_route -output_drc $drc_report -droute_end_iter 64 -verbose 1
set violations 0
if {[file exists $drc_report]} {
  set file [open $drc_report]
  set violations [regexp -all -line {^\s*violation type:} [read $file]]
  close $file
}
puts "patch_route: $violations routing violations"

write_db $build_dir/3_route.odb
puts "patch_route: wrote $build_dir/3_route.odb"
