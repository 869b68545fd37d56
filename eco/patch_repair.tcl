# Timing and electrical repair of the routed patch

source flow/open.tcl
source flow/report.tcl
source flow/netlist.tcl
source flow/route_setup.tcl
source eco/patch_common.tcl
read_db $build_dir/3_route.odb
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set ::clock_tree_built 1
set ::scan_en_free 1
read_constraints $func_sdc
set_dont_use $dont_use_cells
set_parasitics
read_start_database $build_dir

extract_and_read $build_dir/3_route.odb 3_route
report_stage eco_route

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
# where the cell has setup slack to give
proc swap_paths {check margin_ps} {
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
      if {$check eq "max" || [get_property $pin slack_max] > 30.0} {
        lappend chosen $inst
      }
    }
    set round_swaps 0
    foreach inst $chosen {
      incr round_swaps [swap_flavor $inst [expr {$check eq "max" ? 1 : -1}]]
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
