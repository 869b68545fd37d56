# Pin plan

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set die_x1 [expr {double([$die xMax]) / $dbu}]
set die_y1 [expr {double([$die yMax]) / $dbu}]

# Find the span of the macros that stand on an edge, with their halos
proc edge_span {side} {
  set block [ord::get_db_block]
  set die [$block getDieArea]
  set core [$block getCoreArea]
  set low {}
  set high {}
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    set box [$inst getBBox]
    if {($side eq "left" && [$box xMin] == [$core xMin]) || ($side eq "right" && [$box xMax] == [$core xMax])} {
      lappend low [$box yMin]
      lappend high [$box yMax]
    }
  }
  set dbu [$block getDbUnitsPerMicron]
  set halo [expr {$::macro_halo * $dbu}]
  return [list [expr {([tcl::mathfunc::min {*}$low] - $halo) / $dbu}] [expr {([tcl::mathfunc::max {*}$high] + $halo) / $dbu}]]
}

# North: AXI read channels west of the centre, clock and reset at the centre, write channels east.
# The read side feeds the fill install beside the feature banks, the write side comes from the output macros.
set read_ports {m_axi_ar* m_axi_r*}
set write_ports {m_axi_aw* m_axi_w* m_axi_b*}
set north_split [expr {$die_x1 / 2}]
set_io_pin_constraint -pin_names $read_ports -region top:1-[expr {$north_split - 1}]
set_io_pin_constraint -pin_names {clk rst_n} -region top:[expr {$north_split - 1}]-[expr {$north_split + 1}]
set_io_pin_constraint -pin_names $write_ports -region top:[expr {$north_split + 1}]-[expr {$die_x1 - 1}]

# West, below the tag macro: the pair stream under the scheduler, then the ring, then scan inputs
lassign [edge_span left] tag_bottom tag_top
set west_step [expr {$tag_bottom / 3}]
set_io_pin_constraint -pin_names pair_* -region left:[expr {2 * $west_step}]-$tag_bottom
set_io_pin_constraint -pin_names {ring_clk ring_rst_n ring_in_*} -region left:$west_step-[expr {2 * $west_step}]
set_io_pin_constraint -pin_names {scan_en scan_mode scan_in*} -region left:1-$west_step

# East: ring output below the output macros, scan outputs above them
lassign [edge_span right] rows_bottom rows_top
set_io_pin_constraint -pin_names ring_out_* -region right:1-$rows_bottom
set_io_pin_constraint -pin_names scan_out* -region right:$rows_top-[expr {$die_y1 - 1}]

# Keep M7 free for the SoC above the north edge, and spread each interface over its region
set pin_args [list -hor_layers $side_pin_layers -ver_layers $north_pin_layers -min_distance $pin_spacing \
  -exclude bottom:* -exclude left:$tag_bottom-$tag_top -exclude right:$rows_bottom-$rows_top]
