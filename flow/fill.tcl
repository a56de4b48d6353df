# filler_placement fills the rows without regard to the regions, and a fill cell across a fence or
# guide edge fails the placement check. Here each gap is cut at the region edges that cross its row,
# and every fill cell joins the group of the region it lies in.
proc fill_regions {fill_cells {prefix FILLER_}} {
  set block [ord::get_db_block]
  set db [ord::get_db]

  # masters, widest first
  set masters {}
  foreach name $fill_cells {
    set master [$db findMaster $name]
    if {$master eq "NULL"} {
      error "fill cell $name not found"
    }
    lappend masters [list [$master getWidth] $master]
  }
  set masters [lsort -integer -decreasing -index 0 $masters]

  # region boxes and their groups
  set boxes {}
  foreach region [$block getRegions] {
    set group [lindex [$region getGroups] 0]
    foreach box [$region getBoundaries] {
      lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax] $group]
    }
  }

  # Occupied spans of each row, by the row's lower edge. The macros cut a row into segments that
  # share their lower edge, and each segment is filled on its own: keeping one a row left every
  # other segment unfilled, and its gaps of one site broke NW.b.
  set rows {}
  foreach row [$block getRows] {
    set bounds [$row getBBox]
    dict lappend rows [$bounds yMin] [list $row [$bounds xMin] [$bounds xMax] [$bounds yMax]]
  }
  set row_bottoms [lsort -integer [dict keys $rows]]
  set first [lindex $row_bottoms 0]
  set pitch [expr {[lindex [dict get $rows $first] 0 3] - $first}]
  foreach bottom $row_bottoms {
    if {($bottom - $first) % $pitch != 0} {
      error "row at $bottom is off the row pitch of $pitch"
    }
  }
  # placement blockages stay empty, like the cells' own spans
  set taken [dict create]
  set spans {}
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] in {PLACED FIRM LOCKED COVER}} {
      lappend spans [$inst getBBox]
    }
  }
  set site [[lindex [$block getRows] 0] getSite]
  set site_step [$site getWidth]
  foreach blockage [$block getBlockages] {
    set box [$blockage getBBox]
    set left [expr {([$box xMin] / $site_step) * $site_step}]
    set right [expr {(([$box xMax] + $site_step - 1) / $site_step) * $site_step}]
    lappend spans [odb::Rect $left [$box yMin] $right [$box yMax]]
  }
  foreach bounds $spans {
    set bottom [expr {$first + max(0, ([$bounds yMin] - $first) / $pitch) * $pitch}]
    for {} {$bottom < [$bounds yMax]} {incr bottom $pitch} {
      if {[dict exists $rows $bottom] && [lindex [dict get $rows $bottom] 0 3] > [$bounds yMin]} {
        dict lappend taken $bottom [list [$bounds xMin] [$bounds xMax]]
      }
    }
  }

  set count 0
  foreach bottom $row_bottoms {
    foreach segment [dict get $rows $bottom] {
      lassign $segment row row_left row_right top
      set site_width [[$row getSite] getWidth]
      set orient [$row getOrient]

      # region edges that cut this row
      set cuts {}
      foreach box $boxes {
        lassign $box left low right high
        if {$low < $top && $high > $bottom} {
          if {$low > $bottom || $high < $top} {
            error "a region edge at y [expr {$low > $bottom ? $low : $high}] runs through row [$row getName]"
          }
          lappend cuts $left $right
        }
      }

      # free spans between the occupied ones
      set spans [lsort -integer -index 0 [expr {[dict exists $taken $bottom] ? [dict get $taken $bottom] : {}}]]
      set gaps {}
      set cursor $row_left
      foreach span $spans {
        lassign $span left right
        if {$right <= $row_left || $left >= $row_right} {
          continue
        }
        if {$left > $cursor} {
          lappend gaps [list $cursor $left]
        }
        set cursor [expr {max($cursor, $right)}]
      }
      if {$cursor < $row_right} {
        lappend gaps [list $cursor $row_right]
      }

      foreach gap $gaps {
        lassign $gap gap_left gap_right
        set edges [list $gap_left]
        foreach cut [lsort -integer -unique $cuts] {
          if {$cut > $gap_left && $cut < $gap_right} {
            lappend edges $cut
          }
        }
        lappend edges $gap_right

        foreach left [lrange $edges 0 end-1] right [lrange $edges 1 end] {
          if {($left - $row_left) % $site_width != 0 || ($right - $left) % $site_width != 0} {
            error "gap $left $right of row [$row getName] is off the site grid"
          }

          # the region that holds this piece, if any
          set group NULL
          set middle [expr {($left + $right) / 2}]
          foreach box $boxes {
            lassign $box box_left low box_right high region_group
            if {$middle > $box_left && $middle < $box_right && $bottom >= $low && $top <= $high} {
              set group $region_group
              break
            }
          }

          set x $left
          foreach entry $masters {
            lassign $entry width master
            while {$x + $width <= $right} {
              set inst [odb::dbInst_create $block $master "$prefix[incr count]"]
              $inst setOrient $orient
              $inst setLocation $x $bottom
              $inst setPlacementStatus PLACED
              if {$group ne "NULL"} {
                $group addInst $inst
              }
              set x [expr {$x + $width}]
            }
          }
          if {$x != $right} {
            error "[expr {($right - $x) / $site_width}] sites left empty in row [$row getName] at $x"
          }
        }
      }
    }
  }
  puts "fill: $count fill cells, each within one region or outside all"
  return $count
}
