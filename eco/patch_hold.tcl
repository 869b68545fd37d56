# Last hold fix on the repaired, routed patch
#
# R23's repair stage left 13 hold misses at FF (worst -14.0 ps), all on the paths from
# m_axi_rdata[*] into u_axi.r_data_in[*], whose clock arrives later than on the start database.
# This stage buffers the failing paths on extracted parasitics and routes the nets that the
# buffers change. For the route, the repaired database stands in for the start database, so that
# only the new buffers count as new cells and only their nets, their neighbours' nets and the
# scan_en tree are routed again; the cell changes are then counted against the real start.

source flow/open.tcl
source flow/report.tcl
source flow/netlist.tcl
source flow/route_setup.tcl
source eco/patch_common.tcl
read_db $build_dir/9_eco.odb
set block [ord::get_db_block]
set ::clock_tree_built 1
set ::scan_en_free 1
read_constraints $func_sdc
set_dont_use $dont_use_cells
set_parasitics

extract_and_read $build_dir/9_eco.odb 9_eco
report_stage eco_repair
set hold_before [sta::worst_slack -corner fast -min]
set_case_analysis 0 [get_ports scan_en]
set setup_before [sta::worst_slack -corner slow -max]
unset_case_analysis [get_ports scan_en]
puts [format "patch_hold: before, setup %.1f ps, hold %.1f ps" $setup_before $hold_before]

if {$hold_before < $eco_hold_margin_ps} {
  # The repaired database's cells and nets as the reference of this stage
  take_current_as_reference
  # The repair stage's database has nets of two or more pins without wires (R23: 981, among them
  # 132 port nets; the cause is not known). They count as changed here, so that they are routed.
  set unrouted 0
  foreach net [nets_without_wires] {
    dict set start_nets [$net getName] unrouted
    incr unrouted
  }
  puts "patch_hold: $unrouted nets of two or more pins have no wires and are routed"
  repair_timing -hold -hold_margin $eco_hold_margin_ps -skip_buffer_removal
  set buffers [name_new_buffers eco1_hold_]
  restore_old_footprints
  make_room_and_place $buffers
  route_changed_nets eco_hold
  write_db $build_dir/9_hold_routed.odb
  extract_and_read $build_dir/9_hold_routed.odb 9_hold_routed
  read_start_database $build_dir
}

# Every net of two or more pins must have wires now
require_wires patch_hold

set_case_analysis 0 [get_ports scan_en]
set setup_after [sta::worst_slack -corner slow -max]
unset_case_analysis [get_ports scan_en]
set hold_after [sta::worst_slack -corner fast -min]
puts [format "patch_hold: setup %.1f -> %.1f ps, hold %.1f -> %.1f ps" $setup_before $setup_after $hold_before $hold_after]
report_stage 9_hold
set file [open $build_dir/reports/eco_hold_leakage.txt w]
puts $file [format "final  logic cell leakage at SS %.1f uW; %s" [logic_leakage_uw slow] [flavor_mix]]
close $file
report_cell_changes $build_dir/reports/eco_cells.txt
write_db $build_dir/9_hold.odb
puts "patch_hold: wrote $build_dir/9_hold.odb"
