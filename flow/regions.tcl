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
set guides [dict create \
  u_voter [list \
    [list [expr {$x_mid - 350}] $south_top [expr {$x_mid + 350}] $gap_top] \
    [list $channel_left [expr {$south_top - 250}] $channel_right $south_top]] \
  u_mem [list \
    [list $channel_left [expr {$y0 + $tag_band}] $channel_right [expr {$y0 + $tag_band + 400}]] \
    [list [expr {$x_mid - $tag_slot / 2.0}] $y0 [expr {$x_mid + $tag_slot / 2.0}] [expr {$y0 + $tag_band}]]]]

dict for {unit boxes} $fences {
  set region [make_region $block $unit EXCLUSIVE $boxes]
  odb::dbGroup_create $region $unit
}
dict for {unit boxes} $guides {
  set region [make_region $block $unit INCLUSIVE $boxes]
  odb::dbGroup_create $region $unit
}

# u_mode shares the junction with the voter
set owner [cell_owners $block]
set owner [dict map {name unit} $owner {
  expr {$unit eq "u_mode" ? "u_voter" : $unit}
}]
puts "regions: [add_to_groups $block $owner] cells in fences and guides"
foreach group [$block getGroups] {
  puts "regions: [$group getName] holds [llength [$group getInsts]] cells"
}
