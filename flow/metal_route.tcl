source $::env(FLOW_DIR)/config.tcl
read_lef $tech_lef
foreach lef $cell_lefs {
  read_lef $lef
}
read_def $::env(LAYOUT_DIR)/9_1_patched.def
set block [ord::get_db_block]

set changed [dict create]
set names [open $::env(LAYOUT_DIR)/changed_nets.txt]
foreach name [split [string trim [read $names]] "\n"] {
  dict set changed $name 1
}
close $names

# The router also moves neighbours and clock wires that are marked fixed, so every other net is held
# here as special wiring with its own shapes, and only the changed nets are left to route.
source $::env(FLOW_DIR)/held_wiring.tcl
lassign [hold_wiring $block $changed] held held_shapes
puts "metal route: [llength $held] nets held as special wiring ($held_shapes shapes), [dict size $changed] to route"

set unrouted 0
dict for {name _} $changed {
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    error "metal route: no net $name"
  }
  if {[$net getWire] ne "NULL"} {
    error "metal route: changed net $name still has wires"
  }
}

# the layout's own layers and adjustments
set_routing_layers -signal $signal_layers
set_global_routing_layer_adjustment Metal2 0.65
set_global_routing_layer_adjustment Metal3 0.5
set_global_routing_layer_adjustment Metal4-Metal5 0.15
global_route -verbose
detailed_route -output_drc $::env(LAYOUT_DIR)/metal_route_drc.rpt {*}$route_args
set antennas [check_antennas -report_file $::env(LAYOUT_DIR)/metal_antenna.rpt]

# markers of the router, antennas, and changed nets left without wires
set markers 0
set report [open $::env(LAYOUT_DIR)/metal_route_drc.rpt]
while {[gets $report line] >= 0} {
  if {[string match "violation type:*" [string trim $line]]} {
    incr markers
  }
}
close $report
set open_nets 0
dict for {name _} $changed {
  set net [$block findNet $name]
  if {[llength [$net getITerms]] + [llength [$net getBTerms]] > 1 && [$net getWire] eq "NULL"} {
    puts "metal route: $name has no wires"
    incr open_nets
  }
}
set summary [open $::env(LAYOUT_DIR)/metal_summary.rpt w]
puts $summary "router_markers $markers"
puts $summary "antenna_nets $antennas"
puts $summary "unrouted_nets $open_nets"
close $summary
puts "metal route: $markers router markers, $antennas antenna nets, $open_nets changed nets without wires"

# The held wiring goes again before the DEF is written, since a special wire cannot carry the
# router's odd-width patches, and only the changed nets' wires are taken from this session.
foreach net $held {
  foreach special [$net getSWires] {
    odb::dbSWire_destroy $special
  }
  $net clearSpecial
}
write_def $::env(LAYOUT_DIR)/9_2_routed.def
