# Functional patch on the routed database

source flow/open.tcl
source flow/report.tcl
source flow/netlist.tcl
source flow/route_setup.tcl
source eco/patch_common.tcl
read_db $::env(ECO_START_DB)
set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
source $build_dir/patch.tcl

# Record each signal net's pins and their places in the start database; the route stage reroutes
# the nets whose record changes
set file [open $build_dir/start_cells.txt w]
foreach inst [$block getInsts] {
  puts $file [list [$inst getName] [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
}
close $file
set file [open $build_dir/start_nets.sig w]
foreach net [$block getNets] {
  if {[$net getSigType] ni {POWER GROUND}} {
    puts $file [list [$net getName] [net_signature $net]]
  }
}
close $file

# Record the start database's leakage and flavor mix
set file [open $build_dir/reports/eco_leakage.txt w]
puts $file [format "start  logic cell leakage at SS %.1f uW; %s" [logic_leakage_uw slow] [flavor_mix]]
close $file

# Index registers by their RTL name and nets by their plain name
set registers [dict create]
foreach inst [$block getInsts] {
  set register [regsub {\$_[A-Z0-9_]+_$} [plain_name [$inst getName]] {}]
  dict set registers $register $inst
}
set nets [dict create]
foreach net [$block getNets] {
  dict set nets [plain_name [$net getName]] $net
}

# The net that a port's logic reads: past the port buffer and any repair buffers after it
proc port_net {name} {
  global block
  set bterm [$block findBTerm $name]
  if {$bterm eq "NULL"} {
    set bterm [$block findBTerm [db_name $name]]
  }
  if {$bterm eq "NULL"} {
    utl::error FLW 61 "no port $name"
  }
  set net [$bterm getNet]
  while {1} {
    set loads [loads_of $net]
    if {[llength $loads] != 1 || ![is_buffer [[lindex $loads 0] getInst]]} {
      return $net
    }
    set net [[lindex [signal_pins [[lindex $loads 0] getInst] OUTPUT] 0] getNet]
  }
}

# Find the database net of each leaf. The clock and scan enable pins of new cells stay open here;
# the scan stage joins them to the nearest leaf of their tree.
set patch_nets [dict create]
set deferred {}
set tie_count 0
foreach leaf $patch_leaves {
  lassign $leaf net kind reference pin
  switch $kind {
    port {
      if {$reference in {clk scan_en}} {
        lappend deferred $net
        continue
      }
      dict set patch_nets $net [port_net $reference]
    }
    cell {
      if {![dict exists $registers $reference]} {
        utl::error FLW 62 "no cell $reference in the database"
      }
      set iterm [[dict get $registers $reference] findITerm $pin]
      if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
        utl::error FLW 63 "$reference/$pin drives no net"
      }
      dict set patch_nets $net [$iterm getNet]
    }
    net {
      if {![dict exists $nets $reference]} {
        utl::error FLW 64 "no net $reference in the database"
      }
      dict set patch_nets $net [dict get $nets $reference]
    }
    tie {
      set tie [odb::dbInst_create $block [$db findMaster $reference] eco_tie$tie_count]
      set tie_net [odb::dbNet_create $block eco_tie${tie_count}_net]
      [lindex [signal_pins $tie OUTPUT] 0] connect $tie_net
      dict set patch_nets $net $tie_net
      incr tie_count
    }
    default {
      utl::error FLW 65 "leaf $net of unknown kind $kind"
    }
  }
}
puts "patch_apply: [llength $patch_leaves] leaves found, [llength $deferred] left for the clock tree and scan"

# Create the new cells. Flops become scan flops, as the flow's floorplan swaps them.
set new_cells [dict create]
foreach cell $patch_cells {
  lassign $cell name master register
  if {[regexp {^DFFHQNx([0-9])_ASAP7_75t_(.*)$} $master -> drive flavor]} {
    set master SDFHx${drive}_ASAP7_75t_$flavor
  }
  set db_master [$db findMaster $master]
  if {$db_master eq "NULL"} {
    utl::error FLW 66 "no master $master"
  }
  dict set new_cells $name [odb::dbInst_create $block $db_master [db_name $name]]
}

# Connect them, with a new net for every net that the patch drives
set connected 0
foreach connection $patch_connections {
  lassign $connection name pin net
  if {$net in $deferred} {
    continue
  }
  if {![dict exists $patch_nets $net]} {
    dict set patch_nets $net [odb::dbNet_create $block $net]
  }
  [[dict get $new_cells $name] findITerm $pin] connect [dict get $patch_nets $net]
  incr connected
}
foreach inst [dict values $new_cells] {
  set qn [$inst findITerm QN]
  if {[string match SDFH* [[$inst getMaster] getName]] && $qn ne "NULL"} {
    [$inst findITerm SI] connect [$qn getNet]
  }
}
puts "patch_apply: [dict size $new_cells] cells created, $connected pins connected"

# Move each changed endpoint onto its new cone
set old_nets {}
foreach reconnect $patch_reconnects {
  lassign $reconnect kind reference pin net
  if {$kind ne "cell"} {
    utl::error FLW 67 "the patch changes port $reference, which this stage does not take"
  }
  set iterm [[dict get $registers $reference] findITerm $pin]
  set old_net [$iterm getNet]
  $iterm disconnect
  $iterm connect [dict get $patch_nets $net]
  lappend old_nets $old_net
}
puts "patch_apply: [llength $patch_reconnects] endpoints moved to their new cones"

# Remove registers that the patch removes
set removed {}
foreach register $patch_removed {
  set inst [dict get $registers $register]
  foreach iterm [signal_pins $inst INPUT] {
    lappend old_nets [$iterm getNet]
  }
  lappend removed [$inst getName]
  odb::dbInst_destroy $inst
}

# Sweep the cells that now drive nothing, back through their cones
set pending $old_nets
set destroyed [dict create]
while {[llength $pending]} {
  set pending [lassign $pending net]
  if {$net eq "NULL" || [dict exists $destroyed $net] || [llength [loads_of $net]] || [llength [$net getBTerms]]} {
    continue
  }
  set driver [driver_of $net]
  if {$driver ne ""} {
    set inst [$driver getInst]
    set master [$inst getMaster]
    if {[$master isSequential] || [$master isBlock]} {
      continue
    }
    set live 0
    foreach output [signal_pins $inst OUTPUT] {
      set other [$output getNet]
      if {$other ne "NULL" && $other ne $net && ([llength [loads_of $other]] || [llength [$other getBTerms]])} {
        set live 1
      }
    }
    if {$live} {
      continue
    }
    foreach input [signal_pins $inst INPUT] {
      lappend pending [$input getNet]
    }
    lappend removed [$inst getName]
    odb::dbInst_destroy $inst
  }
  if {[llength [$net getITerms]] == 0} {
    dict set destroyed $net 1
    odb::dbNet_destroy $net
  }
}
puts "patch_apply: [llength $removed] cells removed"
set file [open $build_dir/removed_cells.txt w]
puts $file [join [lsort $removed] \n]
close $file

# Place each new cell at the mean of what it connects to, over a few passes, since new cells
# connect to each other. Nets with many pins (resets, selects) would only pull to the middle.
set new_insts [dict values $new_cells]
for {set pass 0} {$pass < 20} {incr pass} {
  foreach inst $new_insts {
    set xs {}
    set ys {}
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] in {POWER GROUND} || [llength [$net getITerms]] > 16} {
        continue
      }
      foreach other [$net getITerms] {
        set other_inst [$other getInst]
        if {$other_inst eq $inst || [$other_inst getPlacementStatus] eq "NONE"} {
          continue
        }
        lassign [centre [$other_inst getBBox]] x y
        lappend xs $x
        lappend ys $y
      }
      foreach bterm [$net getBTerms] {
        lassign [centre [$bterm getBBox]] x y
        lappend xs $x
        lappend ys $y
      }
    }
    if {[llength $xs]} {
      set x [expr {round([tcl::mathop::+ {*}$xs] / double([llength $xs]))}]
      set y [expr {round([tcl::mathop::+ {*}$ys] / double([llength $ys]))}]
      $inst setLocation $x $y
      $inst setPlacementStatus PLACED
    }
  }
}
set unplaced {}
set targets [dict create]
foreach inst $new_insts {
  if {[$inst getPlacementStatus] eq "NONE"} {
    lappend unplaced [$inst getName]
  }
  dict set targets $inst [$inst getLocation]
}
if {[llength $unplaced]} {
  utl::error FLW 68 "[llength $unplaced] new cells connect to nothing placed: [lrange $unplaced 0 4]"
}

# Free the rows around the new cells and legalise them with every other cell locked. The route
# stage fills the rows again.
make_room_and_place $new_insts

# List the new cells with their places and how far legalisation moved them from their targets
set file [open $build_dir/new_cells.txt w]
set largest 0.0
set total 0.0
foreach inst $new_insts {
  lassign [$inst getLocation] x y
  lassign [dict get $targets $inst] target_x target_y
  set moved [expr {(abs($x - $target_x) + abs($y - $target_y)) / double($dbu)}]
  set largest [expr {max($largest, $moved)}]
  set total [expr {$total + $moved}]
  puts $file [format "%-60s %-24s %8.3f %8.3f %6.2f" [plain_name [$inst getName]] [[$inst getMaster] getName] \
    [expr {double($x) / $dbu}] [expr {double($y) / $dbu}] $moved]
}
close $file
puts [format "patch_apply: legalisation moved the new cells %.2f um on average, %.2f um at most" \
  [expr {$total / max(1, [llength $new_insts])}] $largest]
write_db $build_dir/1_patch.odb
puts "patch_apply: wrote $build_dir/1_patch.odb"
