source $::env(FLOW_DIR)/config.tcl
source $::env(FLOW_DIR)/stages.tcl
read_db $::env(LAYOUT_DIR)/5_place.odb
read_constraints $::env(SDC)
source $::env(FLOW_DIR)/wire_values.tcl
set_routing_layers -signal $signal_layers
set_dont_use $dont_use_cells
set_repair_margins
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
  set y [ord::dbu_to_microns [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]]
  set edges [dict create \
    south [expr {[$pin_box yMin] - [$macro_box yMin]}] north [expr {[$macro_box yMax] - [$pin_box yMax]}] \
    west [expr {[$pin_box xMin] - [$macro_box xMin]}] east [expr {[$macro_box xMax] - [$pin_box xMax]}]]
  set edge [lindex [lsort -stride 2 -index 1 -integer $edges] 0]
  switch -- $edge {
    south { set y [expr {[ord::dbu_to_microns [$macro_box yMin]] - $macro_halo - 4}] }
    north { set y [expr {[ord::dbu_to_microns [$macro_box yMax]] + $macro_halo + 4}] }
    west { set x [expr {[ord::dbu_to_microns [$macro_box xMin]] - $macro_halo - 4}] }
    east { set x [expr {[ord::dbu_to_microns [$macro_box xMax]] + $macro_halo + 4}] }
  }
  set driver [insert_buffer -buffer_cell sg13g2_buf_8 -load_pins [get_pins "[$inst getName]/A_CLK"] \
    -buffer_name sram_clock -net_name sram_clock -location [list $x $y]]
  set_dont_touch $driver
}
join_regions $block $fences
detailed_placement

# clock trees
# Liberty's fanout limit of 8 holds on clock nets too, so leaf clusters stop at 8 sinks.
set_max_fanout 8 [current_design]
clock_tree_synthesis -sink_clustering_size 8 -max_skew 0.35 -max_slew 0.12
report_cts -out_file $::env(LAYOUT_DIR)/cts_tree.rpt

# The tree builder and the timing repair gather the synchronizers of the input pins into leaves of
# their own, whatever their distance: such a leaf spanned 840 to 1,120 um and gave its clock pins
# 155 to 180 ps of slew at the typical corner. Leaves are cut to 300 um after the tree and after
# each repair that may move sinks between leaves.
split_wide_leaves $block 300
place_clock_cells $block
join_regions $block $fences
detailed_placement

# Moved to the middle of its loads, a small inverter of a gated subtree can be left driving a wire
# between registers 550 um apart, as the I-cache capture gate's inv_1 did with 1.7 ns of slew and
# 1.8 ns of late launch. The buffer repair judges that wire too short to buffer, so clock cells that
# drive more than 300 um get at least the drive of a 4x cell.
strengthen_clock_drivers $block 300
join_regions $block $fences
detailed_placement

# port delays count from the built tree
read_built_constraints $::env(SDC)
set_repair_margins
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

# The read data reach the sampling registers after the forwarded clock's pad, the board's 16 ns and
# the input pad, about 1.7 ns after the next clk edge at the slow corner, and stay valid 11 ns longer.
# Three delay cells and a buffer on the sampling registers' clock move their edge about 2.6 ns later
# (1.2 ns fast).
set sampling [get_cells {u_mem.u_bus.sampled_data* u_mem.u_bus.sampled_wait*}]
set sample_clocks [get_pins -of $sampling -filter "name == CLK"]
set sample_register [$block findInst [get_full_name [lindex $sampling 0]]]
set sample_net [[$sample_register findITerm CLK] getNet]
foreach pin $sample_clocks {
  set iterm [$block findITerm [get_full_name $pin]]
  if {[$iterm getNet] ne $sample_net} {
    $iterm disconnect
    $iterm connect $sample_net
  }
}
lassign [$sample_register getLocation] x y
foreach cell {sg13g2_dlygate4sd3_1 sg13g2_dlygate4sd3_1 sg13g2_dlygate4sd3_1 sg13g2_buf_4} {
  set delay [insert_buffer -buffer_cell $cell -load_pins $sample_clocks -buffer_name sample_delay \
    -net_name sample_delay -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]]]
  set_dont_touch $delay
}

# nine registers are one more than the kit's fanout limit, so the data registers get a buffer of their own
set delay [insert_buffer -buffer_cell sg13g2_buf_4 -load_pins [get_pins -of [get_cells u_mem.u_bus.sampled_data*] -filter "name == CLK"] \
  -buffer_name sample_delay -net_name sample_delay -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]]]
set_dont_touch $delay

# The pads turn their drivers off about 1.9 ns sooner than they turn them on, so each pad's release
# comes from its own register through a delay chain of about 1.7 ns (0.8 ns fast), and the pad
# enable, the OR of both registers, falls only after it.
foreach release [get_cells u_mem.u_bus.ad_release*] {
  set release_name [get_full_name $release]
  set release_register [$block findInst $release_name]
  set release_loads [get_pins -of [get_nets -of [get_pins $release_name/Q]] -filter "direction == input"]
  lassign [$release_register getLocation] x y
  foreach cell {sg13g2_dlygate4sd3_1 sg13g2_dlygate4sd3_1 sg13g2_dlygate4sd1_1 sg13g2_dlygate4sd2_1 sg13g2_buf_1} {
    set delay [insert_buffer -buffer_cell $cell -load_pins $release_loads -buffer_name release_delay \
      -net_name release_delay -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]]]
    set_dont_touch $delay
  }
}

# Through the 16 mA pad, the data and enable of mem_ad come about 1 ns sooner than the control pins
# through the 30 mA pads. Two delay cells ahead of each pad's data and enable pins bring them to the
# middle of the window, and a buffer after them drives the wire to the pad, which is 100 to 800 um
# long. The control pins get the buffer alone.
set bus_pins [lmap pin [get_pins {u_pad_mem_ad_*.u_cell/c2p u_pad_mem_ad_*.u_cell/c2p_en}] {get_full_name $pin}]
set control_pins [lmap pin [get_pins {u_pad_mem_cs_n_*.u_cell/c2p u_pad_mem_we_n.u_cell/c2p u_pad_mem_ale.u_cell/c2p}] {get_full_name $pin}]
foreach name [concat $bus_pins $control_pins] {
  set load [get_pins $name]
  set driver [$block findInst [get_full_name [driver_of $load]]]
  lassign [$driver getLocation] x y
  set chain {sg13g2_buf_4}
  if {$name in $bus_pins} {
    set chain {sg13g2_dlygate4sd3_1 sg13g2_dlygate4sd2_1 sg13g2_buf_4}
  }
  foreach cell $chain {
    set delay [insert_buffer -buffer_cell $cell -load_pins $load -buffer_name bus_delay \
      -net_name bus_delay -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]]]
    set_dont_touch $delay
  }
}
join_regions $block $fences
detailed_placement
estimate_parasitics -placement
report_clock_latency
report_clock_skew
report_worst_slack -max
report_worst_slack -min

set reach_before [register_reach $block]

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
estimate_parasitics -placement
center_bus_outputs $block 3

# The first repair round moves some clock cells away from their loads again.
split_wide_leaves $block 300
place_clock_cells $block
size_far_clock_buffers $block 40
join_regions $block $fences
close_fences $fences
detailed_placement
hold_register_reach $block $reach_before $spare_reach
check_placement -verbose
estimate_parasitics -placement
report_worst_slack -max
report_worst_slack -min

write_db $::env(LAYOUT_DIR)/6_cts.odb
write_def $::env(LAYOUT_DIR)/6_cts.def
