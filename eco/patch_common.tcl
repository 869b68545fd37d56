# Procedures shared by the functional patch stages

# Database names escape the brackets of flattened names
proc db_name {name} {
  return [string map [list \[ \\\[ \] \\\]] $name]
}

proc plain_name {name} {
  return [string map {\\ {}} $name]
}

# A net's pins with each cell's place; a change means that the net must be routed again
proc net_signature {net} {
  set items {}
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    lappend items "[$inst getName]/[[$iterm getMTerm] getName]/[$inst getLocation]/[$inst getOrient]"
  }
  foreach bterm [$net getBTerms] {
    lappend items "port/[$bterm getName]"
  }
  return [lsort $items]
}

# Cells within a window of any of the given places, found through bins of the window's size
proc cells_near {cells places window_x window_y} {
  set bins [dict create]
  foreach place $places {
    lassign $place x y
    dict lappend bins [expr {$x / $window_x}],[expr {$y / $window_y}] $place
  }
  set found {}
  foreach inst $cells {
    set box [$inst getBBox]
    set cx [expr {([$box xMin] + [$box xMax]) / 2}]
    set cy [expr {([$box yMin] + [$box yMax]) / 2}]
    set hit 0
    foreach i {-1 0 1} {
      foreach j {-1 0 1} {
        set key [expr {$cx / $window_x + $i}],[expr {$cy / $window_y + $j}]
        if {$hit || ![dict exists $bins $key]} {
          continue
        }
        foreach place [dict get $bins $key] {
          lassign $place x y
          if {[$box xMax] > $x - $window_x && [$box xMin] < $x + $window_x &&
              [$box yMax] > $y - $window_y && [$box yMin] < $y + $window_y} {
            set hit 1
            break
          }
        }
      }
    }
    if {$hit} {
      lappend found $inst
    }
  }
  return $found
}

# Legalise the given cells with every other cell locked where it stands
proc place_new_cells {new_insts} {
  global cell_padding
  set block [ord::get_db_block]
  set keep [dict create]
  foreach inst $new_insts {
    dict set keep $inst 1
  }
  set locked {}
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED" && ![dict exists $keep $inst]} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  set_placement_padding -global -left $cell_padding -right $cell_padding
  set failed [catch {detailed_placement} message]
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  if {$failed} {
    error $message
  }
  check_placement -verbose
}

# Read what the patch stage recorded of the start database: its cells and its nets' pins
proc read_start_database {dir} {
  global start_cells start_nets
  set start_cells [dict create]
  set file [open $dir/start_cells.txt]
  while {[gets $file line] >= 0} {
    dict set start_cells $line 1
  }
  close $file
  set start_nets [dict create]
  set file [open $dir/start_nets.sig]
  while {[gets $file line] >= 0} {
    dict set start_nets [lindex $line 0] [lindex $line 1]
  }
  close $file
}

proc is_new_cell {inst} {
  global start_cells
  return [expr {![dict exists $start_cells [$inst getName]]}]
}

# Signal nets whose pins differ from the start database, new nets among them
proc changed_nets {} {
  global start_nets
  set changed {}
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] in {POWER GROUND}} {
      continue
    }
    set name [$net getName]
    if {![dict exists $start_nets $name] || [dict get $start_nets $name] ne [net_signature $net]} {
      lappend changed $net
    }
  }
  return $changed
}
