# corner libraries
set fast_libs [list \
  $platform_dir/lib/sg13g2_stdcell_fast_1p32V_m40C.lib \
  $platform_dir/lib/sg13g2_io_fast_1p32V_3p6V_m40C.lib \
  $sram_dir/lib/RM_IHPSG13_1P_512x32_c2_bm_bist_fast_1p32V_m55C.lib \
  $sram_dir/lib/RM_IHPSG13_1P_64x64_c2_bm_bist_fast_1p32V_m55C.lib]
set corner_libs [dict create slow $slow_libs fast $fast_libs]

# A report session loads one corner (CORNER), because a forwarded clock's latency mixes corners when
# several are loaded. Repair sessions load both.
set corners {slow fast}
if {[info exists ::env(CORNER)] && $::env(CORNER) ne ""} {
  set corners $::env(CORNER)
}
define_corners {*}$corners
foreach corner $corners {
  foreach lib [dict get $corner_libs $corner] {
    read_liberty -corner $corner $lib
  }
}

# constraints after the tree
proc read_built_constraints {sdc} {
  set ::clock_tree_built 1
  read_sdc $sdc
  set_propagated_clock [all_clocks]
}

# The functional constraints hold scan_en at 0. A repair session frees it so that shift paths are
# repaired too, and excepts the inout pins and bus outputs, whose board model no repair can mend.
proc free_for_repair {} {
  unset_case_analysis [get_ports scan_en]
  set_false_path -from [get_ports {gpio[*] mem_ad[*]}]
  set_false_path -to [get_ports {mem_ad[*] mem_cs_n[*] mem_we_n mem_ale gpio[*]}]

  # Freed, scan_en also reaches the spi_sck registers under the crossing bound of one clk period. No
  # mode has that path: shift clocks those registers from clk, and functional use holds scan_en at 0.
  set_false_path -from [get_ports scan_en] -to [get_clocks spi_sck]

  # Hold into the SRAMs is repaired with 0.05 ns more in hand than elsewhere (0.15 ns with the
  # margin), which is what sign-off of these SRAMs is known to need on this kit.
  set sram_clocks [get_pins -of [get_cells * -filter "ref_name =~ RM_IHPSG13*"] -filter "name == A_CLK"]
  set_clock_uncertainty -hold 0.1 $sram_clocks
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

proc close_fences {fences} {
  foreach region $fences {
    $region setRegionType EXCLUSIVE
  }
}
