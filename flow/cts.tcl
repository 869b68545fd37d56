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

# Build the tree from one RVT buffer size
set clock_buffer BUFx12f_ASAP7_75t_R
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

# Count port budgets from the built tree
set ::clock_tree_built 1
read_constraints $func_sdc
estimate_parasitics -placement
report_stage 7_cts_built

# Repair setup at the slow corner and hold at the fast one, then legalize
repair_timing -setup -setup_margin $setup_margin_ps -repair_tns 100
repair_timing -hold -hold_margin $hold_margin_ps
detailed_placement
check_placement -verbose

estimate_parasitics -placement
report_clock_skew -digits 1
report_stage 7_cts
write_db $build_dir/7_cts.odb
puts "cts: wrote $build_dir/7_cts.odb"
