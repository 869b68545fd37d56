# Timing repair and detailed placement

source flow/open.tcl
read_db $build_dir/4_gpl.odb
set ::scan_en_free 1
read_constraints $func_sdc
set_parasitics
set_dont_use $dont_use_cells
estimate_parasitics -placement

# Repair slew, capacitance, fanout and long wires
repair_design
puts "place: repair_design done"

# Legalize, then repair setup at both corners on the legal placement
detailed_placement
estimate_parasitics -placement
repair_timing -setup -setup_margin $setup_margin_ps -repair_tns 100
puts "place: repair_timing done"

# Legalize the repair and check the rows, wells and supplies
detailed_placement
optimize_mirroring
check_placement -verbose
foreach net {VDD VSS} {
  check_power_grid -net $net
}

# Report both corners with the flow's constraints
estimate_parasitics -placement
report_corners place
report_design_area

# Count the cells by threshold flavor, taps left out
set counts [dict create R 0 L 0 SL 0]
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master getType] eq "CORE_WELLTAP"} {
    continue
  }
  if {[regexp {_ASAP7_75t_(R|L|SL)$} [$master getName] -> flavor]} {
    dict incr counts $flavor
  }
}
set total [tcl::mathop::+ {*}[dict values $counts]]
set report [open $build_dir/reports/place_cells.txt w]
foreach {flavor count} $counts {
  set line [format "place: %-2s %6d cells, %4.1f%%" $flavor $count [expr {100.0 * $count / $total}]]
  puts $line
  puts $report $line
}
puts $report "place: $total cells without taps and macros"
close $report

write_db $build_dir/5_place.odb
write_def $build_dir/5_place.def
puts "place: wrote $build_dir/5_place.odb"
