# Clock tree

source flow/open.tcl
source flow/report.tcl
source flow/netlist.tcl
read_db $build_dir/6_scan.odb
set block [ord::get_db_block]
set db [ord::get_db]

set ::scan_en_free 1
read_constraints $func_sdc
set_parasitics
set_dont_use $dont_use_cells

# Estimate clock wires on M5, where the tree is routed, instead of the platform's average
set_wire_rc -clock -layer M5

# Take the macros' clock pins off the tree. The tree builder would give them a macro tree of their
# own and clock them well before the registers; they join the register tree afterwards.
set macro_clocks {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  foreach iterm [signal_pins $inst INPUT] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [llength [net_source $net]] == 2} {
      dict lappend macro_clocks $inst [list $iterm $net]
      $iterm disconnect
    }
  }
}
puts "cts: [dict size $macro_clocks] macros taken off the clock nets"

# Build the tree from one LVT buffer size. RVT buffers gave 0.45 ns of insertion, and the 5% derate
# on that much tree cost about 30 ps of setup.
set clock_buffer BUFx12f_ASAP7_75t_L
clock_tree_synthesis -buf_list $clock_buffer -root_buf $clock_buffer -sink_clustering_enable -repair_clock_nets

# Find the buffers that drive registers below a clock net, without passing a clock gate
proc leaf_buffers {net} {
  set leaves {}
  set pending [list $net]
  while {[llength $pending]} {
    set pending [lassign $pending net]
    set drives_register 0
    foreach iterm [loads_of $net] {
      set inst [$iterm getInst]
      set master [$inst getMaster]
      set output [[lindex [signal_pins $inst OUTPUT] 0] getNet]
      if {[is_buffer $inst] && $output ne "NULL"} {
        lappend pending $output
      } elseif {[$master isSequential] && ![$master isBlock] && ![string match ICG* [$master getName]]} {
        set drives_register 1
      }
    }
    set driver [driver_of $net]
    if {$drives_register && $driver ne "" && [is_buffer [$driver getInst]]} {
      lappend leaves [$driver getInst]
    }
  }
  return $leaves
}

# Hang each macro on the register tree: a buffer of the leaf size, fed from the net above the
# nearest leaf buffer, so that the macro is clocked at the depth of its registers
set added 0
dict for {macro pins} $macro_clocks {
  set net [lindex $pins 0 1]
  lassign [centre [[lindex $pins 0 0] getBBox]] pin_x pin_y
  set nearest ""
  set best_distance 0
  foreach leaf [leaf_buffers $net] {
    lassign [centre [$leaf getBBox]] x y
    set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
    if {$nearest eq "" || $distance < $best_distance} {
      set nearest $leaf
      set best_distance $distance
    }
  }
  if {$nearest eq ""} {
    foreach pin $pins {
      [lindex $pin 0] connect $net
    }
    continue
  }
  set buffer [odb::dbInst_create $block [$nearest getMaster] clkbuf_macro_[incr added]]
  set macro_net [odb::dbNet_create $block clknet_macro_$added]
  $macro_net setSigType CLOCK
  [lindex [signal_pins $buffer INPUT] 0] connect [[lindex [signal_pins $nearest INPUT] 0] getNet]
  [lindex [signal_pins $buffer OUTPUT] 0] connect $macro_net
  foreach pin $pins {
    [lindex $pin 0] connect $macro_net
  }
  set core [$block getCoreArea]
  $buffer setLocation [expr {min(max($pin_x, [$core xMin]), [$core xMax])}] $pin_y
  $buffer setPlacementStatus PLACED
  puts "cts: [$macro getName] clocked by [$buffer getName] beside [$nearest getName]"
}

# Legalize the tree
set_placement_padding -global -left $cell_padding -right $cell_padding
detailed_placement

# Balance the leaves. The tree builder balances gated branches against free ones only coarsely, so
# the registers of each leaf net that are early move behind a chain of tree buffers, until they
# arrive within a window below the late end of the tree. Arrivals are taken at the slow corner.
set_propagated_clock [all_clocks]
estimate_parasitics -placement
set delay_cell [$db findMaster $clock_buffer]
set step_ps 20.0
set window_ps 35.0
set added 0
for {set pass 1} {$pass <= 2} {incr pass} {
  set groups {}
  set arrivals {}
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isSequential] || [string match ICG* [$master getName]]} {
      continue
    }
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] ne "CLOCK" || [[$iterm getMTerm] getIoType] ne "INPUT"} {
        continue
      }
      if {[lindex [net_source $net] 0] ne "clk"} {
        continue
      }
      set pin [sta::find_pin "[$inst getName]/[[$iterm getMTerm] getName]"]
      set arrival [expr {[get_property $pin arrival_max_rise]}]
      dict lappend groups [$net getName] [list $iterm $arrival]
      lappend arrivals $arrival
    }
  }
  set arrivals [lsort -real $arrivals]
  set floor [expr {[lindex $arrivals [expr {int(0.97 * [llength $arrivals])}]] - $window_ps}]
  set inserted 0
  dict for {name sinks} $groups {
    set early {}
    set total 0.0
    foreach sink $sinks {
      if {[lindex $sink 1] < $floor} {
        lappend early [lindex $sink 0]
        set total [expr {$total + [lindex $sink 1]}]
      }
    }
    if {![llength $early]} {
      continue
    }
    set count [expr {int(ceil(($floor - $total / [llength $early]) / $step_ps))}]
    set net [$block findNet $name]
    set driver [[driver_of $net] getInst]
    lassign [centre [$driver getBBox]] x y
    for {set index 0} {$index < $count} {incr index} {
      set buffer [odb::dbInst_create $block $delay_cell clkdelay_[incr added]]
      set output [odb::dbNet_create $block clkdelay_net_$added]
      $output setSigType CLOCK
      [$buffer findITerm A] connect $net
      [$buffer findITerm Y] connect $output
      $buffer setLocation $x $y
      $buffer setPlacementStatus PLACED
      set net $output
    }
    foreach iterm $early {
      $iterm disconnect
      $iterm connect $net
    }
    incr inserted $count
  }
  puts [format "cts: balance pass %d, registers %.1f to %.1f ps, floor %.1f ps, %d delay buffers" \
    $pass [lindex $arrivals 0] [lindex $arrivals end] $floor $inserted]
  if {$inserted == 0} {
    break
  }
  detailed_placement
  estimate_parasitics -placement
}

# Reorder each scan chain by clock leaf. Chains were stitched by location before the tree existed,
# so neighbours on different leaf nets needed hold buffers on about 40% of the links. Flops that
# share a leaf net now follow one another, and the chain keeps its flops, ports and synchronizer pairs.
proc next_scan_flop {net} {
  set pending [list $net]
  while {[llength $pending]} {
    set pending [lassign $pending net]
    if {[llength [$net getBTerms]]} {
      return ""
    }
    foreach iterm [loads_of $net] {
      set inst [$iterm getInst]
      if {[[$iterm getMTerm] getName] eq "SI"} {
        return $inst
      }
      if {[is_buffer $inst]} {
        lappend pending [[lindex [signal_pins $inst OUTPUT] 0] getNet]
      }
    }
  }
  utl::error FLW 50 "scan chain from [$net getName] ends without a scan_out port"
}

set scan_outputs {}
foreach bterm [$block getBTerms] {
  if {[regexp {^scan_out\\?\[([0-9]+)\\?\]$} [$bterm getName] -> chain]} {
    dict set scan_outputs $chain $bterm
  }
}
set relinked 0
set boundaries 0
foreach bterm [$block getBTerms] {
  if {![regexp {^scan_in\\?\[([0-9]+)\\?\]$} [$bterm getName] -> chain]} {
    continue
  }
  set head [$bterm getNet]
  if {[llength [loads_of $head]] == 1 && [is_buffer [[lindex [loads_of $head] 0] getInst]]} {
    set head [[lindex [signal_pins [[lindex [loads_of $head] 0] getInst] OUTPUT] 0] getNet]
  }

  # Trace the chain as stitched
  set flops {}
  set flop [next_scan_flop $head]
  while {$flop ne ""} {
    lappend flops $flop
    set flop [next_scan_flop [[$flop findITerm QN] getNet]]
  }

  # Group its units by leaf net, each group at the mean position of its units
  set groups {}
  set index 0
  for {set position 0} {$position < [llength $flops]} {incr position} {
    set flop [lindex $flops $position]
    set unit [list $flop]
    if {[regexp {\.meta$} [regsub {\$.*$} [$flop getName] {}]]} {
      lappend unit [lindex $flops [incr position]]
    }
    dict lappend groups [[[$flop findITerm CLK] getNet] getName] [list $position $unit]
  }
  set keyed {}
  dict for {leaf units} $groups {
    set total 0.0
    foreach unit $units {
      set total [expr {$total + [lindex $unit 0]}]
    }
    lappend keyed [list [expr {$total / [llength $units]}] $units]
  }
  set ordered {}
  foreach group [lsort -real -index 0 $keyed] {
    foreach unit [lindex $group 1] {
      lappend ordered {*}[lindex $unit 1]
    }
  }

  # Find the scan_out buffer's input before relinking
  set out_net [[dict get $scan_outputs $chain] getNet]
  set tail_pin [lindex [signal_pins [[driver_of $out_net] getInst] INPUT] 0]

  # Relink SI pins in the new order and let the old scan-only buffers go
  set old_nets {}
  set previous $head
  foreach flop $ordered {
    set scan_in [$flop findITerm SI]
    lappend old_nets [$scan_in getNet]
    $scan_in disconnect
    $scan_in connect $previous
    set previous [[$flop findITerm QN] getNet]
  }
  lappend old_nets [$tail_pin getNet]
  $tail_pin disconnect
  $tail_pin connect $previous
  foreach net $old_nets {
    remove_dangling $net
  }
  incr relinked [llength $ordered]
  incr boundaries [expr {[dict size $groups] - 1}]
}
puts "cts: scan chains reordered by leaf net, $relinked flops, $boundaries links between leaf nets"

# Connect the supplies of the tree's cells before they are marked, since global_connect passes
# over dont_touch cells
global_connect

# Keep the repair off the tree, so that its buffers keep their size and its balance holds
set tree_cells {}
foreach port {clk ring_clk} {
  lappend tree_cells {*}[clock_tree_cells [[$block findBTerm $port] getNet]]
}
foreach inst $tree_cells {
  $inst setDoNotTouch 1
}
puts "cts: [llength $tree_cells] clock tree cells"

# Count port budgets from the built tree
set ::clock_tree_built 1
read_constraints $func_sdc
estimate_parasitics -placement
report_stage 7_cts_built

# Repair setup with scan shift held off, because shift runs at 100 MHz and sign-off holds scan_en
# in every mode. Hold is repaired with scan_en free, so that the shift paths get their buffers.
set_case_analysis 0 [get_ports scan_en]
repair_timing -setup -setup_margin $setup_margin_ps -repair_tns 100
unset_case_analysis [get_ports scan_en]
repair_timing -hold -hold_margin $hold_margin_ps
detailed_placement
check_placement -verbose

estimate_parasitics -placement
report_stage 7_cts
write_db $build_dir/7_cts.odb
puts "cts: wrote $build_dir/7_cts.odb"
