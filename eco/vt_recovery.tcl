# Vt recovery ECO

source flow/open.tcl
source flow/report.tcl
set vt_dir build/scu_vt
if {[info exists ::env(SCU_VT_BUILD_DIR)]} {
  set vt_dir $::env(SCU_VT_BUILD_DIR)
}
file mkdir $vt_dir/reports $vt_dir/logs
read_db $build_dir/final.odb
set block [ord::get_db_block]
set ::clock_tree_built 1
set ::scan_en_free 1
read_constraints $func_sdc

# Margins against the sign-off extraction. Setup keeps 5 ps on every endpoint that had it, and
# an endpoint that started below that may lose nothing. A swapped driver keeps its slew 3% under
# the Liberty limit, because the closed block already has a net at 319.5 of 320 ps.
set setup_margin_ps 5.0
set slew_limit_ps 320.0
set slew_margin 0.03
set hold_margin_ps 2.0
set max_rounds 4
set min_round_saving 0.01

# Extract the database in a session of its own and read its parasitics at both corners
proc extract_and_read {stem} {
  global vt_dir
  write_db $vt_dir/$stem.odb
  set ::env(EXTRACT_DB) $vt_dir/$stem.odb
  set ::env(EXTRACT_SPEF) $vt_dir/$stem.spef
  exec openroad -no_init -no_splash -exit flow/extract.tcl > $vt_dir/logs/$stem.extract.log 2>@1
  foreach corner {slow fast} {
    read_spef -corner $corner $vt_dir/$stem.spef
  }
  if {$stem ne "final"} {
    file delete $vt_dir/$stem.odb $vt_dir/$stem.spef
  }
  puts "vt: parasitics of $stem extracted and read at both corners"
}

# Leakage of the standard cells at a corner, in uW; fill, taps and decaps with physical set to 1
proc cell_leakage_uw {corner {physical 0}} {
  set scene [sta::find_scene $corner]
  set total 0.0
  foreach inst [sta::network_leaf_instances] {
    set master [[sta::sta_to_db_inst $inst] getMaster]
    if {[$master isBlock] || [physical_only $master] != $physical} {
      continue
    }
    set total [expr {$total + [lindex [sta::instance_power $inst $scene] 2]}]
  }
  return [expr {$total * 1e6}]
}

# Count the standard cells of each flavor, fill, taps and decaps left out
proc flavor_counts {} {
  set counts [dict create R 0 L 0 SL 0]
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [physical_only $master]} {
      continue
    }
    if {[regexp {_ASAP7_75t_(R|L|SL)$} [$master getName] -> flavor]} {
      dict incr counts $flavor
    }
  }
  return $counts
}

proc report_mix {label} {
  set counts [flavor_counts]
  set total [expr {[dict get $counts R] + [dict get $counts L] + [dict get $counts SL]}]
  puts [format "vt: %s, %d cells: SLVT %.1f%%, LVT %.1f%%, RVT %.1f%%" $label $total \
    [expr {100.0 * [dict get $counts SL] / $total}] [expr {100.0 * [dict get $counts L] / $total}] \
    [expr {100.0 * [dict get $counts R] / $total}]]
}

# Name of the next slower flavor of a master, or empty
proc slower_master {name} {
  if {![regexp {^(.*_ASAP7_75t_)(SL|L)$} $name -> stem flavor]} {
    return ""
  }
  set slower $stem[expr {$flavor eq "SL" ? "L" : "R"}]
  if {[[ord::get_db] findMaster $slower] eq "NULL"} {
    return ""
  }
  return $slower
}

# Logic cells that may take a slower flavor: flops, clock gates, the clock tree and any cell on a
# clock net keep theirs
proc swap_candidates {} {
  set candidates {}
  foreach inst [sta::network_leaf_instances] {
    set db_inst [sta::sta_to_db_inst $inst]
    set master [$db_inst getMaster]
    if {[$master isBlock] || [$master isSequential] || [$db_inst isDoNotTouch] || [physical_only $master]} {
      continue
    }
    if {[regexp {^(ICG|DFF|SDF|DHL|DLL|ASYNC)} [$master getName]]} {
      continue
    }
    if {[slower_master [$master getName]] eq ""} {
      continue
    }
    set on_clock 0
    foreach iterm [$db_inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getSigType] eq "CLOCK"} {
        set on_clock 1
        break
      }
    }
    if {!$on_clock} {
      lappend candidates $inst
    }
  }
  return $candidates
}

# Latest arrival at a pin, in ps
proc pin_arrival {pin} {
  set rise [get_property $pin arrival_max_rise]
  set fall [get_property $pin arrival_max_fall]
  if {$rise eq "" || $rise eq "INF" || $rise eq "-INF"} { set rise 0.0 }
  if {$fall eq "" || $fall eq "INF" || $fall eq "-INF"} { set fall 0.0 }
  return [expr {max($rise, $fall)}]
}

# Delay of a cell along its latest arrival, output arrival less the latest input arrival
proc cell_delay {inst} {
  set latest_in 0.0
  set latest_out 0.0
  foreach pin [get_pins -of_objects $inst] {
    set direction [get_property $pin direction]
    if {$direction eq "input"} {
      set latest_in [expr {max($latest_in, [pin_arrival $pin])}]
    } elseif {$direction eq "output"} {
      set latest_out [expr {max($latest_out, [pin_arrival $pin])}]
    }
  }
  return [expr {max(0.0, $latest_out - $latest_in)}]
}

# Worst setup slack through a cell's outputs, in ps
proc cell_slack {inst} {
  set worst 1e9
  foreach pin [get_pins -of_objects $inst] {
    if {[get_property $pin direction] eq "output"} {
      set slack [get_property $pin slack_max]
      if {$slack ne "" && $slack ne "INF"} {
        set worst [expr {min($worst, $slack)}]
      }
    }
  }
  return $worst
}

# Worst slew at a cell's outputs and their loads, in ps
proc cell_slew {inst} {
  set worst 0.0
  foreach pin [get_pins -of_objects $inst] {
    if {[get_property $pin direction] ne "output"} {
      continue
    }
    set net [get_nets -quiet -of_objects $pin]
    set pins [list $pin]
    if {$net ne ""} {
      set pins [get_pins -quiet -of_objects $net]
    }
    foreach load $pins {
      foreach property {slew_max_rise slew_max_fall} {
        set slew [get_property $load $property]
        if {$slew ne "" && $slew ne "INF"} {
          set worst [expr {max($worst, $slew)}]
        }
      }
    }
  }
  return $worst
}

proc swap_to {inst master_name} {
  [sta::sta_to_db_inst $inst] swapMaster [[ord::get_db] findMaster $master_name]
}

proc master_of {inst} {
  return [[[sta::sta_to_db_inst $inst] getMaster] getName]
}

# Endpoints under the setup margin at the start, with their slack; these may lose nothing
proc tight_endpoints {} {
  global setup_margin_ps
  set tight [dict create]
  foreach path_end [find_timing_paths -path_delay max -corner slow -group_path_count 100000 \
      -endpoint_path_count 1 -slack_max $setup_margin_ps] {
    dict set tight [get_full_name [$path_end pin]] [expr {[$path_end slack] * 1e12}]
  }
  return $tight
}

# Setup paths that the swaps made fail: under the margin, or worse than their start if they began
# under it
proc failing_setup_paths {tight} {
  global setup_margin_ps
  set failing {}
  foreach path_end [find_timing_paths -path_delay max -corner slow -group_path_count 100000 \
      -endpoint_path_count 1 -slack_max $setup_margin_ps] {
    set endpoint [get_full_name [$path_end pin]]
    set slack [expr {[$path_end slack] * 1e12}]
    if {[dict exists $tight $endpoint] && $slack >= [dict get $tight $endpoint] - 0.05} {
      continue
    }
    lappend failing $path_end
  }
  return $failing
}

# Time setup with scan shift held off, as sign-off's functional mode does. report_stage holds it
# off itself and lifts the hold when it returns, so the hold is set after it.
extract_and_read vt_start
report_stage vt_start
set hold_start [sta::worst_slack -corner fast -min]
set_case_analysis 0 [get_ports scan_en]
set leakage_start_ss [cell_leakage_uw slow]
set leakage_start_ff [cell_leakage_uw fast]
set leakage_physical_ss [cell_leakage_uw slow 1]
set tight [tight_endpoints]
puts [format "vt: start, logic cell leakage %.1f uW at SS, fill and decaps %.1f uW, %d endpoints under %.1f ps" \
  $leakage_start_ss $leakage_physical_ss [dict size $tight] $setup_margin_ps]
report_mix start

set slew_ceiling [expr {$slew_limit_ps * (1.0 - $slew_margin)}]
set round_log [open $vt_dir/reports/vt_rounds.txt w]
puts $round_log [format "%-6s %10s %10s %10s %10s %12s %10s" round candidates ranked swapped reverted "leak SS uW" "WNS ps"]

# Swap in rounds. A cell whose swap was undone is tried again in the next round, because the undo
# takes back half of a failing path's swaps at once and often more than the path needed.
set leakage_before_round $leakage_start_ss
for {set round 1} {$round <= $max_rounds} {incr round} {
  set candidates [swap_candidates]
  if {![llength $candidates]} {
    break
  }

  # Measure each candidate as it is: slack, delay, leakage and slew
  set scene [sta::find_scene slow]
  set info [dict create]
  foreach inst $candidates {
    set name [get_full_name $inst]
    dict set info $name [dict create inst $inst master [master_of $inst] \
      slack [cell_slack $inst] delay [cell_delay $inst] \
      leakage [lindex [sta::instance_power $inst $scene] 2]]
  }

  # Swap every candidate once to learn the delay and leakage of its slower flavor
  foreach inst $candidates {
    swap_to $inst [slower_master [master_of $inst]]
  }
  foreach inst $candidates {
    set name [get_full_name $inst]
    dict set info $name slower_delay [cell_delay $inst]
    dict set info $name slower_leakage [lindex [sta::instance_power $inst $scene] 2]
  }
  foreach inst $candidates {
    swap_to $inst [dict get $info [get_full_name $inst] master]
  }

  # Rank by leakage saved per picosecond of slack spent; a cell is tried only where its slack
  # covers three times its own cost, since cells of one path share it
  set ranked {}
  foreach name [dict keys $info] {
    set entry [dict get $info $name]
    set saved [expr {[dict get $entry leakage] - [dict get $entry slower_leakage]}]
    set cost [expr {max(0.1, [dict get $entry slower_delay] - [dict get $entry delay])}]
    if {$saved <= 0 || [dict get $entry slack] < $setup_margin_ps + 3.0 * $cost} {
      continue
    }
    lappend ranked [list $name [expr {$saved / $cost}] $saved $cost]
  }
  set ranked [lsort -real -decreasing -index 1 $ranked]

  # Swap the ranked cells, then undo the swaps on every path that fails, worst ratio first
  set swapped [dict create]
  foreach item $ranked {
    set name [lindex $item 0]
    set inst [dict get $info $name inst]
    swap_to $inst [slower_master [dict get $info $name master]]
    dict set swapped $name [lindex $item 1]
  }
  set reverted 0
  for {set pass 0} {$pass < 20} {incr pass} {
    set failing [failing_setup_paths $tight]
    if {![llength $failing]} {
      break
    }
    set undo [dict create]
    foreach path_end $failing {
      set on_path {}
      foreach pin [[$path_end path] pins] {
        set name [get_full_name [$pin instance]]
        if {[dict exists $swapped $name] && ![dict exists $undo $name]} {
          lappend on_path [list $name [dict get $swapped $name]]
        }
      }

      # A path with no swapped cell left on it was slowed by the input capacitance of swapped
      # side loads on its nets
      if {![llength $on_path]} {
        foreach pin [[$path_end path] pins] {
          if {[get_property $pin direction] ne "output"} {
            continue
          }
          foreach load [get_pins -quiet -of_objects [get_nets -quiet -of_objects $pin]] {
            set name [get_full_name [$load instance]]
            if {[dict exists $swapped $name] && ![dict exists $undo $name]} {
              lappend on_path [list $name [dict get $swapped $name]]
            }
          }
        }
      }
      set count [expr {([llength $on_path] + 1) / 2}]
      foreach item [lrange [lsort -real -increasing -index 1 $on_path] 0 [expr {$count - 1}]] {
        dict set undo [lindex $item 0] 1
      }
    }
    foreach name [dict keys $undo] {
      swap_to [dict get $info $name inst] [dict get $info $name master]
      dict unset swapped $name
      incr reverted
    }
    puts [format "vt: round %d pass %d, %d failing paths, %d swaps undone" $round $pass \
      [llength $failing] [dict size $undo]]
  }

  # Undo swaps whose drivers now come near the slew limit or break a capacitance limit
  set electrical 0
  foreach name [dict keys $swapped] {
    set inst [dict get $info $name inst]
    if {[cell_slew $inst] > $slew_ceiling} {
      swap_to $inst [dict get $info $name master]
      dict unset swapped $name
      incr electrical
    }
  }
  utl::teeStringBegin
  report_check_types -max_capacitance -violators -corner slow
  set text [utl::teeStringEnd]
  foreach {line pin_name} [regexp -all -line -inline {^(\S+)\s+\S+\s+\S+\s+\S+\s+\(VIOLATED\)} $text] {
    set pin [get_pins -quiet $pin_name]
    if {$pin eq ""} {
      continue
    }
    set name [get_full_name [$pin instance]]
    if {[dict exists $swapped $name]} {
      swap_to [dict get $info $name inst] [dict get $info $name master]
      dict unset swapped $name
      incr electrical
    }
  }
  incr reverted $electrical

  # Undo any swap on a hold path that now fails
  unset_case_analysis [get_ports scan_en]
  set hold_reverted 0
  foreach path_end [find_timing_paths -path_delay min -corner fast -group_path_count 10000 \
      -endpoint_path_count 1 -slack_max [expr {min($hold_margin_ps, $hold_start)}]] {
    foreach pin [[$path_end path] pins] {
      set name [get_full_name [$pin instance]]
      if {[dict exists $swapped $name]} {
        swap_to [dict get $info $name inst] [dict get $info $name master]
        dict unset swapped $name
        incr hold_reverted
      }
    }
  }
  set_case_analysis 0 [get_ports scan_en]
  incr reverted $hold_reverted

  # Time the round on new parasitics
  extract_and_read vt_round$round
  set leakage [cell_leakage_uw slow]
  set wns [sta::worst_slack -corner slow -max]
  puts [format "vt: round %d, %d candidates, %d ranked, %d kept, %d undone (%d for slew or capacitance, %d for hold), leakage %.1f uW at SS, WNS %.1f ps" \
    $round [llength $candidates] [llength $ranked] [dict size $swapped] $reverted $electrical \
    $hold_reverted $leakage $wns]
  puts $round_log [format "%-6d %10d %10d %10d %10d %12.1f %10.1f" $round [llength $candidates] \
    [llength $ranked] [dict size $swapped] $reverted $leakage $wns]
  report_mix "after round $round"

  # Stop once a round recovers under 1% of the starting leakage
  if {$leakage_before_round - $leakage < $min_round_saving * $leakage_start_ss} {
    break
  }
  set leakage_before_round $leakage
}
close $round_log

# Write the ECO database and its views; the wires are the closed block's own
write_db $vt_dir/final.odb
write_def $vt_dir/final.def
set physical_only [physical_masters]
write_verilog -remove_cells $physical_only $vt_dir/final.v
puts "vt: wrote $vt_dir/final.odb, final.def and final.v"

# Time and weigh the result on its own extraction
unset_case_analysis [get_ports scan_en]
extract_and_read final
set build_dir_saved $build_dir
set build_dir $vt_dir
report_stage final
set build_dir $build_dir_saved
set_case_analysis 0 [get_ports scan_en]
set leakage_end_ss [cell_leakage_uw slow]
set leakage_end_ff [cell_leakage_uw fast]
report_mix final
set report [open $vt_dir/reports/vt_leakage.txt w]
puts $report [format "logic cell leakage at SS: %.1f uW before, %.1f uW after, %.1f%% recovered" \
  $leakage_start_ss $leakage_end_ss [expr {100.0 * (1.0 - $leakage_end_ss / $leakage_start_ss)}]]
puts $report [format "logic cell leakage at FF: %.1f uW before, %.1f uW after" \
  $leakage_start_ff $leakage_end_ff]
puts $report [format "fill, tap and decap leakage at SS, not swapped: %.1f uW" $leakage_physical_ss]
close $report
puts [format "vt: logic cell leakage at SS %.1f -> %.1f uW" $leakage_start_ss $leakage_end_ss]
report_power -corner slow
report_checks -path_delay max -corner slow -group_path_count 5 -format end
unset_case_analysis [get_ports scan_en]
report_checks -path_delay min -corner fast -group_path_count 5 -format end
report_check_types -max_slew -max_capacitance -violators
