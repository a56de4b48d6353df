# pad ring supplies
add_global_connection -net VDD -pin_pattern {^vdd$} -power
add_global_connection -net VSS -pin_pattern {^vss$} -ground
add_global_connection -net IOVDD -pin_pattern {^iovdd$} -power
add_global_connection -net IOVSS -pin_pattern {^iovss$} -ground

# pad rows
make_fake_io_site -name IOLibSite -width 1 -height $io_length
make_fake_io_site -name IOLibCSite -width $io_length -height $io_length
make_io_sites -horizontal_site IOLibSite -vertical_site IOLibSite -corner_site IOLibCSite \
  -offset [expr {$bond_pad_size + $seal_ring_offset}]

# pad cells by the name of their wrapper or their own
set pad_cells [dict create]
foreach inst [[ord::get_db_block] getInsts] {
  if {[string match PAD* [[$inst getMaster] getType]]} {
    dict set pad_cells [$inst getName] [$inst getName]
    dict set pad_cells [regsub {[./][^./]+$} [$inst getName] ""] [$inst getName]
  }
}

# pad order
set pad_rows [dict create south {} west {} north {} east {}]
set pad_names {}
set pad_table [open $::env(FLOW_DIR)/pad_ring.txt]
while {[gets $pad_table line] >= 0} {
  if {[regexp {^\s*(#|$)} $line]} {
    continue
  }
  lassign $line edge slot name
  if {![dict exists $pad_cells $name]} {
    error "pad $name of the $edge edge is not in the netlist"
  }
  dict lappend pad_rows $edge [dict get $pad_cells $name]
  lappend pad_names [dict get $pad_cells $name]
}
close $pad_table

place_pads -row IO_SOUTH [dict get $pad_rows south]
place_pads -row IO_WEST [dict get $pad_rows west]
place_pads -row IO_NORTH [dict get $pad_rows north]
place_pads -row IO_EAST [dict get $pad_rows east]
place_corners sg13g2_Corner

foreach row {IO_NORTH IO_EAST IO_SOUTH IO_WEST} {
  place_io_fill -row $row {*}$io_fillers
}
connect_by_abutment

place_bondpad -bond bondpad_70x70 $pad_names -offset [list 5.0 [expr {-$bond_pad_size}]]
remove_io_rows
