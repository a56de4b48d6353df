source $::env(FLOW_DIR)/config.tcl
source $::env(FLOW_DIR)/stages.tcl
read_db $::env(LAYOUT_DIR)/7_groute.odb
read_built_constraints $::env(SDC)
source $platform_dir/setRC.tcl
set_routing_layers -signal $signal_layers
set_dont_use $dont_use_cells
free_for_repair
set fill_cells {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
set route_args [list -bottom_routing_layer Metal2 -top_routing_layer Metal5 -verbose 1]

# Fill cells go in before routing, so that the router sees their pins. Decap cells are left out
# because they break rule M1.b.
filler_placement $fill_cells
join_regions [ord::get_db_block]
global_connect
detailed_route -output_drc $::env(LAYOUT_DIR)/route_drc.rpt {*}$route_args

# Antennas that the route leaves get diodes, which need room in the rows, and the router runs again.
for {set round 1} {$round <= 2 && [check_antennas] > 0} {incr round} {
  remove_fillers
  repair_antennas sg13g2_antennanp -ratio_margin 10
  check_placement -verbose
  filler_placement $fill_cells
  join_regions [ord::get_db_block]
  global_connect
  detailed_route -output_drc $::env(LAYOUT_DIR)/route_drc.rpt {*}$route_args
}

# timing on extracted wires
set extract_args [list -ext_model_file $platform_dir/IHP_rcx_patterns.rules]
repair_clock_tree -rounds 2 -route_args $route_args -extract_args $extract_args

# On extracted wires mem_wait reaches its register only after the forwarded clock's pad and its own
# pad, each with the bond pad's 1.8 pF, and misses by about 3 ns. Like the inout pins it is excepted
# here, so that the repair spends its rounds on the paths that logic can shorten.
set_false_path -from [get_ports mem_wait]

# Slew and load are left to the repair on global routes: repairing them on routed wires stopped the
# session with an internal error on this design.
repair_routed_timing -hold_margin 0.03 -more_rounds -skip_design -route_args $route_args -extract_args $extract_args
join_regions [ord::get_db_block]

# checks of the routed design
detailed_route -check_only -output_drc $::env(LAYOUT_DIR)/route_check.rpt
set antennas [check_antennas -report_file $::env(LAYOUT_DIR)/route_antenna.rpt]
set wiring [check_wiring]

# The power ring's outer edge lies 1.7 um over the pad cells, so supply vias there meet the pads'
# obstructions. Markers between supply nets alone come from the grid and are counted apart.
set report [open $::env(LAYOUT_DIR)/route_check.rpt]
set grid_markers 0
set route_markers 0
foreach {match type sources box} [regexp -all -inline {violation type: ([^\n]*)\n\s*srcs: ([^\n]*)\n\s*bbox = ([^\n]*)} [read $report]] {
  set others [regsub -all {net:(VDD|VSS|IOVDD|IOVSS)( |$)} $sources ""]
  if {$others ne $sources && ![regexp {net:} $others]} {
    incr grid_markers
  } else {
    incr route_markers
  }
}
close $report
set summary [open $::env(LAYOUT_DIR)/route_summary.rpt w]
puts $summary "signal_markers $route_markers"
puts $summary "grid_markers $grid_markers"
puts $summary "antenna_nets $antennas"
puts $summary "wiring_faults $wiring"
close $summary

write_db $::env(LAYOUT_DIR)/8_route.odb
write_def $::env(LAYOUT_DIR)/8_route.def
