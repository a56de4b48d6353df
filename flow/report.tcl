source $::env(FLOW_DIR)/timing_session.tcl

proc worst {paths} {
  if {[llength $paths] == 0} {
    return "none"
  }
  return [format %.3f [get_property [lindex $paths 0] slack]]
}

# slack between registers apart from slack at the pins, whose board loads are judged at sign-off
set registers_from [all_registers -clock_pins]
set registers_to [all_registers -data_pins]
set input_pins [get_ports {clk rst_n mode_sel[*] upset_in scan_en test_mode spi_sck spi_cs_n spi_mosi mem_wait}]
set inout_pins [get_ports {gpio[*] mem_ad[*]}]
set bus_outputs [get_ports {mem_ad[*] mem_cs_n[*] mem_we_n mem_ale}]
set summary [open $::env(LAYOUT_DIR)/${stage}_$corner.rpt w]
foreach side {max min} {
  set check [expr {$side eq "max" ? "setup" : "hold"}]
  puts $summary "${check}_all [worst [find_timing_paths -path_delay $side -sort_by_slack]]"
  puts $summary "${check}_registers [worst [find_timing_paths -from $registers_from -to $registers_to -path_delay $side -sort_by_slack]]"
  puts $summary "${check}_macro_inputs [worst [find_timing_paths -to [get_pins -of [get_cells * -filter "ref_name =~ RM_IHPSG13*"] -filter "direction == input"] -path_delay $side -sort_by_slack]]"
  puts $summary "${check}_from_input_pins [worst [find_timing_paths -from $input_pins -path_delay $side -sort_by_slack]]"
  puts $summary "${check}_from_inout_pins [worst [find_timing_paths -from $inout_pins -path_delay $side -sort_by_slack]]"
  puts $summary "${check}_to_bus_outputs [worst [find_timing_paths -to $bus_outputs -path_delay $side -sort_by_slack]]"
  puts $summary "${check}_to_pins [worst [find_timing_paths -to [all_outputs] -path_delay $side -sort_by_slack]]"
}
foreach side {max min} {
  with_output_to_variable text [list report_tns -$side -digits 3]
  regexp {([-0-9.]+)\s*$} $text -> tns
  puts $summary "[expr {$side eq "max" ? "setup" : "hold"}]_tns $tns"
}

# spread of the clk tree at the registers, macros and clock gates left out
set arrivals {}
foreach pin [all_registers -rise_clock clk -edge_triggered -clock_pins] {
  set cell [$pin instance]
  if {[get_property $cell is_macro]} {
    continue
  }
  with_output_to_variable text [list report_arrival -digits 4 $pin]
  if {[regexp {\(clk \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
    lappend arrivals [expr {($early + $late) / 2.0}]
  }
}
set arrivals [lsort -real $arrivals]
set count [llength $arrivals]
puts $summary [format "clk_registers %d" $count]
puts $summary [format "clk_latency_min %.3f" [lindex $arrivals 0]]
puts $summary [format "clk_latency_p10 %.3f" [lindex $arrivals [expr {$count / 10}]]]
puts $summary [format "clk_latency_median %.3f" [lindex $arrivals [expr {$count / 2}]]]
puts $summary [format "clk_latency_p90 %.3f" [lindex $arrivals [expr {$count * 9 / 10}]]]
puts $summary [format "clk_latency_max %.3f" [lindex $arrivals end]]

# limits inside the core; the pads' outside pins carry the 10 pF board load, which sign-off holds to
# the pads' tables instead. The scan_en tree is freed, since sign-off holds its pins too.
unset_case_analysis [get_ports scan_en]
foreach kind {max_slew max_capacitance max_fanout} {
  with_output_to_variable text [list report_check_types -$kind -violators]
  set core 0
  foreach line [split $text "\n"] {
    if {[regexp {^(\S+/\S+)\s.*\(VIOLATED\)} $line -> pin] && ![string match */pad $pin]} {
      incr core
    }
  }
  puts $summary "${kind}_violations $core"
}
set_case_analysis 0 [get_ports scan_en]
close $summary

# details
report_clock_skew
report_clock_skew -hold
report_clock_latency
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded -fields {slew cap fanout}
report_checks -path_delay min -group_path_count 5 -format full_clock_expanded
report_checks -to $bus_outputs -path_delay min_max -format full_clock_expanded
report_check_types -max_slew -max_capacitance -max_fanout -violators
