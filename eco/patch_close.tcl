# Last setup and electrical fixes on the routed patch
#
# R23's third chain ended the hold stage at setup -2.3 ps (pair_valid into
# u_pair_in.spare_out_row[7], through the repair stage's hold buffers on input692's net) and 15 slew
# violations at SS. Two nets among them are driven by the QN pin of a new counter flop (SDFHx1,
# 18 to 20 fF of wire to five loads up to 40 um away); flops stay RVT by the flow's rule, so each
# such net gets a buffer beside its driver, and only the nets that the buffers change, their
# neighbours' and the scan_en tree are routed again, as in the hold stage. Every other fix is a
# flavor swap, which keeps each footprint and wire: the drivers of the remaining violators, then
# the cells of failing setup paths where the hold slack through them is above a guard, and any of
# those swaps that leaves a hold path under the margin is taken back.
#
# The stage reports what remains and does not stop on it: the signoff command judges the result.

source flow/open.tcl
source flow/report.tcl
source flow/netlist.tcl
source flow/route_setup.tcl
source eco/patch_common.tcl
source eco/patch_swap.tcl
read_db $build_dir/9_hold.odb
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set ::clock_tree_built 1
set ::scan_en_free 1
read_constraints $func_sdc
set_dont_use $dont_use_cells
set_parasitics

# Buffer for a net whose driver may not be swapped, and the guard on the hold slack through a cell
# that a setup swap speeds up (a swap from R to L takes up to about 10 ps off a cell at FF)
set close_buffer_cell BUFx4f_ASAP7_75t_R
set close_hold_guard_ps [expr {$eco_hold_margin_ps + 10.0}]
# Setup paths under this slack get the swaps: R24's development read gave +0.4 ps in the stage's
# report and +0.35 ps at sign-off with a target of 0, and the route differs with the thread count
set close_setup_target_ps 5.0

extract_and_read $build_dir/9_hold.odb 9_hold
report_stage eco_hold
set setup_before [setup_wns]
set hold_before [sta::worst_slack -corner fast -min]
set slow_before [violators slow]
set fast_before [violators fast]
puts [format "patch_close: before, setup %.1f ps, hold %.1f ps, %d and %d electrical violations at slow and fast" \
  $setup_before $hold_before $slow_before $fast_before]

# Violators at either corner whose driver may not be swapped, or is at the fastest flavor: a buffer
# beside the driver takes the net's loads
set to_buffer {}
foreach corner {slow fast} {
  foreach driver [violator_drivers $corner] {
    set inst [$driver getInst]
    set name [[$inst getMaster] getName]
    if {![swappable $inst] || [string match *_ASAP7_75t_SL $name]} {
      if {[$driver getNet] ni $to_buffer} {
        lappend to_buffer [$driver getNet]
      }
    }
  }
}
puts "patch_close: [llength $to_buffer] violating nets whose driver cannot be swapped get a buffer"

if {[llength $to_buffer]} {
  # The hold stage's database as the reference, so that only the buffers count as new cells
  take_current_as_reference
  set buffers {}
  foreach net $to_buffer {
    set driver [driver_of $net]
    set box [[$driver getInst] getBBox]
    set x [expr {double([$box xMin] + [$box xMax]) / 2 / $dbu}]
    set y [expr {double([$box yMin] + [$box yMax]) / 2 / $dbu}]
    set index [llength $buffers]
    # The command moves the driver to a new net, whose other pin is the buffer's input, and adds
    # a number to the names that it is given; both are renamed to the patch's prefix
    insert_buffer -buffer_cell $close_buffer_cell -net [sta::find_net [plain_name [$net getName]]] \
      -location [list $x $y] -buffer_name eco1_close_ -net_name eco1_close_n
    set buffer NULL
    foreach iterm [[$driver getNet] getITerms] {
      if {[$iterm getInst] ne [$driver getInst]} {
        set buffer [$iterm getInst]
      }
    }
    if {[$driver getNet] eq $net || $buffer eq "NULL" || [[$buffer getMaster] getName] ne $close_buffer_cell} {
      utl::error FLW 77 "no buffer was inserted on [$net getName]"
    }
    $buffer rename eco1_close_$index
    [$driver getNet] rename eco1_close_n$index
    puts "patch_close: eco1_close_$index ($close_buffer_cell) after [$driver getName] on [$net getName]"
    lappend buffers $buffer
  }
  make_room_and_place $buffers
  route_changed_nets eco_close
  write_db $build_dir/9_close_routed.odb
  extract_and_read $build_dir/9_close_routed.odb 9_close_routed
  puts [format "patch_close: after the buffers, setup %.1f ps, hold %.1f ps, %d and %d electrical violations at slow and fast" \
    [setup_wns] [sta::worst_slack -corner fast -min] [violators slow] [violators fast]]
}
read_start_database $build_dir

# Flavor swaps on the extracted parasitics: drivers of the remaining violators, then setup paths
set swapped {}
foreach corner {slow fast} {
  lappend swapped {*}[swap_violator_drivers $corner]
}
set driver_swaps [llength $swapped]
set setup_swaps 0
if {[setup_wns] < $close_setup_target_ps} {
  set setup_swaps [swap_paths max $close_setup_target_ps $close_hold_guard_ps swapped]
}
set undone 0
if {[sta::worst_slack -corner fast -min] < $eco_hold_margin_ps} {
  set undone [undo_hold_losses $swapped $eco_hold_margin_ps]
}
puts "patch_close: $driver_swaps drivers and $setup_swaps cells of setup paths swapped to faster flavors, $undone swapped back for hold"

set setup_after [setup_wns]
set hold_after [sta::worst_slack -corner fast -min]
set slow_after [violators slow]
set fast_after [violators fast]
puts [format "patch_close: setup %.1f -> %.1f ps, hold %.1f -> %.1f ps, electrical violations %d -> %d at slow, %d -> %d at fast" \
  $setup_before $setup_after $hold_before $hold_after $slow_before $slow_after $fast_before $fast_after]
if {$setup_after < 0 || $hold_after < 0 || $slow_after || $fast_after} {
  puts "patch_close: NOT CLOSED; what remains:"
  report_check_types -max_slew -max_capacitance -max_fanout -violators
  set_case_analysis 0 [get_ports scan_en]
  report_checks -path_delay max -corner slow -slack_max 0 -group_path_count 5 -format end
  unset_case_analysis [get_ports scan_en]
  report_checks -path_delay min -corner fast -slack_max 0 -group_path_count 5 -format end
}

# Every net of two or more pins must still have wires
require_wires patch_close

report_stage 9_close
set file [open $build_dir/reports/eco_close_leakage.txt w]
puts $file [format "final  logic cell leakage at SS %.1f uW; %s" [logic_leakage_uw slow] [flavor_mix]]
close $file
report_cell_changes $build_dir/reports/eco_cells.txt
write_db $build_dir/9_close.odb
puts "patch_close: wrote $build_dir/9_close.odb"
