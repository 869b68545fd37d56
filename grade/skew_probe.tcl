# Useful-skew probe: for each register group, the worst setup slack at SS at its D pins, the worst
# hold slack at its D pins and the worst setup slack from its Q or QN pins, on a database of the
# grade's tree stage or later, with global-route parasitics. Run from the grade's tree:
#
#   PROBE_DB=build/scu/8_grt.odb PROBE_PATTERNS="u_ocache.miss_row* u_sched.issue_set*" \
#     openroad -no_init -no_splash -exit ../../grade/skew_probe.tcl
#
# It also lists the 60 worst endpoints of each path group and the worst path. A group that matches
# no register stops the probe.

source flow/open.tcl
source flow/report.tcl
source flow/route_setup.tcl
read_db $::env(PROBE_DB)
set ::scan_en_free 1
set ::clock_tree_built 1
read_constraints $func_sdc
set_parasitics
route_setup
global_route -congestion_iterations 50
estimate_parasitics -global_routing
set_case_analysis 0 [get_ports scan_en]
report_worst_slack -max -digits 1
report_checks -path_delay max -group_path_count 60 -format end -digits 1
report_checks -path_delay max -digits 1 -fields {fanout cap slew}
foreach pattern $::env(PROBE_PATTERNS) {
  set d_setup {}
  set d_hold {}
  set q_setup {}
  set count 0
  foreach inst [get_cells -hierarchical $pattern] {
    if {![string match *DF* [get_property $inst ref_name]]} {
      continue
    }
    incr count
    set name [get_full_name $inst]
    foreach pin [get_pins -quiet $name/D] {
      lappend d_setup [get_property $pin slack_max]
      lappend d_hold [get_property $pin slack_min]
    }
    foreach pin [get_pins -quiet [list $name/QN $name/Q]] {
      lappend q_setup [get_property $pin slack_max]
    }
  }
  if {!$count || ![llength $d_setup] || ![llength $q_setup]} {
    utl::error FLW 90 "probe: $pattern matches no register with D and Q or QN pins"
  }
  puts [format "skew: %-32s %4d flops, D setup %7.1f, D hold %6.1f, QN setup %7.1f" $pattern $count \
    [tcl::mathfunc::min {*}$d_setup] [tcl::mathfunc::min {*}$d_hold] [tcl::mathfunc::min {*}$q_setup]]
}
