# Floorplan

source flow/open.tcl
read_verilog $build_dir/1_synth.v
link_design $design_name
set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]

# Swap every plain flop for its scan twin, keeping its name, except in the reset synchronizers.
# Until the chains are stitched, SI takes the flop's own QN, which keeps the pin driven without
# a tie cell for each flop.
set scan_en_net [[$block findBTerm scan_en] getNet]
set swapped 0
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {![regexp {^DFFHQNx([0-9])_ASAP7_75t_(.*)$} $master_name -> drive flavor]} {
    continue
  }
  set name [$inst getName]
  set in_reset_sync 0
  foreach pattern $reset_sync_patterns {
    if {[string match $pattern $name]} { set in_reset_sync 1 }
  }
  if {$in_reset_sync} {
    continue
  }
  set scan_master [$db findMaster SDFHx${drive}_ASAP7_75t_$flavor]
  set connections {}
  foreach pin {D CLK QN} {
    lappend connections $pin [[$inst findITerm $pin] getNet]
  }
  odb::dbInst_destroy $inst
  set scan_flop [odb::dbInst_create $block $scan_master $name]
  foreach {pin net} $connections {
    if {$net eq "NULL"} {
      set net [odb::dbNet_create $block ${name}_qn]
    }
    [$scan_flop findITerm $pin] connect $net
  }
  [$scan_flop findITerm SI] connect [[$scan_flop findITerm QN] getNet]
  [$scan_flop findITerm SE] connect $scan_en_net
  incr swapped
}
puts "floorplan: swapped $swapped flops for scan flops"

# Check the constraints on the scan netlist
set ::scan_en_free 1
read_constraints $func_sdc
check_constraints

# Sum the cell and macro areas
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}

# Take the core outline fixed at RTL freeze, and check it against the netlist
foreach lib [$db getLibs] {
  if {[$lib findSite $site_name] ne "NULL"} {
    set site [$lib findSite $site_name]
  }
}
set site_width [expr {double([$site getWidth]) / $dbu}]
set row_height [expr {double([$site getHeight]) / $dbu}]
set core_width $frozen_core_width
set core_height $frozen_core_height
if {abs(fmod($core_width / $site_width + 0.5, 1.0) - 0.5) > 1e-6 || abs(fmod($core_height / $row_height + 0.5, 1.0) - 0.5) > 1e-6} {
  utl::error FLW 12 "the frozen core $core_width x $core_height um is off the site grid"
}
set planned_area [expr {($cell_area + $macro_area) / $core_utilization}]
if {abs($core_width * $core_height / $planned_area - 1.0) > 0.02} {
  utl::warn FLW 13 [format "the netlist would size the core at %.0f um2, the frozen core has %.0f um2" \
    $planned_area [expr {$core_width * $core_height}]]
}
set die_width [expr {$core_width + 2 * $core_margin}]
set die_height [expr {$core_height + 2 * $core_margin}]
set core_x0 $core_margin
set core_y0 $core_margin
set core_x1 [expr {$core_margin + $core_width}]
set core_y1 [expr {$core_margin + $core_height}]
puts [format "floorplan: cells %.0f um2, macros %.0f um2, core %.2f x %.2f um, die %.2f x %.2f um" \
  $cell_area $macro_area $core_width $core_height $die_width $die_height]
initialize_floorplan -die_area "0 0 $die_width $die_height" \
  -core_area "$core_x0 $core_y0 $core_x1 $core_y1" -site $site_name
source $platform_dir/openRoad/make_tracks.tcl

# Find the macros by master, in name order
proc macros_of {master_name} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $master_name} {
      lappend found $inst
    }
  }
  return [lsort -dictionary -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $found]
}
set tag_macros [macros_of fakeram7_256x32]
set bank_macros [macros_of fakeram_256x64]
set row_macros [macros_of fakeregfile_128x64]
if {[llength $tag_macros] != 1 || [llength $bank_macros] != 4 || [llength $row_macros] != 4} {
  utl::error FLW 10 "expected 1 tag, 4 bank and 4 output macros"
}

# Place a macro with its lower left corner at x y. The height is snapped to the M4 pitch so that
# the macro's pins land on M4 tracks.
proc put_macro {inst x y orientation} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set x_dbu [expr {round($x * $dbu)}]
  set y_dbu [expr {48 * round($y * $dbu / 48.0)}]
  $inst setOrient $orientation
  $inst setLocation $x_dbu $y_dbu
  $inst setPlacementStatus FIRM
  puts [format "floorplan: %-40s %-3s at %.3f %.3f" [$inst getName] $orientation \
    [expr {double($x_dbu) / $dbu}] [expr {double($y_dbu) / $dbu}]]
}

# Stack heights follow the macros
set tag_master [[lindex $tag_macros 0] getMaster]
set bank_master [[lindex $bank_macros 0] getMaster]
set row_master [[lindex $row_macros 0] getMaster]
set tag_width [expr {double([$tag_master getWidth]) / $dbu}]
set tag_height [expr {double([$tag_master getHeight]) / $dbu}]
set bank_width [expr {double([$bank_master getWidth]) / $dbu}]
set bank_height [expr {double([$bank_master getHeight]) / $dbu}]
set row_width [expr {double([$row_master getWidth]) / $dbu}]
set row_height_macro [expr {double([$row_master getHeight]) / $dbu}]

# Tag macro on the west edge, pins east towards the scheduler window, top level with the banks
set stack_top [expr {$core_y1 - $north_band}]
put_macro [lindex $tag_macros 0] $core_x0 [expr {$stack_top - $tag_height}] MY

# Feature banks in two stacks of two, pins facing the channel between the stacks, with a gap
# between the banks of a stack
set west_stack_x [expr {$core_x0 + $tag_width + $scheduler_width}]
set east_stack_x [expr {$west_stack_x + $bank_width + $feature_channel}]
put_macro [lindex $bank_macros 0] $west_stack_x [expr {$stack_top - $bank_height}] MY
put_macro [lindex $bank_macros 2] $west_stack_x [expr {$stack_top - 2 * $bank_height - $feature_gap}] MY
put_macro [lindex $bank_macros 1] $east_stack_x [expr {$stack_top - $bank_height}] R0
put_macro [lindex $bank_macros 3] $east_stack_x [expr {$stack_top - 2 * $bank_height - $feature_gap}] R0

# Output macros in two columns at the east edge, pins west, centred on the core
set east_column_x [expr {$core_x1 - $row_width}]
set west_column_x [expr {$east_column_x - $output_channel - $row_width}]
set column_top [expr {($core_y0 + $core_y1) / 2 + $row_height_macro}]
put_macro [lindex $row_macros 0] $west_column_x [expr {$column_top - $row_height_macro}] R0
put_macro [lindex $row_macros 2] $west_column_x [expr {$column_top - 2 * $row_height_macro}] R0
put_macro [lindex $row_macros 1] $east_column_x [expr {$column_top - $row_height_macro}] R0
put_macro [lindex $row_macros 3] $east_column_x [expr {$column_top - 2 * $row_height_macro}] R0

# Check that each macro lies inside the core, on the manufacturing grid, and clear of the others
set core_box [$block getCoreArea]
set grid [[$db getTech] getManufacturingGrid]
set macros [concat $tag_macros $bank_macros $row_macros]
foreach inst $macros {
  set box [$inst getBBox]
  if {[$box xMin] < [$core_box xMin] || [$box yMin] < [$core_box yMin] ||
      [$box xMax] > [$core_box xMax] || [$box yMax] > [$core_box yMax]} {
    utl::error FLW 11 "[$inst getName] lies outside the core"
  }
  if {[$box xMin] % $grid || [$box yMin] % $grid} {
    utl::error FLW 12 "[$inst getName] is off the manufacturing grid"
  }
  foreach other $macros {
    set other_box [$other getBBox]
    if {$other ne $inst && [$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax] &&
        [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
      utl::error FLW 13 "[$inst getName] overlaps [$other getName]"
    }
  }
}
puts "floorplan: [llength $macros] macros inside the core, on grid, without overlap"

# Keep cells off a band round each macro
set halo [expr {round($macro_halo * $dbu)}]
foreach inst $macros {
  odb::dbBox_create $inst $halo $halo $halo $halo
}

# Cut the rows round the macros and place the taps
tapcell -distance $tap_distance -tapcell_master $tap_cell -endcap_master $tap_cell \
  -halo_width_x $macro_halo -halo_width_y $macro_halo

# Reserve the M7 channels for the SoC's buses, evenly across the block on whole tracks
set m7 [[$db getTech] findLayer M7]
set m7_grid [$block findTrackGrid $m7]
set m7_pitch [expr {double([lindex [$m7_grid getGridPatternX 0] 2]) / $dbu}]
set m7_offset [expr {double([lindex [$m7_grid getGridPatternX 0] 0]) / $dbu}]
set m7_tracks [expr {int(($die_width - $m7_offset) / $m7_pitch) + 1}]
set channel_tracks [expr {int(ceil(ceil($m7_tracks * $m7_reserved_fraction) / $m7_channel_count))}]
set channel_pitch [expr {$die_width / $m7_channel_count}]
for {set channel 0} {$channel < $m7_channel_count} {incr channel} {
  set centre [expr {($channel + 0.5) * $channel_pitch}]
  set first_track [expr {round(($centre - $m7_offset) / $m7_pitch - $channel_tracks / 2.0)}]
  set x0 [expr {round(($m7_offset + ($first_track - 0.5) * $m7_pitch) * $dbu)}]
  set x1 [expr {round(($m7_offset + ($first_track + $channel_tracks - 0.5) * $m7_pitch) * $dbu)}]
  odb::dbObstruction_create $block $m7 $x0 0 $x1 [expr {round($die_height * $dbu)}]
}
puts [format "floorplan: %d M7 channels of %d tracks, %d of %d tracks reserved" \
  $m7_channel_count $channel_tracks [expr {$m7_channel_count * $channel_tracks}] $m7_tracks]

# Place the pins by interface and edge; they are placed again once the cells are
source flow/pins.tcl
place_pins {*}$pin_args

# Give each tie cell a single load
repair_tie_fanout -separation 2 [get_lib_pins */$tie_low_cell/L]
repair_tie_fanout -separation 2 [get_lib_pins */$tie_high_cell/H]

# Report and save
set utilization [expr {100.0 * ($cell_area + $macro_area) / ($core_width * $core_height)}]
set report [open $build_dir/reports/floorplan.txt w]
puts $report [format "die %.3f x %.3f um" $die_width $die_height]
puts $report [format "core %.3f x %.3f um (%.0f um2)" $core_width $core_height [expr {$core_width * $core_height}]]
puts $report [format "cells %.0f um2 with scan flops, macros %.0f um2" $cell_area $macro_area]
puts $report [format "utilization %.1f%%" $utilization]
puts $report "scan flops $swapped"
close $report
write_db $build_dir/2_floorplan.odb
puts "floorplan: wrote $build_dir/2_floorplan.odb"
