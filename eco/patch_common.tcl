# Procedures shared by the functional patch stages

# Database names escape the brackets of flattened names
proc db_name {name} {
  return [string map [list \[ \\\[ \] \\\]] $name]
}

proc plain_name {name} {
  return [string map {\\ {}} $name]
}

# A net's pins with each cell's place; a change means that the net must be routed again
proc net_signature {net} {
  set items {}
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    lappend items "[$inst getName]/[[$iterm getMTerm] getName]/[$inst getLocation]/[$inst getOrient]"
  }
  foreach bterm [$net getBTerms] {
    lappend items "port/[$bterm getName]"
  }
  return [lsort $items]
}

# Cells within a window of any of the given places, found through bins of the window's size
proc cells_near {cells places window_x window_y} {
  set bins [dict create]
  foreach place $places {
    lassign $place x y
    dict lappend bins [expr {$x / $window_x}],[expr {$y / $window_y}] $place
  }
  set found {}
  foreach inst $cells {
    set box [$inst getBBox]
    set cx [expr {([$box xMin] + [$box xMax]) / 2}]
    set cy [expr {([$box yMin] + [$box yMax]) / 2}]
    set hit 0
    foreach i {-1 0 1} {
      foreach j {-1 0 1} {
        set key [expr {$cx / $window_x + $i}],[expr {$cy / $window_y + $j}]
        if {$hit || ![dict exists $bins $key]} {
          continue
        }
        foreach place [dict get $bins $key] {
          lassign $place x y
          if {[$box xMax] > $x - $window_x && [$box xMin] < $x + $window_x &&
              [$box yMax] > $y - $window_y && [$box yMin] < $y + $window_y} {
            set hit 1
            break
          }
        }
      }
    }
    if {$hit} {
      lappend found $inst
    }
  }
  return $found
}

# Legalise the given cells with every other cell locked where it stands
proc place_new_cells {new_insts} {
  global cell_padding
  set block [ord::get_db_block]
  set keep [dict create]
  foreach inst $new_insts {
    dict set keep $inst 1
  }
  set locked {}
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED" && ![dict exists $keep $inst]} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  set_placement_padding -global -left $cell_padding -right $cell_padding
  set failed [catch {detailed_placement} message]
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  if {$failed} {
    error $message
  }
  check_placement -verbose
}

# Read what the patch stage recorded of the start database: its cells and its nets' pins
proc read_start_database {dir} {
  global start_cells start_nets
  set start_cells [dict create]
  set file [open $dir/start_cells.txt]
  while {[gets $file line] >= 0} {
    dict set start_cells [lindex $line 0] [lrange $line 1 end]
  }
  close $file
  set start_nets [dict create]
  set file [open $dir/start_nets.sig]
  while {[gets $file line] >= 0} {
    dict set start_nets [lindex $line 0] [lindex $line 1]
  }
  close $file
}

# Take the current database as the reference of is_new_cell and changed_nets, so that a later
# repair routes only what changed since this point; read_start_database gives the start back
proc take_current_as_reference {} {
  global start_cells start_nets
  set block [ord::get_db_block]
  set start_cells [dict create]
  foreach inst [$block getInsts] {
    dict set start_cells [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
  }
  set start_nets [dict create]
  foreach net [$block getNets] {
    if {[$net getSigType] ni {POWER GROUND}} {
      dict set start_nets [$net getName] [net_signature $net]
    }
  }
}

proc is_new_cell {inst} {
  global start_cells
  return [expr {![dict exists $start_cells [$inst getName]]}]
}

# Signal nets whose pins differ from the start database, new nets among them
proc changed_nets {} {
  global start_nets
  set changed {}
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] in {POWER GROUND}} {
      continue
    }
    set name [$net getName]
    if {![dict exists $start_nets $name] || [dict get $start_nets $name] ne [net_signature $net]} {
      lappend changed $net
    }
  }
  return $changed
}

# Give the buffers that a repair added the patch's prefix, so that the frozen list names them, and
# return them
proc name_new_buffers {prefix} {
  set named {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[is_new_cell $inst] && ![string match eco1_* [$inst getName]] && [is_buffer $inst]} {
      $inst rename $prefix[llength $named]
      lappend named $inst
    }
  }
  puts "patch: [llength $named] repair buffers named $prefix*"
  return $named
}

# Give the start database's cells back their footprint where a repair resized them, so that no
# cell of the start database moves; a change of flavor keeps the footprint and stays
proc restore_old_footprints {} {
  global start_cells
  set db [ord::get_db]
  set restored 0
  foreach inst [[ord::get_db_block] getInsts] {
    set name [$inst getName]
    if {![dict exists $start_cells $name] || [physical_only [$inst getMaster]]} {
      continue
    }
    set start_master [lindex [dict get $start_cells $name] 0]
    set master [[$inst getMaster] getName]
    if {[regsub {_(R|L|SL)$} $start_master {}] ne [regsub {_(R|L|SL)$} $master {}]} {
      $inst swapMaster [$db findMaster $start_master]
      incr restored
    }
  }
  puts "patch: $restored cells of the start database given back their size"
}

# Every new cell, the patch's own and the repairs'
proc new_cells {} {
  return [lmap inst [[ord::get_db_block] getInsts] {
    expr {[is_new_cell $inst] && ![physical_only [$inst getMaster]] ? $inst : [continue]}
  }]
}

# Legalise the given cells with every other cell locked. Fill and decap cells within a window of
# the cells' places are removed first, and the window grows until the freed rows hold twice the
# cells' area and legalisation succeeds.
proc make_room_and_place {insts} {
  global fill_cells
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set area 0.0
  foreach inst $insts {
    set master [$inst getMaster]
    set area [expr {$area + double([$master getWidth]) * [$master getHeight]}]
  }
  set places [lmap inst $insts {$inst getLocation}]
  set freed 0.0
  set removed 0
  foreach window {1 3 6 10 15 25} {
    set fill [lmap inst [$block getInsts] {expr {[[$inst getMaster] getName] in $fill_cells ? $inst : [continue]}}]
    foreach inst [cells_near $fill $places [expr {round($window * $dbu)}] [expr {round($window * $dbu)}]] {
      set master [$inst getMaster]
      set freed [expr {$freed + double([$master getWidth]) * [$master getHeight]}]
      odb::dbInst_destroy $inst
      incr removed
    }
    if {$freed < 2.0 * $area} {
      continue
    }
    if {![catch {place_new_cells $insts} message]} {
      puts [format "patch: %d cells legalised, %d fill and decap cells removed within %d um of them" \
        [llength $insts] $removed $window]
      return
    }
    puts "patch: legalisation failed with fill removed within $window um ($message)"
  }
  utl::error FLW 74 "no room for [llength $insts] new cells"
}

# Fill the empty sites and route the nets whose pins changed. The rows are filled before routing,
# as in the flow, but with filler cells alone: a decap cell's M1 shapes in a new place can take
# the access points of a neighbour's pin whose wires stay (DRT-1231). Global route runs on the
# whole block, so that the changed nets see the others' demand; then only the changed nets keep
# their guides, and lose their old wires. Detailed route keeps the wires of every net that has no
# guide. The incremental global route (-start_incremental) routed none of the changed nets, since
# it only sees changes made after it starts.
# Signal and clock nets with a wire shape on M1 or M2, or a via from M1 to M3, over one of the
# given cells
proc nets_over_cells {insts} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set bin [expr {2 * $dbu}]
  set boxes [dict create]
  foreach inst $insts {
    set box [$inst getBBox]
    set rect [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    for {set i [expr {[$box xMin] / $bin}]} {$i <= [$box xMax] / $bin} {incr i} {
      for {set j [expr {[$box yMin] / $bin}]} {$j <= [$box yMax] / $bin} {incr j} {
        dict lappend boxes $i,$j $rect
      }
    }
  }
  set tech [ord::get_db_tech]
  set low_layers [lmap name {M1 M2} {$tech findLayer $name}]
  set found {}
  set path [odb::dbWirePath]
  set path_shape [odb::dbWirePathShape]
  foreach net [$block getNets] {
    set wire [$net getWire]
    if {$wire eq "NULL" || [$net getSigType] in {POWER GROUND}} {
      continue
    }
    set hit 0
    set paths [odb::dbWirePathItr]
    $paths begin $wire
    while {!$hit && [$paths getNextPath $path]} {
      while {!$hit && [$paths getNextShape $path_shape]} {
        set shape [odb::dbWirePathShape_shape_get $path_shape]
        if {[$shape isVia]} {
          set via [$shape getTechVia]
          if {$via eq "NULL"} {
            set via [$shape getVia]
          }
          if {[[$via getBottomLayer] getName] ni {M1 M2}} {
            continue
          }
        } elseif {[$shape getTechLayer] ni $low_layers} {
          continue
        }
        set x0 [$shape xMin]
        set y0 [$shape yMin]
        set x1 [$shape xMax]
        set y1 [$shape yMax]
        for {set i [expr {$x0 / $bin}]} {!$hit && $i <= $x1 / $bin} {incr i} {
          for {set j [expr {$y0 / $bin}]} {!$hit && $j <= $y1 / $bin} {incr j} {
            if {![dict exists $boxes $i,$j]} {
              continue
            }
            foreach rect [dict get $boxes $i,$j] {
              lassign $rect a b c d
              if {$x0 < $c && $x1 > $a && $y0 < $d && $y1 > $b} {
                set hit 1
                break
              }
            }
          }
        }
      }
    }
    if {$hit} {
      lappend found $net
    }
  }
  return $found
}

# How the patch is routed. Release 1.0's closure ECO (flow/eco.tcl) placed its fill and decap cells
# after its detailed route, so the router never saw them beside the wires that the start database
# keeps. R22 left them in place and kept about 700 faults between kept wires (clock nets among
# them) and the decaps' VDD and VSS shapes through every iteration. Mode incremental therefore
# takes every fill and decap cell out, routes only the changed nets and their neighbours, and
# fills the rows again after the route, as release 1.0 did. Mode full destroys every signal and
# clock wire and routes the block again (R23's first route): it converged, but the rerouted clock
# nets moved flop arrivals by up to 27 ps and setup fell to -75.8 ps.
set eco_route_mode incremental

proc route_changed_nets {stem} {
  global build_dir eco_route_mode fill_cells
  if {$eco_route_mode eq "full"} {
    route_whole_block $stem
    return
  }
  set block [ord::get_db_block]
  set fill 0
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] in $fill_cells} {
      odb::dbInst_destroy $inst
      incr fill
    }
  }
  puts "patch: $fill fill and decap cells taken out for the route"
  check_placement -verbose

  # A new cell beside an old one can take the access points of the old cell's pins, and the kept
  # M1 and M2 wires of nearby pins leave it none of its own: R22 routed the nets of the cells that
  # abut a new cell and kept 152 M1 and 538 M2 spacing faults through four iterations. So the
  # signal nets of every cell within 2 um of a new cell, in its row and the rows next to it, are
  # routed again too. Clock nets keep their wires.
  set dbu [$block getDbUnitsPerMicron]
  set old_cells {}
  set places {}
  foreach inst [$block getInsts] {
    if {[physical_only [$inst getMaster]] || [[$inst getMaster] isBlock]} {
      continue
    }
    if {[is_new_cell $inst]} {
      set box [$inst getBBox]
      lappend places [list [$box xMin] [$box yMin]] [list [$box xMax] [$box yMin]]
    } else {
      lappend old_cells $inst
    }
  }
  set dirty [changed_nets]
  set marked [dict create]
  foreach net $dirty {
    dict set marked $net 1
  }
  set neighbour_nets 0
  foreach inst [cells_near $old_cells $places [expr {round(2.0 * $dbu)}] [expr {round(0.3 * $dbu)}]] {
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK} || [dict exists $marked $net]} {
        continue
      }
      dict set marked $net 1
      lappend dirty $net
      incr neighbour_nets
    }
  }
  puts "patch: $neighbour_nets nets of cells beside new cells routed again with the changed ones"

  # The new flops carry M2 shapes of their own, and a kept wire that crosses a new cell's place
  # on M1 or M2 shorts with it where neither may move (R23: 21 of the last 41 faults, on clock
  # leaf nets among others). Every net with such a wire is routed again, clock nets included.
  set crossing_nets 0
  foreach net [nets_over_cells [new_cells]] {
    if {![dict exists $marked $net]} {
      dict set marked $net 1
      lappend dirty $net
      incr crossing_nets
    }
  }
  puts "patch: $crossing_nets nets whose wires cross a new cell on M1 or M2 routed again"

  # The scan_en tree reaches every region, and a pin of it with no access point left stopped the
  # detailed route (DRT-1231) in each trial, one net at a time, with the fill taken out too (R23),
  # so the whole tree is routed again
  set pending [list [[$block findBTerm scan_en] getNet]]
  set tree_nets 0
  while {[llength $pending]} {
    set pending [lassign $pending net]
    if {![dict exists $marked $net]} {
      dict set marked $net 1
      lappend dirty $net
      incr tree_nets
    }
    foreach iterm [loads_of $net] {
      if {[is_buffer [$iterm getInst]]} {
        lappend pending [[lindex [signal_pins [$iterm getInst] OUTPUT] 0] getNet]
      }
    }
  }
  puts "patch: $tree_nets more nets of the scan_en tree routed again"

  # Detailed route stops with DRT-1231 where a pin of a net whose wires stay has no access point
  # left. Those nets lose their wires too, and the route starts again, at most six times.
  route_setup
  set drc_report $build_dir/reports/${stem}_drc.rpt
  for {set attempt 1} {$attempt <= 6} {incr attempt} {
    # The nets to route lose their wires before the global route: R23's repair stage ran it first
    # and it gave 981 of them no guide, so the detailed route left them without wires
    set destroyed 0
    foreach net $dirty {
      if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
        incr destroyed
      }
    }
    global_route -congestion_iterations 50 -congestion_report_file $build_dir/reports/${stem}_congestion.rpt
    foreach net [$block getNets] {
      if {![dict exists $marked $net] && [$net getWire] ne "NULL"} {
        $net clearGuides
      }
    }
    set unguided {}
    foreach net $dirty {
      if {[llength [$net getGuides]] == 0 && [llength [$net getITerms]] + [llength [$net getBTerms]] >= 2} {
        lappend unguided [$net getName]
      }
    }
    if {[llength $unguided]} {
      utl::error FLW 76 "[llength $unguided] nets to route have no global route: [lrange $unguided 0 9]"
    }
    # A kept clock net keeps its non-default rule (double spacing) in the router's checks, which
    # then reads its released wires as too close to the rails and to the clock gates' other pins:
    # in R22 and R23 about 500 such faults stayed through every iteration, since neither side
    # may move. The rule is taken off the nets whose wires stay, for the route only, and put
    # back after it; the nets that are routed again keep theirs.
    set ndr_nets {}
    foreach net [$block getNets] {
      if {![dict exists $marked $net] && [$net getNonDefaultRule] ne "NULL"} {
        lappend ndr_nets [list $net [$net getNonDefaultRule]]
        $net setNonDefaultRule NULL
      }
    }
    puts "patch: route attempt $attempt, [llength $dirty] nets routed again, $destroyed of them had wires; every other net keeps its wires, [llength $ndr_nets] of them without their non-default rule during the route"
    utl::teeStringBegin
    set failed [catch {detailed_route -output_drc $drc_report -drc_report_iter_step 1 -droute_end_iter 64 \
      -verbose 1} message]
    set text [utl::teeStringEnd]
    puts $text
    foreach item $ndr_nets {
      [lindex $item 0] setNonDefaultRule [lindex $item 1]
    }
    if {!$failed} {
      break
    }
    set blocked [regexp -all -inline {Pin (\S+) does not have access point} $text]
    if {![llength $blocked] || $attempt == 6} {
      utl::error FLW 73 "detailed route failed: $message"
    }
    foreach {line pin_name} $blocked {
      set iterm [$block findITerm $pin_name]
      if {$iterm eq "NULL" || [$iterm getNet] eq "NULL" || [dict exists $marked [$iterm getNet]]} {
        continue
      }
      dict set marked [$iterm getNet] 1
      lappend dirty [$iterm getNet]
      puts "patch: $pin_name has no access point; its net [[$iterm getNet] getName] is routed again"
    }
  }
  filler_placement $fill_cells
  check_placement -verbose
  set violations 0
  if {[file exists $drc_report]} {
    set file [open $drc_report]
    set violations [regexp -all -line {^\s*violation type:} [read $file]]
    close $file
  }
  puts "patch: $violations routing violations"
}

# Fill every empty site as the flow does (decap cells too: every pin gets new access points), then
# destroy every signal and clock wire and route the block again
proc route_whole_block {stem} {
  global build_dir fill_cells
  set block [ord::get_db_block]
  filler_placement $fill_cells
  check_placement -verbose
  route_setup
  set destroyed 0
  foreach net [$block getNets] {
    if {[$net getSigType] ni {POWER GROUND} && [$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
      incr destroyed
    }
  }
  puts "patch: $destroyed nets lose their wires; the block is routed again"
  global_route -congestion_iterations 50 -congestion_report_file $build_dir/reports/${stem}_congestion.rpt
  set drc_report $build_dir/reports/${stem}_drc.rpt
  detailed_route -output_drc $drc_report -drc_report_iter_step 4 -droute_end_iter 64 -verbose 1
  set violations 0
  if {[file exists $drc_report]} {
    set file [open $drc_report]
    set violations [regexp -all -line {^\s*violation type:} [read $file]]
    close $file
  }
  puts "patch: $violations routing violations"
}

# Extract a routed database in a session of its own (flow/extract.tcl) and read its parasitics at
# both corners
proc extract_and_read {database stem} {
  global build_dir
  set ::env(EXTRACT_DB) $database
  set ::env(EXTRACT_SPEF) $build_dir/$stem.spef
  file mkdir $build_dir/logs
  exec openroad -no_init -no_splash -exit flow/extract.tcl > $build_dir/logs/$stem.extract.log 2>@1
  foreach corner {slow fast} {
    read_spef -corner $corner $build_dir/$stem.spef
  }
}

# Leakage of the logic cells at a corner in uW (fill, taps and decaps left out), and the flavor mix
proc logic_leakage_uw {corner} {
  set scene [sta::find_scene $corner]
  set total 0.0
  foreach inst [sta::network_leaf_instances] {
    set master [[sta::sta_to_db_inst $inst] getMaster]
    if {[$master isBlock] || [physical_only $master]} {
      continue
    }
    set total [expr {$total + [lindex [sta::instance_power $inst $scene] 2]}]
  }
  return [expr {$total * 1e6}]
}

proc flavor_mix {} {
  set counts [dict create R 0 L 0 SL 0]
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {![$master isBlock] && ![physical_only $master] && [regexp {_ASAP7_75t_(R|L|SL)$} [$master getName] -> flavor]} {
      dict incr counts $flavor
    }
  }
  set total [expr {[dict get $counts R] + [dict get $counts L] + [dict get $counts SL]}]
  return [format "%d cells, SLVT %.1f%%, LVT %.1f%%, RVT %.1f%%" $total [expr {100.0 * [dict get $counts SL] / $total}] \
    [expr {100.0 * [dict get $counts L] / $total}] [expr {100.0 * [dict get $counts R] / $total}]]
}

# Count the cells added, removed, resized and moved since the start database, logic and fill apart
proc report_cell_changes {file_name} {
  global start_cells fill_cells
  set block [ord::get_db_block]
  set counts [dict create]
  set present [dict create]
  foreach inst [$block getInsts] {
    set name [$inst getName]
    set master [[$inst getMaster] getName]
    set kind [expr {$master in $fill_cells ? "fill" : "logic"}]
    dict set present $name 1
    if {![dict exists $start_cells $name]} {
      dict incr counts "$kind added"
      continue
    }
    lassign [dict get $start_cells $name] start_master x y orient
    if {[regsub {_(R|L|SL)$} $start_master {}] ne [regsub {_(R|L|SL)$} $master {}]} {
      dict incr counts "$kind resized"
    } elseif {$start_master ne $master} {
      dict incr counts "$kind flavor changed"
    }
    if {[list {*}[$inst getLocation] [$inst getOrient]] ne [list $x $y $orient]} {
      dict incr counts "$kind moved"
    }
  }
  dict for {name record} $start_cells {
    if {![dict exists $present $name]} {
      set kind [expr {[lindex $record 0] in $fill_cells ? "fill" : "logic"}]
      dict incr counts "$kind removed"
    }
  }
  set file [open $file_name w]
  foreach kind {logic fill} {
    foreach change {added removed resized "flavor changed" moved} {
      set count [expr {[dict exists $counts "$kind $change"] ? [dict get $counts "$kind $change"] : 0}]
      puts $file [format "%-6s %-15s %d" $kind $change $count]
      puts [format "patch: %s cells %s: %d" $kind $change $count]
    }
  }
  close $file
}

# Signal and clock nets of two or more pins that have no wires
proc nets_without_wires {} {
  set found {}
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] ni {POWER GROUND} && [$net getWire] eq "NULL" &&
        [llength [$net getITerms]] + [llength [$net getBTerms]] >= 2} {
      lappend found $net
    }
  }
  return $found
}

# Stop if any net of two or more pins has no wires
proc require_wires {stage} {
  set unrouted [lmap net [nets_without_wires] {$net getName}]
  if {[llength $unrouted]} {
    utl::error FLW 75 "[llength $unrouted] nets have no wires: [lrange $unrouted 0 9]"
  }
  puts "$stage: every net of two or more pins has wires"
}
