source $::env(FLOW_DIR)/config.tcl
foreach lib $slow_libs {
  read_liberty $lib
}
read_db $::env(LAYOUT_DIR)/1_floorplan.odb
set block [ord::get_db_block]

# scan enable from its pad
set scan_enable_pad [$block findInst u_pad_scan_en.u_cell]
if {$scan_enable_pad eq "NULL"} {
  set scan_enable_pad [$block findInst u_pad_scan_en]
}
set scan_enable [[$scan_enable_pad findITerm p2c] getNet]
if {$scan_enable eq "NULL"} {
  set scan_enable [odb::dbNet_create $block scan_enable]
  [$scan_enable_pad findITerm p2c] connect $scan_enable
}

# the twins have two more pins, so each flop is rebuilt under its own name
proc replace_flop {block inst twin scan_enable} {
  set name [$inst getName]
  set group [$inst getGroup]
  set nets [dict create]
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] ne "NULL"} {
      dict set nets [[$iterm getMTerm] getName] [$iterm getNet]
    }
  }
  odb::dbInst_destroy $inst
  set flop [odb::dbInst_create $block $twin $name]
  dict for {pin net} $nets {
    [$flop findITerm $pin] connect $net
  }
  [$flop findITerm SCE] connect $scan_enable
  if {$group ne "NULL"} {
    $group addInst $flop
  }
}

# every flop becomes its scan twin, the data input left open until the chains are stitched
set swapped 0
set kept {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isSequential] || [$master getType] ne "CORE"} {
    continue
  }
  set name [$master getName]

  # the reset synchronizer holds reset released while the chains shift
  if {[string match u_clkrst.u_reset_sync.* [$inst getName]]} {
    lappend kept "[$inst getName] ($name)"
    continue
  }
  if {![dict exists $scan_twins $name]} {
    lappend kept "[$inst getName] ($name)"
    continue
  }
  replace_flop $block $inst [[ord::get_db] findMaster [dict get $scan_twins $name]] $scan_enable
  incr swapped
}
puts "scan_swap: $swapped flops swapped, [llength $kept] sequential cells kept"
foreach line [lrange $kept 0 19] {
  puts "scan_swap: kept $line"
}

source $::env(FLOW_DIR)/spares.tcl

write_db $::env(LAYOUT_DIR)/2_scan_swap.odb
write_def $::env(LAYOUT_DIR)/2_scan_swap.def
