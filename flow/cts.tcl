source $::env(FLOW_DIR)/config.tcl
source $::env(FLOW_DIR)/stages.tcl
read_db $::env(LAYOUT_DIR)/5_place.odb
read_sdc $::env(SDC)
source $platform_dir/setRC.tcl
set_routing_layers -signal $signal_layers
set_dont_use $dont_use_cells
free_for_repair
set block [ord::get_db_block]
set fences [open_fences $block]

# Left to the tree, each SRAM's clock pin hangs on a leaf far out in the pair channel and sees up to
# 1 ns of slew, which its setup and hold tables turn into lost time at the address pins. A buffer of
# its own stands just outside the pin edge and is kept through the tree and the repairs.
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] ne "BLOCK"} {
    continue
  }
  set pin [$inst findITerm A_CLK]
  set pin_box [$pin getBBox]
  set macro_box [$inst getBBox]
  set x [ord::dbu_to_microns [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]]
  if {[$pin_box yMin] - [$macro_box yMin] < [$macro_box yMax] - [$pin_box yMax]} {
    set y [expr {[ord::dbu_to_microns [$macro_box yMin]] - $macro_halo - 4}]
  } else {
    set y [expr {[ord::dbu_to_microns [$macro_box yMax]] + $macro_halo + 4}]
  }
  set driver [insert_buffer -buffer_cell sg13g2_buf_8 -load_pins [get_pins "[$inst getName]/A_CLK"] \
    -buffer_name sram_clock -net_name sram_clock -location [list $x $y]]
  set_dont_touch $driver
}
detailed_placement

# clock trees
# Liberty's fanout limit of 8 holds on clock nets too, so leaf clusters stop at 8 sinks.
set_max_fanout 8 [current_design]
clock_tree_synthesis -sink_clustering_size 8 -max_skew 0.35 -max_slew 0.12
report_cts -out_file $::env(LAYOUT_DIR)/cts_tree.rpt
detailed_placement

# port delays count from the built tree
read_built_constraints $::env(SDC)
free_for_repair
estimate_parasitics -placement

# The bus registers sit behind the launch gate and its buffer, about 1 ns later than the mem_clk
# register at the slow corner, so their outputs reach the pins late against the forwarded clock.
# Three delay cells ahead of the mem_clk register centre the window (1.0 ns slow, 0.45 ns fast).
set forward_name [get_full_name [lindex [get_cells {u_clkrst.mem_clk_out*}] 0]]
set forward_register [$block findInst $forward_name]
set forward_clock [get_pins $forward_name/CLK]
lassign [$forward_register getLocation] x y
foreach cell {sg13g2_dlygate4sd3_1 sg13g2_dlygate4sd1_1 sg13g2_dlygate4sd1_1} {
  set delay [insert_buffer -buffer_cell $cell -load_pins $forward_clock -buffer_name mem_clk_delay \
    -net_name mem_clk_delay -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]]]
  set_dont_touch $delay
}
estimate_parasitics -placement
report_clock_latency
report_clock_skew
report_worst_slack -max
report_worst_slack -min

# repair at both corners
# Repair moves some cells out of their regions, and legalizing pulls them back up to 500 um, so a
# second round that moves no cells mends what that cost.
repair_design
repair_timing -setup
repair_timing -hold -hold_margin 0.05
join_regions $block $fences
detailed_placement
estimate_parasitics -placement
repair_timing -setup -skip_cell_moves
repair_timing -hold -hold_margin 0.05 -skip_cell_moves
join_regions $block $fences
close_fences $fences
detailed_placement
check_placement -verbose
estimate_parasitics -placement
report_worst_slack -max
report_worst_slack -min

write_db $::env(LAYOUT_DIR)/6_cts.odb
write_def $::env(LAYOUT_DIR)/6_cts.def
