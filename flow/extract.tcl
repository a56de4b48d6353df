# Extraction of a routed stage as the sign-off extracts it, run by OpenROAD on the stage's DEF: the
# kit's one set of extraction rules (a nominal model) and the technology LEF's resistance of each
# cut. The place-and-route tool's own extraction was seen to give each net about a fifth of this
# resistance, and its timing then read long weak nets as met that sign-off fails (run record
# "Timing on the sign-off's parasitics"). The corners are formed from this nominal SPEF by
# scripts/spef_scale.py.
source $::env(FLOW_DIR)/config.tcl
read_lef $tech_lef
foreach lef $cell_lefs {
  read_lef $lef
}
read_def $::env(DEF)

# the technology LEF's resistance of one cut, in ohms, for every cut layer
set tech [ord::get_db_tech]
set lef [open $tech_lef]
set layer ""
set cut 0
while {[gets $lef line] >= 0} {
  if {[regexp {^\s*LAYER\s+(\S+)\s*$} $line -> name]} {
    set layer $name
    set cut 0
  } elseif {$layer ne "" && [regexp {^\s*TYPE\s+CUT\s*;} $line]} {
    set cut 1
  } elseif {$cut && [regexp {^\s*RESISTANCE\s+([0-9.]+)\s*;} $line -> ohms]} {
    [$tech findLayer $layer] setResistance $ohms
    puts "extract: cut $layer $ohms ohm"
  } elseif {[regexp {^\s*END\s+(\S+)\s*$} $line -> name] && $name eq $layer} {
    set layer ""
    set cut 0
  }
}
close $lef

define_process_corner -ext_model_index 0 nominal
extract_parasitics -ext_model_file $platform_dir/IHP_rcx_patterns.rules
write_spef $::env(SPEF)
