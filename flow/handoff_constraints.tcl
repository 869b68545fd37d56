# Constraints of one mode

source flow/open.tcl
set source_dir $::env(HANDOFF_SOURCE)
set handoff_dir $::env(HANDOFF)
set mode $::env(HANDOFF_MODE)
read_db $source_dir/final.odb
puts "handoff: read $source_dir/final.odb"

# Read the extracted parasitics at both corners, so that the port budgets start from the mean
# clock arrival of the routed tree
read_spef -corner slow $handoff_dir/scu_ss.spef
read_spef -corner fast $handoff_dir/scu_ff.spef

# Read the mode as sign-off reads it, with the clocks propagated and scan_en_free unset, so that
# the functional mode holds scan shift off. With both corners loaded, at_mean_arrival names one
# register near the mean at both, and every port delay refers to its clock pin.
set ::clock_tree_built 1
read_constraints [set ${mode}_sdc]

# Write the mode resolved: every object by name, no source and no variable
set sdc $handoff_dir/scu_$mode.sdc
write_sdc -no_timestamp $sdc

# Drop the macro derates repeated for the second corner's copy of each macro library, and sort
# them, because write_sdc lists them in no fixed order
set file [open $sdc]
set lines [split [read $file] \n]
close $file
set first [lsearch -regexp $lines {^set_timing_derate .*get_lib_cells}]
set derates [lsort -unique [lsearch -all -inline -regexp $lines {^set_timing_derate .*get_lib_cells}]]
set lines [lsearch -all -inline -not -regexp $lines {^set_timing_derate .*get_lib_cells}]
set text [join [linsert $lines $first {*}$derates] \n]
set file [open $sdc w]
puts -nonewline $file $text
close $file
if {[regexp -line {^\s*(source|read_sdc|include)\s} $text]} {
  utl::error FLW 64 "$sdc reads another file"
}
set references [lsort -unique [regexp -all -inline {\-reference_pin \[get_pins \{[^\}]+\}\]} $text]]
puts "handoff: wrote $sdc, [llength [all_clocks]] clocks, [llength $references] reference pins"
