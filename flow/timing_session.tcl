source $::env(FLOW_DIR)/config.tcl
source $::env(FLOW_DIR)/stages.tcl
set stage $::env(STAGE)
set corner $::env(CORNER)
read_db $::env(LAYOUT_DIR)/$stage.odb
read_built_constraints $::env(SDC)
source $platform_dir/setRC.tcl
set_routing_layers -signal $signal_layers

# wires as far as the stage has them
if {[string match {[89]_*} $stage]} {
  extract_parasitics -for_timing -ext_model_file $platform_dir/IHP_rcx_patterns.rules
  clear_port_parasitics
} elseif {[string match 7_* $stage]} {
  estimate_parasitics -global_routing
} else {
  estimate_parasitics -placement
}
