# Parasitics at each corner

source flow/settings.tcl
set_thread_count $thread_count
set source_dir $::env(HANDOFF_SOURCE)
set handoff_dir $::env(HANDOFF)
read_db $source_dir/final.odb
puts "handoff: read $source_dir/final.odb"

# Extract with the kit's rules file, as the flow and sign-off do. The file holds one typical RC
# model (DensityModel 0, no corner tables), so the SS and FF files are the same extraction under
# each corner's name, and the corners differ only in their cells.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $handoff_dir/scu_ss.spef
file copy -force $handoff_dir/scu_ss.spef $handoff_dir/scu_ff.spef
puts "handoff: wrote scu_ss.spef and scu_ff.spef from one extraction"
