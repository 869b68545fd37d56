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

# Boxes of the faults that a route left, from its last report, grown by a margin in um
proc fault_boxes {stem margin} {
  global build_dir
  set report $build_dir/reports/${stem}_drc.rpt
  if {![file exists $report]} {
    return {}
  }
  set file [open $report]
  set text [read $file]
  close $file
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set boxes {}
  foreach {match x0 y0 x1 y1} [regexp -all -inline {bbox = \(([-0-9.]+), ([-0-9.]+)\) - \(([-0-9.]+), ([-0-9.]+)\)} $text] {
    lappend boxes [lmap value [list [expr {$x0 - $margin}] [expr {$y0 - $margin}] [expr {$x1 + $margin}] [expr {$y1 + $margin}]] {
      expr {round($value * $dbu)}
    }]
  }
  return $boxes
}

# Signal and clock nets with a wire shape in any of the boxes
proc nets_in_boxes {boxes} {
  set found {}
  set path [odb::dbWirePath]
  set path_shape [odb::dbWirePathShape]
  foreach net [[ord::get_db_block] getNets] {
    set wire [$net getWire]
    if {$wire eq "NULL" || [$net getSigType] in {POWER GROUND}} {
      continue
    }
    set hit 0
    set paths [odb::dbWirePathItr]
    $paths begin $wire
    while {!$hit && [$paths getNextPath $path]} {
      while {!$hit && [$paths getNextShape $path_shape]} {
        set shape [odb::dbWirePathShape_shape_get $path_shape]
        foreach box $boxes {
          lassign $box a b c d
          if {[$shape xMin] < $c && [$shape xMax] > $a && [$shape yMin] < $d && [$shape yMax] > $b} {
            set hit 1
            break
          }
        }
      }
    }
    if {$hit} {
      lappend found $net
    }
  }
  return $found
}

# Route the nets whose pins changed; every other net keeps its wires
route_changed_nets eco_route

# Route every net with a wire near a fault left again, kept clock nets among them, since kept
# wires in a crowded spot leave a new one no room: routing only the faults' own nets again left
# the same 53 faults. Only those nets and the scan_en tree are routed in such a pass.
write_db $build_dir/3_route_first.odb
set stem eco_route
for {set pass 1} {$pass <= 3} {incr pass} {
  set boxes [fault_boxes $stem [expr {2.0 * $pass}]]
  if {![llength $boxes]} {
    break
  }
  set faulty [nets_in_boxes $boxes]
  take_current_as_reference
  foreach net $faulty {
    dict set start_nets [$net getName] faulty
  }
  puts "hold_route: pass $pass routes the [llength $faulty] nets within [expr {2 * $pass}] um of [llength $boxes] faults again"
  set stem eco_route_pass$pass
  route_changed_nets $stem
  read_start_database $build_dir
}
puts "hold_route: [llength [fault_boxes $stem 0]] faults left after the route"

require_wires hold_route
report_cell_changes $build_dir/reports/eco_cells.txt
write_db $build_dir/3_route.odb
puts "hold_route: wrote $build_dir/3_route.odb"
