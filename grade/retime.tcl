# Routed block at the grade's clock

source flow/open.tcl
set db_file $::env(RETIME_DB)
set spef_file $::env(RETIME_SPEF)
set sdc_file [expr {[info exists ::env(RETIME_SDC)] ? $::env(RETIME_SDC) : "build/8533/constraints/scu_func.sdc"}]
set out_dir [expr {[info exists ::env(RETIME_OUT)] ? $::env(RETIME_OUT) : "build/retime"}]
file mkdir $out_dir

# Read the routed block at SS with its extracted parasitics
read_db $db_file
read_spef -corner slow $spef_file
set ::clock_tree_built 1
read_constraints $sdc_file
puts [format "retime: %s at the grade's clock, WNS %.1f ps, TNS %.1f ps" $db_file \
  [sta::worst_slack -corner slow -max] [sta::total_negative_slack -corner slow -max]]

# Group an endpoint by unit and register, without bit indexes
proc register_group {name} {
  regsub {\$.*$} $name {} name
  regsub {/[A-Za-z0-9_]+$} $name {} name
  regsub -all {\[[0-9]+\]} $name {[]} name
  regsub {g_band\[\]\.g_column\[\]\.u_column/} $name {column/} name
  return $name
}

# Write the failing endpoints and count them by group
proc write_failing {file_name} {
  set counts {}
  set worst {}
  set out [open $file_name w]
  foreach path [find_timing_paths -path_delay max -corner slow -group_path_count 100000 -endpoint_path_count 1 -slack_max 0] {
    set slack [get_property $path slack]
    set start [get_full_name [get_property $path startpoint]]
    set end [get_full_name [get_property $path endpoint]]
    puts $out [format "%.1f\t%s\t%s" $slack $start $end]
    set group [register_group $end]
    dict incr counts $group
    if {![dict exists $worst $group] || $slack < [dict get $worst $group]} {
      dict set worst $group $slack
    }
  }
  close $out
  foreach group [lsort -command {apply {{a b} {upvar worst worst; expr {[dict get $worst $a] < [dict get $worst $b] ? -1 : 1}}}} [dict keys $counts]] {
    puts [format "retime: %5d failing, worst %7.1f ps  %s" [dict get $counts $group] [dict get $worst $group] $group]
  }
  puts "retime: [tcl::mathop::+ 0 {*}[dict values $counts]] failing endpoints in $file_name"
}

write_failing $out_dir/failing.tsv

# Time the same paths with ideal clocks, for the share of skew and tree derate
unset_propagated_clock [all_clocks]
puts [format "retime: ideal clocks, WNS %.1f ps, TNS %.1f ps" [sta::worst_slack -corner slow -max] \
  [sta::total_negative_slack -corner slow -max]]
write_failing $out_dir/failing_ideal.tsv
set_propagated_clock [all_clocks]

# Swap every logic cell of the failing paths to SLVT and each launching flop to the strongest drive,
# keeping wires, places and sizes, to see what flavor and flop drive alone reach
for {set round 1} {$round <= 3} {incr round} {
  set swaps 0
  foreach path [find_timing_paths -path_delay max -corner slow -group_path_count 100000 -endpoint_path_count 1 -slack_max 0] {
    foreach point [get_property $path points] {
      set pin [get_property $point pin]
      if {[get_property $pin is_port]} {
        continue
      }
      set inst [get_cells [[sta::sta_to_db_inst [$pin instance]] getName]]
      set cell [get_property $inst ref_name]
      if {[regexp {^(BUFx12f|ICG|fake)} $cell]} {
        continue
      }
      if {[regexp {^SDFHx[123]_ASAP7_75t_(R|L)$} $cell -> flavor] && [get_property $pin direction] eq "output"} {
        replace_cell $inst SDFHx4_ASAP7_75t_$flavor
        incr swaps
      } elseif {![string match SDF* $cell] && [regexp {^(.*)_ASAP7_75t_(R|L)$} $cell -> base]} {
        replace_cell $inst ${base}_ASAP7_75t_SL
        incr swaps
      }
    }
  }
  puts [format "retime: swap round %d, %d cells, WNS %.1f ps, TNS %.1f ps" $round $swaps \
    [sta::worst_slack -corner slow -max] [sta::total_negative_slack -corner slow -max]]
}
write_failing $out_dir/failing_swapped.tsv
