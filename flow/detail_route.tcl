# Detailed routing

source flow/open.tcl
source flow/report.tcl
source flow/route_setup.tcl
read_db $build_dir/8_grt.odb

# Route on M2 to M7 along the global routes; M1 holds the cell pins and the rails
set drc_report $build_dir/reports/9_route_drc.rpt
route_setup
detailed_route -output_drc $drc_report -droute_end_iter 64 -verbose 1

# Count the router's violations
set violations 0
if {[file exists $drc_report]} {
  set file [open $drc_report]
  set violations [regexp -all -line {^\s*violation type:} [read $file]]
  close $file
}
puts "detail_route: $violations violations"

# Check antennas; the kit's rules are empty, so this finds nothing unless the rules change
check_antennas -report_file $build_dir/reports/9_route_antennas.txt
puts "detail_route: antenna check done"

set report [open $build_dir/reports/9_route.txt w]
puts $report "router violations $violations"
close $report
write_db $build_dir/9_route.odb
puts "detail_route: wrote $build_dir/9_route.odb"
# Markers left here are the sign-off routing check's to judge; the stage goes on so that the
# later stages and the sign-off run report them with everything else.
if {$violations > 0} {
  utl::warn FLW 30 "$violations routing violations left, see $drc_report"
}
