source $::env(FLOW_DIR)/config.tcl
source $::env(FLOW_DIR)/stages.tcl
source $::env(FLOW_DIR)/fill.tcl
read_db $::env(LAYOUT_DIR)/8_route.odb
read_built_constraints $::env(SDC)
source $platform_dir/setRC.tcl
set_routing_layers -signal $signal_layers
set_dont_use $dont_use_cells
set_repair_margins
set block [ord::get_db_block]
set extract_args [list -ext_model_file $platform_dir/IHP_rcx_patterns.rules]

# The port nets join a bond pad to its pad cell without a wire, so no repair may buffer them.
foreach bterm [$block getBTerms] {
  if {[[$bterm getNet] getSigType] in {SIGNAL CLOCK}} {
    set_dont_touch [get_nets [[$bterm getNet] getName]]
  }
}

# where every net's pins stand, to find the nets that the repair changes
proc pin_places {block} {
  set places [dict create]
  foreach net [$block getNets] {
    if {[$net getSigType] ni {SIGNAL CLOCK}} {
      continue
    }
    set pins {}
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      lappend pins [list [$inst getName] [[$inst getMaster] getName] [[$iterm getMTerm] getName] [$inst getLocation] [$inst getOrient]]
    }
    dict set places [$net getName] [lsort $pins]
  }
  return $places
}

extract_parasitics -for_timing {*}$extract_args
clear_port_parasitics
report_check_types -max_slew -max_capacitance -max_fanout -violators
report_worst_slack -max
report_worst_slack -min
set before [pin_places $block]

# slew, load and timing repair on the extracted wires, with the cells that it adds legalized
# between the routed ones
remove_fillers
set fences [open_fences $block]
global_route -start_incremental
# The sign-off extracts the slow corner with its maximum wire values, about 11% above those of
# this session, so slew keeps 15% and setup 0.3 ns in hand.
repair_design -slew_margin 15 -cap_margin 10
repair_timing -setup -setup_margin 0.3 -skip_cell_moves
repair_timing -hold -hold_margin 0.05 -skip_cell_moves
center_bus_outputs $block 2
size_far_clock_buffers $block 40
join_regions $block $fences
close_fences $fences
detailed_placement
check_placement -verbose

# the wires of every net whose pins changed are routed again
set after [pin_places $block]
set changed 0
dict for {name pins} $after {
  if {![dict exists $before $name] || [dict get $before $name] ne $pins} {
    set net [$block findNet $name]
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
    incr changed
  }
}
puts "eco: $changed nets changed"
global_route -end_incremental
fill_regions $fill_cells
join_regions $block
global_connect
check_placement -verbose
detailed_route -output_drc $::env(LAYOUT_DIR)/eco_drc.rpt {*}$route_args

extract_parasitics -for_timing {*}$extract_args
clear_port_parasitics
report_check_types -max_slew -max_capacitance -max_fanout -violators
report_worst_slack -max
report_worst_slack -min

check_routed_design eco
write_db $::env(LAYOUT_DIR)/8_eco.odb
write_def $::env(LAYOUT_DIR)/8_eco.def
