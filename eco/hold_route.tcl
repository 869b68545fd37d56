# Route of the joined nets

source flow/open.tcl
source flow/report.tcl
source flow/netlist.tcl
source flow/route_setup.tcl
source eco/patch_common.tcl
read_db $build_dir/1_remove.odb
set block [ord::get_db_block]
set ::clock_tree_built 1
set ::scan_en_free 1
read_constraints $func_sdc
set_parasitics
read_start_database $build_dir

# Nets of the faults that a route left, from its last report
proc fault_nets {stem} {
  global build_dir
  set report $build_dir/reports/${stem}_drc.rpt
  if {![file exists $report]} {
    return {}
  }
  set file [open $report]
  set text [read $file]
  close $file
  set nets {}
  foreach {match name} [regexp -all -inline {net:(\S+)} $text] {
    set net [[ord::get_db_block] findNet $name]
    if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND} && $net ni $nets} {
      lappend nets $net
    }
  }
  return $nets
}

# Route the nets whose pins changed; every other net keeps its wires
route_changed_nets eco_route

# Route the nets of any fault left again, kept clock nets among them, since a kept wire cannot
# give way to a new one. Only those nets and the scan_en tree are routed in such a pass.
# In R26 the three passes each left the same 53 faults among the window entries' clock nets,
# and the hold stage's route of 727 nets cleared them. A wider pass (every net within 2 um of a
# fault, 576 nets and the scan_en tree) stood at 14 faults after 8 of its 64 iterations and
# 50 minutes, unfinished, so the release keeps R26's form, whose chain was run to sign-off.
set stem eco_route
for {set pass 1} {$pass <= 3} {incr pass} {
  set faulty [fault_nets $stem]
  if {![llength $faulty]} {
    break
  }
  take_current_as_reference
  foreach net $faulty {
    dict set start_nets [$net getName] faulty
  }
  puts "hold_route: pass $pass routes the [llength $faulty] nets of the faults left again"
  set stem eco_route_pass$pass
  route_changed_nets $stem
  read_start_database $build_dir
}
set left [llength [fault_nets $stem]]
puts "hold_route: $left nets with faults left after the route"

require_wires hold_route
report_cell_changes $build_dir/reports/eco_cells.txt
write_db $build_dir/3_route.odb
puts "hold_route: wrote $build_dir/3_route.odb"
