source $::env(FLOW_DIR)/config.tcl

read_lef $tech_lef
foreach lef $cell_lefs {
  read_lef $lef
}
foreach lib $slow_libs {
  read_liberty $lib
}
read_verilog $::env(NETLIST)
link_design kunming
set_dont_use $dont_use_cells

# The core side is sqrt((cell area + macro area) / core_utilization), from the synthesized cells as
# at RTL freeze. The spare clusters are placed in that core afterwards. The die adds 180 um of pad,
# 70 um of bond pad, 70 um of seal ring and 24 um for the core ring on each side.
set block [ord::get_db_block]
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
  switch -- [$master getType] {
    CORE { set cell_area [expr {$cell_area + $area}] }
    BLOCK { set macro_area [expr {$macro_area + $area}] }
  }
}
set cluster_area 0.0
foreach {key type} $spare_cluster {
  set master [[ord::get_db] findMaster $type]
  set cluster_area [expr {$cluster_area + [ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
}
set spare_area [expr {$cluster_area * [tcl::mathop::+ {*}[dict values $spare_clusters]]}]
set core_size [expr {sqrt(($cell_area + $macro_area) / $core_utilization)}]

# the two south tag pairs and the slot between them set a lower bound
set core_from_macros [expr {2 * $south_width_at_tags + $tag_slot}]
if {$core_from_macros > $core_size} {
  puts [format "floorplan: the south tag pairs need %.1f um, more than the %.1f um from the cell area" $core_from_macros $core_size]
  set core_size $core_from_macros
}
set site_width 0.48
set row_height 3.78
set core_size [expr {ceil($core_size / $row_height) * $row_height}]
set io_depth [expr {$io_length + $bond_pad_size + $seal_ring_offset}]
set die_size [expr {ceil(($core_size + 2 * ($io_depth + $ring_margin)) / 10.0) * 10.0}]
set core_origin_x [expr {floor(($die_size - $core_size) / 2.0 / $site_width) * $site_width}]
set core_origin_y [expr {floor(($die_size - $core_size) / 2.0 / $row_height) * $row_height}]
puts [format "floorplan: cells %.0f um2, spares %.0f um2, macros %.0f um2, south tag pairs %.1f um" \
  $cell_area $spare_area $macro_area $core_from_macros]
puts [format "floorplan: core %.2f um, die %.1f um, utilization %.3f, %.3f with the spares" \
  $core_size $die_size [expr {($cell_area + $macro_area) / ($core_size * $core_size)}] \
  [expr {($cell_area + $spare_area + $macro_area) / ($core_size * $core_size)}]]

set die_file [open $::env(LAYOUT_DIR)/die_size.txt w]
puts $die_file $die_size
close $die_file

initialize_floorplan -site $site \
  -die_area [list 0 0 $die_size $die_size] \
  -core_area [list $core_origin_x $core_origin_y [expr {$core_origin_x + $core_size}] [expr {$core_origin_y + $core_size}]]

# routing tracks
make_tracks Metal1 -x_offset 0 -x_pitch 0.48 -y_offset 0 -y_pitch 0.42
make_tracks Metal2 -x_offset 0 -x_pitch 0.48 -y_offset 0 -y_pitch 0.42
make_tracks Metal3 -x_offset 0 -x_pitch 0.48 -y_offset 0 -y_pitch 0.42
make_tracks Metal4 -x_offset 0 -x_pitch 0.48 -y_offset 0 -y_pitch 0.42
make_tracks Metal5 -x_offset 0 -x_pitch 0.48 -y_offset 0 -y_pitch 0.42
make_tracks TopMetal1 -x_offset 1.46 -x_pitch 2.28 -y_offset 1.46 -y_pitch 2.28
make_tracks TopMetal2 -x_offset 2.0 -x_pitch 4.0 -y_offset 2.0 -y_pitch 4.0
set_routing_layers -signal $signal_layers

source $::env(FLOW_DIR)/pads.tcl
source $::env(FLOW_DIR)/macros.tcl
source $::env(FLOW_DIR)/regions.tcl

write_db $::env(LAYOUT_DIR)/1_floorplan.odb
write_def $::env(LAYOUT_DIR)/1_floorplan.def
