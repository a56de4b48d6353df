source $::env(FLOW_DIR)/config.tcl
read_db $::env(START_DB)
set block [ord::get_db_block]

# binding rows: function, cell, type, pin, old net, new net
source $::env(FLOW_DIR)/binding.tcl
set rows [read_binding $::env(BINDING)]

# start state of every cell
proc cell_state {block} {
  set state [dict create]
  foreach inst [$block getInsts] {
    dict set state [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient] [$inst getPlacementStatus]]
  }
  return $state
}
set start_cells [cell_state $block]

proc find_net {block name} {
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $name]
    puts "metal patch: net $name created"
  }
  return $net
}

# Spares, their tie nets and the revision cells carry dont_touch, so it is lifted on the cells and
# nets that the binding changes before any pin moves.
set bound_cells [dict create]
set changed_nets [dict create]
foreach row $rows {
  lassign $row function cell type pin old_name new_name
  if {$old_name eq $new_name} {
    continue
  }
  set inst [$block findInst $cell]
  if {$inst eq "NULL" || [[$inst getMaster] getName] ne $type} {
    error "metal patch: no cell $cell of type $type"
  }
  $inst setDoNotTouch 0
  dict set bound_cells $cell 1
  if {$old_name ne ""} {
    if {[$block findNet $old_name] eq "NULL"} {
      error "metal patch: no net $old_name"
    }
    [$block findNet $old_name] setDoNotTouch 0
    dict set changed_nets $old_name 1
  }
  if {$new_name ne ""} {
    [find_net $block $new_name] setDoNotTouch 0
    dict set changed_nets $new_name 1
  }
}

# pins onto their new nets
foreach row $rows {
  lassign $row function cell type pin old_name new_name
  if {$old_name eq $new_name} {
    continue
  }
  set iterm [[$block findInst $cell] findITerm $pin]
  set net [$iterm getNet]
  set current [expr {$net eq "NULL" ? "" : [string map {\\ ""} [$net getName]]}]
  if {$current ne $old_name} {
    error "metal patch: $cell/$pin is on '$current', the binding says '$old_name'"
  }
  if {$net ne "NULL"} {
    $iterm disconnect
  }
  if {$new_name ne ""} {
    $iterm connect [$block findNet $new_name]
  }
}

# the changed nets lose their wires, which the route stage lays again
set destroyed 0
foreach name [dict keys $changed_nets] {
  set net [$block findNet $name]
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
    incr destroyed
  }
  if {[llength [$net getITerms]] + [llength [$net getBTerms]] < 2 && ![string match *.tie_* $name]} {
    puts "metal patch: net $name keeps [llength [$net getITerms]] pin"
  }
}

# dont_touch again on every spare gate and tie cell that stays unused, and on the revision pairs
set unused 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[regexp {\.spare_\d\d\.} $name] && ![dict exists $bound_cells $name]} {
    if {![[$inst getMaster] isSequential]} {
      $inst setDoNotTouch 1
    }
    incr unused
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

# no cell added, removed, resized or moved
set end_cells [cell_state $block]
if {[dict size $end_cells] != [dict size $start_cells]} {
  error "metal patch: [dict size $start_cells] cells at the start, [dict size $end_cells] now"
}
dict for {name state} $start_cells {
  if {[dict get $end_cells $name] ne $state} {
    error "metal patch: cell $name changed from $state to [dict get $end_cells $name]"
  }
}

set out [open $::env(LAYOUT_DIR)/changed_nets.txt w]
foreach name [lsort [dict keys $changed_nets]] {
  puts $out $name
}
close $out
puts [format "metal patch: %d cells rewired, %d nets changed (%d wires removed), %d spares left unused" \
  [dict size $bound_cells] [dict size $changed_nets] $destroyed $unused]

# The netlist is written here, in the release's order; the splice keeps these connections.
write_db $::env(LAYOUT_DIR)/9_1_patched.odb
write_def $::env(LAYOUT_DIR)/9_1_patched.def
write_verilog $::env(LAYOUT_DIR)/9_1_patched.v
write_verilog -include_pwr_gnd $::env(LAYOUT_DIR)/9_1_patched_supplies.v
