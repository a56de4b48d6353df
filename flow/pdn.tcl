source $::env(FLOW_DIR)/config.tcl
foreach lib $slow_libs {
  read_liberty $lib
}
read_db $::env(LAYOUT_DIR)/2_scan_swap.odb
set block [ord::get_db_block]

# supply connections
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD!$} -power
add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDDARRAY!$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS!$} -ground
add_global_connection -net VDD -pin_pattern {^vdd$} -power
add_global_connection -net VSS -pin_pattern {^vss$} -ground
add_global_connection -net IOVDD -pin_pattern {^iovdd$} -power
add_global_connection -net IOVSS -pin_pattern {^iovss$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# core ring, straps and rails
define_pdn_grid -name core_grid -voltage_domains CORE -pins {TopMetal1 TopMetal2}
add_pdn_ring -grid core_grid -layers {TopMetal1 TopMetal2} -widths $ring_width -spacings $ring_spacing \
  -core_offsets $ring_core_offset -connect_to_pads
add_pdn_stripe -grid core_grid -layer Metal1 -width $rail_width -followpins -extend_to_core_ring
add_pdn_stripe -grid core_grid -layer TopMetal1 -width $strap_width -pitch $strap_pitch -offset 20 \
  -extend_to_core_ring
add_pdn_stripe -grid core_grid -layer TopMetal2 -width $strap_width -pitch $strap_pitch -offset 20 \
  -extend_to_core_ring
add_pdn_connect -grid core_grid -layers {Metal1 TopMetal1}
add_pdn_connect -grid core_grid -layers {TopMetal1 TopMetal2}

# The SRAMs' supply pins run upright on Metal4, so Metal5 straps cross them and climb to TopMetal1.
set upright {}
set turned_west {}
set turned_east {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] ne "BLOCK"} {
    continue
  }
  switch -- [$inst getOrient] {
    R90 { lappend turned_west [$inst getName] }
    R270 { lappend turned_east [$inst getName] }
    default { lappend upright [$inst getName] }
  }
}
define_pdn_grid -name sram_grid -macro -instances $upright -halo $macro_halo -grid_over_boundary
add_pdn_stripe -grid sram_grid -layer Metal5 -width $sram_strap_width -pitch $sram_strap_pitch -offset 5
add_pdn_connect -grid sram_grid -layers {Metal4 Metal5}
add_pdn_connect -grid sram_grid -layers {Metal5 TopMetal1}

# A turned tag's supply pins lie across, as bars on Metal4: VDD within 38.8 um of the pin edge,
# VDDARRAY, which feeds the array, from 45.5 um to the far edge, and VSS over the whole depth. Two
# sets of VDD and VSS straps on TopMetal1 run along the macro, one over each band, and a via stack
# joins every bar that a strap of its net crosses. The offsets count from the macro's west edge, where
# an R90 macro has its VDDARRAY band and an R270 macro its VDD band.
define_pdn_grid -name turned_west_grid -macro -instances $turned_west -halo $macro_halo -grid_over_boundary
add_pdn_stripe -grid turned_west_grid -layer TopMetal1 -width $turned_strap_width -spacing $turned_strap_spacing \
  -pitch $turned_strap_pitch -offset $turned_strap_offset_west
add_pdn_connect -grid turned_west_grid -layers {Metal4 TopMetal1}
add_pdn_connect -grid turned_west_grid -layers {TopMetal1 TopMetal2}
define_pdn_grid -name turned_east_grid -macro -instances $turned_east -halo $macro_halo -grid_over_boundary
add_pdn_stripe -grid turned_east_grid -layer TopMetal1 -width $turned_strap_width -spacing $turned_strap_spacing \
  -pitch $turned_strap_pitch -offset $turned_strap_offset_east
add_pdn_connect -grid turned_east_grid -layers {Metal4 TopMetal1}
add_pdn_connect -grid turned_east_grid -layers {TopMetal1 TopMetal2}

pdngen

# every supply pin must sit on a net, and each grid must be whole
set open_pins 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
      puts "pdn: [$inst getName]/[[$iterm getMTerm] getName] has no supply net"
      incr open_pins
    }
  }
}
if {$open_pins > 0} {
  error "$open_pins supply pins unconnected"
}
check_power_grid -net VDD -floorplanning
check_power_grid -net VSS -floorplanning

write_db $::env(LAYOUT_DIR)/3_pdn.odb
write_def $::env(LAYOUT_DIR)/3_pdn.def
