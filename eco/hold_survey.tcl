# Hold buffer survey

source flow/open.tcl
source flow/netlist.tcl
set database $::env(SURVEY_DB)
set spef $::env(SURVEY_SPEF)
set mode $::env(SURVEY_MODE)
set table $::env(SURVEY_TABLE)
read_db $database
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Time the mode as sign-off does: the functional mode holds scan_en low, the shift mode high
set ::clock_tree_built 1
if {$mode eq "func"} {
  read_constraints $func_sdc
} else {
  read_constraints $shift_sdc
}
foreach corner {slow fast} {
  read_spef -corner $corner $spef
}
puts "survey: $database in mode $mode with $spef"

# Name every stage's hold buffers; a name first seen in a stage's database was added there
set stage_of [dict create]
foreach {stage file} [split $::env(SURVEY_STAGES) " "] {
  set stage_db [odb::dbDatabase_create]
  odb::read_db $stage_db $file
  foreach inst [[[$stage_db getChip] getBlock] getInsts] {
    set name [$inst getName]
    if {[regexp {^hold[0-9]+$} $name] && ![dict exists $stage_of $name]} {
      dict set stage_of $name $stage
    }
  }
  odb::dbDatabase_destroy $stage_db
}

proc hold_buffer {inst} {
  return [expr {[regexp {^hold[0-9]+$} [$inst getName]] && [is_buffer $inst]}]
}

# Follow a hold buffer's output through later hold buffers to the pins that they end on
proc end_pins {inst} {
  set found {}
  set net [[lindex [signal_pins $inst OUTPUT] 0] getNet]
  foreach iterm [loads_of $net] {
    if {[hold_buffer [$iterm getInst]]} {
      lappend found {*}[end_pins [$iterm getInst]]
    } else {
      lappend found $iterm
    }
  }
  foreach bterm [$net getBTerms] {
    lappend found $bterm
  }
  return $found
}

proc end_kind {pin} {
  if {[string match *dbBTerm* $pin]} {
    return port
  }
  set master [[$pin getInst] getMaster]
  set mterm [[$pin getMTerm] getName]
  if {[$master isBlock]} {
    return macro
  }
  if {[$master isSequential] && $mterm eq "SI"} {
    return scan
  }
  if {[$master isSequential] && $mterm eq "SE"} {
    return scan_enable
  }
  if {[$master isSequential]} {
    return data
  }
  return logic
}

proc unit_of {name} {
  set name [string map {\\ {}} $name]
  if {[regexp {^(u_[a-z_]+)[./]} $name -> unit]} {
    return $unit
  }
  return top
}

proc group_of {name} {
  set name [string map {\\ {}} $name]
  regsub {\$_.*$} $name {} name
  regsub -all {\[[0-9]+\]} $name {[*]} name
  return $name
}

# Worst figure of a pin over rise and fall, in ps
proc pin_figure {pin property} {
  set values {}
  foreach edge {rise fall} {
    set value [get_property $pin ${property}_$edge]
    if {$value ne "" && $value ne "INF" && abs($value) < 1e6} {
      lappend values $value
    }
  }
  if {![llength $values]} {
    return ""
  }
  if {[string match slack* $property]} {
    return [tcl::mathfunc::min {*}$values]
  }
  return $values
}

set file [open $table w]
puts $file [join {name master x_um y_um stage driver upstream end_pins end_kinds end_unit end_group hold_ps delay_ps setup_ps} \t]
set count 0
foreach inst [$block getInsts] {
  if {![hold_buffer $inst]} {
    continue
  }
  set name [$inst getName]
  set input [lindex [signal_pins $inst INPUT] 0]
  set output [lindex [signal_pins $inst OUTPUT] 0]
  set driver [driver_of [$input getNet]]
  set upstream -
  set driver_name port
  if {$driver ne ""} {
    set driver_name [[$driver getInst] getName]/[[$driver getMTerm] getName]
    if {[hold_buffer [$driver getInst]]} {
      set upstream [[$driver getInst] getName]
    }
  }

  # Ends, their kinds and the unit and group of the first register or macro among them
  set kinds {}
  set end_unit -
  set end_group -
  set ends [end_pins $inst]
  foreach pin $ends {
    set kind [end_kind $pin]
    if {$kind ni $kinds} {
      lappend kinds $kind
    }
    if {$end_unit eq "-"} {
      if {$kind eq "port"} {
        set end_unit port
        set end_group [group_of [$pin getName]]
      } elseif {$kind ne "logic"} {
        set end_unit [unit_of [[$pin getInst] getName]]
        set end_group [group_of [[$pin getInst] getName]]/[[$pin getMTerm] getName]
      }
    }
  }
  if {$end_unit eq "-" && [llength $ends]} {
    set end_unit [unit_of [[[lindex $ends 0] getInst] getName]]
    set end_group logic
  }

  # Hold slack through the output, the cell's delay at the fast corner and setup slack
  set sta_output [sta::find_pin $name/[[$output getMTerm] getName]]
  set sta_input [sta::find_pin $name/[[$input getMTerm] getName]]
  set hold [pin_figure $sta_output slack_min]
  set setup [pin_figure $sta_output slack_max]
  set delays {}
  foreach edge {rise fall} {
    set in [get_property $sta_input arrival_min_$edge]
    set out [get_property $sta_output arrival_min_$edge]
    if {$in ne "" && $out ne "" && abs($in) < 1e6 && abs($out) < 1e6} {
      lappend delays [expr {$out - $in}]
    }
  }
  set delay [expr {[llength $delays] ? [tcl::mathfunc::min {*}$delays] : ""}]
  set box [$inst getBBox]
  set stage [expr {[dict exists $stage_of $name] ? [dict get $stage_of $name] : "-"}]
  puts $file [join [list $name [[$inst getMaster] getName] \
    [format %.2f [expr {double([$box xMin]) / $dbu}]] [format %.2f [expr {double([$box yMin]) / $dbu}]] \
    $stage $driver_name $upstream [llength $ends] [join $kinds ,] $end_unit $end_group \
    [expr {$hold eq "" ? "-" : [format %.2f $hold]}] [expr {$delay eq "" ? "-" : [format %.2f $delay]}] \
    [expr {$setup eq "" ? "-" : [format %.2f $setup]}]] \t]
  incr count
}
close $file
puts "survey: $count hold buffers written to $table"
