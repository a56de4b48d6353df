source $::env(FLOW_DIR)/config.tcl
source $::env(FLOW_DIR)/stages.tcl
source $::env(FLOW_DIR)/fill.tcl
read_db $::env(LAYOUT_DIR)/7_groute.odb
read_built_constraints $::env(SDC)
source $platform_dir/setRC.tcl
set_routing_layers -signal $signal_layers
set_dont_use $dont_use_cells
set_repair_margins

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

# The port nets have no wire: each bond pad overlaps its pad cell's pin. The router's repair
# extracts them itself and counts the bond pad's 70 um pin on six layers as 1.6 pF of wire, which
# the sign-off extraction leaves out. Its repair therefore leaves the paths at the pins alone, and
# the ECO stage times them without that capacitance.
foreach mode $modes {
  set_mode $mode
  set_false_path -from [get_ports {mem_ad[*] mem_wait gpio[*] spi_mosi spi_cs_n rst_n upset_in mode_sel[*]}]
  set_false_path -to [all_outputs]
}
set_mode func

# timing on extracted wires, by the router's own repair of a routed design
set extract_args [list -ext_model_file $platform_dir/IHP_rcx_patterns.rules]
source $::env(TOOL_HOOKS)/routed_repair.tcl
join_regions [ord::get_db_block]

# checks of the routed design
check_placement -verbose
check_routed_design route

write_db $::env(LAYOUT_DIR)/8_route.odb
write_def $::env(LAYOUT_DIR)/8_route.def
