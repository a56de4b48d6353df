# Timing of a routed stage at one corner, for the comparison with a sign-off run's tables
# (scripts/correlation.py): the slack of the endpoints listed in ENDPOINTS (setup at the slow
# corner, hold at the fast one) and, at the typical corner, the slew at every register clock pin with
# the tree cell that drives it. PARASITICS names how the wires are read (timing_session.tcl).
source $::env(FLOW_DIR)/timing_session.tcl
set out [open $::env(OUT) w]
set side [expr {$corner eq "fast" ? "min" : "max"}]
set list [open $::env(ENDPOINTS)]
while {[gets $list name] >= 0} {
  set pin [get_pins -quiet $name]
  if {[llength $pin] == 0} {
    set pin [get_ports -quiet $name]
  }
  if {[llength $pin] == 0} {
    error "correlation: no pin $name"
  }
  puts $out [format "slack\t%s\t%s\t%.4f" $side $name [get_property $pin slack_$side]]
}
close $list
foreach pin [all_registers -clock_pins] {
  set name [get_full_name $pin]
  set driver [driver_of $pin]
  set driver [expr {$driver eq "" ? "-" : [get_full_name $driver]}]
  puts $out [format "slew\t%s\t%s\t%.4f" $name $driver [get_property $pin slew_max]]
}
close $out
