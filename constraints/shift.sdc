# scan shift clock
create_clock -name clk -period 40.0 [get_ports clk]
set_clock_uncertainty -setup 0.25 [get_clocks clk]
set_clock_uncertainty -hold 0.05 [get_clocks clk]

# test mode clocks the spi logic from clk and resets its frame logic from rst_n alone
set_case_analysis 1 [get_ports test_mode]
# every flop takes its scan input while shifting
set_case_analysis 1 [get_ports scan_en]

# derates
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# board drive and load
set bidirectional_pins [get_ports {mem_ad[*] gpio[*]}]
set input_pins [get_ports {clk rst_n upset_in mode_sel[*] scan_en test_mode spi_sck spi_mosi spi_cs_n mem_wait}]
set_driving_cell -lib_cell sg13g2_buf_4 $input_pins
set_load 10.0 [all_outputs]

# the bidirectional pins, scan data on gpio among them, get the edge of a 30 mA output pad into 10 pF
set board_edges [dict create slow 2.50 typical 1.64 fast 1.20]
set corner_role slow
if {[info exists ::env(SIGNOFF_ROLE)]} {
  set corner_role $::env(SIGNOFF_ROLE)
} elseif {[info exists ::env(CORNER)] && $::env(CORNER) in {typ fast}} {
  set corner_role [dict get {typ typical fast fast} $::env(CORNER)]
}
set_input_transition [dict get $board_edges $corner_role] $bidirectional_pins

# The tester drives every input and reads every output on clk at the pins. Inputs change between 5 ns
# and a quarter period after the rising edge, and outputs are read a quarter period before the next.
set tester_inputs [get_ports {rst_n mode_sel[*] upset_in spi_sck spi_cs_n spi_mosi gpio[*] mem_ad[*] mem_wait}]
set tester [list -clock clk]
set_input_delay {*}$tester -max 10.0 $tester_inputs
set_input_delay {*}$tester -min 5.0 $tester_inputs
set_output_delay {*}$tester -max 10.0 [all_outputs]
set_output_delay {*}$tester -min 0.0 [all_outputs]
