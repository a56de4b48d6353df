# Wire values of the estimates before routing, for every scene of the session. Sign-off reads the
# slow corner with the nominal extraction's capacitance times 1.12 and the fast corner with it times
# 0.88, resistance unchanged ('signoff help timing', corners and parasitics: "slow with max RC, fast
# with min RC"; its SPEF of each corner differs from the nominal one in *C_UNIT alone). The
# platform's values per layer, fitted to the nominal extraction, are scaled alike here.
set wire_corner_scale [dict create slow 1.12 typ 1.0 fast 0.88]

source $platform_dir/setRC.tcl
set layer_values {}
set wire_values {}
set values_file [open $platform_dir/setRC.tcl]
foreach line [split [read $values_file] "\n"] {
  if {[regexp {^\s*set_layer_rc\s+-layer\s+(\S+)\s+-resistance\s+(\S+)\s+-capacitance\s+(\S+)\s*$} $line -> layer ohms farads]} {
    lappend layer_values $layer $ohms $farads
  } elseif {[regexp {^\s*set_wire_rc\s+-(signal|clock)\s+-resistance\s+(\S+)\s+-capacitance\s+(\S+)\s*$} $line -> kind ohms farads]} {
    lappend wire_values $kind $ohms $farads
  }
}
close $values_file
if {[llength $layer_values] != 15 || [llength $wire_values] != 6} {
  error "wire values: expected five layers and two kinds of wire in $platform_dir/setRC.tcl"
}
# A session without scenes times the slow corner alone.
if {[info exists ::scenes]} {
  set wire_scenes $::scenes
} else {
  set wire_scenes {}
}
foreach scene $wire_scenes {
  set scale [dict get $wire_corner_scale [lindex [split $scene _] end]]
  foreach {layer ohms farads} $layer_values {
    set_layer_rc -corner $scene -layer $layer -resistance $ohms -capacitance [expr {$farads * $scale}]
  }
  foreach {kind ohms farads} $wire_values {
    set_wire_rc -corner $scene -$kind -resistance $ohms -capacitance [expr {$farads * $scale}]
  }
}
if {[llength $wire_scenes] == 0} {
  set scale [dict get $wire_corner_scale slow]
  foreach {layer ohms farads} $layer_values {
    set_layer_rc -layer $layer -resistance $ohms -capacitance [expr {$farads * $scale}]
  }
  foreach {kind ohms farads} $wire_values {
    set_wire_rc -$kind -resistance $ohms -capacitance [expr {$farads * $scale}]
  }
}
