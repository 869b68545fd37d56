# Hold buffer removal
#
# Rule: a hold buffer goes where its removal leaves hold at FF of at least eco_hold_margin_ps on
# every endpoint that it reaches, keeps setup at SS at 5 ps or at its start value where that is
# lower, and adds no slew, capacitance or fanout violation. Scan enable is left free, so the shift
# paths into SI are timed together with the functional ones. Buffers are removed in batches,
# largest leftover slack first and no two of one path in a batch, on the start extraction with
# each joined net drawn again over its pins (eco/spef_merge.py). After each batch
# the design is timed again, and a buffer whose removal broke a rule is put back. A setup path
# also loses a little through nets that the batch did not touch, so setup is guarded 1 ps above.

source flow/open.tcl
source flow/report.tcl
source flow/netlist.tcl
source eco/patch_common.tcl
source eco/patch_swap.tcl
read_db $::env(ECO_START_DB)
set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set start_spef $::env(ECO_START_SPEF)
set margin_ps $eco_hold_margin_ps
set setup_floor_ps 5.0
set setup_guard_ps 1.0
set max_batches 20

# Record the start database's cells and nets for the route
set file [open $build_dir/start_cells.txt w]
foreach inst [$block getInsts] {
  puts $file [list [$inst getName] [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
}
close $file
set file [open $build_dir/start_nets.sig w]
foreach net [$block getNets] {
  if {[$net getSigType] ni {POWER GROUND}} {
    puts $file [list [$net getName] [net_signature $net]]
  }
}
close $file

set ::clock_tree_built 1
set ::scan_en_free 1
read_constraints $func_sdc
foreach corner {slow fast} {
  read_spef -corner $corner $start_spef
}

proc hold_buffer {inst} {
  return [expr {[regexp {^hold[0-9]+$} [$inst getName]] && [is_buffer $inst]}]
}

# Worst slack of a pin over rise and fall, in ps
proc pin_slack {pin check} {
  set values {}
  foreach edge {rise fall} {
    set value [get_property $pin slack_${check}_$edge]
    if {$value ne "" && $value ne "INF" && abs($value) < 1e6} {
      lappend values $value
    }
  }
  return [expr {[llength $values] ? [tcl::mathfunc::min {*}$values] : 1e6}]
}

proc cell_delay {name} {
  set delays {}
  foreach edge {rise fall} {
    set in [get_property [sta::find_pin $name/A] arrival_min_$edge]
    set out [get_property [sta::find_pin $name/Y] arrival_min_$edge]
    if {$in ne "" && $out ne "" && abs($in) < 1e6 && abs($out) < 1e6} {
      lappend delays [expr {$out - $in}]
    }
  }
  return [expr {[llength $delays] ? [tcl::mathfunc::min {*}$delays] : 0.0}]
}

# Hold buffers in a buffer's fan-out cone; removals change no logic, so each cone is found once
proc downstream {name} {
  global cone_cache
  if {![dict exists $cone_cache $name]} {
    set found {}
    foreach inst [get_fanout -from [sta::find_pin $name/Y] -only_cells -flat] {
      set other [get_full_name $inst]
      if {$other ne $name && [regexp {^hold[0-9]+$} $other]} {
        lappend found $other
      }
    }
    dict set cone_cache $name $found
  }
  return [dict get $cone_cache $name]
}
set cone_cache [dict create]

# Nets of a path, by their database names
proc path_nets {path} {
  set nets {}
  foreach pin [$path pins] {
    if {[catch {sta::sta_to_db_pin $pin} iterm] || $iterm eq "NULL" || $iterm eq ""} {
      continue
    }
    if {[$iterm getNet] ne "NULL"} {
      lappend nets [[$iterm getNet] getName]
    }
  }
  return $nets
}

# Setup slack and nets of the worst path of every endpoint under a slack, with scan shift held
# off. The paths are read before the case analysis is lifted, which frees them.
proc setup_ends {below_ps} {
  set_case_analysis 0 [get_ports scan_en]
  set ends [dict create]
  foreach path_end [find_timing_paths -path_delay max -corner slow -group_path_count 2000 \
    -endpoint_path_count 1 -slack_max $below_ps] {
    dict set ends [get_full_name [$path_end pin]] [list [expr {[$path_end slack] * 1e12}] [path_nets [$path_end path]]]
  }
  unset_case_analysis [get_ports scan_en]
  return $ends
}

# The buffer of the batch whose joined net is among the given nets
proc batch_buffer_on {nets by_net} {
  foreach net $nets {
    if {[dict exists $by_net $net]} {
      return [dict get $by_net $net]
    }
  }
  return ""
}

# Join a hold buffer's two nets; the net with a port stays
proc remove_buffer {inst} {
  global db
  set block [ord::get_db_block]
  set input [$inst findITerm A]
  set output [$inst findITerm Y]
  set in_net [$input getNet]
  set out_net [$output getNet]
  if {[llength [$in_net getBTerms]] && [llength [$out_net getBTerms]]} {
    return {}
  }
  if {[llength [$out_net getBTerms]]} {
    set kept $out_net
    set joined $in_net
  } else {
    set kept $in_net
    set joined $out_net
  }
  set record [dict create name [$inst getName] master [[$inst getMaster] getName] \
    location [$inst getLocation] orient [$inst getOrient] in_net [$in_net getName] \
    out_net [$out_net getName] kept [$kept getName] joined [$joined getName] \
    joined_iterms {} joined_bterms {}]
  $input disconnect
  $output disconnect
  foreach iterm [$joined getITerms] {
    dict lappend record joined_iterms [list [[$iterm getInst] getName] [[$iterm getMTerm] getName]]
    $iterm disconnect
    $iterm connect $kept
  }
  foreach bterm [$joined getBTerms] {
    dict lappend record joined_bterms [$bterm getName]
    $bterm disconnect
    $bterm connect $kept
  }
  odb::dbInst_destroy $inst
  odb::dbNet_destroy $joined
  return $record
}

# Put a removed buffer back as it was
proc restore_buffer {record} {
  global db
  set block [ord::get_db_block]
  set kept [$block findNet [dict get $record kept]]
  set joined [odb::dbNet_create $block [dict get $record joined]]
  foreach item [dict get $record joined_iterms] {
    set iterm [[$block findInst [lindex $item 0]] findITerm [lindex $item 1]]
    $iterm disconnect
    $iterm connect $joined
  }
  foreach name [dict get $record joined_bterms] {
    set bterm [$block findBTerm $name]
    $bterm disconnect
    $bterm connect $joined
  }
  set inst [odb::dbInst_create $block [$db findMaster [dict get $record master]] [dict get $record name]]
  $inst setOrient [dict get $record orient]
  $inst setLocation {*}[dict get $record location]
  $inst setPlacementStatus PLACED
  [$inst findITerm A] connect [$block findNet [dict get $record in_net]]
  [$inst findITerm Y] connect [$block findNet [dict get $record out_net]]
}

# Read the start extraction with every removal so far joined in, each joined net drawn over its
# pins' places
proc read_merged_parasitics {removals} {
  global build_dir start_spef dbu
  set block [ord::get_db_block]
  set list_file $build_dir/hold_removals.txt
  set pin_file $build_dir/hold_pins.txt
  set file [open $list_file w]
  set nets [dict create]
  foreach record $removals {
    puts $file [join [list [dict get $record name] [dict get $record kept] [dict get $record joined]] " "]
    dict set nets [dict get $record kept] 1
  }
  close $file
  set file [open $pin_file w]
  # A net kept in one batch may be joined to another in a later one
  foreach name [dict keys $nets] {
    set net [$block findNet $name]
    if {$net eq "NULL"} {
      continue
    }
    foreach iterm [$net getITerms] {
      lassign [$iterm getAvgXY] found x y
      if {!$found} {
        set box [[$iterm getInst] getBBox]
        lassign [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]] x y
      }
      puts $file [format "%s/%s %.3f %.3f" [[$iterm getInst] getName] [[$iterm getMTerm] getName] \
        [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
    }
    foreach bterm [$net getBTerms] {
      set box [$bterm getBBox]
      puts $file [format "%s %.3f %.3f" [$bterm getName] [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] \
        [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
    }
  }
  close $file
  puts [exec python3 eco/spef_merge.py $start_spef $list_file $pin_file $build_dir/hold_remove.spef]
  foreach corner {slow fast} {
    read_spef -corner $corner $build_dir/hold_remove.spef
  }
}

report_stage hold_start
set setup_start [setup_ends [expr {$setup_floor_ps + $setup_guard_ps}]]
set hold_buffers [lmap inst [$block getInsts] {expr {[hold_buffer $inst] ? [$inst getName] : [continue]}}]
puts "hold_remove: [llength $hold_buffers] hold buffers, [dict size $setup_start] setup endpoints under [expr {$setup_floor_ps + $setup_guard_ps}] ps"

set removals {}
set kept [dict create]
for {set batch 1} {$batch <= $max_batches} {incr batch} {
  # Leftover hold slack of each remaining buffer, largest first
  set ranked {}
  foreach name $hold_buffers {
    if {[dict exists $kept $name] || [$block findInst $name] eq "NULL"} {
      continue
    }
    set leftover [expr {[pin_slack [sta::find_pin $name/Y] min] - [cell_delay $name]}]
    if {$leftover < $margin_ps} {
      dict set kept $name [list hold [format %.2f $leftover] estimate]
      continue
    }
    lappend ranked [list $name $leftover]
  }
  set ranked [lsort -real -decreasing -index 1 $ranked]

  # No two buffers of one path in a batch
  set chosen_names [dict create]
  set blocked [dict create]
  set chosen {}
  foreach item $ranked {
    lassign $item name leftover
    if {[dict exists $blocked $name]} {
      continue
    }
    set below [downstream $name]
    if {[llength [lmap other $below {expr {[dict exists $chosen_names $other] ? $other : [continue]}}]]} {
      continue
    }
    foreach other $below {
      dict set blocked $other 1
    }
    dict set chosen_names $name 1
    lappend chosen [list $name $leftover]
  }
  if {![llength $chosen]} {
    break
  }

  # Remove the batch and time it again
  set slow_before [violator_pins slow]
  set fast_before [violator_pins fast]
  set batch_records [dict create]
  foreach item $chosen {
    lassign $item name leftover
    set record [remove_buffer [$block findInst $name]]
    if {$record eq {}} {
      dict set kept $name [list port "" "joins two ports"]
      continue
    }
    dict set batch_records $name $record
    lappend removals $record
  }
  read_merged_parasitics $removals

  # Put back each buffer whose endpoints lost hold, whose nets carry a failing setup path or a
  # new electrical violation
  set by_net [dict create]
  dict for {name record} $batch_records {
    dict set by_net [dict get $record kept] $name
  }
  set undo [dict create]
  foreach path_end [find_timing_paths -path_delay min -corner fast -group_path_count 20000 \
    -endpoint_path_count 1 -slack_max $margin_ps] {
    set name [batch_buffer_on [path_nets [$path_end path]] $by_net]
    if {$name ne ""} {
      dict set undo $name [list hold [format %.2f [expr {[$path_end slack] * 1e12}]] [get_full_name [$path_end pin]]]
    }
  }
  dict for {pin item} [setup_ends [expr {$setup_floor_ps + $setup_guard_ps}]] {
    lassign $item slack nets
    set floor [expr {$setup_floor_ps + $setup_guard_ps}]
    if {[dict exists $setup_start $pin]} {
      set floor [expr {min([lindex [dict get $setup_start $pin] 0], $floor)}]
    }
    if {$slack >= $floor - 0.01} {
      continue
    }
    set name [batch_buffer_on $nets $by_net]
    if {$name ne ""} {
      dict set undo $name [list setup [format %.2f $slack] $pin]
    }
  }
  foreach corner {slow fast} {
    set before [expr {$corner eq "slow" ? $slow_before : $fast_before}]
    foreach pin [violator_pins $corner] {
      if {$pin in $before} {
        continue
      }
      set iterm [$block findITerm [db_name $pin]]
      if {$iterm ne "NULL" && [$iterm getNet] ne "NULL" && [dict exists $by_net [[$iterm getNet] getName]]} {
        set name [dict get $by_net [[$iterm getNet] getName]]
        dict set undo $name [list electrical "" "$pin at $corner"]
      }
    }
  }
  foreach name [lreverse [dict keys $batch_records]] {
    if {[dict exists $undo $name]} {
      restore_buffer [dict get $batch_records $name]
      dict set kept $name [dict get $undo $name]
    }
  }
  set removals [lmap record $removals {expr {[dict exists $undo [dict get $record name]] ? [continue] : $record}}]
  if {[dict size $undo]} {
    read_merged_parasitics $removals
  }
  puts [format "hold_remove: batch %d, %d chosen, %d put back, %d removed so far; hold %.1f ps, setup %.1f ps, %d and %d electrical violations at slow and fast" \
    $batch [llength $chosen] [dict size $undo] [llength $removals] [sta::worst_slack -corner fast -min] [setup_wns] \
    [violators slow] [violators fast]]
}

# Report every removed and kept hold buffer
set file [open $build_dir/reports/hold_removal.txt w]
puts $file "# Hold buffers of [file tail [file dirname $::env(ECO_START_DB)]]: [llength $hold_buffers], removed [llength $removals], kept [dict size $kept]"
puts $file "# kept: reason (hold = slack at FF that removal leaves, setup = slack at SS of a path that needs it), figure in ps, where"
foreach name [lsort -dictionary [dict keys $kept]] {
  lassign [dict get $kept $name] reason figure where
  puts $file [format "kept    %-12s %-10s %8s  %s" $name $reason $figure $where]
}
foreach record $removals {
  puts $file [format "removed %-12s joins %s to %s" [dict get $record name] [dict get $record joined] [dict get $record kept]]
}
close $file
set file [open $build_dir/removed_cells.txt w]
foreach record $removals {
  puts $file [dict get $record name]
}
close $file

report_stage hold_removed
puts [format "hold_remove: %d of %d hold buffers removed, %d kept" [llength $removals] [llength $hold_buffers] [dict size $kept]]
write_db $build_dir/1_remove.odb
puts "hold_remove: wrote $build_dir/1_remove.odb"
