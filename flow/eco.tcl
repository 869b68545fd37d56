# Closure ECO on the routed database

source flow/open.tcl
source flow/report.tcl
source flow/route_setup.tcl
read_db $build_dir/9_route.odb
set block [ord::get_db_block]
route_setup
set ::clock_tree_built 1
set ::scan_en_free 1
read_constraints $func_sdc
set_dont_use $dont_use_cells

# Wire RC for the nets that the repairs add or change
set_parasitics

# Extract a database in a session of its own (flow/extract.tcl) and read its parasitics at both
# corners. Extraction in this session dropped the router's patches from the written database
# (R11: 15,473 M2 minimum-area faults at sign-off).
proc extract_routed {database stem} {
  global build_dir
  set ::env(EXTRACT_DB) $database
  set ::env(EXTRACT_SPEF) $build_dir/$stem.spef
  file mkdir $build_dir/logs
  exec openroad -no_init -no_splash -exit flow/extract.tcl > $build_dir/logs/$stem.extract.log 2>@1
  foreach corner {slow fast} {
    read_spef -corner $corner $build_dir/$stem.spef
  }
}

# Worst setup slack with scan shift held off
proc setup_wns {} {
  set_case_analysis 0 [get_ports scan_en]
  set slack [sta::worst_slack -corner slow -max]
  unset_case_analysis [get_ports scan_en]
  return $slack
}

# Electrical violations at a corner, counted from the violator report
proc count_violators {corner} {
  utl::teeStringBegin
  report_check_types -max_slew -max_capacitance -max_fanout -violators -corner $corner
  set text [utl::teeStringEnd]
  return [regexp -all -line {\(VIOLATED\)} $text]
}

# A net's connections with each instance's footprint and place; a change means the net is
# rerouted. The kit's R, L and SL cells share their footprint and pins, so a Vt swap changes no
# wire and only the implant of the GDS.
proc net_signature {net} {
  set items {}
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    set footprint [regsub {_ASAP7_75t_(R|L|SL)$} [[$inst getMaster] getName] {}]
    lappend items "[$inst getName]/[[$iterm getMTerm] getName]/$footprint/[$inst getLocation]/[$inst getOrient]"
  }
  return [lsort $items]
}

# Swap the logic cells of every path under the target slack to the next faster flavor, round by
# round. repair_timing -sequence vt_swap stopped with signal 11 in repairSetup_Legacy.
proc swap_faster_on_paths {target_ps} {
  set swaps 0
  for {set round 0} {$round < 10} {incr round} {
    set path_ends [find_timing_paths -path_delay max -corner slow -group_path_count 1000 \
      -endpoint_path_count 1 -slack_max $target_ps]
    set visited [dict create]
    set round_swaps 0
    foreach path_end $path_ends {
      foreach pin [[$path_end path] pins] {
        set inst [sta::sta_to_db_inst [$pin instance]]
        if {$inst eq "NULL" || [dict exists $visited [$inst getName]]} {
          continue
        }
        dict set visited [$inst getName] 1
        if {[$inst isDoNotTouch] || [[$inst getMaster] isSequential] || [[$inst getMaster] isBlock]} {
          continue
        }
        if {![regexp {^(.*_ASAP7_75t_)(R|L)$} [[$inst getMaster] getName] -> stem flavor]} {
          continue
        }
        set faster [[ord::get_db] findMaster $stem[expr {$flavor eq "R" ? "L" : "SL"}]]
        if {$faster ne "NULL"} {
          $inst swapMaster $faster
          incr round_swaps
        }
      }
    }
    incr swaps $round_swaps
    puts [format "eco: swap round %d, %d endpoints under %.1f ps, %d swaps, WNS %.1f ps" $round \
      [llength $path_ends] $target_ps $round_swaps [sta::worst_slack -corner slow -max]]
    if {[llength $path_ends] == 0 || $round_swaps == 0} {
      break
    }
  }
  return $swaps
}

# Swap the driver of each slew or capacitance violator to the next faster flavor
proc swap_faster_drivers {corner} {
  set block [ord::get_db_block]
  utl::teeStringBegin
  report_check_types -max_slew -max_capacitance -violators -corner $corner
  set text [utl::teeStringEnd]
  set swaps 0
  foreach {line pin_name} [regexp -all -line -inline {^(\S+)\s+\S+\s+\S+\s+\S+\s+\(VIOLATED\)} $text] {
    set iterm [$block findITerm $pin_name]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
      continue
    }
    foreach driver [[$iterm getNet] getITerms] {
      if {![$driver isOutputSignal]} {
        continue
      }
      set inst [$driver getInst]
      if {[$inst isDoNotTouch] || ![regexp {^(.*_ASAP7_75t_)(R|L)$} [[$inst getMaster] getName] -> stem flavor]} {
        continue
      }
      set faster [[ord::get_db] findMaster $stem[expr {$flavor eq "R" ? "L" : "SL"}]]
      if {$faster ne "NULL"} {
        $inst swapMaster $faster
        incr swaps
      }
    }
  }
  puts "eco: $swaps drivers of electrical violators swapped, [count_violators $corner] violators left at $corner"
  return $swaps
}

extract_routed $build_dir/9_route.odb 9_eco_before
report_stage 9_eco_before
set before_slow [count_violators slow]
set before_fast [count_violators fast]
puts "eco: before repair, $before_slow electrical violations at slow, $before_fast at fast"
set setup_before [setup_wns]
set hold_before [sta::worst_slack -corner fast -min]

# Snapshot of every signal net and every cell's master
set signatures [dict create]
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} {
    continue
  }
  dict set signatures [$net getName] [net_signature $net]
}
set masters [dict create]
foreach inst [$block getInsts] {
  dict set masters [$inst getName] [[$inst getMaster] getName]
}

# Repair by Vt swaps first, because they need no new wires: the drivers of slew and capacitance
# violators, then the cells of failing setup paths. Sizing and buffers, which need the whole
# block routed again (over two hours), follow only for what is still failing. They work with
# margins, since OpenRCX and the sign-off extraction differ by some percent. Setup is repaired
# with scan shift held off and hold with it free, as in the earlier stages.
remove_fillers
swap_faster_drivers slow
if {[count_violators slow] || [count_violators fast]} {
  repair_design -slew_margin $eco_slew_margin -cap_margin $eco_cap_margin
}
set_case_analysis 0 [get_ports scan_en]
swap_faster_on_paths $setup_margin_ps
if {[sta::worst_slack -corner slow -max] < 0} {
  repair_timing -setup -setup_margin $setup_margin_ps -skip_buffer_removal
}
unset_case_analysis [get_ports scan_en]
if {[sta::worst_slack -corner fast -min] < 0} {
  repair_timing -hold -hold_margin $eco_hold_margin_ps -skip_buffer_removal
}

# Legalise the new and resized cells only: every other placed cell is locked where it stands
set changed 0
set swapped 0
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  set master [[$inst getMaster] getName]
  set same_footprint [expr {[dict exists $masters $name] &&
    [regsub {_(R|L|SL)$} [dict get $masters $name] {}] eq [regsub {_(R|L|SL)$} $master {}]}]
  if {$same_footprint && [dict get $masters $name] ne $master} {
    incr swapped
  }
  if {!$same_footprint} {
    incr changed
  } elseif {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
puts "eco: $changed cells added or resized, $swapped Vt swaps"
set_placement_padding -global -left $cell_padding -right $cell_padding
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose

# Count the nets whose pins changed, moved or were resized
set dirty 0
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} {
    continue
  }
  set name [$net getName]
  if {![dict exists $signatures $name] || [dict get $signatures $name] ne [net_signature $net]} {
    incr dirty
  }
}
puts "eco: $dirty nets changed"

# Route the whole block again once anything changed. The incremental route (global_route
# -start_incremental and -end_incremental, then detailed_route) rerouted every net of the R10
# database instead of the 16 changed ones and had 1.3 million markers at 60% of its first pass.
if {$dirty > 0} {
  foreach net [$block getNets] {
    if {[$net getSigType] ni {POWER GROUND} && [$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  global_route -congestion_iterations 50 -congestion_report_file $build_dir/reports/9_eco_congestion.rpt
  set drc_report $build_dir/reports/9_eco_drc.rpt
  detailed_route -output_drc $drc_report -droute_end_iter 64 -verbose 1
  set violations 0
  if {[file exists $drc_report]} {
    set file [open $drc_report]
    set violations [regexp -all -line {^\s*violation type:} [read $file]]
    close $file
  }
  puts "eco: $violations routing violations after the reroute"
}
filler_placement $fill_cells
check_placement -verbose

# Write the database, then time it on new extracted parasitics
write_db $build_dir/9_eco.odb
puts "eco: wrote $build_dir/9_eco.odb"
extract_routed $build_dir/9_eco.odb 9_eco
report_stage 9_eco
set after_slow [count_violators slow]
set after_fast [count_violators fast]
puts [format "eco: electrical violations %d -> %d at slow, %d -> %d at fast" \
  $before_slow $after_slow $before_fast $after_fast]
puts [format "eco: setup WNS at slow %.1f -> %.1f ps, hold WNS at fast %.1f -> %.1f ps" \
  $setup_before [setup_wns] \
  $hold_before [sta::worst_slack -corner fast -min]]
if {$after_slow || $after_fast} {
  report_check_types -max_slew -max_capacitance -max_fanout -violators
  utl::warn FLW 50 "electrical violations remain after the ECO; sign-off judges them"
}
