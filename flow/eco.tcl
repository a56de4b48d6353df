source $::env(FLOW_DIR)/config.tcl
source $::env(FLOW_DIR)/stages.tcl
source $::env(FLOW_DIR)/fill.tcl
read_db $::env(LAYOUT_DIR)/8_route.odb
read_built_constraints $::env(SDC)
source $::env(FLOW_DIR)/wire_values.tcl
set_routing_layers -signal $signal_layers
set_dont_use $dont_use_cells
set_repair_margins
source $::env(TOOL_HOOKS)/repair_scope.tcl
set block [ord::get_db_block]

# The port nets join a bond pad to its pad cell without a wire, so no repair may buffer them.
foreach bterm [$block getBTerms] {
  if {[[$bterm getNet] getSigType] in {SIGNAL CLOCK}} {
    set_dont_touch [get_nets [[$bterm getNet] getName]]
  }
}

# The forwarded clock's wire to its pad was given its buffers after the tree, and the memory bus
# window is centred on the latency that they give. Slew repair on the extracted wires strung eight
# more buffers on it in one run, 1.3 ns later, which broke the read window.
foreach pin [get_pins {u_clkrst.mem_clk_out*/Q u_pad_mem_clk.u_cell/c2p}] {
  set_dont_touch [get_nets -of $pin]
}

# where every net's pins stand, to find the nets that the repair changes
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

# Each round reads the wires as sign-off extracts them, repairs slew, load, setup and hold with the
# margins of the settings, legalizes the new cells between the routed ones and routes the changed
# nets again. Rounds end when nothing is left to repair.
# The constraints hold scan_en at 0 in the functional mode and at 1 in shift, which leaves its
# buffer tree out of the slew repair, while sign-off still holds its pins to their limits. The tree
# is freed for the count and repair of slew and load.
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
      set paths [find_timing_paths -path_delay $side -scenes $scene -slack_max 0 -group_path_count 1000]
      incr count [llength $paths]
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

# The hold repair of earlier stages leaves buffers on paths whose hold later has room to spare, and
# the setup repair cannot take them out. On the memory bus read data they cost a setup miss of
# 0.029 ns with 0.47 ns of hold left at the fast corner (run repair-7). Each violating setup path
# gives back its hold buffers, counted at 0.1 ns each, while 0.15 ns of hold stay in every scene.
proc trim_hold_buffers {} {
  set removed {}
  foreach path [find_timing_paths -path_delay max -slack_max 0 -group_path_count 200] {
    set endpoint [get_property $path endpoint]
    set hold Inf
    foreach scene $::scenes {
      set early [lindex [find_timing_paths -to $endpoint -path_delay min -scenes $scene] 0]
      if {$early ne ""} {
        set hold [expr {min($hold, [get_property $early slack])}]
      }
    }
    set cell [driver_of $endpoint]
    while {$cell ne "" && [string match hold* [get_full_name $cell]] && $hold - 0.1 >= 0.15} {
      set name [get_full_name $cell]
      if {$name ni $removed} {
        lappend removed $name
        set hold [expr {$hold - 0.1}]
      }
      set cell [driver_of [get_pins $name/A]]
    }
  }
  if {[llength $removed] > 0} {
    remove_buffers [get_cells $removed]
  }
  puts "eco: [llength $removed] hold buffers taken off setup paths"
}

# Diodes for the antennas that the repairs leave. A net driven by a pad cell gets no diffusion area
# from its driver, which the LEF gives none, so it is held to a ratio of 200. repair_antennas left
# one such net unrepaired in run queue-stop-1 (a GPIO input's 790 um on Metal5, ratio 751). A diode
# beside each failing gate pin protects it, and the net is routed again.
proc add_antenna_diodes {block diode report} {
  set file [open $report]
  set lines [split [read $file] "\n"]
  close $file
  set failing {}
  set net ""
  set pin ""
  foreach line $lines {
    if {[regexp {^Net: (\S+)} $line -> name]} {
      set net $name
    } elseif {[regexp {^\s+Pin:\s+(\S+)} $line -> name]} {
      set pin $name
    } elseif {[string match *VIOLATED* $line] && $pin ne "" && [list $net $pin] ni $failing} {
      lappend failing [list $net $pin]
    }
  }
  if {[llength $failing] == 0} {
    error "antenna: check_antennas counts violations, but none was read from $report"
  }

  set master [[ord::get_db] findMaster $diode]
  set count 0
  foreach item $failing {
    lassign $item net_name pin_name
    set net [$block findNet [string map {\\ ""} $net_name]]
    set iterm [$block findITerm [string map {\\ ""} $pin_name]]
    if {$net eq "NULL" || $iterm eq "NULL"} {
      error "antenna: $net_name or $pin_name not found"
    }
    set sink [$iterm getInst]
    set inst [odb::dbInst_create $block $master antenna_eco_$count]
    lassign [$sink getLocation] x y
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    if {[$sink getGroup] ne "NULL"} {
      [$sink getGroup] addInst $inst
    }
    [$inst findITerm A] connect $net
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
    puts "eco: antenna diode [$inst getName] beside $pin_name on $net_name"
    incr count
  }
  return $count
}

# the nets that a repair changed are routed again, with the rows filled first
proc route_changed_nets {block} {
  global_route -end_incremental
  fill_regions $::fill_cells
  join_regions $block
  global_connect
  check_placement -verbose
  detailed_route -output_drc $::env(LAYOUT_DIR)/eco_drc.rpt {*}$::route_args
}

for {set round 1} {$round <= $eco_rounds} {incr round} {
  read_signoff_parasitics eco_round$round
  report_worst_slack -max
  report_worst_slack -min
  set left [violations]
  puts "eco: round $round starts with $left violations"
  if {$left == 0} {
    break
  }
  set before [pin_places $block]

  remove_fillers
  set fences [open_fences $block]
  global_route -start_incremental
  free_scan_enable 1
  repair_design -slew_margin $eco_slew_margin -cap_margin $eco_cap_margin
  free_scan_enable 0
  trim_hold_buffers
  repair_timing -setup -setup_margin $eco_setup_margin -skip_cell_moves
  repair_timing -hold -hold_margin $eco_hold_margin -skip_cell_moves
  center_bus_outputs $block 2
  split_wide_leaves $block 300
  size_far_clock_buffers $block 40
  join_regions $block $fences
  close_fences $fences
  detailed_placement
  check_placement -verbose

  # the wires of every net whose pins changed are routed again
  set after [pin_places $block]
  set changed 0
  dict for {name pins} $after {
    if {![dict exists $before $name] || [dict get $before $name] ne $pins} {
      set net [$block findNet $name]
      if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
      }
      incr changed
    }
  }
  puts "eco: round $round changed $changed nets"
  route_changed_nets $block
}

# antennas left after the rounds
set antenna_report $::env(LAYOUT_DIR)/eco_antenna_left.rpt
if {[check_antennas -report_file $antenna_report] > 0} {
  remove_fillers
  set fences [open_fences $block]
  global_route -start_incremental
  set diodes [add_antenna_diodes $block sg13g2_antennanp $antenna_report]
  puts "eco: $diodes antenna diodes added"
  join_regions $block $fences
  close_fences $fences
  detailed_placement
  check_placement -verbose
  route_changed_nets $block
}

read_signoff_parasitics eco_final
free_scan_enable 1
report_check_types -max_slew -max_capacitance -max_fanout -violators
free_scan_enable 0
report_worst_slack -max
report_worst_slack -min

check_routed_design eco
write_db $::env(LAYOUT_DIR)/8_eco.odb
write_def $::env(LAYOUT_DIR)/8_eco.def
