source $::env(FLOW_DIR)/timing_session.tcl
source $::env(FLOW_DIR)/ownership.tcl
set block [ord::get_db_block]

# The branch of a clock pin is the clock gate or delay chain that it hangs on, found by walking
# back through the tree's buffers; pins reached from the port through buffers alone are "clk".
proc branch_of {iterm} {
  for {set depth 0} {$depth < 64} {incr depth} {
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      return "open"
    }
    set driver ""
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} {
        set driver $candidate
      }
    }
    if {$driver eq ""} {
      return [$net getName]
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[string match sg13g2_slgcp* $master] || [string match sg13g2_dlygate* $master] || [string match sg13g2_mux2* $master] || [string match sg13g2_IOPad* $master]} {
      set name [$inst getName]
      if {[string match sg13g2_dlygate* $master]} {
        regsub {_[0-9]+$} $name "" name
      }
      if {[string match sg13g2_IOPad* $master]} {
        set name clk
      }
      return $name
    }
    set input [lindex [lmap term [$inst getITerms] {expr {[$term isInputSignal] ? $term : [continue]}}] 0]
    set iterm $input
  }
  return "deep"
}

# The bus pin registers run on mem_launch, whose edge is the clk edge at which mem_clk falls, so
# their latency counts from that clk edge.
set table [dict create]
foreach clock {clk mem_launch spi_sck} {
  set edge [sta::time_sta_ui [lindex [[lindex [get_clocks $clock] 0] waveform] 0]]
  foreach pin [all_registers -rise_clock $clock -edge_triggered -clock_pins] {
    set name [get_full_name $pin]
    set iterm [$block findITerm $name]
    if {$iterm eq "NULL"} {
      continue
    }
    with_output_to_variable text [list report_arrival -digits 4 $pin]
    if {![regexp "\\($clock \\^\\) r (\[-0-9.\]+):(\[-0-9.\]+)" $text -> early late]} {
      continue
    }
    set slew [get_property $pin slew_max]
    dict lappend table [branch_of $iterm] [list [expr {($early + $late) / 2.0 - $edge}] $slew]
  }
}

set report [open $::env(LAYOUT_DIR)/clock_${stage}_$corner.rpt w]
puts $report [format "%-56s %6s %8s %8s %8s %8s %9s" branch sinks min_ns mean_ns max_ns skew_ns slew_ps]
set all_latency {}
set worst_slew 0
dict for {branch entries} $table {
  set latencies [lsort -real [lmap entry $entries {lindex $entry 0}]]
  set slews [lmap entry $entries {lindex $entry 1}]
  set mean [expr {[tcl::mathop::+ {*}$latencies] / [llength $latencies]}]
  set slew [expr {1000.0 * [tcl::mathfunc::max {*}$slews]}]
  set worst_slew [expr {max($worst_slew, $slew)}]
  lappend all_latency {*}$latencies
  puts $report [format "%-56s %6d %8.3f %8.3f %8.3f %8.3f %9.1f" $branch [llength $latencies] \
    [lindex $latencies 0] $mean [lindex $latencies end] [expr {[lindex $latencies end] - [lindex $latencies 0]}] $slew]
}
set all_latency [lsort -real $all_latency]
puts $report [format "all %d sinks: latency %.3f to %.3f ns, largest clock-pin slew %.1f ps" \
  [llength $all_latency] [lindex $all_latency 0] [lindex $all_latency end] $worst_slew]
close $report

# every leaf of the tree: its registers' unit, where the leaf stands, how far its registers spread
# and the largest slew at their clock pins
set leaves [dict create]
foreach pin [all_registers -clock_pins] {
  set driver [driver_of $pin]
  if {$driver eq ""} {
    continue
  }
  dict lappend leaves [get_full_name $driver] [list [$block findInst [get_full_name [$pin instance]]] [get_property $pin slew_max]]
}
set report [open $::env(LAYOUT_DIR)/clock_${stage}_${corner}_leaves.rpt w]
puts $report [format "%-40s %-20s %-10s %-10s %5s %8s %8s %8s" leaf cell unit group sinks reach_um span_um slew_ps]
dict for {name sinks} $leaves {
  set leaf [$block findInst $name]
  lassign [$leaf getLocation] leaf_x leaf_y
  set units {}
  set xs {}
  set ys {}
  set reach 0
  set slew 0.0
  foreach sink $sinks {
    lassign $sink inst pin_slew
    lappend units [expr {[unit_of_name [$inst getName]] eq "" ? "top" : [unit_of_name [$inst getName]]}]
    lassign [$inst getLocation] x y
    lappend xs $x
    lappend ys $y
    set reach [expr {max($reach, abs($x - $leaf_x) + abs($y - $leaf_y))}]
    set slew [expr {max($slew, $pin_slew)}]
  }
  set units [lsort -unique $units]
  set unit [expr {[llength $units] == 1 ? [lindex $units 0] : "mixed"}]
  set group [$leaf getGroup]
  set group_name [expr {$group eq "NULL" ? "-" : [$group getName]}]
  set span [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  puts $report [format "%-40s %-20s %-10s %-10s %5d %8.1f %8.1f %8.1f" $name [[$leaf getMaster] getName] $unit $group_name \
    [llength $sinks] [ord::dbu_to_microns $reach] [ord::dbu_to_microns $span] [expr {1000.0 * $slew}]]
}
close $report

# the spare flops: the leaf that clocks each, its latency and clock-pin slew
set report [open $::env(LAYOUT_DIR)/clock_${stage}_${corner}_spares.rpt w]
puts $report [format "%-32s %-40s %8s %8s" flop leaf latency_ns slew_ps]
set spares 0
foreach inst [$block getInsts] {
  if {![regexp {\.spare_[0-9]+\.} [$inst getName]] || ![[$inst getMaster] isSequential]} {
    continue
  }
  set pin [get_pins [$inst getName]/CLK]
  set driver [driver_of $pin]
  with_output_to_variable text [list report_arrival -digits 4 $pin]
  if {$driver eq "" || ![regexp {\(clk \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
    error "spare flop [$inst getName] is not clocked from a leaf of clk"
  }
  puts $report [format "%-32s %-40s %8.3f %8.1f" [$inst getName] [get_full_name $driver] \
    [expr {($early + $late) / 2.0}] [expr {1000.0 * [get_property $pin slew_max]}]]
  incr spares
}
puts $report "spare flops: $spares on leaves of clk"
close $report

# the sign-off limit, less the flow's difference from it
if {$corner eq "typ" && [string match {[89]_*} $stage] && $worst_slew > $clock_slew_limit_ps} {
  error [format "clock-pin slew %.1f ps at the typical corner is over %.1f ps" $worst_slew $clock_slew_limit_ps]
}
