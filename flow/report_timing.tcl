# Timing report of one mode, with the mode's own constraints

source flow/open.tcl
set stage $::env(STAGE)
set mode $::env(MODE)
read_db $build_dir/$stage.odb
read_constraints [set ${mode}_sdc]

# OpenSTA passes no clock edge through a clock gate whose SE is held at 1, so in shift mode the
# registers behind the gates stay unclocked here. The sign-off timer does time them.
if {$mode eq "shift"} {
  check_constraints warn
} else {
  check_constraints
}
set_parasitics
estimate_parasitics -placement

# Summarize each corner, then list the worst paths of each group
set report $build_dir/reports/timing_${stage}_$mode.txt
utl::teeFileBegin $report
puts "$stage, mode $mode"
report_corners $mode
foreach corner {slow fast} {
  puts "\nWorst setup path of each group at $corner"
  report_checks -path_delay max -corner $corner -group_path_count 1 -format end
  puts "\nWorst hold path of each group at $corner"
  report_checks -path_delay min -corner $corner -group_path_count 1 -format end
}
foreach clock {clk ring_clk} {
  puts "\nWorst setup paths on $clock at slow"
  report_checks -path_delay max -corner slow -path_group $clock -group_path_count 3 -fields {fanout cap slew} -digits 1
  puts "\nWorst hold paths on $clock at fast"
  report_checks -path_delay min -corner fast -path_group $clock -group_path_count 3 -fields {fanout cap slew} -digits 1
}
utl::teeFileEnd
puts "report_timing: wrote $report"
