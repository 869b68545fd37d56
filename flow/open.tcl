# Kit, corners and checks shared by the OpenROAD stages

source flow/settings.tcl
set_thread_count $thread_count

# Read the technology, cells and macros
read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
  read_lef $lef
}

# Read both corners' Liberty, standard cells first so that the SDC units are ps and fF
suppress_message STA 1212
define_corners slow fast
foreach lib [concat $slow_libs $macro_libs] {
  read_liberty -corner slow $lib
}
foreach lib [concat $fast_libs $macro_libs] {
  read_liberty -corner fast $lib
}

# Read a mode's constraints; a name that matches nothing stops the stage
proc read_constraints {sdc} {
  utl::teeStringBegin
  set failed [catch {read_sdc $sdc} message]
  set text [utl::teeStringEnd]
  if {$failed} {
    utl::error FLW 1 "$sdc: $message"
  }
  set unmatched [regexp -all -line {^.*(not found|matches nothing|no match).*$} $text]
  if {$unmatched} {
    utl::error FLW 2 "$sdc: $unmatched constraint objects match nothing"
  }
  puts "flow: read $sdc"
}

# Stop on unconstrained endpoints, unclocked registers and loops. A report may only warn.
proc check_constraints {{on_problem error}} {
  utl::teeStringBegin
  check_setup -verbose
  set text [string trim [utl::teeStringEnd]]
  if {$text eq ""} {
    puts "flow: check_setup clean"
  } elseif {$on_problem eq "warn"} {
    utl::warn FLW 4 "check_setup found problems; the report leaves them out"
  } else {
    utl::error FLW 3 "check_setup found problems"
  }
}

# Set parasitics for estimates from placement
proc set_parasitics {} {
  global platform_dir m8_m9_rc
  source $platform_dir/setRC.tcl
  foreach layer_rc $m8_m9_rc {
    set_layer_rc -layer [lindex $layer_rc 0] -resistance [lindex $layer_rc 1] -capacitance 0.0
  }
}

# Print setup and hold slack at each corner
proc report_corners {stage} {
  foreach corner {slow fast} {
    puts [format "%s: %-4s setup WNS %8.1f ps TNS %10.1f ps, hold WNS %8.1f ps TNS %10.1f ps" $stage $corner \
      [sta::worst_slack -corner $corner -max] [sta::total_negative_slack -corner $corner -max] \
      [sta::worst_slack -corner $corner -min] [sta::total_negative_slack -corner $corner -min]]
  }
}
