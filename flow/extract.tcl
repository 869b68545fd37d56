# Parasitics of a routed database

# Extraction drops the router's patches from the database in memory, so it runs in a session of
# its own and the stage that asked for it keeps its database whole.
source flow/open.tcl
read_db $::env(EXTRACT_DB)
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $::env(EXTRACT_SPEF)
puts "extract: wrote $::env(EXTRACT_SPEF)"
