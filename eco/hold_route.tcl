# Route of the joined nets

source flow/open.tcl
source flow/report.tcl
source flow/netlist.tcl
source flow/route_setup.tcl
source eco/patch_common.tcl
read_db $build_dir/1_remove.odb
set ::clock_tree_built 1
set ::scan_en_free 1
read_constraints $func_sdc
set_parasitics
read_start_database $build_dir

# Route the nets whose pins changed; every other net keeps its wires
route_changed_nets eco_route
require_wires hold_route
report_cell_changes $build_dir/reports/eco_cells.txt
write_db $build_dir/3_route.odb
puts "hold_route: wrote $build_dir/3_route.odb"
