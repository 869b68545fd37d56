# Final database, DEF and netlist

source flow/open.tcl
source flow/report.tcl
read_db $build_dir/9_eco.odb
set block [ord::get_db_block]

# Connect the supplies of every cell added since the power grid. global_connect passes over
# dont_touch cells, and the clock tree's cells are dont_touch, so the mark is lifted around it.
set untouched {}
foreach inst [$block getInsts] {
  if {[$inst isDoNotTouch]} {
    $inst setDoNotTouch 0
    lappend untouched $inst
  }
}
global_connect
foreach inst $untouched {
  $inst setDoNotTouch 1
}
set open_supplies 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
      incr open_supplies
    }
  }
}
if {$open_supplies} {
  utl::error FLW 41 "$open_supplies supply pins are on no net"
}
puts "finish: every supply pin connected, [llength $untouched] dont_touch cells"

# Check that every row is full: the sites under cells must cover the rows
set dbu [$block getDbUnitsPerMicron]
set row_area 0.0
foreach row [$block getRows] {
  set box [$row getBBox]
  set row_area [expr {$row_area + double([$box dx]) * [$box dy]}]
}
set covered 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock]} {
    set covered [expr {$covered + double([$master getWidth]) * [$master getHeight]}]
  }
}
set empty_um2 [expr {($row_area - $covered) / $dbu / $dbu}]
puts [format "finish: %.2f um2 of the rows hold no cell" $empty_um2]
if {$empty_um2 > 0.01} {
  utl::error FLW 40 "rows are not filled"
}

# Write the database and the DEF before extraction, which drops the router's patches
write_db $build_dir/final.odb
write_def $build_dir/final.def
puts "finish: wrote $build_dir/final.odb and $build_dir/final.def"

# Write the netlist without fill, tap and decap cells
set physical_only [physical_masters]
write_verilog -remove_cells $physical_only $build_dir/final.v
puts "finish: wrote $build_dir/final.v"

# Time the functional mode on extracted parasitics, read back at each corner as sign-off reads
# them, with setup judged with scan shift held off and hold with it free, as the ECO stage does.
# Without the read-back the report timed estimated wires (R11: hold -30.0 ps where sign-off
# read +1.2 ps).
set ::clock_tree_built 1
set ::scan_en_free 1
read_constraints $func_sdc
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $build_dir/final.spef
foreach corner {slow fast} {
  read_spef -corner $corner $build_dir/final.spef
}
report_stage final
set_case_analysis 0 [get_ports scan_en]
report_checks -path_delay max -corner slow -group_path_count 3 -format end
unset_case_analysis [get_ports scan_en]
report_checks -path_delay min -corner fast -group_path_count 3 -format end
