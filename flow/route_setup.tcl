# Routing layers, global-route capacity and fill, shared by the routing stages and the ECO

# Route signals on M2 to M7 and the clock from M4; M1 serves pin access only, and M8 and M9
# carry power. The M7 blockages of the floorplan already take a third of that layer.
proc route_setup {} {
  set_routing_layers -signal M2-M7 -clock M4-M7
  set_global_routing_layer_adjustment M2 0.45
  set_global_routing_layer_adjustment M3 0.3
  set_global_routing_layer_adjustment M4-M7 0.2
}

# Fill for every row. The decap cells carry M1 shapes, so the router must see them. Each flavor
# has its own fill, because a gap must be filled with its neighbours' implant.
set fill_cells {}
foreach flavor {R L SL} {
  foreach pattern {DECAPx10 DECAPx6 DECAPx4 DECAPx2 DECAPx1 FILLER FILLERxp5} {
    lappend fill_cells ${pattern}_ASAP7_75t_$flavor
  }
}
