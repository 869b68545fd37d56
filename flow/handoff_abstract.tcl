# Abstract and netlists

source flow/settings.tcl
source flow/report.tcl
set_thread_count $thread_count
set source_dir $::env(HANDOFF_SOURCE)
set handoff_dir $::env(HANDOFF)
read_db $source_dir/final.odb
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]
set digits [string length [expr {$dbu - 1}]]
set die [$block getDieArea]
if {[$die xMin] != 0 || [$die yMin] != 0} {
  utl::error FLW 60 "the die does not start at the origin"
}
puts "handoff: read $source_dir/final.odb"

# Print database units as microns, to the last digit of the grid
proc microns {value} {
  global dbu digits
  return [format %.${digits}f [expr {double($value) / $dbu}]]
}

# Write a box as a LEF rectangle
proc lef_rect {x0 y0 x1 y1} {
  return "RECT [microns $x0] [microns $y0] [microns $x1] [microns $y1] ;"
}

# Collect the signal pins in name order
set pin_lines {}
set supply_terms {}
foreach name [lsort -dictionary [lmap bterm [$block getBTerms] {$bterm getName}]] {
  set bterm [$block findBTerm $name]
  set use [$bterm getSigType]
  if {$use in {POWER GROUND}} {
    lappend supply_terms $bterm
    continue
  }
  if {$use ni {SIGNAL CLOCK ANALOG}} {
    set use SIGNAL
  }
  lappend pin_lines "  PIN $name" "    DIRECTION [$bterm getIoType] ;" "    USE $use ;" "    PORT"
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      lappend pin_lines "      LAYER [[$box getTechLayer] getName] ;"
      lappend pin_lines "        [lef_rect [$box xMin] [$box yMin] [$box xMax] [$box yMax]]"
    }
  }
  lappend pin_lines "    END" "  END $name"
}
set signal_count [expr {[llength [$block getBTerms]] - [llength $supply_terms]}]

# Collect the supply pins: the M9 pin straps and the M8 straps under them, so that the top can
# join either layer and routes nothing across them
set supply_layers {M8 M9}
foreach bterm $supply_terms {
  set name [$bterm getName]
  set shapes [dict create]
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      dict set shapes [list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]] 1
    }
  }
  set vias {}
  foreach swire [[$bterm getNet] getSWires] {
    foreach sbox [$swire getWires] {
      if {[$sbox isVia]} {
        lappend vias $sbox
      } elseif {[[$sbox getTechLayer] getName] in $supply_layers} {
        dict set shapes [list [[$sbox getTechLayer] getName] [$sbox xMin] [$sbox yMin] [$sbox xMax] [$sbox yMax]] 1
      }
    }
  }

  # Add any via pad on M8 or M9 that sticks out of the straps
  set straps [dict keys $shapes]
  set pads 0
  foreach sbox $vias {
    set via [$sbox getBlockVia]
    if {$via eq "NULL"} {
      set via [$sbox getTechVia]
    }
    lassign [$sbox getViaXY] via_x via_y
    foreach box [$via getBoxes] {
      set layer [$box getTechLayer]
      if {$layer eq "NULL" || [$layer getName] ni $supply_layers} {
        continue
      }
      set pad [list [$layer getName] [expr {$via_x + [$box xMin]}] [expr {$via_y + [$box yMin]}] \
        [expr {$via_x + [$box xMax]}] [expr {$via_y + [$box yMax]}]]
      set covered 0
      foreach strap $straps {
        lassign $strap strap_layer x0 y0 x1 y1
        if {$strap_layer eq [lindex $pad 0] && [lindex $pad 1] >= $x0 && [lindex $pad 2] >= $y0 &&
            [lindex $pad 3] <= $x1 && [lindex $pad 4] <= $y1} {
          set covered 1
          break
        }
      }
      if {!$covered} {
        dict set shapes $pad 1
        incr pads
      }
    }
  }

  lappend pin_lines "  PIN $name" "    DIRECTION INOUT ;" "    USE [$bterm getSigType] ;" "    PORT"
  foreach layer $supply_layers {
    set rects [lsearch -all -inline -index 0 [dict keys $shapes] $layer]
    if {[llength $rects]} {
      lappend pin_lines "      LAYER $layer ;"
    }
    foreach shape [lsort -integer -index 1 [lsort -integer -index 2 $rects]] {
      lappend pin_lines "        [lef_rect {*}[lrange $shape 1 end]]"
    }
  }
  lappend pin_lines "    END" "  END $name"
  puts "handoff: $name pin of [dict size $shapes] shapes on $supply_layers, $pads via pads beyond the straps"
}

# Find the M7 channels that the floorplan blocked for the SoC's buses
lassign [split $signal_layers -] bottom_layer top_layer
set channel_layer [$tech findLayer $top_layer]
set channels {}
foreach obstruction [$block getObstructions] {
  set box [$obstruction getBBox]
  if {[$box getTechLayer] ne $channel_layer} {
    continue
  }
  if {[$box yMin] > [$die yMin] || [$box yMax] < [$die yMax]} {
    utl::error FLW 61 "a $top_layer blockage does not cross the die"
  }
  lappend channels [list [$box xMin] [$box xMax]]
}
if {[llength $channels] != $m7_channel_count} {
  utl::error FLW 62 "found [llength $channels] $top_layer channels, expected $m7_channel_count"
}

# Obstruct every signal layer over the whole die, the top one but for the channels
set obstruction_lines {}
set top_level [$channel_layer getRoutingLevel]
foreach layer [$tech getLayers] {
  if {[$layer getType] ne "ROUTING" || [$layer getRoutingLevel] < 1 || [$layer getRoutingLevel] > $top_level} {
    continue
  }
  lappend obstruction_lines "    LAYER [$layer getName] ;"
  if {$layer ne $channel_layer} {
    lappend obstruction_lines "      [lef_rect [$die xMin] [$die yMin] [$die xMax] [$die yMax]]"
    continue
  }
  set x0 [$die xMin]
  foreach channel [lsort -integer -index 0 $channels] {
    lassign $channel channel_x0 channel_x1
    if {$channel_x0 > $x0} {
      lappend obstruction_lines "      [lef_rect $x0 [$die yMin] $channel_x0 [$die yMax]]"
    }
    set x0 $channel_x1
  }
  if {$x0 < [$die xMax]} {
    lappend obstruction_lines "      [lef_rect $x0 [$die yMin] [$die xMax] [$die yMax]]"
  }
}
set free 0
foreach channel $channels {
  set free [expr {$free + [lindex $channel 1] - [lindex $channel 0]}]
}
puts [format "handoff: %s obstructed but for %d channels, %.3f um of %.3f um free" $top_layer \
  [llength $channels] [expr {double($free) / $dbu}] [expr {double([$die dx]) / $dbu}]]

# Write the abstract. write_abstract_lef either lists every shape or covers whole layers, the
# channels included, so the abstract is written here from the database.
set design [$block getName]
set lef [open $handoff_dir/$design.lef w]
puts $lef "VERSION 5.8 ;"
puts $lef "BUSBITCHARS \"\[\]\" ;"
puts $lef "DIVIDERCHAR \"/\" ;"
puts $lef "UNITS"
puts $lef "  DATABASE MICRONS $dbu ;"
puts $lef "END UNITS"
puts $lef ""
puts $lef "MACRO $design"
puts $lef "  CLASS BLOCK ;"
puts $lef "  FOREIGN $design 0 0 ;"
puts $lef "  ORIGIN 0 0 ;"
puts $lef "  SIZE [microns [$die xMax]] BY [microns [$die yMax]] ;"
puts $lef [join $pin_lines \n]
puts $lef "  OBS"
puts $lef [join $obstruction_lines \n]
puts $lef "  END"
puts $lef "END $design"
puts $lef ""
puts $lef "END LIBRARY"
close $lef
puts "handoff: wrote $handoff_dir/$design.lef, $signal_count signal pins"

# Write the netlist without fill, tap and decap cells, and the full one with supplies for LVS
set physical_only [physical_masters]
write_verilog -remove_cells $physical_only $handoff_dir/$design.v
write_verilog -include_pwr_gnd $handoff_dir/${design}_physical.v
set physical_count 0
foreach inst [$block getInsts] {
  incr physical_count [physical_only [$inst getMaster]]
}
puts "handoff: wrote $design.v and ${design}_physical.v, with $physical_count fill, tap and decap cells"

# Compare with the netlist that the flow wrote beside the database
if {[file exists $source_dir/final.v]} {
  if {[catch {exec cmp -s $handoff_dir/$design.v $source_dir/final.v}]} {
    utl::warn FLW 63 "$design.v differs from $source_dir/final.v"
    puts "handoff: $design.v differs from $source_dir/final.v"
  } else {
    puts "handoff: $design.v matches $source_dir/final.v"
  }
}
