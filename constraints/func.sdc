# core clock
create_clock -name clk -period 8.333 [get_ports clk]
set_clock_uncertainty -setup 0.25 [get_clocks clk]
set_clock_uncertainty -hold 0.05 [get_clocks clk]

# spi clock, running only inside a frame
create_clock -name spi_sck -period 66.667 [get_ports spi_sck]
set_clock_uncertainty -setup 0.25 [get_clocks spi_sck]
set_clock_uncertainty -hold 0.05 [get_clocks spi_sck]

# forwarded memory clock: clk divided by 3, high for one clk cycle in three, at its pin
create_generated_clock -name mem_clk -source [get_ports clk] -edges {1 3 7} [get_ports mem_clk]
set_clock_uncertainty -setup 0.25 [get_clocks mem_clk]
set_clock_uncertainty -hold 0.05 [get_clocks mem_clk]

# The memory output registers are clocked through a gate that passes only the clk edge at which
# mem_clk falls. This clock tells the timer that phase, so the outputs are checked against that one
# falling edge of mem_clk and not against the other two clk edges of the bus cycle.
create_generated_clock -name mem_launch -source [get_ports clk] -edges {3 4 9} [get_pins {u_mem.u_launch_gate.u_cell/GCLK}]
set_clock_uncertainty -setup 0.25 [get_clocks mem_launch]
set_clock_uncertainty -hold 0.05 [get_clocks mem_launch]

# test mode is off in functional use
set_case_analysis 0 [get_ports test_mode]
# the scan chains do not shift in functional use
set_case_analysis 0 [get_ports scan_en]

# derates
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# board drive and load
set bidirectional_pins [get_ports {mem_ad[*] gpio[*]}]
set input_pins [get_ports {clk rst_n upset_in mode_sel[*] scan_en test_mode spi_sck spi_mosi spi_cs_n mem_wait}]
set_driving_cell -lib_cell sg13g2_buf_4 $input_pins
set_load 10.0 [all_outputs]

# The bidirectional pins are driven on the board by a part like the chip's own output pad, so they
# get that pad's edge into 10 pF (sg13g2_IOPadInOut30mA, slower of rise and fall) at each corner. A
# session that loads several corners takes the slow edge.
set board_edges [dict create slow 2.50 typical 1.64 fast 1.20]
set corner_role slow
if {[info exists ::env(SIGNOFF_ROLE)]} {
  set corner_role $::env(SIGNOFF_ROLE)
} elseif {[info exists ::env(CORNER)] && $::env(CORNER) in {typ fast}} {
  set corner_role [dict get {typ typical fast fast} $::env(CORNER)]
}
set_input_transition [dict get $board_edges $corner_role] $bidirectional_pins

# memory bus outputs, within 1.5 ns of the falling mem_clk edge at the pins
set memory_outputs [get_ports {mem_ad[*] mem_cs_n[*] mem_we_n mem_ale}]
set_output_delay -clock mem_clk -clock_fall -max -1.5 $memory_outputs
set_output_delay -clock mem_clk -clock_fall -min 1.5 $memory_outputs

# Outputs launched at a falling edge of mem_clk are checked against that same edge, because the board
# timing is a window around it. The gated launch clock makes this the only launch edge, and the
# testbench asserts that the bus outputs change only at falling edges of mem_clk.
set_multicycle_path -setup 0 -from [get_clocks mem_launch] -to $memory_outputs
set_multicycle_path -hold -1 -from [get_clocks mem_launch] -to $memory_outputs

# The pad enable of mem_ad is the OR of ad_drive and ad_release, which load the same value at the
# same edge, ad_release through a delay chain of about 2 ns. An RTL assertion holds both registers
# equal at every clk edge.
set bus_enables [get_pins {u_pad_mem_ad_*.u_cell/c2p_en}]
# The enable never falls with ad_drive, because ad_release still holds it high.
set_false_path -from [get_cells {u_mem.u_bus.ad_drive*}] -fall_through $bus_enables -to [get_ports {mem_ad[*]}]
# The enable never rises with ad_release, because ad_drive has raised it already.
set_false_path -from [get_cells {u_mem.u_bus.ad_release*}] -rise_through $bus_enables -to [get_ports {mem_ad[*]}]

# memory bus inputs, valid 16 ns after the rising mem_clk edge at its pin
set memory_inputs [get_ports {mem_ad[*] mem_wait}]
set_input_delay -clock mem_clk -max 16.0 $memory_inputs
set_input_delay -clock mem_clk -min 2.0 $memory_inputs

# Read data launched at a rising mem_clk edge is sampled at the next rising edge, three clk cycles
# later; the testbench's device holds the data valid only in that window, so any other phase fails.
set_multicycle_path -setup 3 -end -from $memory_inputs -to [get_clocks clk]
set_multicycle_path -hold 2 -end -from $memory_inputs -to [get_clocks clk]

# The layout flow frees scan_en so that shift paths are placed and repaired too, and then needs its
# delay. In this mode it is held at 0 and the delay has no effect.
set_input_delay -clock clk -max 2.0 [get_ports scan_en]
set_input_delay -clock clk -min 0.0 [get_ports scan_en]

# spi inputs, 20 ns setup and 10 ns hold at the pins
set spi_inputs [get_ports {spi_mosi spi_cs_n}]
set_input_delay -clock spi_sck -max 46.667 $spi_inputs
set_input_delay -clock spi_sck -min 10.0 $spi_inputs

# spi_cs_n falls at least 20 ns before the first rising edge, so the falling-edge miso register
# leaves its frame reset more than half a period before its first active edge. The recovery check
# is made against the falling edge after that first rising edge, not the one before it.
set miso_register [get_cells {u_spi.u_frame.spi_miso*}]
set_multicycle_path -setup 2 -end -from [get_ports spi_cs_n] -to $miso_register
set_multicycle_path -hold 1 -end -from [get_ports spi_cs_n] -to $miso_register

# spi_cs_n also enters a two-stage synchronizer on clk, which lets the frame logic out of reset only
# once spi_cs_n has been seen high after the reset. To that synchronizer it is an asynchronous pin:
# its relation to spi_sck does not hold there, and it keeps a bound of one core clock period from a
# launch on clk, as the other asynchronous pins do.
set select_sync [get_cells {u_clkrst.u_select_sync.*}]
set_input_delay -clock clk 0.0 -add_delay [get_ports spi_cs_n]
set_false_path -from [get_clocks spi_sck] -through [get_ports spi_cs_n] -to $select_sync
set_max_delay 8.333 -ignore_clock_latency -from [get_ports spi_cs_n] -to $select_sync
set_false_path -hold -from [get_ports spi_cs_n] -to $select_sync

# spi_miso launched on the falling edge, valid 25 ns later, ahead of the next rising edge
set_output_delay -clock spi_sck -max 8.333 [get_ports spi_miso]
set_output_delay -clock spi_sck -min 0.0 [get_ports spi_miso]

# Register values cross between clk and the spi clock by toggles and two-stage synchronizers, and the
# snapshot read by the spi side is stable for the whole turnaround byte. Each crossing keeps a bound of
# one core clock period instead of a timed relation.
set_max_delay 8.333 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks spi_sck]
set_max_delay 8.333 -ignore_clock_latency -from [get_clocks spi_sck] -to [get_clocks clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks spi_sck]
set_false_path -hold -from [get_clocks spi_sck] -to [get_clocks clk]

# Asynchronous pins pass two-stage synchronizers, or are read by the board at no particular edge.
# They are given a clock so that their paths are timed at all, and keep a bound of one core clock
# period in place of that clock's relation.
set asynchronous_inputs [get_ports {rst_n upset_in mode_sel[*] gpio[*]}]
set asynchronous_outputs [get_ports {fault_irq wdog gpio[*]}]
set_input_delay -clock clk 0.0 $asynchronous_inputs
set_output_delay -clock clk 0.0 $asynchronous_outputs
set_max_delay 8.333 -ignore_clock_latency -from $asynchronous_inputs
set_false_path -hold -from $asynchronous_inputs
set_max_delay 8.333 -ignore_clock_latency -to $asynchronous_outputs
set_false_path -hold -to $asynchronous_outputs
