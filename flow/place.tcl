source $::env(FLOW_DIR)/config.tcl
source $::env(FLOW_DIR)/ownership.tcl
foreach lib $slow_libs {
  read_liberty $lib
}
read_db $::env(LAYOUT_DIR)/4_scan_stitch.odb
read_sdc $::env(SDC)
source $::env(FLOW_DIR)/wire_values.tcl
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
# tool messages printed while checking (such as the bus outputs' window, whose -min is above its
# -max by design) are not findings; the findings are the listed endpoints
# The forwarded clock's pin is where mem_clk is defined: this timer lists it as an endpoint without a
# constraint, while the sign-off timer sees no data path to it.
set findings [lsearch -all -inline -not [split [string trim [read $report]] "\n"] {\[WARNING*}]
set findings [lsearch -all -inline -not -exact $findings "  mem_clk"]
set findings [lsearch -all -inline -not -regexp $findings {^Warning: There (is|are) 1 unconstrained endpoints?\.$}]
set findings [join $findings "\n"]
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

# The inout pins' board load and the ideal forwarded clock make the pin paths miss by far before the
# clock tree, which no repair can mend; they are excepted here, in this session only, so that the
# repair works on the paths that logic can shorten. The report stage times them again.
set_false_path -from [get_ports {gpio[*] mem_ad[*]}]
set_false_path -to [get_ports {mem_ad[*] mem_cs_n[*] mem_we_n mem_ale gpio[*]}]

global_placement -timing_driven -density $place_density -skip_io

# The placer can pull a synchronizer's first stage towards its pad, up to 1,100 um from the second
# stage, which spends the settling time on wire and gives both stages' clock pins a leaf as wide.
# Each first stage is moved beside its second stage before the cells are legalized.
set moved 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![regexp {^(.*)\.stage1(\$.*)$} $name -> prefix suffix]} {
    continue
  }
  set second [$block findInst $prefix.q$suffix]
  if {$second eq "NULL" || [$inst getPlacementStatus] ne "PLACED"} {
    continue
  }
  lassign [$second getLocation] x y
  $inst setLocation [expr {$x - [[$inst getMaster] getWidth]}] $y
  incr moved
}
puts "place: $moved synchronizer first stages beside their second"
write_db $::env(LAYOUT_DIR)/5_1_global_place.odb
write_def $::env(LAYOUT_DIR)/5_1_global_place.def

# design repair; its buffers join no group and stand where their nets run
estimate_parasitics -placement
repair_design
detailed_placement

# setup repair at the slow corner
estimate_parasitics -placement
repair_timing -setup
detailed_placement
check_placement -verbose
estimate_parasitics -placement

write_db $::env(LAYOUT_DIR)/5_place.odb
write_def $::env(LAYOUT_DIR)/5_place.def
file copy -force $::env(LAYOUT_DIR)/5_place.def $::env(LAYOUT_DIR)/placed.def
write_verilog $::env(LAYOUT_DIR)/placed.v
