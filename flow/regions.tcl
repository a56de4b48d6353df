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
set tag_band [expr {2 * $tag_height + $pair_channel + $tag_band_margin}]
set south_top [expr {$y1 - $north_depth - $north_gap}]
set south_width [expr {($x1 - $x0 - $tag_slot) / 2.0}]
set upper_width [expr {($x1 - $x0 - $central_channel) / 2.0}]

set fences [dict create \
  u_cpu0 [list \
    [list $x0 $y0 [expr {$x0 + $south_width}] [expr {$y0 + $tag_band}]] \
    [list $x0 [expr {$y0 + $tag_band}] [expr {$x0 + $upper_width}] $south_top]] \
  u_cpu1 [list \
    [list [expr {$x1 - $south_width}] $y0 $x1 [expr {$y0 + $tag_band}]] \
    [list [expr {$x1 - $upper_width}] [expr {$y0 + $tag_band}] $x1 $south_top]] \
  u_cpu2 [list \
    [list $x0 [expr {$y1 - $north_depth}] $x1 $y1]]]

# guides for the shared units, between the fences
set channel_left [expr {$x_mid - $central_channel / 2.0}]
set channel_right [expr {$x_mid + $central_channel / 2.0}]
set gap_top [expr {$y1 - $north_depth}]
set mem_top [expr {$y0 + $tag_band + 400}]
set guides [dict create \
  u_voter [list \
    [list [expr {$x_mid - 350}] $south_top [expr {$x_mid + 350}] $gap_top] \
    [list $channel_left [expr {$south_top - 250}] $channel_right $south_top]] \
  u_mem [list \
    [list $channel_left [expr {$y0 + $tag_band}] $channel_right $mem_top] \
    [list [expr {$x_mid - $tag_slot / 2.0}] $y0 [expr {$x_mid + $tag_slot / 2.0}] [expr {$y0 + $tag_band}]]]]

# u_mode shares the junction with the voter
set owner [cell_owners $block]
set owner [dict map {name unit} $owner {guide_unit $unit}]
set cell_area [dict create]
dict for {name unit} $owner {
  set master [[$block findInst $name] getMaster]
  if {![dict exists $cell_area $unit]} {
    dict set cell_area $unit 0.0
  }
  dict set cell_area $unit [expr {[dict get $cell_area $unit] + \
    [ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
}

# The monitor and the SPI registers fill the gap rows beside the voter, towards the pads that they
# serve, each as wide as its cells need at the guide density. The clock and reset logic sits at the
# top of the memory port's guide, beside the bus registers that its phase counter times.
# Their spare clusters take room at the guide density too.
set cluster_area 0.0
foreach {key type} $spare_cluster {
  set master [[ord::get_db] findMaster $type]
  set cluster_area [expr {$cluster_area + [ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
}
set spare_area [dict map {unit count} $spare_clusters {expr {$count * $cluster_area}}]
set gap_height [expr {$gap_top - $south_top}]
set monitor_width [expr {([dict get $cell_area u_monitor] + [dict get $spare_area u_monitor]) / ($guide_density * $gap_height)}]
set spi_width [expr {([dict get $cell_area u_spi] + [dict get $spare_area u_spi]) / ($guide_density * $gap_height)}]
set clkrst_height [expr {8 * 3.78}]
set clkrst_width [expr {([dict get $cell_area u_clkrst] / $clkrst_density + [dict get $spare_area u_clkrst] / $guide_density) / $clkrst_height}]
set clkrst_width [expr {max($clkrst_width, $cluster_area / 3.78 + 10.0)}]
dict set guides u_monitor [list \
  [list [expr {$x_mid + 350}] $south_top [expr {$x_mid + 350 + $monitor_width}] $gap_top]]
dict set guides u_spi [list \
  [list [expr {$x_mid - 350 - $spi_width}] $south_top [expr {$x_mid - 350}] $gap_top]]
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
