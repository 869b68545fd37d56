# Scan stitching

source flow/open.tcl
source flow/report.tcl
source flow/netlist.tcl
read_db $build_dir/5_place.odb
set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set port_buffer [$db findMaster BUFx2_ASAP7_75t_R]

# Look up ports by their plain names
set ports {}
foreach bterm [$block getBTerms] {
  dict set ports [string map {\\ {}} [$bterm getName]] $bterm
}

# Put a new cell next to a port, inside the core; detailed placement legalizes it
proc add_port_buffer {name bterm} {
  global block port_buffer
  set inst [odb::dbInst_create $block $port_buffer $name]
  set core [$block getCoreArea]
  lassign [centre [$bterm getBBox]] x y
  set x [expr {min(max($x, [$core xMin]), [$core xMax] - [$port_buffer getWidth])}]
  set y [expr {min(max($y, [$core yMin]), [$core yMax] - [$port_buffer getHeight])}]
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  return $inst
}

# Return the scan flops of the reset synchronizers to plain flops. Their first pair has an
# asynchronous reset, so the synchronizer stays out of scan and is bypassed in scan_mode.
set restored 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  set master_name [[$inst getMaster] getName]
  if {![regexp {^SDFHx([0-9])_ASAP7_75t_(.*)$} $master_name -> drive flavor] || ![regexp {\.(release|sync)_stage} $name]} {
    continue
  }
  set connections {}
  foreach pin {D CLK QN} {
    lappend connections $pin [[$inst findITerm $pin] getNet]
  }
  set location [$inst getLocation]
  odb::dbInst_destroy $inst
  set flop [odb::dbInst_create $block [$db findMaster DFFHQNx${drive}_ASAP7_75t_$flavor] $name]
  $flop setLocation {*}$location
  $flop setPlacementStatus PLACED
  foreach {pin net} $connections {
    if {$net ne "NULL"} {
      [$flop findITerm $pin] connect $net
    }
  }
  incr restored
}
puts "scan: $restored reset synchronizer flops kept out of scan"

# Buffer scan_en at its port unless placement did
set scan_en_port [dict get $ports scan_en]
set scan_en_net [$scan_en_port getNet]
set port_loads [loads_of $scan_en_net]
if {[llength $port_loads] == 1 && [is_buffer [[lindex $port_loads 0] getInst]]} {
  set scan_en_root [[lindex [signal_pins [[lindex $port_loads 0] getInst] OUTPUT] 0] getNet]
} else {
  set buffer [add_port_buffer scan_en_buffer $scan_en_port]
  set scan_en_root [odb::dbNet_create $block scan_en_buffered]
  foreach iterm $port_loads {
    $iterm disconnect
    $iterm connect $scan_en_root
  }
  [$buffer findITerm A] connect $scan_en_net
  [$buffer findITerm Y] connect $scan_en_root
  puts "scan: buffered scan_en"
}

# Sort the scan flops by clock, and stop on any other register
set domains {}
set unscanned {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set master_name [$master getName]
  if {[string match SDFH* $master_name]} {
    set source [net_source [[$inst findITerm CLK] getNet]]
    if {[llength $source] != 2 || [lindex $source 1] % 2} {
      utl::error FLW 20 "scan flop [$inst getName] has no clock port on a rising edge ($source)"
    }
    dict lappend domains [lindex $source 0] $inst
  } elseif {![$master isBlock] && [$master isSequential] && ![string match ICG* $master_name] && ![regexp {\.(release|sync)_stage} [$inst getName]]} {
    lappend unscanned "[$inst getName] ($master_name)"
  }
}
if {[llength $unscanned]} {
  utl::error FLW 21 "[llength $unscanned] registers are not scan flops: [lrange $unscanned 0 4]"
}
foreach clock [dict keys $domains] {
  puts "scan: [llength [dict get $domains $clock]] scan flops on $clock"
}

# Group each synchronizer's two stages, so that a chain runs from the first stage straight into the
# second and never ends on the first
proc scan_units {flops} {
  set by_register {}
  foreach inst $flops {
    dict set by_register [regsub {\$.*$} [$inst getName] {}] $inst
  }
  set units {}
  set paired {}
  foreach register [dict keys $by_register] {
    if {![regexp {^(.*)\.meta$} $register -> prefix]} {
      continue
    }
    if {![dict exists $by_register $prefix.q]} {
      utl::error FLW 22 "synchronizer $prefix has no second stage"
    }
    set first [dict get $by_register $register]
    set second [dict get $by_register $prefix.q]
    lappend units [list {*}[centre [$first getBBox]] [list $first $second]]
    lappend paired $register $prefix.q
  }
  foreach register [dict keys $by_register] {
    if {$register ni $paired} {
      set inst [dict get $by_register $register]
      lappend units [list {*}[centre [$inst getBBox]] [list $inst]]
    }
  }
  return $units
}

# Order units in columns from west to east, up one column and down the next
proc serpentine {units column_width} {
  set west [tcl::mathfunc::min {*}[lmap unit $units {lindex $unit 0}]]
  set keyed {}
  foreach unit $units {
    lassign $unit x y
    set column [expr {int(($x - $west) / $column_width)}]
    lappend keyed [list $column [expr {$column % 2 ? -$y : $y}] $unit]
  }
  set ordered {}
  foreach entry [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] {
    lappend ordered {*}[lindex $entry 2 2]
  }
  return $ordered
}

# Cut the core clock's flops into bands of equal count from south to north
set column_width [expr {round(3.0 * $dbu)}]
set core_units [lsort -integer -index 1 [scan_units [dict get $domains clk]]]
set core_flops [llength [dict get $domains clk]]
set core_chains 16
set bands {}
set band {}
set taken 0
foreach unit $core_units {
  lappend band $unit
  incr taken [llength [lindex $unit 2]]
  if {$taken >= round(double([llength $bands] + 1) * $core_flops / $core_chains)} {
    lappend bands $band
    set band {}
  }
}
if {[llength $band]} {
  lappend bands $band
}

# Give the bands to the core chains in the order of their scan_in pins
set core_ports {}
for {set chain 0} {$chain < $core_chains} {incr chain} {
  lappend core_ports [list $chain [lindex [centre [[dict get $ports "scan_in\[$chain\]"] getBBox]] 1]]
}
set core_ports [lsort -integer -index 1 $core_ports]
set chains {}
foreach port_entry $core_ports band $bands {
  dict set chains [lindex $port_entry 0] [serpentine $band $column_width]
}
dict set chains 16 [serpentine [scan_units [dict get $domains ring_clk]] $column_width]
if {[dict size $domains] != 2} {
  utl::error FLW 23 "expected scan flops on clk and ring_clk only, found [dict keys $domains]"
}

# Take a chain input from its port, buffered
proc chain_input {chain} {
  global block ports
  set bterm [dict get $ports "scan_in\[$chain\]"]
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block [$bterm getName]]
    $bterm connect $net
  }
  set loads [loads_of $net]
  if {[llength $loads] == 1 && [is_buffer [[lindex $loads 0] getInst]]} {
    return [[lindex [signal_pins [[lindex $loads 0] getInst] OUTPUT] 0] getNet]
  }
  if {[llength $loads]} {
    utl::error FLW 24 "scan_in\[$chain\] already drives logic"
  }
  set buffer [add_port_buffer scan_in_buffer_$chain $bterm]
  set buffered [odb::dbNet_create $block scan_in_buffered_$chain]
  [$buffer findITerm A] connect $net
  [$buffer findITerm Y] connect $buffered
  return $buffered
}

# Drive a chain output port from the last flop through a buffer, replacing the tie
proc chain_output {chain tail} {
  global block ports
  set bterm [dict get $ports "scan_out\[$chain\]"]
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block [$bterm getName]]
    $bterm connect $net
  }
  set driver [driver_of $net]
  if {$driver ne "" && [is_buffer [$driver getInst]]} {
    set input [lindex [signal_pins [$driver getInst] INPUT] 0]
    set old [$input getNet]
    $input disconnect
    $input connect $tail
    remove_dangling $old
    return
  }
  if {$driver ne ""} {
    $driver disconnect
    if {[string match TIE* [[$driver getInst] getMaster]]} {
      odb::dbInst_destroy [$driver getInst]
    }
  }
  set buffer [add_port_buffer scan_out_buffer_$chain $bterm]
  [$buffer findITerm A] connect $tail
  [$buffer findITerm Y] connect $net
}

# Stitch each chain: QN of one flop into SI of the next, so the data inverts at every stage
set report_lines {}
set enable_fixed 0
set qn_nets 0
foreach chain [lsort -integer [dict keys $chains]] {
  set flops [dict get $chains $chain]
  set previous [chain_input $chain]
  set length 0
  set last_point [centre [[dict get $ports "scan_in\[$chain\]"] getBBox]]
  foreach flop $flops {
    set scan_in [$flop findITerm SI]
    $scan_in disconnect
    $scan_in connect $previous
    set enable [$flop findITerm SE]
    if {[$enable getNet] eq "NULL" || [lindex [net_source [$enable getNet]] 0] ne "scan_en"} {
      $enable disconnect
      $enable connect $scan_en_root
      incr enable_fixed
    }
    set output [$flop findITerm QN]
    set previous [$output getNet]
    if {$previous eq "NULL"} {
      set previous [odb::dbNet_create $block scan_qn_[incr qn_nets]]
      $output connect $previous
    }
    set point [centre [$flop getBBox]]
    set length [expr {$length + abs([lindex $point 0] - [lindex $last_point 0]) + abs([lindex $point 1] - [lindex $last_point 1])}]
    set last_point $point
  }
  chain_output $chain $previous
  set point [centre [[dict get $ports "scan_out\[$chain\]"] getBBox]]
  set length [expr {$length + abs([lindex $point 0] - [lindex $last_point 0]) + abs([lindex $point 1] - [lindex $last_point 1])}]
  set clock [expr {$chain == 16 ? "ring_clk" : "clk"}]
  lappend report_lines [format "%5d  %-8s  %5d  %8.0f  %s  %s" $chain $clock [llength $flops] \
    [expr {double($length) / $dbu}] [[lindex $flops 0] getName] [[lindex $flops end] getName]]
}
puts "scan: $enable_fixed SE pins joined to scan_en"

# Check the balance of the core chains
set core_lengths [lmap chain [lsearch -all -inline -not [dict keys $chains] 16] {llength [dict get $chains $chain]}]
set longest [tcl::mathfunc::max {*}$core_lengths]
set shortest [tcl::mathfunc::min {*}$core_lengths]
if {$longest - $shortest > 2} {
  utl::error FLW 25 "core chains hold $shortest to $longest flops"
}

# Write the chain table
set report [open $build_dir/reports/scan_chains.txt w]
puts $report "chain  clock     flops  wire_um  first  last"
foreach line $report_lines {
  puts $report $line
  puts "scan: $line"
}
puts $report "core chains $shortest to $longest flops"
close $report

# Repair the new nets and the scan enable tree, then legalize
set ::scan_en_free 1
read_constraints $func_sdc
set_parasitics
set_dont_use $dont_use_cells
estimate_parasitics -placement
repair_design
global_connect
set_placement_padding -global -left $cell_padding -right $cell_padding
detailed_placement
check_placement -verbose

estimate_parasitics -placement
report_stage 6_scan
write_db $build_dir/6_scan.odb
puts "scan: wrote $build_dir/6_scan.odb"
