source $::env(FLOW_DIR)/config.tcl
source $::env(FLOW_DIR)/stages.tcl
source $::env(FLOW_DIR)/fill.tcl
read_db $::env(LAYOUT_DIR)/7_groute.odb
read_built_constraints $::env(SDC)
source $::env(FLOW_DIR)/wire_values.tcl
set_routing_layers -signal $signal_layers
set_dont_use $dont_use_cells

# Fill cells go in before routing, so that the router sees their pins.
fill_regions $fill_cells
join_regions [ord::get_db_block]
global_connect
detailed_route -output_drc $::env(LAYOUT_DIR)/route_drc.rpt {*}$route_args

# Antennas that the route leaves get diodes, which need room in the rows, and the router runs again.
for {set round 1} {$round <= 2 && [check_antennas] > 0} {incr round} {
  remove_fillers
  repair_antennas sg13g2_antennanp -ratio_margin 10
  check_placement -verbose
  fill_regions $fill_cells
  join_regions [ord::get_db_block]
  global_connect
  detailed_route -output_drc $::env(LAYOUT_DIR)/route_drc.rpt {*}$route_args
}

# checks of the routed design
check_placement -verbose
check_routed_design route

write_db $::env(LAYOUT_DIR)/8_route.odb
write_def $::env(LAYOUT_DIR)/8_route.def
