# Synthesis

yosys -import
source flow/settings.tcl
file mkdir $build_dir/reports

# Read cells and macros as black boxes
foreach lib [concat $slow_libs $macro_libs] {
  read_liberty -lib $lib
}

# Read the RTL
if {![llength $rtl_files]} {
  error "synth: no RTL files in rtl/"
}
puts "synth: reading [llength $rtl_files] RTL files"
read_slang --top $design_name --keep-hierarchy {*}$rtl_files
hierarchy -check -top $design_name

# Map the clock gate wrapper to the kit's gate. The RTL reader gives each instance its own
# module (name$path), so the instances are retyped to the wrapper's name first.
foreach module [tee -q -s result.string select -list-mod "scu_clock_gate\$*"] {
  chtype -map $module scu_clock_gate
}
techmap -map flow/clock_gate.v
hierarchy -top $design_name
puts "synth: [llength [tee -q -s result.string select -list t:$clock_gate_cell]] clock gates"

# Keep the units apart until mapping, and the MAC columns to the end
foreach module [concat $report_modules $keep_modules] {
  setattr -mod -set keep_hierarchy 1 "${module}\$*"
}
flatten

# Run the generic synthesis with parallel-prefix adders
synth -top $design_name -noabc -extra-map +/choices/kogge-stone.v

# Name the registers after their RTL signals
splitnets
yosys rename -wire {t:$_*DFF*}

# Map flops to the RVT sequential cells
set dont_use_args {}
foreach pattern $dont_use_cells {
  lappend dont_use_args -dont_use $pattern
}
dfflibmap -liberty $flop_lib {*}$dont_use_args
opt

# Map logic to all three flavors at the slow corner
setundef -zero
set constraints [open $build_dir/abc.constr w]
puts $constraints "set_driving_cell BUFx2_ASAP7_75t_R"
puts $constraints "set_load $synth_input_load_ff"
close $constraints
set lib_args {}
foreach lib $slow_libs {
  lappend lib_args -liberty $lib
}
set abc_args [list -constr $build_dir/abc.constr {*}$lib_args {*}$dont_use_args -dont_use SDF* -dont_use ICG*]
abc -D $synth_delay_target_ps {*}$abc_args * "scu_ocache\$*" %d

# Map the output cache for a shorter delay. Its accumulate starts at the row macros' read data,
# about 240 ps into the cycle, and against the block-wide target ABC built its adders as carry chains.
abc -D $synth_ocache_delay_target_ps {*}$abc_args "scu_ocache\$*"
opt_clean -purge

# Count cells by unit before flattening
set stat_args $lib_args
foreach lib $macro_libs {
  lappend stat_args -liberty $lib
}
tee -o $build_dir/reports/synth_units.txt stat -top $design_name {*}$stat_args

# Flatten everything but the MAC columns
foreach module $report_modules {
  setattr -mod -unset keep_hierarchy "${module}\$*"
}
flatten
opt_clean -purge

# Tie constants and buffer feed-throughs
hilomap -singleton -hicell $tie_high_cell H -locell $tie_low_cell L
insbuf -buf BUFx2_ASAP7_75t_R A Y
opt_clean -purge

# Check and count
tee -o $build_dir/reports/synth_check.txt check -mapped
check -assert -mapped
tee -o $build_dir/reports/synth_stat.txt stat -top $design_name {*}$stat_args

# Write the netlist
write_verilog -noattr -noexpr -nohex -nodec $build_dir/1_synth.v
puts "synth: wrote $build_dir/1_synth.v"
