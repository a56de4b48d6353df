source $::env(FLOW_DIR)/timing_session.tcl

# slack of every path through the pins that the binding rewired, at this corner
source $::env(FLOW_DIR)/binding.tcl
set through {}
foreach row [read_binding $::env(BINDING)] {
  lassign $row function cell type pin old_name new_name
  if {$old_name ne $new_name && ![string match sg13g2_tie* $type]} {
    lappend through "$cell/$pin"
  }
}

proc worst_through {pin side} {
  set paths [find_timing_paths -through $pin -path_delay $side -sort_by_slack]
  if {[llength $paths] == 0} {
    return none
  }
  return [format %.3f [get_property [lindex $paths 0] slack]]
}

set summary [open $::env(LAYOUT_DIR)/metal_paths_$corner.rpt w]
foreach name [lsort -unique $through] {
  set pin [get_pins $name]
  puts $summary [format "%-40s setup %8s hold %8s" $name [worst_through $pin max] [worst_through $pin min]]
}
close $summary
