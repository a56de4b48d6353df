source $::env(FLOW_DIR)/config.tcl
source $::env(FLOW_DIR)/stages.tcl
set stage $::env(STAGE)
set corner $::env(CORNER)
read_db $::env(LAYOUT_DIR)/$stage.odb
read_built_constraints $::env(SDC)
source $::env(FLOW_DIR)/wire_values.tcl
set_routing_layers -signal $signal_layers

# wires as far as the stage has them
# A routed stage reads the corner's SPEF of the sign-off's extraction (flow/extract.tcl); with
# PARASITICS=router, the place-and-route tool's own extraction instead, as the flow read its routed
# stages up to release 1.0, for comparison.
if {[string match {[89]_*} $stage] && [info exists ::env(PARASITICS)] && $::env(PARASITICS) eq "router"} {
  extract_parasitics -for_timing -ext_model_file $platform_dir/IHP_rcx_patterns.rules
  clear_port_parasitics
} elseif {[string match {[89]_*} $stage]} {
  read_spef $::env(LAYOUT_DIR)/${stage}_$corner.spef
  clear_port_parasitics
} elseif {[string match 7_* $stage]} {
  estimate_parasitics -global_routing
} else {
  estimate_parasitics -placement
}
