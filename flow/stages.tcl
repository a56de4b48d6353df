# corner libraries
set fast_libs [list \
  $platform_dir/lib/sg13g2_stdcell_fast_1p32V_m40C.lib \
  $platform_dir/lib/sg13g2_io_fast_1p32V_3p6V_m40C.lib \
  $sram_dir/lib/RM_IHPSG13_1P_512x32_c2_bm_bist_fast_1p32V_m55C.lib \
  $sram_dir/lib/RM_IHPSG13_1P_64x64_c2_bm_bist_fast_1p32V_m55C.lib]
set typ_libs [list \
  $platform_dir/lib/sg13g2_stdcell_typ_1p20V_25C.lib \
  $platform_dir/lib/sg13g2_io_typ_1p2V_3p3V_25C.lib \
  $sram_dir/lib/RM_IHPSG13_1P_512x32_c2_bm_bist_typ_1p20V_25C.lib \
  $sram_dir/lib/RM_IHPSG13_1P_64x64_c2_bm_bist_typ_1p20V_25C.lib]
set corner_libs [dict create slow $slow_libs typ $typ_libs fast $fast_libs]

# A report session loads one corner (CORNER), because a forwarded clock's latency mixes corners when
# several are loaded. Repair sessions load both corners, and the scan shift mode (SHIFT_SDC) beside
# the functional one, so that hold is repaired in both modes with setup kept in both.
set corners {slow fast}
set modes func
if {[info exists ::env(CORNER)] && $::env(CORNER) ne ""} {
  set corners $::env(CORNER)
} elseif {[info exists ::env(SHIFT_SDC)] && $::env(SHIFT_SDC) ne ""} {
  lappend modes shift
}
foreach corner $corners {
  foreach lib [dict get $corner_libs $corner] {
    read_liberty $lib
  }
}

proc read_mode_constraints {sdc built} {
  set ::clock_tree_built $built
  set files [dict create func $sdc]
  if {"shift" in $::modes} {
    dict set files shift $::env(SHIFT_SDC)
  }
  dict for {mode file} $files {
    read_sdc -mode $mode $file
  }
  if {![info exists ::scenes]} {
    set ::scenes {}
    foreach mode $::modes {
      foreach corner $::corners {
        define_scene ${mode}_$corner -mode $mode -liberty [dict get $::corner_libs $corner]
        lappend ::scenes ${mode}_$corner
      }
    }
  }
  foreach mode [lreverse $::modes] {
    set_mode $mode
    if {$built} {
      set_propagated_clock [all_clocks]
    }
  }
}

# constraints before and after the tree
proc read_constraints {sdc} {
  read_mode_constraints $sdc 0
}

proc read_built_constraints {sdc} {
  read_mode_constraints $sdc 1
}

# Repair sessions time the scan paths in the shift mode, so the functional mode keeps scan_en at 0.
proc set_repair_margins {} {
  # Hold into the SRAMs is repaired with 0.05 ns more in hand than elsewhere (0.15 ns with the
  # margin), which is what sign-off of these SRAMs is known to need on this kit.
  # The bus control pins leave through the 30 mA pads and end at the late side of their window. The
  # repair is asked for 0.35 ns more on them, so that they come to its middle.
  set_mode func
  set_output_delay -clock mem_clk -clock_fall -max -1.15 [get_ports {mem_cs_n[*] mem_we_n mem_ale}]

  # Above about 1 ns of slew at the slow corner a gate's delay grows fast with its load, so the
  # repair keeps every slew under 1 ns.
  foreach mode $::modes {
    set_mode $mode
    set_max_transition 1.0 [current_design]
  }

  foreach mode $::modes {
    set_mode $mode
    set sram_clocks [get_pins -of [get_cells * -filter "ref_name =~ RM_IHPSG13*"] -filter "name == A_CLK"]
    set_clock_uncertainty -hold 0.1 $sram_clocks
  }
  set_mode func
}

# Cells that the tree and the repairs add join no group, so a core fence keeps them out of the region
# whose registers they serve, and leaf buffers end up hundreds of microns from their sinks. The fences
# are opened as guides while cells are added.
proc open_fences {block} {
  set opened {}
  foreach region [$block getRegions] {
    if {[$region getRegionType] eq "EXCLUSIVE"} {
      $region setRegionType INCLUSIVE
      lappend opened $region
    }
  }
  return $opened
}

# Before legalizing, each cell of no group that stands inside a region joins that region's group. The
# legalizer keeps every cell out of a region whose group it is not in, guides too, so otherwise the
# repair buffers of the crowded south slot went up to 900 um away. Joining by the owner of a cell's
# loads instead pulled hold buffers from the channels into the fences. A fence wins over a guide for
# a cell that touches both, since nothing of another group may lie in a fence.
proc join_regions {block {fences {}}} {
  set first {}
  set rest {}
  foreach region [$block getRegions] {
    if {$region in $fences || [$region getRegionType] eq "EXCLUSIVE"} {
      lappend first $region
    } else {
      lappend rest $region
    }
  }
  set joined 0
  foreach inst [$block getInsts] {
    if {[$inst getGroup] ne "NULL" || ![string match CORE* [[$inst getMaster] getType]]} {
      continue
    }
    set cell [$inst getBBox]
    foreach region [concat $first $rest] {
      set inside 0
      foreach box [$region getBoundaries] {
        if {[$cell xMin] < [$box xMax] && [$box xMin] < [$cell xMax] && [$cell yMin] < [$box yMax] && [$box yMin] < [$cell yMax]} {
          set inside 1
        }
      }
      if {!$inside} {
        continue
      }
      set group [lindex [$region getGroups] 0]
      if {[[$inst getMaster] isSequential]} {
        if {$region in $first} {
          error "register [$inst getName] stands in the fence of [$group getName]"
        }
        break
      }
      $group addInst $inst
      incr joined
      break
    }
  }
  puts "regions: $joined cells joined the region they stand in"
}

# The tree builder places its buffers legally as it goes, which keeps them outside the regions, a
# median 450 um from their loads.
# Each buffer of the tree, and each clock gate, is moved to the middle of its loads, leaves first,
# so that the next legalization puts it among them. One whose loads all belong to one unit joins
# that unit's group, so that a leaf stays inside the guide of its registers.
proc place_clock_cells {block} {
  set cells {}
  foreach inst [$block getInsts] {
    if {[string match clkbuf* [$inst getName]] || [string match sg13g2_slgcp* [[$inst getMaster] getName]]} {
      lappend cells $inst
    }
  }
  for {set round 0} {$round < 4} {incr round} {
    foreach inst $cells {
      set output [lindex [lmap term [$inst getITerms] {expr {[$term isOutputSignal] ? $term : [continue]}}] 0]
      set net [$output getNet]
      if {$net eq "NULL"} {
        continue
      }
      set sum_x 0.0
      set sum_y 0.0
      set loads 0
      set groups {}
      foreach term [$net getITerms] {
        if {![$term isInputSignal]} {
          continue
        }
        set groups [lsort -unique [concat $groups [list [[$term getInst] getGroup]]]]
        set box [[$term getInst] getBBox]
        set sum_x [expr {$sum_x + ([$box xMin] + [$box xMax]) / 2.0}]
        set sum_y [expr {$sum_y + ([$box yMin] + [$box yMax]) / 2.0}]
        incr loads
      }
      if {$loads == 0} {
        continue
      }
      # A cell that the tree put down in another unit's guide joined that guide, and the legalizer
      # then held it there, up to 600 um from its loads, so it follows its loads' group instead.
      if {[llength $groups] == 1 && [lindex $groups 0] ne "NULL" && [$inst getGroup] ne [lindex $groups 0]} {
        if {[$inst getGroup] ne "NULL"} {
          [$inst getGroup] removeInst $inst
        }
        [lindex $groups 0] addInst $inst
      }
      set box [$inst getBBox]
      set width [expr {[$box xMax] - [$box xMin]}]
      set height [expr {[$box yMax] - [$box yMin]}]
      lassign [into_region $block [expr {$sum_x / $loads}] [expr {$sum_y / $loads}] $width $height] x y
      $inst setLocation [expr {round($x - $width / 2.0)}] [expr {round($y - $height / 2.0)}]
      $inst setPlacementStatus PLACED
    }
  }
  puts "clock cells: [llength $cells] placed by their loads"
}

proc strengthen_clock_drivers {block span_um} {
  set span [ord::microns_to_dbu $span_um]
  set swapped 0
  foreach inst [$block getInsts] {
    if {![string match clkbuf* [$inst getName]]} {
      continue
    }
    if {![regexp {^(sg13g2_(?:inv|buf))_([12])$} [[$inst getMaster] getName] -> family drive]} {
      continue
    }
    set output [lindex [lmap term [$inst getITerms] {expr {[$term isOutputSignal] ? $term : [continue]}}] 0]
    set xs {}
    set ys {}
    foreach term [[$output getNet] getITerms] {
      set box [[$term getInst] getBBox]
      lappend xs [$box xMin] [$box xMax]
      lappend ys [$box yMin] [$box yMax]
    }
    set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    if {$width > $span} {
      $inst swapMaster [[ord::get_db] findMaster ${family}_4]
      incr swapped
      puts [format "clock drivers: %s %s_%s to %s_4, %.0f um" [$inst getName] $family $drive $family [ord::dbu_to_microns $width]]
    }
  }
  puts "clock drivers: $swapped raised to 4x"
}

# The rows outside the regions, in the gaps between them, are full of the shared units' logic, so a
# clock cell whose loads lie there is moved just inside the nearest region within 80 um, where
# the legalizer finds room next to them. A point inside a region, or far from all, stays.
proc into_region {block x y width height} {
  set reach [ord::microns_to_dbu 80]
  set best ""
  set best_distance $reach
  foreach region [$block getRegions] {
    foreach box [$region getBoundaries] {
      set inside_x [expr {min(max($x, [$box xMin] + $width), [$box xMax] - $width)}]
      set inside_y [expr {min(max($y, [$box yMin] + $height), [$box yMax] - $height)}]
      set distance [expr {abs($inside_x - $x) + abs($inside_y - $y)}]
      if {$distance == 0} {
        return [list $x $y]
      }
      if {$distance < $best_distance} {
        set best_distance $distance
        set best [list $inside_x $inside_y]
      }
    }
  }
  if {$best eq ""} {
    return [list $x $y]
  }
  return $best
}

# A leaf wider than the reach is cut in two by its sinks' places, the far half on a copy of the leaf
# beside the same parent, or on a buffer below it where the parent already drives eight cells.
# Leaves that drive buffers of the tree or the SRAMs' own stay whole.
proc split_wide_leaves {block reach_um} {
  set reach [ord::microns_to_dbu $reach_um]
  set split 0
  for {set round 0} {$round < 4} {incr round} {
    foreach leaf [$block getInsts] {
      if {![string match clkbuf_leaf_* [$leaf getName]]} {
        continue
      }
      set output [lindex [lmap term [$leaf getITerms] {expr {[$term isOutputSignal] ? $term : [continue]}}] 0]
      set input [lindex [lmap term [$leaf getITerms] {expr {[$term isInputSignal] ? $term : [continue]}}] 0]
      set sinks {}
      set registers 1
      foreach term [[$output getNet] getITerms] {
        if {[$term isInputSignal]} {
          lassign [[$term getInst] getLocation] x y
          lappend sinks [list $term $x $y]
          if {![[[$term getInst] getMaster] isSequential] || [[$term getInst] isDoNotTouch]} {
            set registers 0
          }
        }
      }
      if {!$registers} {
        continue
      }
      set far_a ""
      set far_b ""
      set widest 0
      foreach a $sinks {
        foreach b $sinks {
          set distance [expr {abs([lindex $a 1] - [lindex $b 1]) + abs([lindex $a 2] - [lindex $b 2])}]
          if {$distance > $widest} {
            set widest $distance
            set far_a $a
            set far_b $b
          }
        }
      }
      if {$widest <= $reach} {
        continue
      }
      set moved {}
      foreach sink $sinks {
        lassign $sink term x y
        set to_a [expr {abs($x - [lindex $far_a 1]) + abs($y - [lindex $far_a 2])}]
        set to_b [expr {abs($x - [lindex $far_b 1]) + abs($y - [lindex $far_b 2])}]
        if {$to_b < $to_a} {
          lappend moved $term
        }
      }
      set name [$leaf getName]
      for {set copy_index 0} {[$block findInst ${name}_split$copy_index] ne "NULL" || [$block findNet ${name}_split${copy_index}_net] ne "NULL"} {incr copy_index} {}
      set name ${name}_split$copy_index
      lassign [[[lindex $moved 0] getInst] getLocation] x y
      set parent [$input getNet]
      set parent_loads [llength [lmap term [$parent getITerms] {expr {[$term isInputSignal] ? $term : [continue]}}]]
      if {$parent_loads < 8} {
        set copy [odb::dbInst_create $block [$leaf getMaster] $name]
        [$copy findITerm [[$input getMTerm] getName]] connect $parent
        set net [odb::dbNet_create $block ${name}_net]
        $net setSigType CLOCK
        [$copy findITerm [[$output getMTerm] getName]] connect $net
        foreach term $moved {
          $term disconnect
          $term connect $net
        }
        $copy setLocation $x $y
        $copy setPlacementStatus PLACED
      } else {
        set pins [lmap term $moved {get_pins [[$term getInst] getName]/[[$term getMTerm] getName]}]
        insert_buffer -buffer_cell [[$leaf getMaster] getName] -load_pins $pins -buffer_name $name -net_name ${name}_net \
          -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]]
      }
      puts "clock leaves: [$leaf getName] spanned [ord::dbu_to_microns $widest] um, [llength $moved] of [llength $sinks] sinks moved"
      incr split
    }
  }
  puts "clock leaves: $split cut to $reach_um um"
}

# Where a row near its registers is full, a leaf buffer of the tree is legalized far from them, and
# a small buffer then gives their clock pins a slow edge. Such a leaf drives its wire as
# sg13g2_buf_8 instead.
proc size_far_clock_buffers {block reach} {
  set sized 0
  set strong [[ord::get_db] findMaster sg13g2_buf_8]
  foreach inst [$block getInsts] {
    if {![string match clkbuf* [$inst getName]] || [[$inst getMaster] getName] ni {sg13g2_buf_1 sg13g2_buf_2 sg13g2_buf_4}} {
      continue
    }
    set output [lindex [lmap term [$inst getITerms] {expr {[$term isOutputSignal] ? $term : [continue]}}] 0]
    lassign [$inst getLocation] x y
    set far 0
    set leaf 1
    foreach term [[$output getNet] getITerms] {
      if {[$term isInputSignal]} {
        if {![[[$term getInst] getMaster] isSequential]} {
          set leaf 0
        }
        lassign [[$term getInst] getLocation] load_x load_y
        set far [expr {max($far, abs($load_x - $x) + abs($load_y - $y))}]
      }
    }
    if {$leaf && [ord::dbu_to_microns $far] > $reach} {
      $inst swapMaster $strong
      incr sized
    }
  }
  puts "clock cells: $sized leaf buffers more than $reach um from a register made sg13g2_buf_8"
}

proc close_fences {fences} {
  foreach region $fences {
    $region setRegionType EXCLUSIVE
  }
}

# Checks of a routed design, into STAGE_check.rpt and STAGE_summary.rpt. The power ring's outer edge
# lies 1.7 um over the pad cells, so supply vias there meet the pads' obstructions: markers between
# supply nets alone come from the grid and are counted apart.
proc check_routed_design {stage} {
  set markers $::env(LAYOUT_DIR)/${stage}_check.rpt
  detailed_route -check_only -output_drc $markers
  set antennas [check_antennas -report_file $::env(LAYOUT_DIR)/${stage}_antenna.rpt]
  source $::env(TOOL_HOOKS)/wiring_check.tcl

  set report [open $markers]
  set grid_markers 0
  set route_markers 0
  foreach {match type sources box} [regexp -all -inline {violation type: ([^\n]*)\n\s*srcs: ([^\n]*)\n\s*bbox = ([^\n]*)} [read $report]] {
    set others [regsub -all {net:(VDD|VSS|IOVDD|IOVSS)( |$)} $sources ""]
    if {$others ne $sources && ![regexp {net:} $others]} {
      incr grid_markers
    } else {
      incr route_markers
    }
  }
  close $report
  set summary [open $::env(LAYOUT_DIR)/${stage}_summary.rpt w]
  puts $summary "signal_markers $route_markers"
  puts $summary "grid_markers $grid_markers"
  puts $summary "antenna_nets $antennas"
  puts $summary "wiring_faults $wiring"
  close $summary
}

# The memory bus outputs must change within 1.5 ns of the falling mem_clk edge at the pins, and
# their registers stand 100 to 800 um from their pads in the slot of the memory port, so each
# output comes to a different part of that window. Every output path (data, enable and release of
# each mem_ad pad, and the control pins) ends in a delay chain whose last cell, a buffer, drives the
# wire to the pad. A path with more setup than hold slack gets one more delay cell ahead of that
# buffer, and a path with more hold than setup slack has the cell ahead of it made smaller.
proc window_slack {from through edge port side} {
  set args [list -from $from -to $port -path_delay $side -group_path_count 1]
  if {$through ne ""} {
    lappend args -${edge}_through $through
  }
  set paths [find_timing_paths {*}$args]
  if {[llength $paths] == 0} {
    error "no path from [get_full_name $from] to [get_full_name $port]"
  }
  return [get_property [lindex $paths 0] slack]
}

proc driver_of {pin} {
  return [lindex [get_cells -of [get_pins -of [get_nets -of $pin] -filter "direction == output"]] 0]
}

proc center_bus_outputs {block rounds} {
  set delays {{sg13g2_buf_1 0.12} {sg13g2_dlygate4sd1_1 0.25} {sg13g2_dlygate4sd2_1 0.4} {sg13g2_dlygate4sd3_1 0.6}}
  set groups {}
  foreach bit {0 1 2 3 4 5 6 7} {
    set pad u_pad_mem_ad_$bit.u_cell
    lappend groups [list "u_mem.u_bus.mem_ad_out\\\[$bit\\\]*" "" rise $pad/c2p "mem_ad\\\[$bit\\\]"]
    lappend groups [list "u_mem.u_bus.ad_drive\\\[$bit\\\]*" $pad/c2p_en rise $pad/c2p_en "mem_ad\\\[$bit\\\]"]
    lappend groups [list "u_mem.u_bus.ad_release\\\[$bit\\\]*" $pad/c2p_en fall "" "mem_ad\\\[$bit\\\]"]
  }
  foreach {register pad port} {mem_cs_n\\[0\\]* cs_n_0 mem_cs_n\\[0\\] mem_cs_n\\[1\\]* cs_n_1 mem_cs_n\\[1\\] mem_we_n* we_n mem_we_n mem_ale* ale mem_ale} {
    lappend groups [list u_mem.u_bus.$register "" rise u_pad_mem_$pad.u_cell/c2p $port]
  }
  set moved 0
  for {set round 0} {$round < $rounds} {incr round} {
    foreach group $groups {
      lassign $group register through edge pad_pin port
      set from [get_cells $register]
      set through_pins [expr {$through eq "" ? "" : [get_pins $through]}]
      set setup [window_slack $from $through_pins $edge [get_ports $port] max]
      set hold [window_slack $from $through_pins $edge [get_ports $port] min]
      set offset [expr {($setup - $hold) / 2.0}]
      if {abs($offset) < 0.06} {
        continue
      }

      # the release has its own chain ahead of the enable's OR gate, the others end at the pad
      if {$pad_pin eq ""} {
        set cell [get_full_name [get_cells -of [get_pins -of [get_nets -of [get_pins [get_full_name $from]/Q]] -filter "direction == input"]]]
        set final ""
        while {[string match release_delay* $cell]} {
          set final $cell
          set cell [get_full_name [lindex [get_cells -of [get_pins -of [get_nets -of [get_pins $cell/X]] -filter "direction == input"]] 0]]
        }
      } else {
        set final [get_full_name [driver_of [get_pins $pad_pin]]]
        for {set step 0} {$step < 12 && ![string match *_delay* $final] && [llength [get_pins -quiet $final/A]] == 1} {incr step} {
          set final [get_full_name [driver_of [get_pins $final/A]]]
        }
      }
      if {![string match *_delay* $final]} {
        error "[get_full_name $from] does not end in its delay chain"
      }
      set previous [get_full_name [driver_of [get_pins $final/A]]]

      if {$offset > 0} {
        set chosen ""
        foreach entry $delays {
          lassign $entry cell delay
          if {$delay <= $offset + 0.05} {
            set chosen $cell
          }
        }
        if {$chosen eq ""} {
          continue
        }
        lassign [[$block findInst $final] getLocation] x y
        unset_dont_touch [get_cells $final]
        set added [insert_buffer -buffer_cell $chosen -load_pins [get_pins $final/A] -buffer_name bus_delay \
          -net_name bus_delay -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]]]
        set_dont_touch [get_cells $final]
        set_dont_touch $added
      } elseif {[string match *_delay* $previous]} {
        set inst [$block findInst $previous]
        set current [[$inst getMaster] getName]
        set smaller ""
        foreach entry $delays {
          if {[lindex $entry 0] eq $current} {
            break
          }
          set smaller [lindex $entry 0]
        }
        if {$smaller eq ""} {
          continue
        }
        unset_dont_touch [get_cells $previous]
        $inst swapMaster [[ord::get_db] findMaster $smaller]
        set_dont_touch [get_cells $previous]
      } else {
        continue
      }
      incr moved
      puts [format "bus window: %s setup %.3f hold %.3f" $register $setup $hold]
    }
  }
  puts "bus window: $moved changes"
}

# Wires of a routed design as sign-off reads them: the nominal extraction of flow/extract.tcl, run by
# OpenROAD on the design as it stands, with each scene reading its corner's SPEF.
proc read_signoff_parasitics {name} {
  set base $::env(LAYOUT_DIR)/$name
  write_def $base.def
  set ::env(DEF) $base.def
  set ::env(SPEF) ${base}_typ.spef
  file delete ${base}_typ.spef
  exec openroad -no_init -threads 4 -exit $::env(FLOW_DIR)/extract.tcl > ${base}_extract.log 2>@1
  if {![file exists ${base}_typ.spef]} {
    error "the extraction of $name wrote no SPEF (${base}_extract.log)"
  }
  foreach corner {slow fast} {
    exec python3 $::env(FLOW_DIR)/../scripts/spef_scale.py --spef ${base}_typ.spef --corner $corner --out ${base}_$corner.spef
  }
  foreach scene $::scenes {
    read_spef -corner $scene ${base}_[lindex [split $scene _] end].spef
  }
  file delete $base.def
  clear_port_parasitics
}

# The port nets have no wire, since each bond pad overlaps its pad cell's pin, and the extraction
# writes nothing for them. A net that a SPEF file lacks keeps the session's estimate, so after
# reading one they are given no wire here.
proc clear_port_parasitics {} {
  set file $::env(LAYOUT_DIR)/port_nets.spef
  set spef [open $file w]
  puts $spef "*SPEF \"IEEE 1481-1998\"\n*DESIGN \"kunming\"\n*DATE \"\"\n*VENDOR \"\"\n*PROGRAM \"\"\n*VERSION \"\"\n*DESIGN_FLOW \"\"\n*DIVIDER /\n*DELIMITER :\n*BUS_DELIMITER \[ \]\n*T_UNIT 1 NS\n*C_UNIT 1 PF\n*R_UNIT 1 OHM\n*L_UNIT 1 HENRY\n"
  foreach bterm [[ord::get_db_block] getBTerms] {
    set net [$bterm getNet]
    if {[$net getSigType] ni {SIGNAL CLOCK}} {
      continue
    }
    set name [$net getName]
    puts $spef "*D_NET $name 0\n*CONN\n*P $name B"
    foreach iterm [$net getITerms] {
      puts $spef "*I [[$iterm getInst] getName]:[[$iterm getMTerm] getName] B"
    }
    puts $spef "*END\n"
  }
  close $spef
  read_spef $file
}

# Registers stay within spare_reach of one of their unit's spare clusters (floorplan chapter of the
# specification), so that a metal-only change finds spare gates near any register. The timing repair
# may move a register that placement left within reach beyond it: in run repair-8 the repair after the
# tree moved an I-cache capture register of u_cpu1 53 um, to 200.8 um from its nearest cluster.
# register_reach notes each register's place and distance before a repair; hold_register_reach puts
# back every register that was within reach then and is beyond it now, and legalizes.
source $::env(FLOW_DIR)/ownership.tcl

proc cluster_boxes {block} {
  set boxes [dict create]
  foreach inst [$block getInsts] {
    if {![regexp {^(u_[a-z0-9]+)[./]spare_(\d\d)[./]} [$inst getName] -> unit number]} {
      continue
    }
    set box [$inst getBBox]
    set key [list $unit $number]
    if {[dict exists $boxes $key]} {
      lassign [dict get $boxes $key] x0 y0 x1 y1
      dict set boxes $key [list [expr {min($x0, [$box xMin])}] [expr {min($y0, [$box yMin])}] \
        [expr {max($x1, [$box xMax])}] [expr {max($y1, [$box yMax])}]]
    } else {
      dict set boxes $key [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
  set by_unit [dict create]
  dict for {key box} $boxes {
    dict lappend by_unit [lindex $key 0] $box
  }
  return $by_unit
}

# each register's place, orientation and distance in um to the nearest cluster of its unit
proc register_reach {block} {
  set clusters [cluster_boxes $block]
  set places [dict create]
  foreach inst [$block getInsts] {
    if {![regexp {^sg13g2_\w*df} [[$inst getMaster] getName]]} {
      continue
    }
    set unit [guide_unit [unit_of_name [$inst getName]]]
    if {$unit eq "" || ![dict exists $clusters $unit]} {
      continue
    }
    set box [$inst getBBox]
    set nearest ""
    foreach cluster [dict get $clusters $unit] {
      lassign $cluster x0 y0 x1 y1
      set dx [expr {max(0, max([$box xMin], $x0) - min([$box xMax], $x1))}]
      set dy [expr {max(0, max([$box yMin], $y0) - min([$box yMax], $y1))}]
      set distance [expr {hypot($dx, $dy)}]
      if {$nearest eq "" || $distance < $nearest} {
        set nearest $distance
      }
    }
    lassign [$inst getLocation] x y
    dict set places [$inst getName] [list $x $y [$inst getOrient] [ord::dbu_to_microns [expr {round($nearest)}]]]
  }
  return $places
}

# Puts back the registers that were within reach before and are beyond it now, and legalizes, up to
# three rounds, since legalizing may push one out again. What still stands beyond after the third is
# reported here and fails the floorplan check of the routed chip.
proc hold_register_reach {block before reach} {
  for {set round 1} {1} {incr round} {
    set lost {}
    dict for {name place} [register_reach $block] {
      if {[dict exists $before $name] && [lindex [dict get $before $name] 3] <= $reach && [lindex $place 3] > $reach} {
        lappend lost $name
      }
    }
    puts "register reach: round $round, [llength $lost] registers beyond $reach um that were within it"
    if {[llength $lost] == 0 || $round > 3} {
      return
    }
    foreach name $lost {
      lassign [dict get $before $name] x y orient distance
      set inst [$block findInst $name]
      $inst setOrient $orient
      $inst setLocation $x $y
      $inst setPlacementStatus PLACED
      puts [format "register reach: %s put back to its place at %.1f um" $name $distance]
    }
    detailed_placement
  }
}
