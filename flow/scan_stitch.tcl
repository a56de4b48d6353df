source $::env(FLOW_DIR)/config.tcl
foreach lib $slow_libs {
  read_liberty $lib
}
read_db $::env(LAYOUT_DIR)/3_pdn.odb
read_sdc $::env(SDC)
source $::env(FLOW_DIR)/wire_values.tcl
set_routing_layers -signal $signal_layers
set_dont_use $dont_use_cells
set block [ord::get_db_block]

# first placement, for the flop locations
global_placement -density $place_density -skip_io

proc pad_net {block port pin} {
  foreach name [list $port.u_cell $port] {
    set pad [$block findInst $name]
    if {$pad ne "NULL"} {
      return [[$pad findITerm $pin] getNet]
    }
  }
  error "no pad $port"
}

proc location {inst} {
  lassign [$inst getLocation] x y
  return [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]]
}

# flops by region: two chains in each core fence and two in the rest
set regions {u_cpu0 u_cpu1 u_cpu2 rest}
set flops [dict create u_cpu0 {} u_cpu1 {} u_cpu2 {} rest {}]
foreach inst [$block getInsts] {
  if {[$inst findITerm SCD] eq "NULL"} {
    continue
  }
  set group [$inst getGroup]
  set region rest
  if {$group ne "NULL" && [$group getName] in {u_cpu0 u_cpu1 u_cpu2}} {
    set region [$group getName]
  }
  lassign [location $inst] x y
  dict lappend flops $region [list $inst $x $y]
}

# order each region in rows of 40 um, snaking, and cut it in two
set band 40.0
set chains {}
foreach region $regions {
  set keyed {}
  foreach entry [dict get $flops $region] {
    lassign $entry inst x y
    set row [expr {int($y / $band)}]
    set along [expr {$row % 2 ? -$x : $x}]
    lappend keyed [list $row $along $inst]
  }
  set ordered [lsort -command [list apply {{a b} {
    lassign $a ra xa
    lassign $b rb xb
    expr {$ra != $rb ? $ra - $rb : ($xa < $xb ? -1 : ($xa > $xb))}
  }}] $keyed]
  set ordered [lmap entry $ordered {lindex $entry 2}]
  set half [expr {([llength $ordered] + 1) / 2}]
  lappend chains [lrange $ordered 0 [expr {$half - 1}]] [lrange $ordered $half end]
}

# A chain must not end on a synchronizer's first stage, because its output then feeds a pad
# through the test mux without a second stage, and the crossing check fails it.
proc first_stage {inst} {
  return [regexp {[./]stage1([[$.]|$)} [$inst getName]]
}

# A flop on the falling clock edge takes its scan input half a cycle after the flop before it has
# shifted, so inside or at the end of a chain it would lose a bit. Such flops go to the start of
# their chain, where they take the tester's bit half a cycle before the first rising-edge flop.
set falling {}
foreach pin [all_registers -fall_clock [all_clocks] -edge_triggered] {
  lappend falling [get_full_name $pin]
}

set record [open $::env(LAYOUT_DIR)/scan_chains.txt w]
puts $record "# chain  position  flop"
for {set chain 0} {$chain < [llength $chains]} {incr chain} {
  set members [lindex $chains $chain]
  set rising {}
  set first {}
  foreach flop $members {
    if {[$flop getName] in $falling} {
      lappend first $flop
    } else {
      lappend rising $flop
    }
  }
  set members [concat $first $rising]

  # The forwarding register of mem_clk drives the clock pin, a net on which no hold buffer can go,
  # and its clock is delayed, so it ends its chain instead of feeding the next flop.
  set forward [lsearch -glob [lmap flop $members {$flop getName}] u_clkrst.mem_clk_out*]
  if {$forward >= 0} {
    set members [concat [lreplace $members $forward $forward] [list [lindex $members $forward]]]
  }
  set last [expr {[llength $members] - 1}]
  for {set i $last} {$i >= 0 && [first_stage [lindex $members $i]]} {incr i -1} {}
  if {$i != $last} {
    set members [concat [lrange $members 0 [expr {$i - 1}]] [lrange $members [expr {$i + 1}] end] [list [lindex $members $i]]]
  }

  # scan in from gpio[chain], out through the test mux of gpio[chain + 8]
  set previous [pad_net $block u_pad_gpio_$chain p2c]
  set position 0
  foreach flop $members {
    [$flop findITerm SCD] connect $previous
    set q [$flop findITerm Q]
    set previous [$q getNet]
    if {$previous eq "NULL"} {
      set previous [odb::dbNet_create $block "scan_[$flop getName]"]
      $q connect $previous
    }
    puts $record "$chain $position [$flop getName]"
    incr position
  }
  set pad_in [pad_net $block u_pad_gpio_[expr {$chain + 8}] c2p]
  set mux ""
  foreach iterm [$pad_in getITerms] {
    if {[$iterm isOutputSignal] && [[[$iterm getInst] getMaster] findMTerm A1] ne "NULL"} {
      set mux [$iterm getInst]
    }
  }
  if {$mux eq ""} {
    error "no test mux drives the pad of gpio\[[expr {$chain + 8}]\]"
  }
  set scan_input [$mux findITerm A1]
  $scan_input disconnect
  $scan_input connect $previous
  puts "scan_stitch: chain $chain of [llength $members] flops, out through [$mux getName]"
}
close $record

write_db $::env(LAYOUT_DIR)/4_scan_stitch.odb
write_def $::env(LAYOUT_DIR)/4_scan_stitch.def
