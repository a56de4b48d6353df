source $::env(FLOW_DIR)/config.tcl
read_db $::env(LAYOUT_DIR)/9_final.odb
set out $::env(HANDOFF_DIR)

# abstract of the die, pins on the bond pads
write_abstract_lef $out/kunming.lef

# netlists, without and with supply connections
write_verilog $out/kunming.v
write_verilog -include_pwr_gnd $out/kunming_supplies.v
