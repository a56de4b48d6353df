source $::env(FLOW_DIR)/config.tcl
foreach lib $slow_libs {
  read_liberty $lib
}
read_db $::env(LAYOUT_DIR)/5_place.odb
read_sdc $::env(SDC)
source $::env(FLOW_DIR)/wire_values.tcl
set_routing_layers -signal $signal_layers

# slow corner with 5% on-chip variation
set_timing_derate -early $derate_early
set_timing_derate -late $derate_late
set_clock_uncertainty -setup $setup_uncertainty [all_clocks]
estimate_parasitics -placement

# Before the tree, clk is ideal. The forwarded clock's own path from clk through its register and pad
# is logic, so it is timed as built: the bus outputs then meet its falling edge as they will at sign-off.
set_propagated_clock [get_clocks mem_clk]

report_checks -path_delay max -group_path_count 5 -format full_clock_expanded -fields {slew cap fanout}
report_checks -path_delay min -group_path_count 3
report_wns
report_tns
report_worst_slack -max
report_design_area

# slack between registers apart from slack at the pins, whose board loads are judged at sign-off
set summary [open $::env(LAYOUT_DIR)/place_timing.rpt w]
set all_paths [find_timing_paths -path_delay max -sort_by_slack]
puts $summary "wns_all [format %.3f [expr {[llength $all_paths] ? [get_property [lindex $all_paths 0] slack] : 0.0}]]"
set internal [find_timing_paths -from [all_registers -clock_pins] -to [all_registers -data_pins] -path_delay max -sort_by_slack]
puts $summary "wns_registers [format %.3f [expr {[llength $internal] ? [get_property [lindex $internal 0] slack] : 0.0}]]"
set inout_pins [get_ports {gpio[*] mem_ad[*]}]
set input_pins [get_ports {clk rst_n mode_sel[*] upset_in scan_en test_mode spi_sck spi_cs_n spi_mosi mem_wait}]
set inputs [find_timing_paths -from $input_pins -path_delay max -sort_by_slack]
puts $summary "wns_from_input_pins [format %.3f [expr {[llength $inputs] ? [get_property [lindex $inputs 0] slack] : 0.0}]]"
set inouts [find_timing_paths -from $inout_pins -path_delay max -sort_by_slack]
puts $summary "wns_from_inout_pins [format %.3f [expr {[llength $inouts] ? [get_property [lindex $inouts 0] slack] : 0.0}]]"
set outputs [find_timing_paths -to [all_outputs] -path_delay max -sort_by_slack]
puts $summary "wns_to_pins [format %.3f [expr {[llength $outputs] ? [get_property [lindex $outputs 0] slack] : 0.0}]]"
close $summary
report_checks -from [all_registers -clock_pins] -to [all_registers -data_pins] -path_delay max -group_path_count 20 -format end > $::env(LAYOUT_DIR)/place_registers.rpt

