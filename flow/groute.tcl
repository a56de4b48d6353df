source $::env(FLOW_DIR)/config.tcl
source $::env(FLOW_DIR)/stages.tcl
read_db $::env(LAYOUT_DIR)/6_cts.odb
read_built_constraints $::env(SDC)
source $::env(FLOW_DIR)/wire_values.tcl
set_routing_layers -signal $signal_layers
set_dont_use $dont_use_cells
set_repair_margins
set block [ord::get_db_block]

# Metal2 holds the cells' pin access and Metal3 the short hops above it, so both keep spare tracks
# for detailed routing.
set_global_routing_layer_adjustment Metal2 0.65
set_global_routing_layer_adjustment Metal3 0.5
set_global_routing_layer_adjustment Metal4-Metal5 0.15

# An overflow stops the stage here.
global_route -congestion_report_file $::env(LAYOUT_DIR)/congestion.rpt -verbose
estimate_parasitics -global_routing
report_worst_slack -max
report_worst_slack -min

# repair on global routes, as after the tree: a round that may move cells, then one that moves none
set reach_before [register_reach $block]
set fences [open_fences $block]
global_route -start_incremental
repair_design
repair_timing -setup
repair_timing -hold -hold_margin 0.1
join_regions $block $fences
detailed_placement
global_route -end_incremental
estimate_parasitics -global_routing
global_route -start_incremental
repair_timing -setup -skip_cell_moves
repair_timing -hold -hold_margin 0.1 -skip_cell_moves
center_bus_outputs $block 3
split_wide_leaves $block 300
join_regions $block $fences
close_fences $fences
detailed_placement
hold_register_reach $block $reach_before $spare_reach
check_placement -verbose
global_route -end_incremental

# antennas
repair_antennas sg13g2_antennanp -ratio_margin 20
join_regions $block $fences
check_placement -verbose
set antennas [check_antennas -report_file $::env(LAYOUT_DIR)/antenna.rpt]

estimate_parasitics -global_routing
set setup [worst_slack -max]
set hold [worst_slack -min]
puts [format "groute: setup %.3f ns, hold %.3f ns, antenna nets %d" $setup $hold $antennas]

write_db $::env(LAYOUT_DIR)/7_groute.odb
write_def $::env(LAYOUT_DIR)/7_groute.def
write_guides $::env(LAYOUT_DIR)/7_groute.guide

# Detailed routing starts only with setup within 3% of the period and hold within 0.05 ns, which the
# ECO's repair on the extracted wires closes.
if {$setup < -0.25 || $hold < -0.05} {
  error "timing on global routes is too far off for detailed routing"
}
