source $::env(FLOW_DIR)/config.tcl
source $::env(FLOW_DIR)/stages.tcl
read_db $::env(LAYOUT_DIR)/8_eco.odb
read_built_constraints $::env(SDC)
source $::env(FLOW_DIR)/wire_values.tcl
set_routing_layers -signal $signal_layers

# every supply pin on its net, fill cells too
global_connect
set open_pins 0
foreach inst [[ord::get_db_block] getInsts] {
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
      incr open_pins
    }
  }
}
if {$open_pins > 0} {
  error "$open_pins supply pins unconnected"
}

# a netlist reader refuses a net that bears a cell's name
set block [ord::get_db_block]
foreach net [$block getNets] {
  if {[$block findInst [$net getName]] ne "NULL"} {
    error "net [$net getName] bears the name of a cell"
  }
}

# The database and DEF are written ahead of any extraction, which would drop the router's patches.
write_db $::env(LAYOUT_DIR)/9_final.odb
write_def $::env(LAYOUT_DIR)/9_final.def
file copy -force $::env(LAYOUT_DIR)/9_final.def $::env(LAYOUT_DIR)/final.def
write_verilog $::env(LAYOUT_DIR)/final.v
write_verilog -include_pwr_gnd $::env(LAYOUT_DIR)/final_supplies.v
