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

lassign [macro_size $block $tag_sram] tag_width tag_height
lassign [macro_size $block $data_sram] data_width data_height
set tag_pair_height [expr {2 * $tag_height + $pair_channel}]
set data_pair_height [expr {2 * $data_height + $pair_channel}]

# cpu0 south-west, cpu1 its mirror image in the south-east
set data_y [expr {$y0 + $tag_pair_height + $macro_gap}]
place_pair [core_macros $block u_cpu0 $tag_sram] $x0 $y0 $tag_height
place_pair [core_macros $block u_cpu0 $data_sram] $x0 $data_y $data_height
place_pair [core_macros $block u_cpu1 $tag_sram] [expr {$x1 - $tag_width}] $y0 $tag_height
place_pair [core_macros $block u_cpu1 $data_sram] [expr {$x1 - $data_width}] $data_y $data_height

# cpu2 along the north edge, tags west and data east, logic between them
place_pair [core_macros $block u_cpu2 $tag_sram] $x0 [expr {$y1 - $tag_pair_height}] $tag_height
place_pair [core_macros $block u_cpu2 $data_sram] [expr {$x1 - $data_width}] [expr {$y1 - $data_pair_height}] $data_height

foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] eq "BLOCK"} {
    $inst setPlacementStatus FIRM
  }
}

# keep-out around the macros
cut_rows -halo_width_x $macro_halo -halo_width_y $macro_halo
