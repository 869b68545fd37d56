# Timing model at one corner

source flow/settings.tcl
set_thread_count $thread_count
set source_dir $::env(HANDOFF_SOURCE)
set handoff_dir $::env(HANDOFF)
set work_dir $::env(HANDOFF_WORK)
set corner $::env(HANDOFF_CORNER)
set kit_corner [string toupper $corner]

# Read this corner's Liberty alone. With both corners loaded, the fast model takes the slow
# clock-to-output delays. The macros have only a typical view, which serves both corners.
suppress_message STA 1212
foreach lib [concat [kit_libs $kit_corner] $macro_libs] {
  read_liberty $lib
}
read_db $source_dir/final.odb
read_spef $handoff_dir/scu_$corner.spef
puts "handoff: read $source_dir/final.odb with scu_$corner.spef at $kit_corner"

# Derive the model's constraints from the functional mode. The clock ports lose their driving
# cells, which write_timing_model would count into every arc. Port delays and uncertainty go too,
# because the model ignores them and the timing below sets its own.
set file [open $handoff_dir/scu_func.sdc]
set sdc_text [read $file]
close $file
set clocks [dict create]
foreach {match name period port} [regexp -all -inline {create_clock -name (\S+) -period (\S+) \[get_ports \{([^\}]+)\}\]} $sdc_text] {
  dict set clocks $port [list $name $period]
}
set clock_ports [dict keys $clocks]
set model_sdc $work_dir/scu_func_model_$corner.sdc
set file [open $model_sdc w]
set dropped_drivers 0
foreach line [split $sdc_text \n] {
  if {[regexp {^set_driving_cell .*\[get_ports \{([^\}]+)\}\]$} $line -> port] && $port in $clock_ports} {
    incr dropped_drivers
    continue
  }
  if {[regexp {^(set_input_delay|set_output_delay|set_clock_uncertainty) } $line]} {
    continue
  }
  puts $file $line
}
close $file
if {$dropped_drivers != [llength $clock_ports]} {
  utl::error FLW 70 "found $dropped_drivers drivers on the clock ports $clock_ports"
}
read_sdc $model_sdc

# Find the ports under path exceptions and the loads on the outputs
set excepted {}
foreach {match names} [regexp -all -inline {\-(?:from|to|through) \[get_ports \{([^\}]+)\}\]} $sdc_text] {
  lappend excepted {*}$names
}
set loads [dict create]
foreach {match load names} [regexp -all -inline -line {^set_load -pin_load (\S+) \[get_ports \{([^\}]+)\}\]$} $sdc_text] {
  foreach name $names {
    dict set loads $name $load
  }
}

# Write the model in a session of its own, and fold the derates in from a second one. A timing
# query run before write_timing_model changes some of its arcs, and after it the outputs time as
# if they had lost their loads.
set raw_lib $work_dir/scu_${corner}_raw.lib
if {$::env(HANDOFF_MODEL_PHASE) eq "raw"} {
  write_timing_model -library_name scu_$corner -cell_name scu $raw_lib
  puts "handoff: wrote $raw_lib"
  exit
}

# Read the tables of the model's arcs
set file [open $raw_lib]
set lines [split [read $file] \n]
close $file
set tables {}
set related_clocks [dict create]
set capacitances [dict create]
set pin ""
set related ""
set type ""
for {set number 0} {$number < [llength $lines]} {incr number} {
  set line [lindex $lines $number]
  if {[regexp {^\s*pin\("([^"]+)"\) \{} $line -> pin]} {
    continue
  }
  if {[regexp {^\s*bus\("[^"]+"\) \{} $line]} {
    set pin ""
    continue
  }
  if {$pin ne "" && [regexp {^\s*capacitance : (\S+);} $line -> capacitance]} {
    dict set capacitances $pin $capacitance
    continue
  }
  if {[regexp {^\s*timing\(\) \{} $line]} {
    set related ""
    set type ""
    continue
  }
  if {[regexp {^\s*related_pin : "([^"]+)";} $line -> related]} {
    dict lappend related_clocks $pin $related
    continue
  }
  regexp {^\s*timing_type : (\w+);} $line -> type
  if {[regexp {^\s*(\w+)\((\w+)\) \{} $line -> table]} {
    set index {}
    continue
  }
  if {[regexp {^\s*index_1\("([^"]+)"\);} $line -> index_text]} {
    set index [split [string map {" " ""} $index_text] ,]
    continue
  }
  if {[regexp {^\s*values\("([^"]+)"\);} $line -> values_text]} {
    lappend tables [list $number $pin $type $related $table [split $values_text ,] $index]
  }
}

# Interpolate a clock-to-output table at a load. The tables count the output pin's own
# capacitance, the block's wire to the port, into the load.
proc table_at {values index load} {
  set last [expr {[llength $index] - 2}]
  for {set i 0} {$i < $last && $load > [lindex $index [expr {$i + 1}]]} {incr i} {}
  lassign [lrange $index $i [expr {$i + 1}]] x0 x1
  lassign [lrange $values $i [expr {$i + 1}]] y0 y1
  return [expr {$y0 + ($y1 - $y0) * ($load - $x0) / ($x1 - $x0)}]
}

# Time every port flat against its clock at zero external delay and no uncertainty
set timed_ports {}
dict for {pin related_ports} $related_clocks {
  set related_ports [lsort -unique $related_ports]
  if {[llength $related_ports] != 1 || $pin in $excepted} {
    continue
  }
  set clock [lindex [dict get $clocks [lindex $related_ports 0]] 0]
  set port [get_ports $pin]
  if {[get_property $port direction] eq "input"} {
    set_input_delay 0 -clock $clock $port
  } else {
    set_output_delay 0 -clock $clock $port
  }
  lappend timed_ports $pin
}
sta::worst_slack_cmd max

# Fold the derates into the arcs. write_timing_model sets the SDC's derates aside while it builds
# the model, so its arcs are nominal. A setup or hold margin takes the derated flat figure, and a
# clock-to-output table is scaled to the derated arrival at the port's load: the latest at SS for
# setup, the earliest at FF for hold. Excepted ports keep their nominal arcs.
set folded [dict create setup 0 hold 0 output 0]
set largest 0.0
foreach entry $tables {
  lassign $entry number pin type related table values index
  if {$pin ni $timed_ports} {
    continue
  }
  set port [get_ports $pin]
  set edge [expr {[string match *rise* $table] ? "rise" : "fall"}]
  set period [lindex [dict get $clocks $related] 1]
  switch -glob $type/$table {
    setup_rising/*_constraint {
      set value [expr {$period - [get_property $port slack_max_$edge]}]
      set nominal [lindex $values 0]
      set new_values [list $value]
      set kind setup
    }
    hold_rising/*_constraint {
      set value [expr {-[get_property $port slack_min_$edge]}]
      set nominal [lindex $values 0]
      set new_values [list $value]
      set kind hold
    }
    rising_edge/cell_* {
      if {$corner eq "ss"} {
        set value [expr {$period - [get_property $port slack_max_$edge]}]
      } else {
        set value [get_property $port slack_min_$edge]
      }
      set nominal [table_at $values $index [expr {[dict get $loads $pin] + [dict get $capacitances $pin]}]]
      set new_values [lmap delay $values {expr {$delay * $value / $nominal}}]
      set kind output
    }
    rising_edge/*_transition {
      continue
    }
    default {
      utl::error FLW 71 "$pin has a $type $table arc that the derates are not folded into"
    }
  }

  # Stop on a figure that derates cannot explain. The early arrival at FF comes from the shortest
  # path, so it may lie well below the model's arc, which takes the longest.
  if {$kind eq "output" && $corner eq "ff"} {
    set sane [expr {$value > 0 && $value <= $nominal + 0.5}]
  } else {
    set sane [expr {$value >= $nominal - 0.5 && $value <= $nominal + 150}]
  }
  if {!$sane} {
    utl::error FLW 72 [format "%s %s %s: derated %.1f ps against a nominal %.1f ps" $pin $type $table $value $nominal]
  }
  set largest [expr {max($largest, abs($value - $nominal))}]
  set line [lindex $lines $number]
  regexp {^(\s*)} $line -> indent
  lset lines $number "${indent}values(\"[join [lmap delay $new_values {format %.5f $delay}] ,]\");"
  dict incr folded $kind
}
puts [format "handoff: derates folded into %d setup, %d hold and %d clock-to-output tables, largest change %.1f ps" \
  [dict get $folded setup] [dict get $folded hold] [dict get $folded output] $largest]
puts "handoff: nominal arcs kept on the excepted ports [lsort -unique $excepted]"

# Say in the library what the arcs hold
set role [dict get {ss "late, for setup" ff "early, for hold"} $corner]
set comment "scu at $kit_corner from the routed database and extracted parasitics. Setup, hold and clock-to-output arcs\
  include the functional mode's derates, clock-to-output $role. Clock tree paths are nominal. The macros have only a\
  typical view, so figures that rest on them are estimates."
set comment_line [lsearch -regexp $lines {^\s*comment\s*:}]
lset lines $comment_line "  comment                        : \"$comment\";"

# Write the model with its derated arcs
set lib $handoff_dir/scu_$corner.lib
set file [open $lib w]
puts -nonewline $file [join $lines \n]
close $file
puts "handoff: wrote $lib"
