source $::env(FLOW_DIR)/config.tcl
source $::env(FLOW_DIR)/ownership.tcl
foreach lib $slow_libs {
  read_liberty $lib
}
read_db $::env(LAYOUT_DIR)/4_scan_stitch.odb
read_sdc $::env(SDC)
source $platform_dir/setRC.tcl
set_routing_layers -signal $signal_layers
set_dont_use $dont_use_cells
set block [ord::get_db_block]

# slow corner with 5% on-chip variation
set_timing_derate -early $derate_early
set_timing_derate -late $derate_late
set_clock_uncertainty -setup $setup_uncertainty [all_clocks]

# The functional constraints hold scan_en at 0, which leaves the scan inputs of the flops untimed.
# It is freed here so that shift paths are repaired too.
unset_case_analysis [get_ports scan_en]

# every endpoint must be constrained
set setup_report $::env(LAYOUT_DIR)/check_setup.rpt
check_setup -verbose -unconstrained_endpoints > $setup_report
set report [open $setup_report]
set findings [string trim [read $report]]
close $report
if {$findings ne ""} {
  puts $findings
  error "unconstrained endpoints, see $setup_report"
}

# macros stay where the floorplan put them: fixed, inside the core, R0 or MX, apart
set core [$block getCoreArea]
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] ne "BLOCK"} {
    continue
  }
  set box [$inst getBBox]
  if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
    error "macro [$inst getName] is not fixed"
  }
  if {[$inst getOrient] ni {R0 MX}} {
    error "macro [$inst getName] is turned [$inst getOrient]"
  }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    error "macro [$inst getName] lies outside the core"
  }
  foreach other $macros {
    set other_box [$other getBBox]
    if {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax] && [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
      error "macros [$inst getName] and [$other getName] overlap"
    }
  }
  lappend macros $inst
}

# every supply pin on a net
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
      error "[$inst getName]/[[$iterm getMTerm] getName] has no supply net"
    }
  }
}

global_placement -timing_driven -density $place_density -skip_io
write_db $::env(LAYOUT_DIR)/5_1_global_place.odb
write_def $::env(LAYOUT_DIR)/5_1_global_place.def

# design repair; its buffers join the fence of the logic that they serve
estimate_parasitics -placement
repair_design
puts "place: [add_to_groups $block [cell_owners $block]] repair cells joined a fence or guide"
detailed_placement
check_placement -verbose
estimate_parasitics -placement

report_checks -path_delay max -group_path_count 5 -format full_clock_expanded -fields {slew cap fanout}
report_checks -path_delay min -group_path_count 3
report_wns
report_tns
report_worst_slack -max
report_design_area

write_db $::env(LAYOUT_DIR)/5_place.odb
write_def $::env(LAYOUT_DIR)/5_place.def
file copy -force $::env(LAYOUT_DIR)/5_place.def $::env(LAYOUT_DIR)/placed.def
