# Flavor swaps for the patch's repair and close stages. The kit's R, L and SL cells share their
# footprint and pins, so a swap changes no wire.

# Worst setup slack with scan shift held off, as the flow judges it
proc setup_wns {} {
  set_case_analysis 0 [get_ports scan_en]
  set slack [sta::worst_slack -corner slow -max]
  unset_case_analysis [get_ports scan_en]
  return $slack
}

proc violators {corner} {
  utl::teeStringBegin
  report_check_types -max_slew -max_capacitance -max_fanout -violators -corner $corner
  return [regexp -all -line {\(VIOLATED\)} [utl::teeStringEnd]]
}

# A logic cell that a flavor swap may change: no flop, clock gate, macro or clock-tree cell
proc swappable {inst} {
  set master [$inst getMaster]
  if {[$inst isDoNotTouch] || [$master isSequential] || [$master isBlock]} {
    return 0
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] eq "CLOCK"} {
      return 0
    }
  }
  return [regexp {_ASAP7_75t_(R|L|SL)$} [$master getName]]
}

proc swap_flavor {inst direction} {
  set name [[$inst getMaster] getName]
  regexp {^(.*_ASAP7_75t_)(R|L|SL)$} $name -> stem flavor
  set order {R L SL}
  set index [expr {[lsearch $order $flavor] + $direction}]
  if {$index < 0 || $index > 2} {
    return 0
  }
  set master [[ord::get_db] findMaster $stem[lindex $order $index]]
  if {$master eq "NULL"} {
    return 0
  }
  $inst swapMaster $master
  return 1
}

# Swap the cells of each failing path by one flavor: faster on setup paths, slower on hold paths
# where the cell has setup slack to give. With a hold guard, a cell of a setup path is swapped only
# where the worst hold slack through its pin on the path is above the guard. Returns the number of
# swaps; the swapped cells are appended to the list named by swapped_var, if given.
proc swap_paths {check margin_ps {hold_guard_ps ""} {swapped_var ""}} {
  if {$swapped_var ne ""} {
    upvar 1 $swapped_var swapped
  }
  set swaps 0
  for {set round 0} {$round < 5} {incr round} {
    if {$check eq "max"} {
      set_case_analysis 0 [get_ports scan_en]
      set ends [find_timing_paths -path_delay max -corner slow -group_path_count 200 -endpoint_path_count 1 \
        -slack_max $margin_ps]
    } else {
      set ends [find_timing_paths -path_delay min -corner fast -group_path_count 200 -endpoint_path_count 1 \
        -slack_max $margin_ps]
    }
    # Choose every cell first: a swap updates the timing graph, and the paths found before it
    # must not be read after it
    set pins [dict create]
    foreach path_end $ends {
      foreach pin [[$path_end path] pins] {
        set inst [sta::sta_to_db_inst [$pin instance]]
        if {$inst ne "NULL" && ![dict exists $pins $inst] && [swappable $inst]} {
          dict set pins $inst $pin
        }
      }
    }
    set chosen {}
    dict for {inst pin} $pins {
      if {$check eq "max"} {
        if {$hold_guard_ps eq "" || [get_property $pin slack_min] > $hold_guard_ps} {
          lappend chosen $inst
        }
      } elseif {[get_property $pin slack_max] > 30.0} {
        lappend chosen $inst
      }
    }
    set round_swaps 0
    foreach inst $chosen {
      if {[swap_flavor $inst [expr {$check eq "max" ? 1 : -1}]]} {
        incr round_swaps
        if {$swapped_var ne ""} {
          lappend swapped $inst
        }
      }
    }
    if {$check eq "max"} {
      unset_case_analysis [get_ports scan_en]
    }
    incr swaps $round_swaps
    if {[llength $ends] == 0 || $round_swaps == 0} {
      break
    }
  }
  return $swaps
}

# The pins of slew, capacitance and fanout violators at a corner
proc violator_pins {corner} {
  utl::teeStringBegin
  report_check_types -max_slew -max_capacitance -max_fanout -violators -corner $corner
  set text [utl::teeStringEnd]
  return [lsort -unique [lmap {line pin} [regexp -all -line -inline {^(\S+)\s+\S+\s+\S+\s+\S+\s+\(VIOLATED\)} $text] {
    set pin
  }]]
}

# The driving pin of the net of each violator pin, once per net
proc violator_drivers {corner} {
  set block [ord::get_db_block]
  set drivers [dict create]
  foreach pin_name [violator_pins $corner] {
    set iterm [$block findITerm $pin_name]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
      continue
    }
    set driver [driver_of [$iterm getNet]]
    if {$driver ne ""} {
      dict set drivers $driver 1
    }
  }
  return [dict keys $drivers]
}

# Swap the drivers of the violators at a corner to the next faster flavor where they may be
# swapped; returns the swapped cells
proc swap_violator_drivers {corner} {
  set swapped {}
  foreach driver [violator_drivers $corner] {
    set inst [$driver getInst]
    if {[swappable $inst] && [swap_flavor $inst 1]} {
      lappend swapped $inst
    }
  }
  return $swapped
}

# Swap back, one flavor slower, the given cells that lie on a hold path under the margin at the
# fast corner, until no such path has one; returns the number of cells swapped back
proc undo_hold_losses {insts margin_ps} {
  set candidates [dict create]
  foreach inst $insts {
    dict set candidates $inst 1
  }
  set undone 0
  for {set round 0} {$round < 5} {incr round} {
    set ends [find_timing_paths -path_delay min -corner fast -group_path_count 200 -endpoint_path_count 5 \
      -slack_max $margin_ps]
    set chosen [dict create]
    foreach path_end $ends {
      foreach pin [[$path_end path] pins] {
        set inst [sta::sta_to_db_inst [$pin instance]]
        if {$inst ne "NULL" && [dict exists $candidates $inst]} {
          dict set chosen $inst 1
        }
      }
    }
    if {[dict size $chosen] == 0} {
      break
    }
    foreach inst [dict keys $chosen] {
      swap_flavor $inst -1
      dict unset candidates $inst
      incr undone
    }
  }
  return $undone
}
