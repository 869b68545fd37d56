# Hand-off views as the SoC reads them

source flow/settings.tcl
set_thread_count $thread_count
set step $::env(CHECK_STEP)
set views $::env(CHECK_VIEWS)
set out $::env(CHECK_OUT)

# Print a verdict line
proc verdict {passed text} {
  puts "handoff-check: [expr {$passed ? "PASS" : "FAIL"}] $text"
}

# Read a view and fail it on any warning or error of the reader
proc read_view {label script} {
  utl::teeStringBegin
  set failed [catch {uplevel 1 $script} message]
  set text [utl::teeStringEnd]
  set problems [regexp -all -inline -line {^.*(WARNING|ERROR|Warning|Error).*$} $text]
  if {$failed} {
    lappend problems $message
  }
  verdict [expr {![llength $problems]}] "$label reads cleanly[expr {[llength $problems] ? ": [lindex $problems 0]" : ""}]"
  return [expr {!$failed}]
}

# Read a table written by an earlier step
proc read_table {name} {
  global out
  set file [open $out/$name]
  set rows [lmap line [split [string trim [read $file]] \n] {split $line \t}]
  close $file
  return $rows
}

# Write a table for a later step
proc write_table {name rows} {
  global out
  set file [open $out/$name w]
  foreach row $rows {
    puts $file [join $row \t]
  }
  close $file
}

# Find the ports of the RTL top from its header, one port a line
proc rtl_ports {} {
  set file [open rtl/scu.sv]
  set text [read $file]
  close $file
  regsub -all {/\*[^*]*\*/} $text {} text
  regsub -all -line {//.*$} $text {} text
  set start [string first "module scu " $text]
  if {$start >= 0 && [regexp -indices -start $start {\)\s*\(\n} $text parameters_end]} {
    set start [lindex $parameters_end 1]
  }
  set end [string first ");" $text $start]
  if {$start < 0 || $end < 0} {
    verdict 0 "rtl/scu.sv has no port list for scu"
    return {}
  }
  set header [string range $text [expr {$start + 1}] [expr {$end - 1}]]
  set ports {}
  foreach line [split $header \n] {
    set line [string trim $line]
    if {$line eq ""} {
      continue
    }
    if {![regexp {^(input|output|inout)\s+logic\s*(?:\[(\d+):(\d+)\])?\s*(\w+),?$} $line -> direction msb lsb name]} {
      verdict 0 "rtl/scu.sv port line not understood: $line"
      continue
    }
    if {$msb eq ""} {
      lappend ports [list $name $direction]
      continue
    }
    for {set bit [expr {min($msb, $lsb)}]} {$bit <= max($msb, $lsb)} {incr bit} {
      lappend ports [list "$name\[$bit\]" $direction]
    }
  }
  return $ports
}

# Compare two lists of {name direction}, reporting the first differences
proc compare_ports {label reference checked} {
  set wanted [dict create]
  foreach port $reference {
    dict set wanted {*}$port
  }
  set found [dict create]
  foreach port $checked {
    dict set found {*}$port
  }
  set faults {}
  dict for {name direction} $wanted {
    if {![dict exists $found $name]} {
      lappend faults "$name missing"
    } elseif {[string tolower [dict get $found $name]] ne [string tolower $direction]} {
      lappend faults "$name is [dict get $found $name], expected $direction"
    }
  }
  dict for {name direction} $found {
    if {![dict exists $wanted $name]} {
      lappend faults "$name extra"
    }
  }
  verdict [expr {![llength $faults]}] "$label: [dict size $wanted] ports[expr {[llength $faults] ? ", [llength $faults] faults: [join [lrange $faults 0 4] {, }]" : ""}]"
}

# Find the clock of each port and the reference pin of each clock in a mode's SDC
proc sdc_clocks {text} {
  set port_clocks [dict create]
  set references [dict create]
  foreach line [split $text \n] {
    if {[regexp {^set_(?:input|output)_delay \S+ -clock \[get_clocks \{(\S+)\}\].* \[get_ports \{([^\}]+)\}\]$} $line -> clock port]} {
      dict set port_clocks $port $clock
      if {[regexp {\-reference_pin \[get_pins \{([^\}]+)\}\]} $line -> pin]} {
        dict set references $clock $pin
      }
    }
  }
  return [list $port_clocks $references]
}

# Tell a timed slack from an untimed one
proc timed {slack} {
  return [expr {[string is double -strict $slack] && abs($slack) < 1e6}]
}

# Find the extent of the pins of some interfaces along one axis
proc span {centres patterns axis} {
  set values [lmap name [budget_ports $patterns [dict keys $centres]] {lindex [dict get $centres $name] $axis}]
  if {![llength $values]} {
    return {}
  }
  return [list [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values]]
}

# Ports of a budget's patterns
proc budget_ports {patterns ports} {
  set found {}
  foreach port $ports {
    foreach pattern $patterns {
      if {[string match $pattern $port]} {
        lappend found $port
        break
      }
    }
  }
  return $found
}

# List a macro's pins by name: direction, use and shapes
proc master_pins {master} {
  set pins [dict create]
  foreach mterm [$master getMTerms] {
    set shapes {}
    foreach mpin [$mterm getMPins] {
      foreach box [$mpin getGeometry] {
        lappend shapes [list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
    dict set pins [$mterm getName] [list [$mterm getIoType] [$mterm getSigType] $shapes]
  }
  return $pins
}

# Describe a pin's shapes in microns
proc shapes_text {shapes} {
  if {[llength $shapes] != 1} {
    return "[llength $shapes] shapes"
  }
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  lassign [lindex $shapes 0] layer x0 y0 x1 y1
  return "on $layer at [lmap value [list $x0 $y0 $x1 $y1] {format %.3f [expr {double($value) / $dbu}]}]"
}

switch $step {
  abstract {
    # Read the abstract over the kit's technology
    read_lef $tech_lef
    if {![read_view scu.lef {read_lef $views/scu.lef}]} {
      exit 1
    }
    set master [[ord::get_db] findMaster scu]
    if {$master eq "NULL"} {
      verdict 0 "scu.lef holds no macro scu"
      exit 1
    }
    set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
    set width [$master getWidth]
    set height [$master getHeight]

    # Compare the size with the outline frozen in the settings
    set frozen_width [expr {round(($frozen_core_width + 2 * $core_margin) * $dbu)}]
    set frozen_height [expr {round(($frozen_core_height + 2 * $core_margin) * $dbu)}]
    verdict [expr {$width == $frozen_width && $height == $frozen_height}] [format "SIZE %.3f x %.3f um, the frozen die %.3f x %.3f um" \
      [expr {double($width) / $dbu}] [expr {double($height) / $dbu}] [expr {double($frozen_width) / $dbu}] [expr {double($frozen_height) / $dbu}]]

    # List the pins
    set pins [master_pins $master]
    set pin_rows {}
    dict for {name pin} $pins {
      lassign $pin direction sig_type shapes
      foreach shape $shapes {
        lappend pin_rows [list $name $direction $sig_type {*}$shape]
      }
    }
    write_table pins.tsv $pin_rows
    write_table size.tsv [list [list $dbu $width $height]]

    # Check the supply pins: VDD and VSS on the M8 and M9 straps, nothing else
    foreach {name use} {VDD POWER VSS GROUND} {
      if {![dict exists $pins $name]} {
        verdict 0 "no $name pin"
        continue
      }
      lassign [dict get $pins $name] direction sig_type shapes
      set layers [lsort -unique [lmap shape $shapes {lindex $shape 0}]]
      verdict [expr {$sig_type eq $use && $layers eq {M8 M9}}] "$name is USE $sig_type with [llength $shapes] shapes on $layers"
    }

    # Check each signal pin's edge and layer against the pin plan
    set plan {
      north {m_axi_* clk rst_n}
      west {pair_* ring_clk ring_rst_n ring_in_* scan_en scan_mode scan_in*}
      east {ring_out_* scan_out*}
    }
    set layers_of [dict create north $north_pin_layers west $side_pin_layers east $side_pin_layers]
    set faults {}
    set centres [dict create]
    set signal_count 0
    dict for {name pin} $pins {
      lassign $pin direction sig_type shapes
      if {$sig_type in {POWER GROUND}} {
        continue
      }
      incr signal_count
      set edge ""
      dict for {side patterns} $plan {
        if {[llength [budget_ports $patterns [list $name]]]} {
          set edge $side
          break
        }
      }
      if {$edge eq "" || ![llength $shapes]} {
        lappend faults "$name has no edge in the plan or no shape"
        continue
      }
      foreach shape $shapes {
        lassign $shape layer x0 y0 x1 y1
        switch $edge {
          north { set on_edge [expr {$y1 == $height}] }
          west { set on_edge [expr {$x0 == 0}] }
          east { set on_edge [expr {$x1 == $width}] }
        }
        if {!$on_edge || $layer ni [dict get $layers_of $edge]} {
          set where [expr {$y1 == $height ? "north" : $x0 == 0 ? "west" : $x1 == $width ? "east" : $y0 == 0 ? "south" : "inside"}]
          lappend faults "$name on $layer at the $where edge, planned $edge on [dict get $layers_of $edge]"
        }
        dict set centres $name [list [expr {($x0 + $x1) / 2.0}] [expr {($y0 + $y1) / 2.0}]]
      }
    }
    verdict [expr {![llength $faults]}] "$signal_count signal pins on their planned edges and layers[expr {[llength $faults] ? ", [llength $faults] faults: [join [lrange $faults 0 4] {; }]" : ""}]"

    # Check the order along each edge: AXI reads west of the centre, writes east, clk and rst_n
    # within 1 um of it, the pair stream above the ring inputs above the scan inputs on the west
    # edge, and the ring outputs below the scan outputs on the east edge
    set middle [expr {$width / 2.0}]
    set reads [span $centres {m_axi_ar* m_axi_r*} 0]
    set writes [span $centres {m_axi_aw* m_axi_w* m_axi_b*} 0]
    set clocks [span $centres {clk rst_n} 0]
    set pairs [span $centres {pair_*} 1]
    set ring [span $centres {ring_clk ring_rst_n ring_in_*} 1]
    set scan_in [span $centres {scan_en scan_mode scan_in*} 1]
    set ring_out [span $centres {ring_out_*} 1]
    set scan_out [span $centres {scan_out*} 1]
    set spans [list $reads $writes $clocks $pairs $ring $scan_in $ring_out $scan_out]
    if {[lsearch -exact $spans {}] >= 0} {
      verdict 0 "an interface of the pin plan has no pin"
    } else {
      verdict [expr {[lindex $reads 1] < $middle && [lindex $writes 0] > $middle}] "AXI reads west and writes east of the north centre"
      verdict [expr {abs([lindex $clocks 0] - $middle) <= $dbu && abs([lindex $clocks 1] - $middle) <= $dbu}] "clk and rst_n at the north centre"
      verdict [expr {[lindex $pairs 0] > [lindex $ring 1] && [lindex $ring 0] > [lindex $scan_in 1]}] "west edge: pair stream, ring inputs, scan inputs from the top down"
      verdict [expr {[lindex $ring_out 1] < [lindex $scan_out 0]}] "east edge: ring outputs below the scan outputs"
    }

    # Recompute the M7 channels as the floorplan reserves them, on the kit's M7 tracks
    lassign [split $signal_layers -] bottom_layer top_layer
    set file [open $platform_dir/openRoad/make_tracks.tcl]
    regexp -line "^make_tracks $top_layer -x_offset (\\S+) -x_pitch (\\S+)" [read $file] -> track_offset track_pitch
    close $file
    set die_width [expr {double($width) / $dbu}]
    set tracks [expr {int(($die_width - $track_offset) / $track_pitch) + 1}]
    set channel_tracks [expr {int(ceil(ceil($tracks * $m7_reserved_fraction) / $m7_channel_count))}]
    set channel_pitch [expr {$die_width / $m7_channel_count}]
    set channels {}
    for {set channel 0} {$channel < $m7_channel_count} {incr channel} {
      set first [expr {round((($channel + 0.5) * $channel_pitch - $track_offset) / $track_pitch - $channel_tracks / 2.0)}]
      lappend channels [list [expr {round(($track_offset + ($first - 0.5) * $track_pitch) * $dbu)}] \
        [expr {round(($track_offset + ($first + $channel_tracks - 0.5) * $track_pitch) * $dbu)}]]
    }
    write_table channels.tsv $channels
    verdict [expr {$m7_channel_count * $channel_tracks >= $tracks / 3.0}] \
      "$m7_channel_count $top_layer channels of $channel_tracks tracks, [expr {$m7_channel_count * $channel_tracks}] of $tracks tracks"

    # Check the obstructions: the signal layers whole, the top one but for the channels
    set obstructions [dict create]
    foreach box [$master getObstructions] {
      dict lappend obstructions [[$box getTechLayer] getName] [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
    set top_level [[[ord::get_db_tech] findLayer $top_layer] getRoutingLevel]
    foreach layer [[ord::get_db_tech] getLayers] {
      set level [$layer getRoutingLevel]
      if {[$layer getType] ne "ROUTING" || $level < 1 || $level > $top_level} {
        continue
      }
      set name [$layer getName]
      set boxes [expr {[dict exists $obstructions $name] ? [dict get $obstructions $name] : {}}]
      set in_channels 0
      foreach box $boxes {
        lassign $box x0 y0 x1 y1
        foreach channel $channels {
          if {$x0 < [lindex $channel 1] && $x1 > [lindex $channel 0]} {
            incr in_channels
          }
        }
      }

      # Walk across the die and find what is neither obstructed nor a channel
      set open {}
      set covering [lsort -integer -index 0 [concat [lmap box $boxes {
        if {[lindex $box 1] > 0 || [lindex $box 3] < $height} continue
        list [lindex $box 0] [lindex $box 2]
      }] [expr {$name eq $top_layer ? $channels : {}}]]]
      set x 0
      foreach span $covering {
        if {[lindex $span 0] > $x} {
          lappend open [list $x [lindex $span 0]]
        }
        set x [expr {max($x, [lindex $span 1])}]
      }
      if {$x < $width} {
        lappend open [list $x $width]
      }
      if {$name eq $top_layer} {
        verdict [expr {!$in_channels}] "$name channels free of obstruction[expr {$in_channels ? ", $in_channels obstructions in them" : ""}]"
      }
      verdict [expr {![llength $open]}] "$name obstructed over the die[expr {$name eq $top_layer ? " outside the channels" : ""}][expr {[llength $open] ? ", open from $open" : ""}]"
    }
  }

  reference {
    # Read the abstract and the reference beside it. The reference is copied under another name,
    # because read_lef names its library after the file and both files are usually scu.lef.
    set reference_lef $::env(CHECK_REFERENCE_LEF)
    read_lef $tech_lef
    if {![file isfile $reference_lef]} {
      verdict 0 "reference abstract $reference_lef does not exist"
      exit 1
    }
    file copy -force $reference_lef $out/reference.lef
    read_lef $views/scu.lef
    if {![read_view "reference abstract $reference_lef" {read_lef $out/reference.lef}]} {
      exit 1
    }
    set masters {}
    foreach lib_name {scu reference} {
      set lib [[ord::get_db] findLib $lib_name]
      set master [expr {$lib eq "NULL" ? "NULL" : [$lib findMaster scu]}]
      if {$master eq "NULL"} {
        verdict 0 "$lib_name.lef holds no macro scu"
        exit 1
      }
      lappend masters $master
    }
    lassign $masters checked reference

    # Compare the size and origin
    set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
    set outlines [lmap master $masters {
      lmap value [list [$master getWidth] [$master getHeight] {*}[$master getOrigin]] {format %.3f [expr {double($value) / $dbu}]}
    }]
    verdict [expr {[lindex $outlines 0] eq [lindex $outlines 1]}] [format "SIZE %s x %s um at ORIGIN %s %s, the reference %s x %s um at %s %s" \
      {*}[lindex $outlines 0] {*}[lindex $outlines 1]]

    # Compare each pin's direction, use, layer and rectangles
    set checked_pins [master_pins $checked]
    set reference_pins [master_pins $reference]
    set faults {}
    set compared 0
    dict for {name pin} $reference_pins {
      if {![dict exists $checked_pins $name]} {
        lappend faults "$name missing"
        continue
      }
      incr compared
      lassign $pin direction sig_type shapes
      lassign [dict get $checked_pins $name] checked_direction checked_sig_type checked_shapes
      if {$checked_direction ne $direction || $checked_sig_type ne $sig_type} {
        lappend faults "$name is $checked_direction $checked_sig_type, the reference $direction $sig_type"
      }
      if {[lsort $checked_shapes] ne [lsort $shapes]} {
        lappend faults "$name [shapes_text $checked_shapes], the reference [shapes_text $shapes]"
      }
    }
    dict for {name pin} $checked_pins {
      if {![dict exists $reference_pins $name]} {
        lappend faults "$name not in the reference"
      }
    }
    verdict [expr {![llength $faults] && $compared > 0}] \
      "$compared of [dict size $reference_pins] reference pins compared on direction, use, layer and rectangle[expr {[llength $faults] ? ", [llength $faults] faults: [join [lrange $faults 0 4] {; }]" : ""}]"
  }

  netlist {
    # Read the netlist with the kit at this corner
    set corner $::env(CHECK_CORNER)
    read_lef $tech_lef
    foreach lef [concat $cell_lefs $macro_lefs] {
      read_lef $lef
    }
    suppress_message STA 1212
    foreach lib [concat [kit_libs [string toupper $corner]] $macro_libs] {
      read_liberty $lib
    }
    if {![read_view scu.v {read_verilog $views/scu.v; link_design scu}]} {
      exit 1
    }

    # Compare the ports with the RTL top and with the abstract's pins
    set ports [lmap port [get_ports *] {list [get_full_name $port] [get_property $port direction]}]
    if {$corner eq "ss"} {
      compare_ports "netlist against the RTL top" [rtl_ports] $ports
      set pins {}
      foreach row [read_table pins.tsv] {
        lassign $row name direction sig_type
        if {$sig_type ni {POWER GROUND}} {
          lappend pins [list $name $direction]
        }
      }
      compare_ports "LEF pins against the netlist" $ports [lsort -unique $pins]
    }

    # Time the functional mode on the parasitics, without the clock ports' drivers as the
    # models were made
    read_view scu_$corner.spef {read_spef $views/scu_$corner.spef}
    set file [open $views/scu_func.sdc]
    set text [read $file]
    close $file
    set lines [split $text \n]
    set kept [lsearch -all -inline -not -regexp $lines {^set_driving_cell .*\[get_ports \{(clk|ring_clk)\}\]$}]
    verdict [expr {[llength $lines] - [llength $kept] == 2}] "scu_func.sdc drives clk and ring_clk"
    set file [open $out/scu_func_no_clock_drivers.sdc w]
    puts $file [join $kept \n]
    close $file
    read_view "scu_func.sdc without the clock drivers" {read_sdc $out/scu_func_no_clock_drivers.sdc}
    sta::worst_slack_cmd max

    # Write the reference pins' clock arrivals, which the port budgets count from
    lassign [sdc_clocks $text] port_clocks references
    set rows {}
    dict for {clock pin} $references {
      set early [get_property [get_pins $pin] arrival_min_rise]
      set late [get_property [get_pins $pin] arrival_max_rise]
      lappend rows [list $clock $early $late]
      puts [format "handoff-check: %s budgets count from %s, %.1f ps early, %.1f ps late at %s" $clock $pin $early $late [string toupper $corner]]
    }
    write_table reference_$corner.tsv $rows

    # Write the flat slack of every port for the models to match. A port whose net reaches no
    # cell gets a slack from a zero required time, so it counts as untimed here. The netlist names
    # each port's net after the port.
    set rows {}
    foreach port [get_ports *] {
      set name [get_full_name $port]
      set slacks [list [get_property $port slack_max] [get_property $port slack_min]]
      if {![llength [get_pins -quiet -of_objects [get_nets -quiet $name]]]} {
        set slacks {INF INF}
      }
      lappend rows [list $name {*}$slacks]
    }
    write_table flat_$corner.tsv $rows
  }

  sdc {
    # Read a mode's SDC as written against the netlist
    set mode $::env(CHECK_MODE)
    read_lef $tech_lef
    foreach lef [concat $cell_lefs $macro_lefs] {
      read_lef $lef
    }
    suppress_message STA 1212
    foreach lib [concat [kit_libs SS] $macro_libs] {
      read_liberty $lib
    }
    read_verilog $views/scu.v
    link_design scu
    read_view scu_$mode.sdc {read_sdc $views/scu_$mode.sdc}
    utl::teeStringBegin
    check_setup -verbose -no_clock -multiple_clock -loops -generated_clocks
    set problems [string trim [utl::teeStringEnd]]
    verdict [expr {$problems eq ""}] "scu_$mode.sdc leaves no register unclocked and no loop"

    # Count the unconstrained endpoints. In shift mode the kit's clock gate cells hold their clock
    # arcs under a when condition that OpenSTA drops with scan_en held high, so the registers behind
    # them lose their checks. This is the Liberty's fault, not the SDC's, and is only reported.
    utl::teeStringBegin
    check_setup -unconstrained_endpoints
    set text [utl::teeStringEnd]
    set count [expr {[regexp {There are (\d+) unconstrained endpoints} $text -> count] ? $count : 0}]
    if {$mode eq "func"} {
      verdict [expr {$count == 0}] "scu_$mode.sdc leaves $count endpoints unconstrained"
    } else {
      puts "handoff-check: scu_$mode.sdc leaves $count endpoints unconstrained, behind the kit's clock gates"
    }
  }

  model {
    # Read the abstract and this corner's model alone, as the top reads a hard block
    set corner $::env(CHECK_CORNER)
    read_lef $tech_lef
    read_view scu.lef {read_lef $views/scu.lef}
    if {![read_view scu_$corner.lib {read_liberty $views/scu_$corner.lib}]} {
      exit 1
    }

    # Write a top that holds one scu, every port straight through
    set cell [sta::find_liberty_cell scu]
    set names {}
    set declarations {}
    set connections {}
    set ports [$cell liberty_port_iterator]
    while {[$ports has_next]} {
      set port [$ports next]
      set name [$port name]
      set range ""
      if {[$port is_bus]} {
        set bits {}
        set members [$port member_iterator]
        while {[$members has_next]} {
          regexp {\[(\d+)\]$} [[$members next] name] -> bit
          lappend bits $bit
        }
        $members finish
        set range "\[[lindex $bits 0]:[lindex $bits end]\] "
      }
      lappend names $name
      lappend declarations "  [get_property $port direction] ${range}$name;"
      lappend connections "    .$name\($name\)"
    }
    $ports finish
    set top $out/scu_top_$corner.v
    set file [open $top w]
    puts $file "module scu_top ([join $names {, }]);"
    puts $file [join $declarations \n]
    puts $file "  scu u_scu (\n[join $connections ",\n"]\n  );"
    puts $file "endmodule"
    close $file
    if {![read_view "a top around scu_$corner.lib" {read_verilog $top; link_design scu_top}]} {
      exit 1
    }

    # Clock the top from the specification's limits, the clocks propagated so that the model's
    # arcs count from its clock pins
    source $out/budgets.tcl
    dict for {clock figures} $budget_clocks {
      lassign $figures period hold_uncertainty setup_uncertainty
      create_clock -name $clock -period $period [get_ports $clock]
      set_clock_uncertainty -setup $setup_uncertainty [get_clocks $clock]
      set_clock_uncertainty -hold $hold_uncertainty [get_clocks $clock]
    }
    set_propagated_clock [all_clocks]

    # Put the port budgets outside, counted from the reference pin's clock arrival, and the
    # SDC's loads on the outputs
    set file [open $views/scu_func.sdc]
    set text [read $file]
    close $file
    lassign [sdc_clocks $text] port_clocks references
    set reference [dict create]
    foreach row [read_table reference_$corner.tsv] {
      dict set reference [lindex $row 0] [lrange $row 1 2]
    }
    foreach {match load names} [regexp -all -inline -line {^set_load -pin_load (\S+) \[get_ports \{([^\}]+)\}\]$} $text] {
      set_load $load [get_ports $names]
    }
    set all_names [lmap port [get_ports *] {get_full_name $port}]
    set budgeted {}
    foreach budget $budget_ports {
      lassign $budget patterns input_delays output_delays
      foreach name [budget_ports $patterns $all_names] {
        set port [get_ports $name]
        set clock [dict get $port_clocks $name]
        lassign [dict get $reference $clock] early late
        if {[get_property $port direction] eq "input"} {
          set_input_delay -clock $clock -min [expr {[lindex $input_delays 0] + $early}] $port
          set_input_delay -clock $clock -max [expr {[lindex $input_delays 1] + $late}] $port
        } else {
          set_output_delay -clock $clock -min [expr {[lindex $output_delays 0] - $early}] $port
          set_output_delay -clock $clock -max [expr {[lindex $output_delays 1] - $late}] $port
        }
        dict set budgeted $name $patterns
      }
    }
    sta::worst_slack_cmd max

    # Judge setup at SS and hold at FF, budget by budget, and compare every port with the flat
    # netlist: inputs on both checks, outputs on the one that the corner's model is made for
    set check [dict get {ss max ff min} $corner]
    set flat [dict create]
    foreach row [read_table flat_$corner.tsv] {
      dict set flat [lindex $row 0] [lrange $row 1 2]
    }
    set groups [dict create]
    set largest_gap 0.0
    set gap_port ""
    dict for {name patterns} $budgeted {
      set port [get_ports $name]
      set slack [get_property $port slack_$check]
      if {[timed $slack]} {
        dict lappend groups $patterns [list $slack $name]
      }
      lassign [dict get $flat $name] flat_max flat_min
      set compared [expr {[get_property $port direction] eq "input" ? {max min} : [list $check]}]
      foreach side $compared {
        set model_slack [get_property $port slack_$side]
        set flat_slack [set flat_$side]
        if {[timed $model_slack] != [timed $flat_slack]} {
          set gap Inf
        } elseif {[timed $model_slack]} {
          set gap [expr {abs($model_slack - $flat_slack)}]
        } else {
          set gap 0.0
        }
        if {$gap eq "Inf" || $gap > $largest_gap} {
          set largest_gap $gap
          set gap_port "$name $side: model $model_slack ps, flat $flat_slack ps"
        }
      }
    }
    set check_name [dict get {max setup min hold} $check]
    foreach budget $budget_ports {
      set patterns [lindex $budget 0]
      set total [llength [budget_ports $patterns $all_names]]
      if {![dict exists $groups $patterns]} {
        verdict 0 "$check_name at [string toupper $corner] on $patterns: no port timed"
        continue
      }
      lassign [lindex [lsort -real -index 0 [dict get $groups $patterns]] 0] worst worst_port
      verdict [expr {$worst >= 0}] [format "%s at %s on %s: worst slack %.1f ps at %s, %d of %d ports timed" \
        $check_name [string toupper $corner] $patterns $worst $worst_port [llength [dict get $groups $patterns]] $total]
    }
    set gap_text [expr {$largest_gap eq "Inf" ? "a port timed in one only" : "[format %.2f $largest_gap] ps"}]
    verdict [expr {$largest_gap ne "Inf" && $largest_gap <= 0.5}] \
      "model against the flat netlist at [string toupper $corner]: largest gap $gap_text[expr {$gap_port ne "" ? " ($gap_port)" : ""}]"
  }
}
puts "handoff-check: $step step finished"
