# Global placement

source flow/open.tcl
read_db $build_dir/3_pdn.odb
set ::scan_en_free 1
read_constraints $func_sdc
set_parasitics
set_dont_use $dont_use_cells

# Replace the synthesis buffers with the repair's own, and buffer the ports
remove_buffers
buffer_ports

# Place the cells, then the pins next to their logic, then the cells again
global_placement -skip_io -density $place_density -pad_left $cell_padding -pad_right $cell_padding
source flow/pins.tcl
place_pins {*}$pin_args
global_placement -timing_driven -routability_driven -density $place_density \
  -pad_left $cell_padding -pad_right $cell_padding

# Check and report
check_constraints
estimate_parasitics -placement
report_corners global_place
report_design_area

write_db $build_dir/4_gpl.odb
puts "global_place: wrote $build_dir/4_gpl.odb"
