source $::env(FLOW_DIR)/config.tcl
source $::env(FLOW_DIR)/stages.tcl
source $::env(FLOW_DIR)/fill.tcl
read_db $::env(START_DB)
read_built_constraints $::env(SDC)
source $::env(FLOW_DIR)/wire_values.tcl
set_routing_layers -signal $signal_layers
set_dont_use $dont_use_cells
set_repair_margins
source $::env(TOOL_HOOKS)/repair_scope.tcl
set db [ord::get_db]
set block [ord::get_db_block]
source $::env(PATCH)

# the same nets as in the layout's own repair stay untouched: port nets and the forwarded clock
foreach bterm [$block getBTerms] {
  if {[[$bterm getNet] getSigType] in {SIGNAL CLOCK}} {
    set_dont_touch [get_nets [[$bterm getNet] getName]]
  }
}
foreach pin [get_pins {u_clkrst.mem_clk_out*/Q u_pad_mem_clk.u_cell/c2p}] {
  set_dont_touch [get_nets -of $pin]
}

# start state: every cell's master and place, and every net's pins
proc cell_places {block} {
  set places [dict create]
  foreach inst [$block getInsts] {
    dict set places [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
  }
  return $places
}

proc pin_places {block} {
  set places [dict create]
  foreach net [$block getNets] {
    if {[$net getSigType] ni {SIGNAL CLOCK}} {
      continue
    }
    set pins {}
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      lappend pins [list [$inst getName] [[$inst getMaster] getName] [[$iterm getMTerm] getName] [$inst getLocation] [$inst getOrient]]
    }
    dict set places [$net getName] [lsort $pins]
  }
  return $places
}

set start_cells [cell_places $block]
set start_pins [pin_places $block]

# Fill cells are taken out while new cells are placed. Each one is then put back with its name and
# place unless a new or moved cell covers it, and the gaps left are filled anew.
proc take_fill {block} {
  set taken {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] in $::fill_cells} {
      set group [$inst getGroup]
      lappend taken [list [$inst getName] [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient] \
        [expr {$group eq "NULL" ? "" : [$group getName]}]]
      odb::dbInst_destroy $inst
    }
  }
  return $taken
}

proc put_back_fill {block taken} {
  set rows [dict create]
  foreach inst [$block getInsts] {
    set box [$inst getBBox]
    dict lappend rows [$box yMin] [list [$box xMin] [$box xMax]]
  }
  set restored 0
  foreach entry $taken {
    lassign $entry name master_name location orient group_name
    set master [$::db findMaster $master_name]
    lassign $location x y
    set right [expr {$x + [$master getWidth]}]
    set free 1
    if {[dict exists $rows $y]} {
      foreach span [dict get $rows $y] {
        if {[lindex $span 0] < $right && $x < [lindex $span 1]} {
          set free 0
          break
        }
      }
    }
    if {!$free} {
      continue
    }
    set inst [odb::dbInst_create $block $master $name]
    $inst setOrient $orient
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    if {$group_name ne ""} {
      [$block findGroup $group_name] addInst $inst
    }
    incr restored
  }
  puts "patch: [llength $taken] fill cells taken out, $restored put back"
  fill_regions $::fill_cells ECO1_FILLER_[incr ::fill_rounds]_
  join_regions $block
  global_connect
}

# Cells of the start that kept their master are locked while the legalizer places the new and
# resized ones. A new cell of the top level joins the region that it stands in, as in the layout's
# own repair.
set fill_rounds 0
proc legalize_changed {block} {
  join_regions $block
  set locked {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[$inst getPlacementStatus] ne "PLACED" || ![dict exists $::start_cells $name]} {
      continue
    }
    if {[lindex [dict get $::start_cells $name] 0] eq [[$inst getMaster] getName]} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  check_placement -verbose
}

# nets whose pins changed or moved lose their wires, and are routed again
proc clear_changed_wires {block before} {
  set changed 0
  dict for {name pins} [pin_places $block] {
    if {![dict exists $before $name] || [dict get $before $name] ne $pins} {
      set net [$block findNet $name]
      if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
      }
      incr changed
    }
  }
  return $changed
}

# The router rips up and reroutes the neighbours of the changed nets to make way for them. Every
# net that still has its wire is routed first and gives way last, which halved that.
proc route_changed {block} {
  set held {}
  foreach net [$block getNets] {
    if {[$net getSigType] in {SIGNAL CLOCK} && [$net getWire] ne "NULL"} {
      lappend held [$net getName]
    }
  }
  puts "patch: [llength $held] nets keep their wires"
  detailed_route -output_drc $::env(LAYOUT_DIR)/patch_drc.rpt {*}$::route_args -first_nets $held
}

# the patch
set fill [take_fill $block]
global_route -start_incremental

proc patch_net {block reference} {
  lassign $reference kind first second
  switch $kind {
    new {
      set net [$block findNet $first]
      if {$net eq "NULL"} {
        set net [odb::dbNet_create $block $first]
        $net setSigType SIGNAL
      }
      return $net
    }
    pin {
      set inst [$block findInst $first]
      if {$inst eq "NULL"} {
        error "patch: no cell $first in the routed database"
      }
      set net [[$inst findITerm $second] getNet]
      if {$net eq "NULL"} {
        error "patch: $first/$second has no net"
      }
      return $net
    }
    default {
      error "patch: a leaf of kind $kind is not handled"
    }
  }
}

# old next-state nets of the changed registers, where the sweep starts
set cut_nets {}
foreach root $patch_roots {
  lassign $root name pin reference
  set iterm [[$block findInst $name] findITerm $pin]
  lappend cut_nets [[$iterm getNet] getName]
  $iterm disconnect
}

set added {}
foreach entry $patch_cells {
  lassign $entry name master_name unit pins
  set master [$db findMaster $master_name]
  if {[$block findInst $name] ne "NULL"} {
    error "patch: cell $name exists already"
  }
  set inst [odb::dbInst_create $block $master $name]
  foreach {pin reference} $pins {
    [$inst findITerm $pin] connect [patch_net $block $reference]
  }
  set group [$block findGroup $unit]
  if {$group ne "NULL"} {
    $group addInst $inst
  }
  lappend added $inst
}
foreach root $patch_roots {
  lassign $root name pin reference
  [[$block findInst $name] findITerm $pin] connect [patch_net $block $reference]
}
puts "patch: [llength $added] cells added, [llength $patch_roots] register pins reconnected"

# Dead gates: a cell whose outputs drive nothing goes, and so in turn do the cells that fed only it.
# Antenna diodes are no loads, and go with their net.
proc is_load {iterm} {
  return [expr {[$iterm isInputSignal] && [[[$iterm getInst] getMaster] getName] ne "sg13g2_antennanp"}]
}

set removed {}
set work $cut_nets
while {[llength $work] > 0} {
  set net [$block findNet [lindex $work end]]
  set work [lrange $work 0 end-1]
  if {$net eq "NULL" || [llength [$net getBTerms]] > 0} {
    continue
  }
  set driver NULL
  set loads 0
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver $iterm
    } elseif {[is_load $iterm]} {
      incr loads
    }
  }
  if {$loads > 0} {
    continue
  }
  if {$driver ne "NULL"} {
    set inst [$driver getInst]
    set master [$inst getMaster]
    if {[$master isSequential] || ![string match CORE* [$master getType]] || [$inst isDoNotTouch]} {
      continue
    }
    set busy 0
    foreach iterm [$inst getITerms] {
      if {[$iterm isOutputSignal] && $iterm ne $driver && [$iterm getNet] ne "NULL"} {
        set busy 1
      }
    }
    if {$busy} {
      continue
    }
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
        lappend work [[$iterm getNet] getName]
      }
    }
    lappend removed [list [$inst getName] [$master getName]]
    odb::dbInst_destroy $inst
  }
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    lappend removed [list [$inst getName] [[$inst getMaster] getName]]
    odb::dbInst_destroy $inst
  }
  odb::dbNet_destroy $net
}
puts "patch: [llength $removed] dead cells removed"

# New cells start at the middle of the cells that they connect to, found over a few passes, inside
# their unit's guide where they have one. The legalizer then takes them to the nearest free sites.
foreach inst $added {
  set group [$inst getGroup]
  if {$group ne "NULL"} {
    set box [lindex [[$group getRegion] getBoundaries] 0]
    $inst setLocation [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
  } else {
    lassign [[lindex [$block getRows] 0] getOrigin] x y
    $inst setLocation $x $y
  }
}
for {set pass 0} {$pass < 20} {incr pass} {
  foreach inst $added {
    set sum_x 0
    set sum_y 0
    set count 0
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] ni {SIGNAL CLOCK}} {
        continue
      }
      foreach other [$net getITerms] {
        if {[$other getInst] ne $inst} {
          lassign [[$other getInst] getLocation] x y
          incr sum_x $x
          incr sum_y $y
          incr count
        }
      }
    }
    if {$count > 0} {
      set x [expr {$sum_x / $count}]
      set y [expr {$sum_y / $count}]
      set group [$inst getGroup]
      if {$group ne "NULL"} {
        set box [lindex [[$group getRegion] getBoundaries] 0]
        set x [expr {min(max($x, [$box xMin]), [$box xMax] - [[$inst getMaster] getWidth])}]
        set y [expr {min(max($y, [$box yMin]), [$box yMax] - [[$inst getMaster] getHeight])}]
      }
      $inst setLocation $x $y
    }
  }
}
foreach inst $added {
  $inst setPlacementStatus PLACED
}
legalize_changed $block
put_back_fill $block $fill
set changed [clear_changed_wires $block $start_pins]
puts "patch: $changed nets to route again"
global_route -end_incremental
route_changed $block

# antennas of the new wires get diodes, and the router runs again
for {set round 1} {$round <= 3 && [check_antennas] > 0} {incr round} {
  set before [pin_places $block]
  set fill [take_fill $block]
  repair_antennas sg13g2_antennanp -ratio_margin 10
  legalize_changed $block
  put_back_fill $block $fill
  clear_changed_wires $block $before
  route_changed $block
}

# Timing repair in rounds on the wires as sign-off extracts them, with the margins of the layout's
# own repair. Slew and load are counted with scan_en free, as there.
proc free_scan_enable {free} {
  foreach mode $::modes {
    set_mode $mode
    if {$free} {
      unset_case_analysis [get_ports scan_en]
    } else {
      set_case_analysis [expr {$mode eq "shift" ? 1 : 0}] [get_ports scan_en]
    }
  }
  set_mode func
}

proc violations {} {
  set count 0
  foreach side {max min} {
    foreach scene $::scenes {
      incr count [llength [find_timing_paths -path_delay $side -scenes $scene -slack_max 0 -group_path_count 1000]]
    }
  }
  free_scan_enable 1
  with_output_to_variable text {report_check_types -max_slew -max_capacitance -violators}
  free_scan_enable 0
  foreach line [split $text "\n"] {
    if {[regexp {^(\S+/\S+)\s.*\(VIOLATED\)} $line -> pin] && ![string match */pad $pin]} {
      incr count
    }
  }
  return $count
}

for {set round 1} {$round <= $eco_rounds} {incr round} {
  read_signoff_parasitics patch_round$round
  report_worst_slack -max
  report_worst_slack -min
  set left [violations]
  free_scan_enable 1
  report_check_types -max_slew -max_capacitance -violators
  free_scan_enable 0
  puts "patch: timing round $round starts with $left violations"
  if {$left == 0} {
    break
  }
  set before [pin_places $block]
  set fill [take_fill $block]
  global_route -start_incremental

  # the cells of the start stay where they are during the repair too, which otherwise moved buffers
  set locked {}
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED" && [dict exists $start_cells [$inst getName]]} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  free_scan_enable 1
  repair_design -slew_margin $eco_slew_margin -cap_margin $eco_cap_margin
  free_scan_enable 0
  repair_timing -setup -setup_margin $eco_setup_margin -skip_cell_moves
  repair_timing -hold -hold_margin $eco_hold_margin -skip_cell_moves
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  legalize_changed $block
  put_back_fill $block $fill
  puts "patch: timing round $round changed [clear_changed_wires $block $before] nets"
  global_route -end_incremental
  route_changed $block
}
read_signoff_parasitics patch_final
free_scan_enable 1
report_check_types -max_slew -max_capacitance -max_fanout -violators
free_scan_enable 0
report_worst_slack -max
report_worst_slack -min

# what the stage changed against its start
set report [open $::env(LAYOUT_DIR)/patch_cells.rpt w]
set end_cells [cell_places $block]
dict for {name place} $end_cells {
  if {[lindex $place 0] in $fill_cells} {
    set kind fill
  } else {
    set kind cell
  }
  if {![dict exists $start_cells $name]} {
    puts $report "added $kind $name [lindex $place 0]"
  } elseif {[lindex [dict get $start_cells $name] 0] ne [lindex $place 0]} {
    puts $report "resized $kind $name [lindex [dict get $start_cells $name] 0] [lindex $place 0]"
  } elseif {[dict get $start_cells $name] ne $place} {
    puts $report "moved $kind $name [lindex $place 0]"
  }
}
dict for {name place} $start_cells {
  if {![dict exists $end_cells $name]} {
    set kind [expr {[lindex $place 0] in $fill_cells ? "fill" : "cell"}]
    puts $report "removed $kind $name [lindex $place 0]"
  }
}
close $report

check_placement -verbose
check_routed_design patch
global_connect
write_db $::env(LAYOUT_DIR)/9_final.odb
write_def $::env(LAYOUT_DIR)/9_final.def
file copy -force $::env(LAYOUT_DIR)/9_final.def $::env(LAYOUT_DIR)/final.def
write_verilog $::env(LAYOUT_DIR)/final.v
write_verilog -include_pwr_gnd $::env(LAYOUT_DIR)/final_supplies.v
