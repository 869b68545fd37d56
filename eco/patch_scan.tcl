# Clock, scan enable and scan chains of the new cells

source flow/open.tcl
source flow/netlist.tcl
source flow/route_setup.tcl
source eco/patch_common.tcl
read_db $build_dir/1_patch.odb
set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set reference_gate {u_cfg.g_config_gate\[0\].u_gate}
set scan_buffer BUFx10_ASAP7_75t_L
set scan_group_size 40
set core_chains 16

proc distance {a b} {
  lassign [centre [$a getBBox]] ax ay
  lassign [centre [$b getBBox]] bx by
  return [expr {abs($ax - $bx) + abs($ay - $by)}]
}

# Put a new cell at a place; detailed placement legalises it at the end of the stage
set added {}
proc add_cell {master name x y} {
  global block db added
  set inst [odb::dbInst_create $block [$db findMaster $master] $name]
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  lappend added $inst
  return $inst
}

# Find the new cells: the patch leaves their scan enable pins open, and the clock pins of the
# new gates and of the flops that hang on the tree
set new_gates {}
set new_flops {}
set free_flops {}
foreach inst [$block getInsts] {
  set se [$inst findITerm SE]
  if {$se eq "NULL" || [$se getNet] ne "NULL"} {
    continue
  }
  set master_name [[$inst getMaster] getName]
  if {[string match ICG* $master_name]} {
    lappend new_gates $inst
  } elseif {[string match SDFH* $master_name]} {
    lappend new_flops $inst
    if {[[$inst findITerm CLK] getNet] eq "NULL"} {
      lappend free_flops $inst
    }
  }
}
puts "patch_scan: [llength $new_gates] new clock gates, [llength $new_flops] new flops, [llength $free_flops] of them on the tree"

# Copy the buffer levels below the reference gate onto each new gate, and hang the gate where the
# reference gate hangs, so that the counters are clocked at the depth of the configuration registers
set reference [$block findInst $reference_gate]
if {$reference eq "NULL"} {
  utl::error FLW 70 "no reference clock gate $reference_gate"
}
set reference_clock [[$reference findITerm CLK] getNet]
set levels {}
set net [[$reference findITerm GCLK] getNet]
while {1} {
  set buffers [lmap iterm [loads_of $net] {expr {[is_buffer [$iterm getInst]] ? [$iterm getInst] : [continue]}}]
  if {![llength $buffers]} {
    break
  }
  lappend levels [[[lindex $buffers 0] getMaster] getName]
  set net [[lindex [signal_pins [lindex $buffers 0] OUTPUT] 0] getNet]
}
puts "patch_scan: reference gate [plain_name $reference_gate] hangs on [$reference_clock getName] with [llength $levels] buffer levels ($levels)"
# Split sinks into groups of at most leaf_fanout by place: cut the longer side of their bounding
# box at the median, again and again
set leaf_fanout 10
proc split_sinks {sinks} {
  global leaf_fanout
  if {[llength $sinks] <= $leaf_fanout} {
    return [list $sinks]
  }
  set xs [lmap iterm $sinks {lindex [centre [[$iterm getInst] getBBox]] 0}]
  set ys [lmap iterm $sinks {lindex [centre [[$iterm getInst] getBBox]] 1}]
  set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set axis [expr {$width >= $height ? 0 : 1}]
  set keyed [lmap iterm $sinks {list [lindex [centre [[$iterm getInst] getBBox]] $axis] $iterm}]
  set sorted [lmap pair [lsort -integer -index 0 $keyed] {lindex $pair 1}]
  set half [expr {[llength $sorted] / 2}]
  return [concat [split_sinks [lrange $sorted 0 [expr {$half - 1}]]] [split_sinks [lrange $sorted $half end]]]
}

# R23's sign-off read a clock slew of 124 ps (limit 60) at the counter flops, because one buffer
# of the last level drove all 36 sinks of a gate, spread over up to 48 um. The last level now has
# one buffer for each group of at most leaf_fanout sinks, at the group's centre, so that the
# level count stays the reference gate's.
set clock_buffers 0
foreach gate $new_gates {
  [$gate findITerm CLK] connect $reference_clock
  set net [[$gate findITerm GCLK] getNet]
  set sinks [loads_of $net]
  lassign [$gate getLocation] x y
  set level 0
  set stem [regsub -all {[^A-Za-z0-9]+} [plain_name [$gate getName]] _]
  foreach master [lrange $levels 0 end-1] {
    set name eco1_clkbuf_${level}_$stem
    set buffer [add_cell $master $name $x $y]
    set output [odb::dbNet_create $block ${name}_net]
    $output setSigType CLOCK
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $output
    set net $output
    incr level
    incr clock_buffers
  }
  foreach iterm $sinks {
    $iterm disconnect
  }
  set group_index 0
  foreach group [split_sinks $sinks] {
    set cx 0
    set cy 0
    foreach iterm $group {
      lassign [centre [[$iterm getInst] getBBox]] px py
      incr cx $px
      incr cy $py
    }
    set cx [expr {$cx / [llength $group]}]
    set cy [expr {$cy / [llength $group]}]
    if {[llength $levels]} {
      set name eco1_clkbuf_${level}_${stem}_$group_index
      set buffer [add_cell [lindex $levels end] $name $cx $cy]
      set output [odb::dbNet_create $block ${name}_net]
      $output setSigType CLOCK
      [$buffer findITerm A] connect $net
      [$buffer findITerm Y] connect $output
      incr clock_buffers
    } else {
      set output $net
    }
    foreach iterm $group {
      $iterm connect $output
    }
    incr group_index
  }
  puts "patch_scan: [plain_name [$gate getName]]: [llength $sinks] sinks on $group_index leaf buffers"
}
puts "patch_scan: $clock_buffers clock buffers below the new gates"

# Hang each new flop on the tree on the leaf of its nearest ungated register
proc ungated {net} {
  while {$net ne "NULL"} {
    if {[llength [$net getBTerms]]} {
      return 1
    }
    set driver [driver_of $net]
    if {$driver eq ""} {
      return 0
    }
    set inst [$driver getInst]
    if {![is_buffer $inst]} {
      return 0
    }
    set net [[lindex [signal_pins $inst INPUT] 0] getNet]
  }
  return 0
}
set candidates {}
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]] && $inst ni $new_flops} {
    set net [[$inst findITerm CLK] getNet]
    if {$net ne "NULL" && [llength [net_source $net]] == 2 && [lindex [net_source $net] 0] eq "clk"} {
      lappend candidates $inst
    }
  }
}
set leaf_ok [dict create]
foreach flop $free_flops {
  set best ""
  foreach other $candidates {
    set net [[$other findITerm CLK] getNet]
    if {![dict exists $leaf_ok $net]} {
      dict set leaf_ok $net [ungated $net]
    }
    if {![dict get $leaf_ok $net]} {
      continue
    }
    if {$best eq "" || [distance $flop $other] < [distance $flop $best]} {
      set best $other
    }
  }
  set leaf [[$best findITerm CLK] getNet]
  [$flop findITerm CLK] connect $leaf
  puts "patch_scan: [plain_name [$flop getName]] on [$leaf getName], beside [plain_name [$best getName]]"
}

# Give the new SE pins a scan_en branch of their own, from the scan_en net nearest to them, one
# buffer for each group of nearby pins
set scan_en_nets {}
set pending [list [[$block findBTerm scan_en] getNet]]
while {[llength $pending]} {
  set pending [lassign $pending net]
  lappend scan_en_nets $net
  foreach iterm [loads_of $net] {
    if {[is_buffer [$iterm getInst]]} {
      lappend pending [[lindex [signal_pins [$iterm getInst] OUTPUT] 0] getNet]
    }
  }
}
set se_pins {}
foreach inst [concat $new_gates $new_flops] {
  set pin [$inst findITerm SE]
  if {[$pin getNet] eq "NULL"} {
    lappend se_pins $pin
  }
}
set se_pins [lsort -command {apply {{a b} {
  expr {[lindex [centre [[$a getInst] getBBox]] 0] - [lindex [centre [[$b getInst] getBBox]] 0]}
}}} $se_pins]
set groups [expr {int(ceil([llength $se_pins] / double($scan_group_size)))}]
set per_group [expr {int(ceil([llength $se_pins] / double(max(1, $groups))))}]
for {set group 0} {$group < $groups} {incr group} {
  set pins [lrange $se_pins [expr {$group * $per_group}] [expr {($group + 1) * $per_group - 1}]]
  set xs [lmap pin $pins {lindex [centre [[$pin getInst] getBBox]] 0}]
  set ys [lmap pin $pins {lindex [centre [[$pin getInst] getBBox]] 1}]
  set x [expr {round([tcl::mathop::+ {*}$xs] / double([llength $xs]))}]
  set y [expr {round([tcl::mathop::+ {*}$ys] / double([llength $ys]))}]
  set source ""
  set best 0
  foreach net $scan_en_nets {
    set driver [driver_of $net]
    if {$driver eq ""} {
      continue
    }
    lassign [centre [[$driver getInst] getBBox]] dx dy
    set d [expr {abs($dx - $x) + abs($dy - $y)}]
    if {$source eq "" || $d < $best} {
      set source $net
      set best $d
    }
  }
  set buffer [add_cell $scan_buffer eco1_scan_en_$group $x $y]
  set output [odb::dbNet_create $block eco1_scan_en_${group}_net]
  [$buffer findITerm A] connect $source
  [$buffer findITerm Y] connect $output
  foreach pin $pins {
    $pin connect $output
  }
  puts [format "patch_scan: scan_en branch %d: %d SE pins from %s, %.1f um away" $group [llength $pins] \
    [$source getName] [expr {$best / double($dbu)}]]
}

# Split the output tag gates' scan_en net between its driver and a second buffer of the same kind
set tag_gate [$block findInst {u_ocache.g_tag\[0\].u_tag_gate}]
set tag_net [[$tag_gate findITerm SE] getNet]
set tag_driver [[driver_of $tag_net] getInst]
set tag_loads [lsort -command {apply {{a b} {
  expr {[lindex [centre [[$a getInst] getBBox]] 0] - [lindex [centre [[$b getInst] getBBox]] 0]}
}}} [loads_of $tag_net]]
set moved [lrange $tag_loads [expr {[llength $tag_loads] / 2}] end]
set xs [lmap pin $moved {lindex [centre [[$pin getInst] getBBox]] 0}]
set ys [lmap pin $moved {lindex [centre [[$pin getInst] getBBox]] 1}]
set split [add_cell [[$tag_driver getMaster] getName] eco1_scan_en_tag \
  [expr {round([tcl::mathop::+ {*}$xs] / double([llength $xs]))}] [expr {round([tcl::mathop::+ {*}$ys] / double([llength $ys]))}]]
set split_net [odb::dbNet_create $block eco1_scan_en_tag_net]
[$split findITerm A] connect [[lindex [signal_pins $tag_driver INPUT] 0] getNet]
[$split findITerm Y] connect $split_net
foreach pin $moved {
  $pin disconnect
  $pin connect $split_net
}
puts "patch_scan: output tag scan_en net [$tag_net getName] split, [llength $moved] of [llength $tag_loads] SE pins moved to eco1_scan_en_tag"

# Trace the clk chains from their scan inputs
proc next_in_chain {net} {
  foreach iterm [loads_of $net] {
    set inst [$iterm getInst]
    if {[[$iterm getMTerm] getName] eq "SI"} {
      return $iterm
    }
    if {[is_buffer $inst]} {
      set found [next_in_chain [[lindex [signal_pins $inst OUTPUT] 0] getNet]]
      if {$found ne ""} {
        return $found
      }
    }
  }
  return ""
}
set chains {}
for {set chain 0} {$chain < $core_chains} {incr chain} {
  set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
  set flops {}
  while {[set si [next_in_chain $net]] ne ""} {
    set inst [$si getInst]
    lappend flops $inst
    set net [[$inst findITerm QN] getNet]
  }
  lappend chains $flops
}
set lengths [lmap flops $chains {llength $flops}]
puts "patch_scan: clk chains of $lengths flops before"

# Share the new flops out so that the chains end up within one flop of each other
set total [expr {[tcl::mathop::+ {*}$lengths] + [llength $new_flops]}]
set base [expr {$total / $core_chains}]
set extra [expr {$total % $core_chains}]
set ranked [lsort -integer -index 1 -decreasing [lmap i [lsearch -all $lengths *] {list $i [lindex $lengths $i]}]]
set shares [lrepeat $core_chains 0]
foreach entry $ranked {
  lassign $entry chain length
  set target [expr {$base + ($extra > 0 ? 1 : 0)}]
  if {$extra > 0} {
    incr extra -1
  }
  lset shares $chain [expr {$target - $length}]
}
if {[tcl::mathop::+ {*}$shares] != [llength $new_flops] || [lsearch -exact -integer [lmap s $shares {expr {$s < 0}}] 1] >= 0} {
  utl::error FLW 71 "cannot balance the chains: shares $shares for [llength $new_flops] new flops"
}

# Splice each chain's share of the new flops, nearest first, after the chain flop closest to them
lassign [centre [[lindex $new_flops 0] getBBox]] cx cy
set remaining $new_flops
set inserted {}
for {set chain 0} {$chain < $core_chains} {incr chain} {
  set share [lindex $shares $chain]
  if {$share == 0} {
    continue
  }
  set flops [lrange [lindex $chains $chain] 0 end-1]
  set after [lindex $flops 0]
  foreach flop $flops {
    if {[distance $flop [lindex $remaining 0]] < [distance $after [lindex $remaining 0]]} {
      set after $flop
    }
  }
  set group {}
  set here $after
  for {set i 0} {$i < $share} {incr i} {
    set nearest [lindex $remaining 0]
    foreach flop $remaining {
      if {[distance $here $flop] < [distance $here $nearest]} {
        set nearest $flop
      }
    }
    set remaining [lsearch -all -inline -not -exact $remaining $nearest]
    lappend group $nearest
    set here $nearest
  }
  # Take the net that reaches the next flop's SI, past any hold buffers on the link, so that
  # those buffers keep driving the chain
  set next_si [next_in_chain [[$after findITerm QN] getNet]]
  set previous [$next_si getNet]
  foreach flop $group {
    [$flop findITerm SI] disconnect
    [$flop findITerm SI] connect $previous
    set previous [[$flop findITerm QN] getNet]
  }
  $next_si disconnect
  $next_si connect $previous
  lappend inserted "chain $chain: $share after [plain_name [$after getName]]"
}
puts "patch_scan: [join $inserted {; }]"

# Check the chains again
set lengths {}
for {set chain 0} {$chain < $core_chains} {incr chain} {
  set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
  set count 0
  while {[set si [next_in_chain $net]] ne ""} {
    incr count
    set net [[[$si getInst] findITerm QN] getNet]
  }
  lappend lengths $count
}
puts "patch_scan: clk chains of $lengths flops after"
if {[tcl::mathfunc::max {*}$lengths] - [tcl::mathfunc::min {*}$lengths] > 1} {
  utl::error FLW 72 "the chains differ by more than one flop"
}

# Legalise the added buffers with every other cell locked; fill around them makes room first
set fill [lmap inst [$block getInsts] {expr {[[$inst getMaster] getName] in $fill_cells ? $inst : [continue]}}]
set places [lmap inst $added {$inst getLocation}]
set freed [cells_near $fill $places [expr {round(3.0 * $dbu)}] [expr {round(1.08 * $dbu)}]]
foreach inst $freed {
  odb::dbInst_destroy $inst
}
place_new_cells $added
puts "patch_scan: [llength $added] buffers placed, [llength $freed] fill cells removed for them"

write_db $build_dir/2_scan.odb
puts "patch_scan: wrote $build_dir/2_scan.odb"
