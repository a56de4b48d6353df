source $::env(FLOW_DIR)/config.tcl
read_db $::env(LAYOUT_DIR)/9_final.odb

# The technology LEF gives a resistance for Cont only, so the other cuts would extract with no resistance.
# They take the kit's high-resistance values (per cut, in ohms), as the sign-off extraction does.
set cut_ohms {Via1 20.0 Via2 20.0 Via3 20.0 Via4 20.0 TopVia1 4.0 TopVia2 2.2}
set tech [ord::get_db_tech]
dict for {layer ohms} $cut_ohms {
  [$tech findLayer $layer] setResistance $ohms
}

# the kit's one set of rules, nominal interconnect
extract_parasitics -ext_model_file $platform_dir/IHP_rcx_patterns.rules
write_spef $::env(HANDOFF_DIR)/kunming_typ.spef
