source $::env(FLOW_DIR)/ownership.tcl

set block [ord::get_db_block]
set core [$block getCoreArea]
set x0 [ord::dbu_to_microns [$core xMin]]
set y0 [ord::dbu_to_microns [$core yMin]]
set x1 [ord::dbu_to_microns [$core xMax]]
set y1 [ord::dbu_to_microns [$core yMax]]
set x_mid [expr {($x0 + $x1) / 2.0}]

proc snap_x {x} {
  return [expr {$::x0 + round(($x - $::x0) / 0.48) * 0.48}]
}
proc snap_y {y} {
  return [expr {$::y0 + round(($y - $::y0) / 3.78) * 3.78}]
}

proc make_region {block name type boxes} {
  set region [odb::dbRegion_create $block $name]
  $region setRegionType $type
  foreach box $boxes {
    lassign $box left bottom right top
    odb::dbBox_create $region [ord::microns_to_dbu [snap_x $left]] [ord::microns_to_dbu [snap_y $bottom]] \
      [ord::microns_to_dbu [snap_x $right]] [ord::microns_to_dbu [snap_y $top]]
  }
  return $region
}

# core fences
set tag_height [ord::dbu_to_microns [[[ord::get_db] findMaster $tag_sram] getHeight]]
set data_master [[ord::get_db] findMaster $data_sram]
set data_width [ord::dbu_to_microns [$data_master getWidth]]
set data_height [ord::dbu_to_microns [$data_master getHeight]]
set lower_width [expr {2 * $tag_height + $pair_channel + $macro_gap + $data_width}]
set lower_top [expr {$y0 + 2 * $data_height + $pair_channel + $data_band_margin}]
set north_bottom [expr {$y1 - $north_depth}]
set south_top [expr {$north_bottom - $north_gap}]
set notch_left [expr {$x_mid - $notch_width / 2.0}]
set notch_right [expr {$x_mid + $notch_width / 2.0}]
set notch_top [expr {$north_bottom + $notch_depth}]

set fences [dict create \
  u_cpu0 [list \
    [list $x0 $y0 [expr {$x0 + $lower_width}] $lower_top] \
    [list $x0 $lower_top [expr {$x0 + $south_upper_width}] $south_top]] \
  u_cpu1 [list \
    [list [expr {$x1 - $lower_width}] $y0 $x1 $lower_top] \
    [list [expr {$x1 - $south_upper_width}] $lower_top $x1 $south_top]] \
  u_cpu2 [list \
    [list $x0 $north_bottom $notch_left $y1] \
    [list $notch_right $north_bottom $x1 $y1] \
    [list $notch_left $notch_top $notch_right $y1]]]

# The voter and u_mode take the notch, the middle of the gap and the top of the channel, where the
# three retire buses meet.
set channel_left [expr {$x0 + $south_upper_width}]
set channel_right [expr {$x1 - $south_upper_width}]
set voter_bottom [expr {$south_top - $voter_channel_depth}]
set guides [dict create \
  u_voter [list \
    [list $notch_left $south_top $notch_right $notch_top] \
    [list $channel_left $voter_bottom $channel_right $south_top]] \
]

# u_mode shares the junction with the voter
set owner [cell_owners $block]
set owner [dict map {name unit} $owner {
  expr {$unit eq "u_mode" ? "u_voter" : $unit}
}]
set cell_area [dict create]
dict for {name unit} $owner {
  set master [[$block findInst $name] getMaster]
  if {![dict exists $cell_area $unit]} {
    dict set cell_area $unit 0.0
  }
  dict set cell_area $unit [expr {[dict get $cell_area $unit] + \
    [ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
}

# The monitor and the SPI registers take the gap's wings, towards the pads that they serve, and as
# much of the channel below the voter as their cells need at the guide density beyond the wing. The
# clock and reset logic sits on the memory port's guide, beside the bus registers that its phase
# counter times. Their spare clusters take room at the guide density too.
set cluster_area 0.0
foreach {key type} $spare_cluster {
  set master [[ord::get_db] findMaster $type]
  set cluster_area [expr {$cluster_area + [ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
}
set spare_area [dict map {unit count} $spare_clusters {expr {$count * $cluster_area}}]
set wing_width [expr {$notch_left - $x0}]
set channel_half [expr {($channel_right - $channel_left) / 2.0}]
set piece_bottoms {}
foreach {unit side} {u_spi west u_monitor east} {
  set need [expr {([dict get $cell_area $unit] + [dict get $spare_area $unit]) / $guide_density - $wing_width * $north_gap}]
  set depth [expr {max($need / $channel_half, 4 * 3.78)}]
  if {$side eq "west"} {
    set wing [list $x0 $south_top $notch_left $north_bottom]
    set piece [list $channel_left [expr {$voter_bottom - $depth}] $x_mid $voter_bottom]
  } else {
    set wing [list $notch_right $south_top $x1 $north_bottom]
    set piece [list $x_mid [expr {$voter_bottom - $depth}] $channel_right $voter_bottom]
  }
  dict set guides $unit [list $wing $piece]
  lappend piece_bottoms [lindex $piece 1]
}
# The memory port takes the middle of the channel's foot, and a strip above it to bring it to its
# own density. The lanes on either side of the foot carry the data pairs' channel nets up to their
# cores, and with the memory port's cells across the whole foot they overflowed the global routes
# (run record "Compact die").
set foot_left [expr {$x0 + $lower_width + $foot_lane}]
set foot_right [expr {$x1 - $lower_width - $foot_lane}]
set need [expr {([dict get $cell_area u_mem] + [dict get $spare_area u_mem]) / $mem_density \
  - ($foot_right - $foot_left) * ($lower_top - $y0)}]
set mem_top [expr {$lower_top + max($need / ($channel_right - $channel_left), 2 * 3.78)}]
dict set guides u_mem [list \
  [list $foot_left $y0 $foot_right $lower_top] \
  [list $channel_left $lower_top $channel_right $mem_top]]
# The clock and reset logic stands between the memory port's strip and the SPI and monitor pieces,
# at most eight rows tall and a row clear of each, since overlapping guides fail the placement
# check (run record "Compact die").
set room [expr {[tcl::mathfunc::min {*}$piece_bottoms] - $mem_top}]
set clkrst_rows [expr {min(8, int(floor($room / 3.78)) - 2)}]
if {$clkrst_rows < 2} {
  error "regions: $room um between the memory port's strip and the pieces above it"
}
set mem_top [expr {$mem_top + 3.78}]
set clkrst_height [expr {$clkrst_rows * 3.78}]
set clkrst_width [expr {([dict get $cell_area u_clkrst] / $clkrst_density + [dict get $spare_area u_clkrst] / $guide_density) / $clkrst_height}]
set clkrst_width [expr {max($clkrst_width, $cluster_area / 3.78 + 10.0)}]
dict set guides u_clkrst [list \
  [list [expr {$x_mid - $clkrst_width / 2.0}] $mem_top [expr {$x_mid + $clkrst_width / 2.0}] [expr {$mem_top + $clkrst_height}]]]

dict for {unit boxes} $fences {
  set region [make_region $block $unit EXCLUSIVE $boxes]
  odb::dbGroup_create $region $unit
}
dict for {unit boxes} $guides {
  set region [make_region $block $unit INCLUSIVE $boxes]
  odb::dbGroup_create $region $unit
}

puts "regions: [add_to_groups $block $owner] cells in fences and guides"

# density of the cells over the room that the macros leave
set macro_area [dict create]
dict for {name unit} $owner {
  set master [[$block findInst $name] getMaster]
  if {[$master getType] eq "BLOCK"} {
    if {![dict exists $macro_area $unit]} {
      dict set macro_area $unit 0.0
    }
    dict set macro_area $unit [expr {[dict get $macro_area $unit] + \
      [ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
  }
}
foreach group [$block getGroups] {
  set unit [$group getName]
  set area 0.0
  foreach box [[$group getRegion] getBoundaries] {
    set area [expr {$area + [ord::dbu_to_microns [expr {[$box xMax] - [$box xMin]}]] * [ord::dbu_to_microns [expr {[$box yMax] - [$box yMin]}]]}]
  }
  set macros [expr {[dict exists $macro_area $unit] ? [dict get $macro_area $unit] : 0.0}]
  set cells [expr {[dict get $cell_area $unit] - $macros}]
  puts [format "regions: %-10s %6d cells, cell area %9.0f um2 in %9.0f um2 beside %6.0f um2 of macros, density %.3f" $unit \
    [llength [$group getInsts]] $cells [expr {$area - $macros}] $macros [expr {$cells / ($area - $macros)}]]
}
