source $::env(FLOW_DIR)/config.tcl
read_lef $tech_lef
foreach lef $cell_lefs {
  read_lef $lef
}
foreach lib $slow_libs {
  read_liberty $lib
}
read_def $::env(LAYOUT_DIR)/final.def
set block [ord::get_db_block]

# every supply pin on its net
set open_pins 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
      incr open_pins
    }
  }
}
if {$open_pins > 0} {
  error "$open_pins supply pins unconnected"
}

# a netlist reader refuses a net that bears a cell's name
foreach net [$block getNets] {
  if {[$block findInst [$net getName]] ne "NULL"} {
    error "net [$net getName] bears the name of a cell"
  }
}

# The DEF holds no dont_touch, so the release's marks are set again: the unused spare gates, every
# tie cell of the clusters, and the revision pairs with their nets.
source $::env(FLOW_DIR)/binding.tcl
set bound [dict create]
foreach row [read_binding $::env(BINDING)] {
  dict set bound [lindex $row 1] 1
}
set marked 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[regexp {\.spare_\d\d\.} $name] && ![dict exists $bound $name] && ![[$inst getMaster] isSequential]} {
    $inst setDoNotTouch 1
    incr marked
  }
  if {[string match u_spi.u_metal_revision.u_bit* $name]} {
    $inst setDoNotTouch 1
    foreach iterm [$inst getITerms] {
      if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
        [$iterm getNet] setDoNotTouch 1
      }
    }
  }
}
puts "metal final: dont_touch on $marked unused spare gates and ties"

write_db $::env(LAYOUT_DIR)/9_final.odb
