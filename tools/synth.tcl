# usage: gatesyn tools/synth.tcl OUT_DIR SQ_DEPTH SDC FILES..
set out [lindex $argv 0]
set depth [lindex $argv 1]
set sdc [lindex $argv 2]
set files [lrange $argv 3 end]
set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref

# libraries, slow corner; the first sets the time unit
read_liberty $kit/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib
read_liberty $kit/sg13g2_io/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib
read_liberty $kit/sg13g2_sram/lib/RM_IHPSG13_1P_512x32_c2_bm_bist_slow_1p08V_125C.lib
read_liberty $kit/sg13g2_sram/lib/RM_IHPSG13_1P_64x64_c2_bm_bist_slow_1p08V_125C.lib

# layout views, for the wire estimate
read_lef -tech $kit/sg13g2_stdcell/lef/sg13g2_tech.lef
read_lef -library $kit/sg13g2_stdcell/lef/sg13g2_stdcell.lef
read_lef -library $kit/sg13g2_io/lef/sg13g2_io.lef
read_lef -library $kit/sg13g2_sram/lef/RM_IHPSG13_1P_512x32_c2_bm_bist.lef
read_lef -library $kit/sg13g2_sram/lef/RM_IHPSG13_1P_64x64_c2_bm_bist.lef

# pads are instantiated by hand, and never used as buffers
set_dont_use {sg13g2_IOPad* sg13g2_Corner sg13g2_Filler* sg13g2_antennanp sg13g2_decap_* sg13g2_fill_* sg13g2_sighold}

set_thread_count 8

# The three cores must keep their own registers, so none is merged with an equal one of another core
# or dropped for being constant from reset.
set_register_policy keep
set_keep_registers

# Each unit stays a module through synthesis, so every cell of the flat netlist carries its unit's
# name and the layout can fence it with its unit.
set_keep_hierarchy cpu voter mode_ctrl mem_port spi_regs fault_monitor clock_reset

read_slang -top kunming -G SQ_DEPTH=$depth {*}$files
read_sdc -read_dir /opt/signoff $sdc

# The pins reach their registers through the pad cells and nothing else, and their budgets are met
# in layout and judged at sign-off. Their board loads would otherwise make the tool relax the
# whole clock for paths that no logic can shorten.
set_false_path -from [all_inputs]
set_false_path -to [all_outputs]

# This tool also times the bus pin registers through the inout pads back to the sampling registers,
# a path that the layout and sign-off timers do not trace; the sampling registers take data only at
# the rising edge of mem_clk, two clk cycles after those pins change.
set_false_path -through [get_pins {u_pad_mem_ad_*.u_cell/pad u_pad_gpio_*.u_cell/pad}]

synthesize -stages $out/stages

write_netlist -flat -paths $out/kunming.v
report_cell_usage
report_design_area
report_wns
report_tns
report_checks -path_count 5 -format end
