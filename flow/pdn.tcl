# Power grid

source flow/open.tcl
read_db $build_dir/2_floorplan.odb

# Connect every supply pin
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Standard cell grid: M1 and M2 rails, M5 and M6 straps. The straps of a pair lie
# side by side, so the gap between pairs is where the M8 stacks land.
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width $rail_width -followpins
add_pdn_stripe -grid core -layer M2 -width $rail_width -followpins
add_pdn_stripe -grid core -layer M5 -width $m5_width -spacing $m5_spacing -pitch $m5_pitch -offset $m5_offset
add_pdn_stripe -grid core -layer M6 -width $m6_width -spacing $m6_spacing -pitch $m6_pitch -offset $m6_offset

# Top straps: M8 between the M6 pairs, M9 for the block pins
add_pdn_stripe -grid core -layer M8 -width $top_width -spacing $m8_spacing -pitch $m8_pitch -offset $m8_offset
add_pdn_stripe -grid core -layer M9 -width $top_width -spacing $m9_spacing -pitch $m9_pitch -offset $m9_offset

# Join the layers. M8 reaches M5 through stacks, so M7 holds vias only.
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
add_pdn_connect -grid core -layers {M5 M8} -cut_pitch $stack_cut_pitch -max_rows $stack_max_rows
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch $top_cut_pitch

# Macros: their M4 supply pins meet the M5 straps
define_pdn_grid -name macros -voltage_domains CORE -macro -cells $macro_masters -halo "$macro_halo $macro_halo $macro_halo $macro_halo"
add_pdn_connect -grid macros -layers {M4 M5}

pdngen

# Check that the macros, taps and straps connect; cells are checked once they are legal
foreach net {VDD VSS} {
  check_power_grid -net $net -floorplanning
}
puts "pdn: VDD and VSS connected"

write_db $build_dir/3_pdn.odb
puts "pdn: wrote $build_dir/3_pdn.odb"
