set block [ord::get_db_block]
set core [$block getCoreArea]
set x0 [ord::dbu_to_microns [$core xMin]]
set y0 [ord::dbu_to_microns [$core yMin]]
set x1 [ord::dbu_to_microns [$core xMax]]
set y1 [ord::dbu_to_microns [$core yMax]]

proc core_macros {block prefix master_name} {
  set found {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $master_name && [regexp "^${prefix}\[./\]" [$inst getName]]} {
      lappend found [$inst getName]
    }
  }
  if {[llength $found] != 2} {
    error "$prefix holds [llength $found] macros of $master_name, not 2"
  }
  return [lsort $found]
}

proc macro_size {block master_name} {
  set master [[ord::get_db] findMaster $master_name]
  return [list [ord::dbu_to_microns [$master getWidth]] [ord::dbu_to_microns [$master getHeight]]]
}

# a facing pair puts the lower macro mirrored so that both pin edges face the channel
proc place_pair {names x y height} {
  lassign $names lower upper
  place_macro -macro_name $lower -location [list $x $y] -orientation MX -exact
  place_macro -macro_name $upper -location [list $x [expr {$y + $height + $::pair_channel}]] -orientation R0 -exact
}

# A turned pair stands upright: the west macro turned R90 has its pins on the east edge, the east one
# turned R270 on the west edge, so both face the channel.
proc place_turned_pair {names x y depth} {
  lassign $names west east
  place_macro -macro_name $west -location [list $x $y] -orientation R90 -exact
  place_macro -macro_name $east -location [list [expr {$x + $depth + $::pair_channel}] $y] -orientation R270 -exact
}

lassign [macro_size $block $tag_sram] tag_width tag_height
lassign [macro_size $block $data_sram] data_width data_height
set tag_pair_height [expr {2 * $tag_height + $pair_channel}]
set data_pair_height [expr {2 * $data_height + $pair_channel}]

# cpu0 south-west: tags turned along the west edge, data beside them along the south edge
place_turned_pair [core_macros $block u_cpu0 $tag_sram] $x0 $y0 $tag_height
place_pair [core_macros $block u_cpu0 $data_sram] [expr {$x0 + $tag_pair_height + $macro_gap}] $y0 $data_height

# cpu1 its mirror image in the south-east
place_turned_pair [core_macros $block u_cpu1 $tag_sram] [expr {$x1 - $tag_pair_height}] $y0 $tag_height
place_pair [core_macros $block u_cpu1 $data_sram] [expr {$x1 - $tag_pair_height - $macro_gap - $data_width}] $y0 $data_height

# cpu2 along the north edge, tags west and data east, logic between them
place_pair [core_macros $block u_cpu2 $tag_sram] $x0 [expr {$y1 - $tag_pair_height}] $tag_height
place_pair [core_macros $block u_cpu2 $data_sram] [expr {$x1 - $data_width}] [expr {$y1 - $data_pair_height}] $data_height

# The 50 um between a turned tag pair and its data pair are left to wires. A register there would
# stand beyond the reach of every spare cluster, since clusters keep 40 um from the macros.
proc block_placement {left bottom right top} {
  odb::dbBlockage_create [ord::get_db_block] [ord::microns_to_dbu $left] [ord::microns_to_dbu $bottom] \
    [ord::microns_to_dbu $right] [ord::microns_to_dbu $top]
}
block_placement [expr {$x0 + $tag_pair_height}] $y0 [expr {$x0 + $tag_pair_height + $macro_gap}] [expr {$y0 + $data_pair_height}]
block_placement [expr {$x1 - $tag_pair_height - $macro_gap}] $y0 [expr {$x1 - $tag_pair_height}] [expr {$y0 + $data_pair_height}]

foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] eq "BLOCK"} {
    $inst setPlacementStatus FIRM
  }
}

# keep-out around the macros
cut_rows -halo_width_x $macro_halo -halo_width_y $macro_halo
