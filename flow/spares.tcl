# Spare clusters and the metal revision's tie pairs, placed and fixed before global placement, so
# that a later change can be made in the metal layers alone. Sourced by the scan swap stage, once
# the flops are scan flops and the scan enable net exists.

source $::env(FLOW_DIR)/ownership.tcl

set db [ord::get_db]
set block [ord::get_db_block]
set row_height [ord::microns_to_dbu 3.78]
set site_width [ord::microns_to_dbu 0.48]
set edge_margin [ord::microns_to_dbu 2.0]
set cluster_gap [ord::microns_to_dbu 10.0]

# row segments, after the rows were cut around the macros
set segments {}
foreach row [$block getRows] {
  set box [$row getBBox]
  lappend segments [list [$box xMin] [$box yMin] [$box xMax] [$row getOrient]]
}

# The rows within 40 um of an SRAM hold its address drivers and output registers, and a cluster
# there pushed a tag macro's data driver out, behind a 2.5 mm detour that broke the pin's slew
# limit. Clusters keep that far from every macro.
set macro_keepout [ord::microns_to_dbu $spare_macro_keepout]
set macro_boxes {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] eq "BLOCK"} {
    set box [$inst getBBox]
    lappend macro_boxes [list [expr {[$box xMin] - $macro_keepout}] [expr {[$box yMin] - $macro_keepout}] \
      [expr {[$box xMax] + $macro_keepout}] [expr {[$box yMax] + $macro_keepout}]]
  }
}
proc near_macro {x0 y x1} {
  foreach box $::macro_boxes {
    lassign $box left bottom right top
    if {$x0 < $right && $left < $x1 && $y < $top && $bottom < $y + $::row_height} {
      return 1
    }
  }
  return 0
}

set occupied {}
proc free_span {x0 y x1} {
  foreach taken $::occupied {
    lassign $taken left bottom right
    if {$bottom == $y && $x0 < $right + $::cluster_gap && $left - $::cluster_gap < $x1} {
      return 0
    }
  }
  return 1
}

# every place in a region where a span of the given width fits in one row segment
proc candidates {region width step} {
  set found {}
  foreach box [$region getBoundaries] {
    foreach segment $::segments {
      lassign $segment sx y sx1 orient
      if {$y < [$box yMin] + $::edge_margin || $y + $::row_height > [$box yMax] - $::edge_margin} {
        continue
      }
      set left [expr {max($sx, [$box xMin] + $::edge_margin)}]
      set right [expr {min($sx1, [$box xMax] - $::edge_margin)}]
      set left [expr {$sx + (($left - $sx + $::site_width - 1) / $::site_width) * $::site_width}]
      for {set x $left} {$x + $width <= $right} {incr x $step} {
        if {![near_macro $x $y [expr {$x + $width}]]} {
          lappend found [list $x $y $orient]
        }
      }
    }
  }
  return [lsort -integer -index 0 [lsort -integer -index 1 $found]]
}

# k-means, from points spread through the list in its order
proc kmeans {points count rounds} {
  set total [llength $points]
  set centres {}
  for {set i 0} {$i < $count} {incr i} {
    lassign [lindex $points [expr {int(($i + 0.5) * $total / $count)}]] x y
    lappend centres [list [expr {double($x)}] [expr {double($y)}]]
  }
  for {set round 0} {$round < $rounds} {incr round} {
    set sums [lrepeat $count {0.0 0.0 0}]
    foreach point $points {
      lassign $point x y
      set best 0
      set best_distance Inf
      for {set i 0} {$i < $count} {incr i} {
        lassign [lindex $centres $i] cx cy
        set distance [expr {($x - $cx) ** 2 + ($y - $cy) ** 2}]
        if {$distance < $best_distance} {
          set best $i
          set best_distance $distance
        }
      }
      lassign [lindex $sums $best] sx sy n
      lset sums $best [list [expr {$sx + $x}] [expr {$sy + $y}] [expr {$n + 1}]]
    }
    for {set i 0} {$i < $count} {incr i} {
      lassign [lindex $sums $i] sx sy n
      if {$n > 0} {
        lset centres $i [list [expr {$sx / $n}] [expr {$sy / $n}]]
      }
    }
  }
  return $centres
}

# k-means over the free places spreads the clusters evenly over the region's rows
proc spread {places count} {
  if {[llength $places] < $count} {
    error "spares: [llength $places] places for $count clusters"
  }
  return [kmeans $places $count 25]
}

proc nearest_free {places centre width} {
  lassign $centre cx cy
  set best ""
  set best_distance Inf
  foreach place $places {
    lassign $place x y
    set distance [expr {abs($x + $width / 2.0 - $cx) + abs($y - $cy)}]
    if {$distance < $best_distance && [free_span $x $y [expr {$x + $width}]]} {
      set best $place
      set best_distance $distance
    }
  }
  if {$best eq ""} {
    error "spares: no free place near $centre"
  }
  return $best
}

# cells abutting from the left end of a place, each fixed in its row's orientation
proc place_row {place insts group} {
  lassign $place x y orient
  set left $x
  foreach inst $insts {
    $inst setOrient $orient
    $inst setLocation $x $y
    $inst setPlacementStatus FIRM
    if {$group ne "NULL" && [$inst getGroup] eq "NULL"} {
      $group addInst $inst
    }
    incr x [[$inst getMaster] getWidth]
  }
  lappend ::occupied [list $left $y $x]
}

# metal revision: one abutting tie pair a bit, in the middle of the SPI registers' guide
set spi_group [$block findGroup u_spi]
set spi_region [$spi_group getRegion]
set pair_width [expr {[[$db findMaster sg13g2_tielo] getWidth] + [[$db findMaster sg13g2_tiehi] getWidth]}]
set places [candidates $spi_region $pair_width $site_width]
set centre [lindex [spread $places 1] 0]
for {set bit 0} {$bit < $revision_bits} {incr bit} {
  set low [$block findInst u_spi.u_metal_revision.u_bit${bit}_lo]
  set high [$block findInst u_spi.u_metal_revision.u_bit${bit}_hi]
  if {$low eq "NULL" || $high eq "NULL"} {
    error "spares: tie pair of revision bit $bit not found"
  }
  set place [nearest_free $places $centre $pair_width]
  place_row $place [list $low $high] $spi_group
  foreach inst [list $low $high] {
    $inst setDoNotTouch 1
    foreach iterm [$inst getITerms] {
      if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
        [$iterm getNet] setDoNotTouch 1
      }
    }
  }
  puts "spares: revision bit $bit at [ord::dbu_to_microns [lindex $place 0]] [ord::dbu_to_microns [lindex $place 1]]"
}

# the nets that the spare flops share with their unit
set clock_root ""
foreach inst [$block getInsts] {
  if {[string match sg13g2_*lgcp_* [[$inst getMaster] getName]]} {
    set net [[$inst findITerm CLK] getNet]
    if {$clock_root eq ""} {
      set clock_root $net
    } elseif {$net ne $clock_root} {
      error "spares: clock gates on two clock nets, [$clock_root getName] and [$net getName]"
    }
  }
}
if {$clock_root eq ""} {
  error "spares: no clock gate shows the clock root"
}
set scan_enable [[[$block findInst u_pad_scan_en.u_cell] findITerm p2c] getNet]

# Flops without a reset have RESET_B on a tie-high cell, which is not the unit's reset.
set resets [dict create]
foreach inst [$block getInsts] {
  set reset [$inst findITerm RESET_B]
  if {$reset eq "NULL" || [$reset getNet] eq "NULL"} {
    continue
  }
  set driver ""
  foreach iterm [[$reset getNet] getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [[[$iterm getInst] getMaster] getName]
    }
  }
  if {$driver eq "" || [string match sg13g2_tie* $driver]} {
    continue
  }
  set unit [unit_of_name [$inst getName]]
  dict incr resets [list $unit [[$reset getNet] getName]]
}
proc unit_reset {block resets unit} {
  set best ""
  set most 0
  foreach key [lsort [dict keys $resets]] {
    lassign $key owner net
    if {$owner eq $unit && [dict get $resets $key] > $most} {
      set best $net
      set most [dict get $resets $key]
    }
  }
  if {$best eq ""} {
    error "spares: no reset net among the registers of $unit"
  }
  return [$block findNet $best]
}

# The SRAM pairs' channels, between the facing pin edges of each pair, with the macros' halo on
# either side.
set channels {}
set halo [ord::microns_to_dbu $macro_halo]
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] eq "BLOCK"} {
    lappend macros $inst
  }
}
foreach first $macros {
  foreach second $macros {
    if {[string compare [$first getName] [$second getName]] >= 0 || [$first getMaster] ne [$second getMaster]
        || [unit_of_name [$first getName]] ne [unit_of_name [$second getName]]} {
      continue
    }
    set a [$first getBBox]
    set b [$second getBBox]
    if {[$a xMin] == [$b xMin]} {
      set lower [expr {[$a yMin] < [$b yMin] ? $a : $b}]
      set upper [expr {[$a yMin] < [$b yMin] ? $b : $a}]
      lappend channels [list [expr {[$lower xMin] - $halo}] [$lower yMax] [expr {[$lower xMax] + $halo}] [$upper yMin]]
    } elseif {[$a yMin] == [$b yMin]} {
      set west [expr {[$a xMin] < [$b xMin] ? $a : $b}]
      set east [expr {[$a xMin] < [$b xMin] ? $b : $a}]
      lappend channels [list [$west xMax] [expr {[$west yMin] - $halo}] [$east xMin] [expr {[$west yMax] + $halo}]]
    }
  }
}
proc in_channel {x y} {
  foreach box $::channels {
    lassign $box left bottom right top
    if {$x >= $left && $x <= $right && $y >= $bottom && $y <= $top} {
      return 1
    }
  }
  return 0
}

# A first placement without the clusters gives each unit's register groups. The cells are then put
# back as they were, so that the later placements start from the same state as before.
set saved {}
foreach inst [$block getInsts] {
  lappend saved [list $inst [$inst getPlacementStatus] [$inst getLocation]]
}
global_placement -density $place_density -skip_io
set registers [dict create]
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isSequential] || [$inst getGroup] eq "NULL"} {
    continue
  }
  set box [$inst getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  if {![in_channel $x $y]} {
    dict lappend registers [[$inst getGroup] getName] [list $x $y]
  }
}
foreach entry $saved {
  lassign $entry inst status location
  $inst setLocation {*}$location
  $inst setPlacementStatus $status
}

# k-means over a unit's registers, starting from registers spread through the list in order of place
proc register_centres {points count} {
  return [kmeans [lsort -integer -index 0 [lsort -integer -index 1 $points]] $count 40]
}

# clusters
set cluster_width 0
foreach {key type} $spare_cluster {
  incr cluster_width [[$db findMaster $type] getWidth]
}
set step [ord::microns_to_dbu 19.2]
set created 0
foreach {unit count} $spare_clusters {
  set group [$block findGroup $unit]
  set places [candidates [$group getRegion] $cluster_width $step]
  set reset [unit_reset $block $resets $unit]
  if {![dict exists $registers $unit]} {
    error "spares: no registers of $unit outside the channels"
  }
  set index 0
  set placed {}
  foreach centre [register_centres [dict get $registers $unit] $count] {
    set prefix [format "%s.spare_%02d" $unit $index]
    set insts {}
    set ties {}
    set tie ""
    set tied 0
    foreach {key type} $spare_cluster {
      set inst [odb::dbInst_create $block [$db findMaster $type] $prefix.$key]
      lappend insts $inst
      incr created
      if {[string match tie_* $key]} {
        # a net may not bear its cell's name, which netlist readers refuse
        set tie [odb::dbNet_create $block $prefix.${key}_net]
        [$inst findITerm L_LO] connect $tie
        lappend ties $tie
        set tied 0
        continue
      }
      if {[[$inst getMaster] isSequential]} {
        set q [odb::dbNet_create $block $prefix.${key}_q]
        [$inst findITerm Q] connect $q
        [$inst findITerm D] connect $q
        [$inst findITerm SCE] connect $scan_enable
        [$inst findITerm CLK] connect $clock_root
        [$inst findITerm RESET_B] connect $reset
        continue
      }
      foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal] && [[$iterm getMTerm] getSigType] eq "SIGNAL"} {
          $iterm connect $tie
          incr tied
        }
      }
      if {$tied > $spare_tie_fanout} {
        error "spares: $tied inputs on [$tie getName]"
      }
    }
    set place [nearest_free $places $centre $cluster_width]
    place_row $place $insts $group
    lappend placed [list [expr {[lindex $place 0] + $cluster_width / 2}] [lindex $place 1]]

    # The flops stay free, since the tree builder stops at a sink that may not be touched.
    foreach inst $insts {
      if {![[$inst getMaster] isSequential]} {
        $inst setDoNotTouch 1
      }
    }
    foreach tie $ties {
      $tie setDoNotTouch 1
    }
    puts [format "spares: %s at %.2f %.2f" $prefix [ord::dbu_to_microns [lindex $place 0]] [ord::dbu_to_microns [lindex $place 1]]]
    incr index
  }

  # the farthest register of the unit outside the channels from its nearest cluster
  set farthest 0.0
  foreach point [dict get $registers $unit] {
    lassign $point x y
    set nearest Inf
    foreach centre $placed {
      lassign $centre cx cy
      set nearest [expr {min($nearest, hypot($x - $cx, $y - $cy))}]
    }
    if {$nearest > $farthest} {
      set farthest $nearest
      set far_point [list [expr {$x / 1000.0}] [expr {$y / 1000.0}]]
    }
  }
  puts [format "spares: %s registers within %.1f um of a cluster centre in the first placement, the farthest at %s" \
    $unit [expr {$farthest / 1000.0}] $far_point]
}
puts "spares: $created cells in [expr {$created / ([llength $spare_cluster] / 2)}] clusters, clock [$clock_root getName], scan enable [$scan_enable getName]"
