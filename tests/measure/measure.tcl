# Utilization, port register clock arrival and Vt mix

source flow/settings.tcl
set_thread_count $thread_count
set database $::env(MEASURE_DB)
set corner $::env(MEASURE_CORNER)
set verdicts $::env(MEASURE_VERDICTS)

# Read the kit at one corner; the macros have only their typical view
read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
  read_lef $lef
}
suppress_message STA 1212
set corner_code [dict get {slow SS typical TT fast FF placed SS} $corner]
foreach lib [concat [kit_libs $corner_code] $macro_libs] {
  read_liberty $lib
}
read_db $database
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
puts "measure: $database at the $corner corner"

proc verdict {passed name detail} {
  global verdicts
  set word [expr {$passed ? "PASS" : "FAIL"}]
  puts [format "measure: %-4s %-34s %s" $word $name $detail]
  set file [open $verdicts a]
  puts $file "$word $name"
  close $file
}

proc area {master} {
  global dbu
  return [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
}

proc physical_only {master} {
  return [regexp {^(FILLER|DECAP|TAPCELL)} [$master getName]]
}

# Sum the areas and count the cells of each Vt
set core [$block getCoreArea]
set core_area [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]
set cell_area 0.0
set macro_area 0.0
set flavors {R 0 L 0 SL 0}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + [area $master]}]
    continue
  }
  if {[regexp {^(FILLER|DECAP)} [$master getName]]} {
    continue
  }
  set cell_area [expr {$cell_area + [area $master]}]
  if {![physical_only $master] && [regexp {_ASAP7_75t_(R|L|SL)$} [$master getName] -> flavor]} {
    dict incr flavors $flavor
  }
}

if {$corner eq "placed"} {
  # Utilization counts cells, taps and macros over the core, as placed
  set utilization [expr {100.0 * ($cell_area + $macro_area) / $core_area}]
  lassign $utilization_range low high
  verdict [expr {$utilization >= $low && $utilization <= $high}] utilization \
    [format "%.1f%% of %.0f um2 (cells %.0f um2, macros %.0f um2; range %s to %s%%)" \
      $utilization $core_area $cell_area $macro_area $low $high]
  exit
}
if {$corner eq "slow"} {
  # Vt mix over logic cells, fill, tap and decap excluded
  set logic_cells [expr {[dict get $flavors R] + [dict get $flavors L] + [dict get $flavors SL]}]
  set slvt_share [expr {100.0 * [dict get $flavors SL] / $logic_cells}]
  set rvt_share [expr {100.0 * [dict get $flavors R] / $logic_cells}]
  set lvt_share [expr {100.0 * [dict get $flavors L] / $logic_cells}]
  verdict [expr {$slvt_share <= 32.0}] "SLVT share" [format "%.1f%% of %d cells (at most 32%%)" $slvt_share $logic_cells]
  verdict [expr {$rvt_share >= 30.0}] "RVT share" [format "%.1f%% of %d cells (at least 30%%; LVT %.1f%%)" $rvt_share $logic_cells $lvt_share]
}

# Time the functional mode with the built tree
set ::clock_tree_built 1
read_sdc $func_sdc

# Extract a routed layout, estimate an unrouted one
set routed 0
foreach net [$block getNets] {
  if {[$net getSigType] eq "SIGNAL" && [$net getWire] ne "NULL"} {
    set routed 1
    break
  }
}
if {$routed} {
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
  puts "measure: parasitics extracted from the routing"
} else {
  source $platform_dir/setRC.tcl
  estimate_parasitics -placement
  puts "measure: parasitics estimated from placement"
}

# Clock arrival of each register, midway between its early and late latency
proc arrival {pin} {
  set early [get_property $pin arrival_min_rise]
  set late [get_property $pin arrival_max_rise]
  return [expr {($early + $late) / 2.0}]
}

proc add_registers {insts} {
  global port_registers
  foreach inst $insts {
    set cell [$inst liberty_cell]
    if {$cell ne "NULL" && [regexp {^(SDF|DFF|ASYNC_DFF)} [get_name $cell]]} {
      dict set port_registers [get_full_name $inst] 1
    }
  }
}

# Registers on paths from and to the data ports, with the mode's case analysis
set port_registers {}
foreach port [get_ports -filter "direction == input"] {
  if {[sta::is_clock_src [sta::get_port_pin $port]]} {
    continue
  }
  add_registers [get_fanout -from $port -flat -endpoints_only -only_cells -trace_arcs enabled]
}
foreach port [get_ports -filter "direction == output"] {
  add_registers [get_fanin -to $port -flat -startpoints_only -only_cells -trace_arcs enabled]
}
puts "measure: [dict size $port_registers] registers on port paths"

# Compare each port register with the mean arrival of its clock's registers
foreach clock [all_clocks] {
  set clock_name [get_name $clock]
  set period [expr {[get_property $clock period]}]
  set bar [expr {max(0.05 * $period, 30.0)}]
  set arrivals {}
  foreach pin [all_registers -clock $clock -clock_pins] {
    if {[string match ICG* [get_name [[$pin instance] liberty_cell]]]} {
      continue
    }
    dict set arrivals [get_full_name [$pin instance]] [arrival $pin]
  }
  if {![dict size $arrivals]} {
    continue
  }
  set values [dict values $arrivals]
  set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
  set worst 0.0
  set worst_name ""
  set count 0
  set over 0
  dict for {name value} $arrivals {
    if {![dict exists $port_registers $name]} {
      continue
    }
    incr count
    set offset [expr {abs($value - $mean)}]
    if {$offset > $bar} {
      incr over
    }
    if {$offset >= $worst} {
      set worst $offset
      set worst_name $name
    }
  }
  puts [format "measure: %-8s %s insertion mean %.1f ps, registers %.1f to %.1f ps" $clock_name $corner $mean \
    [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values]]
  verdict [expr {$over == 0}] "port skew $clock_name $corner" \
    [format "%d port registers, worst %.1f ps from the mean at %s (at most %.0f ps)" $count $worst $worst_name $bar]
}

# Logic leakage at SS in the functional mode, fill, tap and decap left out. The mode's constraints
# hold scan_en low, which selects the scan flops' leakage states; with scan_en left free the sum
# reads about 1.3 uW lower on this block.
if {$corner eq "slow"} {
  set scene [sta::cmd_scene]
  set leakage 0.0
  set counted 0
  foreach inst [sta::network_leaf_instances] {
    set master [[sta::sta_to_db_inst $inst] getMaster]
    if {[$master isBlock] || [physical_only $master]} {
      continue
    }
    set leakage [expr {$leakage + [lindex [sta::instance_power $inst $scene] 2]}]
    incr counted
  }
  puts [format "measure: logic leakage at SS, func mode: %.1f uW over %d logic cells" [expr {$leakage * 1e6}] $counted]
}

# Clock pin slew, judged at the typical corner
if {$corner eq "typical"} {
  set worst 0.0
  set worst_pin ""
  foreach pin [all_registers -clock_pins] {
    set slew [expr {max([get_property $pin slew_max_rise], [get_property $pin slew_max_fall])}]
    if {$slew > $worst} {
      set worst $slew
      set worst_pin [get_full_name $pin]
    }
  }
  verdict [expr {$worst <= 60.0}] "clock slew typical" [format "worst %.1f ps at %s (at most 60 ps)" $worst $worst_pin]
}
