# Floorplan and scan target check

source flow/settings.tcl
set database $::env(CHECK_DB)
read_db $database
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set die [$block getDieArea]
set misses 0
puts "check_floorplan: $database"

# Print one check's verdict and count the misses
proc verdict {passed name detail} {
  global misses
  if {$passed} {
    puts [format "  PASS  %-22s %s" $name $detail]
  } else {
    puts [format "  FAIL  %-22s %s" $name $detail]
    incr misses
  }
}

proc microns {value} {
  return [expr {double($value) / [[ord::get_db_block] getDbUnitsPerMicron]}]
}

# Utilization: cells, taps and macros over the core
set cell_area 0.0
set macro_area 0.0
set macros {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
    lappend macros $inst
  } elseif {[$master getType] ni {CORE_SPACER CORE_ANTENNACELL}} {
    set cell_area [expr {$cell_area + $area}]
  }
}
set core_area [expr {[microns [$core dx]] * [microns [$core dy]]}]
set utilization [expr {100 * ($cell_area + $macro_area) / $core_area}]
lassign $utilization_range low high
verdict [expr {$utilization >= $low && $utilization <= $high}] utilization \
  [format "%.1f%% (planned %.0f%% at the floorplan, %.0f to %.0f%% placed)" $utilization [expr {100 * $core_utilization}] $low $high]
set aspect [expr {double([$core dx]) / [$core dy]}]
verdict [expr {abs($aspect - $core_aspect) < 0.02}] aspect \
  [format "core %.2f x %.2f um, %.3f to 1" [microns [$core dx]] [microns [$core dy]] $aspect]

# Keep-outs: each macro has its halo, and no row or cell enters it
set halo [expr {round($macro_halo * $dbu)}]
foreach inst $macros {
  set box [$inst getBBox]
  set name [$inst getName]
  set halo_box [$inst getHalo]
  set has_halo [expr {$halo_box ne "NULL" && [$halo_box xMin] >= $halo && [$halo_box yMin] >= $halo &&
    [$halo_box xMax] >= $halo && [$halo_box yMax] >= $halo}]
  set x0 [expr {[$box xMin] - $halo}]
  set y0 [expr {[$box yMin] - $halo}]
  set x1 [expr {[$box xMax] + $halo}]
  set y1 [expr {[$box yMax] + $halo}]
  set intruders 0
  foreach row [$block getRows] {
    set row_box [$row getBBox]
    if {[$row_box xMin] < $x1 && [$row_box xMax] > $x0 && [$row_box yMin] < $y1 && [$row_box yMax] > $y0} {
      incr intruders
    }
  }
  verdict [expr {$has_halo && $intruders == 0}] keep-out \
    [format "%s: halo %.2f um, %d rows inside" $name $macro_halo $intruders]
}

# Macro pins: every pin, supplies included, on M4 at the left edge of the master, and M1 to M4 blocked.
# Some masters leave a 0.1 um strip of M4 open at the edges for pin access.
foreach master_name $macro_masters {
  set master [[ord::get_db] findMaster $master_name]
  set off_edge 0
  set off_layer 0
  foreach mterm [$master getMTerms] {
    foreach mpin [$mterm getMPins] {
      foreach pin_box [$mpin getGeometry] {
        if {[[$pin_box getTechLayer] getName] ne "M4"} {
          incr off_layer
        }
        if {[$pin_box xMin] > [expr {round(0.1 * $dbu)}]} {
          incr off_edge
        }
      }
    }
  }
  set blocked {}
  foreach obstruction [$master getObstructions] {
    set strip [expr {round(0.1 * $dbu)}]
    if {[$obstruction xMin] <= $strip && [$obstruction yMin] == 0 &&
        [$obstruction xMax] >= [$master getWidth] - $strip && [$obstruction yMax] == [$master getHeight]} {
      lappend blocked [[$obstruction getTechLayer] getName]
    }
  }
  set blocked [lsort -unique $blocked]
  verdict [expr {$off_layer == 0 && $off_edge == 0 && $blocked eq {M1 M2 M3 M4}}] macro-pins \
    "$master_name: $off_layer pin shapes off M4, $off_edge away from the left edge, blocked over the whole macro: $blocked"
}

# Macro orientation: which side of each macro its pins face, from a placed pin
proc pin_side {inst} {
  set box [$inst getBBox]
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] ne "SIGNAL"} {
      continue
    }
    set pin_box [$iterm getBBox]
    return [expr {([$pin_box xMin] + [$pin_box xMax]) / 2 < ([$box xMin] + [$box xMax]) / 2 ? "west" : "east"}]
  }
}
proc by_x {a b} {
  return [expr {[[$a getBBox] xMin] - [[$b getBBox] xMin]}]
}
set tags {}
set banks {}
set rows {}
foreach inst $macros {
  switch [[$inst getMaster] getName] {
    fakeram7_256x32 { lappend tags $inst }
    fakeram_256x64 { lappend banks $inst }
    fakeregfile_128x64 { lappend rows $inst }
  }
}
set banks [lsort -command by_x $banks]
set rows [lsort -command by_x $rows]

# Tag macro on the west edge, pins east towards the scheduler
set tag [lindex $tags 0]
set tag_box [$tag getBBox]
verdict [expr {[$tag_box xMin] == [$core xMin] && [pin_side $tag] eq "east"}] tag-macro \
  "[$tag getName]: [$tag getOrient], pins [pin_side $tag], at the west core edge: [expr {[$tag_box xMin] == [$core xMin]}]"

# Feature banks: two stacks of two, pins facing the channel between them
set west_stack [lrange $banks 0 1]
set east_stack [lrange $banks 2 3]
set channel [microns [expr {[[[lindex $east_stack 0] getBBox] xMin] - [[[lindex $west_stack 0] getBBox] xMax]}]]
set stacked [expr {[[[lindex $west_stack 0] getBBox] xMin] == [[[lindex $west_stack 1] getBBox] xMin] &&
  [[[lindex $east_stack 0] getBBox] xMin] == [[[lindex $east_stack 1] getBBox] xMin]}]
set turned {}
foreach inst $west_stack {
  if {[pin_side $inst] ne "east"} { lappend turned "[$inst getName] ([$inst getOrient])" }
}
foreach inst $east_stack {
  if {[pin_side $inst] ne "west"} { lappend turned "[$inst getName] ([$inst getOrient])" }
}
verdict [expr {$stacked && [llength $turned] == 0 && abs($channel - $feature_channel) < 0.1}] feature-banks \
  [format "stacked %d, channel %.2f um, pins away from the channel: %s" $stacked $channel \
    [expr {[llength $turned] ? [join $turned {, }] : "none"}]]

# Output macros: two columns at the east edge, pins west, with a channel between them
set west_column [lrange $rows 0 1]
set east_column [lrange $rows 2 3]
set channel [microns [expr {[[[lindex $east_column 0] getBBox] xMin] - [[[lindex $west_column 0] getBBox] xMax]}]]
set flush [expr {[[[lindex $east_column 0] getBBox] xMax] == [$core xMax]}]
set turned {}
foreach inst $rows {
  if {[pin_side $inst] ne "west"} { lappend turned "[$inst getName] ([$inst getOrient])" }
}
verdict [expr {$flush && [llength $turned] == 0 && abs($channel - $output_channel) < 0.1}] output-macros \
  [format "at the east core edge %d, channel %.2f um, pins not west: %s" $flush $channel \
    [expr {[llength $turned] ? [join $turned {, }] : "none"}]]

# Pin sides and layers by interface
proc pin_edge {box} {
  set die [[ord::get_db_block] getDieArea]
  if {[$box yMax] == [$die yMax]} { return north }
  if {[$box yMin] == [$die yMin]} { return south }
  if {[$box xMin] == [$die xMin]} { return west }
  if {[$box xMax] == [$die xMax]} { return east }
  return inside
}
set interfaces {
  north {m_axi_* clk rst_n}
  west {pair_* ring_in_* ring_clk ring_rst_n scan_in* scan_en scan_mode}
  east {ring_out_* scan_out*}
}
foreach {edge patterns} $interfaces {
  set count 0
  set wrong {}
  foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    set match 0
    foreach pattern $patterns {
      if {[string match $pattern $name]} { set match 1 }
    }
    if {!$match} {
      continue
    }
    incr count
    set layers [expr {$edge eq "north" ? $north_pin_layers : $side_pin_layers}]
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        if {[pin_edge $box] ne $edge || [[$box getTechLayer] getName] ni $layers} {
          lappend wrong $name
        }
      }
    }
    if {[llength [$bterm getBPins]] == 0} {
      lappend wrong $name
    }
  }
  verdict [expr {[llength $wrong] == 0}] pins-$edge \
    "$count pins on [expr {$edge eq "north" ? $north_pin_layers : $side_pin_layers}], [llength $wrong] elsewhere [lrange $wrong 0 4]"
}

# Supply pins on M9 only
foreach net {VDD VSS} {
  set layers {}
  foreach bpin [[$block findBTerm $net] getBPins] {
    foreach box [$bpin getBoxes] {
      lappend layers [[$box getTechLayer] getName]
    }
  }
  set layers [lsort -unique $layers]
  verdict [expr {$layers eq "M9"}] supply-pins "$net on $layers"
}

# Routing layers: signals on M1 to M7, with the M7 channels blocked for every net
verdict [expr {$signal_layers eq "M1-M7"}] signal-layers "flow routes signals on $signal_layers"
set channels {}
set channel_width 0
foreach obstruction [$block getObstructions] {
  set box [$obstruction getBBox]
  if {[[$box getTechLayer] getName] eq "M7" && [$box yMin] <= [$die yMin] && [$box yMax] >= [$die yMax]} {
    lappend channels [list [$box xMin] [$box xMax]]
    incr channel_width [$box getDX]
  }
}
set reserved [expr {double($channel_width) / [$die dx]}]
verdict [expr {[llength $channels] == $m7_channel_count && $reserved >= $m7_reserved_fraction - 0.005}] m7-channels \
  [format "%d full-height channels, %.1f%% of the M7 width" [llength $channels] [expr {100 * $reserved}]]
set supply_in_channels 0
foreach net {VDD VSS} {
  foreach swire [[$block findNet $net] getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia]} {
        set via [expr {[$box getTechVia] ne "NULL" ? [$box getTechVia] : [$box getBlockVia]}]
        set layers [list [[$via getTopLayer] getName] [[$via getBottomLayer] getName]]
      } else {
        set layers [[$box getTechLayer] getName]
      }
      if {"M7" ni $layers} {
        continue
      }
      foreach channel $channels {
        if {[$box xMax] > [lindex $channel 0] && [$box xMin] < [lindex $channel 1]} {
          incr supply_in_channels
        }
      }
    }
  }
}
verdict [expr {$supply_in_channels == 0}] m7-supply "$supply_in_channels supply shapes or vias inside the channels"

# Scan: every flop but the reset synchronizers' is a scan flop, with SE on scan_en
set scan_flops 0
set plain_flops {}
set reset_flops {}
set scan_en_net [[$block findBTerm scan_en] getNet]
set off_scan_en 0
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  set name [$inst getName]
  if {[string match SDF* $master_name]} {
    incr scan_flops
    set net [[$inst findITerm SE] getNet]
    while {$net ne "NULL" && $net ne $scan_en_net} {
      set driver NULL
      foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { set driver $iterm }
      }
      if {$driver eq "NULL" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} {
        break
      }
      set net [[[$driver getInst] findITerm A] getNet]
    }
    if {$net ne $scan_en_net} {
      incr off_scan_en
    }
  } elseif {[regexp {^(DFF|DHL|DLL|ASYNC)} $master_name]} {
    set in_reset_sync 0
    foreach pattern $reset_sync_patterns {
      if {[string match $pattern $name]} { set in_reset_sync 1 }
    }
    if {$in_reset_sync} {
      lappend reset_flops $name
    } else {
      lappend plain_flops $name
    }
  }
}
verdict [expr {[llength $plain_flops] == 0 && $scan_flops > 0}] scan-flops \
  "$scan_flops scan flops, [llength $plain_flops] plain flops outside the reset synchronizers [lrange $plain_flops 0 4]"
set asynchronous 0
foreach name $reset_flops {
  if {[string match DFFASR* [[[$block findInst $name] getMaster] getName]]} {
    incr asynchronous
  }
}
verdict [expr {$asynchronous >= [llength $reset_sync_patterns]}] reset-sync-flops \
  "[llength $reset_flops] plain flops in the reset synchronizers, $asynchronous with asynchronous reset"
verdict [expr {$off_scan_en == 0}] scan-enable "$off_scan_en scan flops with SE off the scan_en tree"

# Chains: stitched once a scan output is driven by a flop
set stitched 0
foreach bterm [$block getBTerms] {
  if {![string match scan_out* [$bterm getName]] || [$bterm getNet] eq "NULL"} {
    continue
  }
  foreach iterm [[$bterm getNet] getITerms] {
    if {[$iterm isOutputSignal] && ![string match TIE* [[[$iterm getInst] getMaster] getName]]} {
      set stitched 1
    }
  }
}
if {$stitched} {
  verdict 0 chains "scan outputs are driven, but this check does not trace stitched chains yet"
} else {
  puts "  NOTE  chains                 not stitched: every scan output is tied, so chain order is not checked"
}

if {$misses} {
  utl::error FLW 20 "check_floorplan: $misses checks failed"
}
puts "check_floorplan: all checks passed"
