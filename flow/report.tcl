# Stage reports

# Write the worst setup slack at the slow corner, hold at the fast one, and the area
proc report_stage {stage} {
  global build_dir
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]

  set cell_area 0.0
  set cell_count 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] ne "CORE" && ![string match CORE_* [$master getType]]} {
      continue
    }
    if {[physical_only $master]} {
      continue
    }
    set cell_area [expr {$cell_area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    incr cell_count
  }

  set lines {}
  lappend lines [format "%-22s %s" stage $stage]
  # Judge setup with scan shift off and hold with it free, as the repairs do
  set shift_free [expr {[info exists ::scan_en_free] && $::scan_en_free}]
  foreach {label corner check} {
    "setup wns, slow" slow max
    "setup tns, slow" slow max
    "hold wns, fast" fast min
    "hold tns, fast" fast min
    "setup wns, fast" fast max
    "hold wns, slow" slow min
  } {
    set scene [sta::find_scene $corner]
    if {$shift_free && $check eq "max"} {
      set_case_analysis 0 [get_ports scan_en]
    }
    if {[string match *tns* $label]} {
      set value [sta::total_negative_slack_scene_cmd $scene $check]
    } else {
      set value [sta::worst_slack_scene $scene $check]
    }
    if {$shift_free && $check eq "max"} {
      unset_case_analysis [get_ports scan_en]
    }
    lappend lines [format "%-22s %.1f ps" $label [expr {$value * 1e12}]]
  }
  lappend lines [format "%-22s %d" "standard cells" $cell_count]
  lappend lines [format "%-22s %.0f um2" "standard cell area" $cell_area]

  set report [open $build_dir/reports/$stage.txt w]
  foreach line $lines {
    puts $report $line
    puts "report: $line"
  }
  close $report
}

# Tell fill, tap and decap cells from logic
proc physical_only {master} {
  set name [$master getName]
  return [regexp {^(FILLER|DECAP|TAPCELL)} $name]
}

# Names of every fill, tap and decap master
proc physical_masters {} {
  set names {}
  foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
      if {[physical_only $master]} {
        lappend names [$master getName]
      }
    }
  }
  return $names
}
