source $::env(FLOW_DIR)/config.tcl
set start [clock milliseconds]
read_db $::env(START_DB)
set block [ord::get_db_block]

# Pins of the spares and the revision ties. A spare flop keeps its clock, reset and scan pins on
# the unit's nets in every metal-only change, so these count as wired by the release, not probed.
set probed {}
set wired {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![regexp {\.spare_\d\d\.} $name] && ![string match u_spi.u_metal_revision.u_bit* $name]} {
    continue
  }
  set sequential [[$inst getMaster] isSequential]
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] in {POWER GROUND}} {
      continue
    }
    if {$sequential && [[$iterm getMTerm] getName] ni {D Q}} {
      lappend wired $iterm
    } else {
      lappend probed $iterm
    }
  }
}
if {[llength $probed] == 0} {
  error "spare access: no spare cells in [file tail $::env(START_DB)]"
}

# The nets of the probed pins lose their wires, as the tie, loop and revision nets do in a
# metal-only change that uses them. A scan input on such a net, where one spare flop follows
# another in the chain, is probed with them.
set freed [dict create]
foreach iterm $probed {
  set net [$iterm getNet]
  if {$net ne "NULL"} {
    dict set freed [$net getName] $net
  }
}
set release {}
foreach iterm $wired {
  set net [$iterm getNet]
  if {$net ne "NULL" && [dict exists $freed [$net getName]]} {
    lappend probed $iterm
  } else {
    lappend release $iterm
  }
}
set wired $release
dict for {name net} $freed {
  $net setDoNotTouch 0
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
foreach iterm $probed {
  [$iterm getInst] setDoNotTouch 0
  if {[$iterm getNet] ne "NULL"} {
    $iterm disconnect
  }
}

# every other wire held as special wiring, as in the metal route stage
source $::env(FLOW_DIR)/held_wiring.tcl
set free [dict create]
foreach name [dict keys $freed] {
  dict set free [string map {\\ ""} $name] 1
}
set held [dict create]
foreach net [lindex [hold_wiring $block $free] 0] {
  dict set held [$net getName] 1
}
puts "spare access: [llength $probed] pins probed, [llength $wired] wired, [dict size $freed] nets freed,\
  [dict size $held] nets held as special wiring"

# wired pins must sit on a held net
set unreachable [dict create]
foreach iterm $wired {
  set net [$iterm getNet]
  if {$net eq "NULL" || ![dict exists $held [$net getName]]} {
    dict set unreachable $iterm not_wired
  }
}

# Probe nets join the probed pins two by two, cluster by cluster in order of place. A pin that the
# router finds no access point for goes out of the next round.
proc probe_nets {block pins} {
  set entries {}
  foreach iterm $pins {
    set inst [$iterm getInst]
    regexp {^(.*)\.[^.]+$} [$inst getName] - group
    lappend entries [list $iterm $group [[$iterm getBBox] xMin]]
  }
  set entries [lsort -index 1 [lsort -integer -index 2 $entries]]
  set count [llength $entries]
  set nets {}
  set index 0
  while {$index < $count} {
    set size [expr {$count - $index == 3 ? 3 : 2}]
    set net [odb::dbNet_create $block spare_probe_[llength $nets]]
    foreach entry [lrange $entries $index [expr {$index + $size - 1}]] {
      [lindex $entry 0] connect $net
    }
    lappend nets $net
    incr index $size
  }
  return $nets
}

proc remove_probes {nets} {
  foreach net $nets {
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
    foreach iterm [$net getITerms] {
      $iterm disconnect
    }
    odb::dbNet_destroy $net
  }
}

proc pin_name {iterm} {
  return "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}

set_routing_layers -signal $signal_layers
set_global_routing_layer_adjustment Metal2 0.65
set_global_routing_layer_adjustment Metal3 0.5
set_global_routing_layer_adjustment Metal4-Metal5 0.15

# Rounds of probe routes. A round that stops on pins without access points names some of them,
# and the next round goes on without these. A finished round leaves its pins reached, but for
# those on probe nets without wire or with a marker, which go into a round of their own.
set by_name [dict create]
foreach iterm $probed {
  dict set by_name [pin_name $iterm] $iterm
}
set reached [dict create]
set remaining $probed
set rounds 0
set drc $::env(LAYOUT_DIR)/spare_access_drc.rpt
while {[llength $remaining] > 0} {
  incr rounds
  if {[llength $remaining] < 2} {
    dict set unreachable [lindex $remaining 0] no_probe_partner
    break
  }
  file delete $drc
  set nets [probe_nets $block $remaining]
  set log ""
  set failed [catch {
    global_route
    tee -variable log [list detailed_route -output_drc $drc {*}$route_args]
  } message]
  set found {}
  set total 0
  foreach line [split $log "\n"] {
    if {[regexp {DRT-007[34]\] No access point for (\S+) } $line - pin]} {
      lappend found $pin
    }
    regexp {DRT-0073\].* (\d+) pins have none} $line - total
  }
  puts "spare access: round $rounds, [llength $nets] probe nets, $total pins without access, [llength $found] named"

  if {$failed} {
    set named 0
    foreach pin [lsort -unique $found] {
      if {[dict exists $by_name $pin] && ![dict exists $unreachable [dict get $by_name $pin]]} {
        dict set unreachable [dict get $by_name $pin] no_access_point
        incr named
      }
    }
    remove_probes $nets

    # A stop that names no new pin leaves the rest undecided, and undecided pins are unreachable.
    if {$named == 0 || $rounds >= 50} {
      puts "spare access: round $rounds stopped and named no new pin: $message"
      foreach iterm $remaining {
        if {![dict exists $unreachable $iterm]} {
          dict set unreachable $iterm router_stopped
        }
      }
      break
    }
    set next {}
    foreach iterm $remaining {
      if {![dict exists $unreachable $iterm]} {
        lappend next $iterm
      }
    }
    set remaining $next
    continue
  }

  set marked [dict create]
  if {[file exists $drc]} {
    set report [open $drc]
    foreach name [regexp -all -inline {spare_probe_\d+} [read $report]] {
      dict set marked $name 1
    }
    close $report
  }
  set retry [dict create]
  foreach net $nets {
    set reason ""
    if {[$net getWire] eq "NULL"} {
      set reason probe_not_routed
    } elseif {[dict exists $marked [$net getName]]} {
      set reason router_marker
    }
    foreach iterm [$net getITerms] {
      if {$reason eq ""} {
        dict set reached $iterm 1
      } else {
        dict set retry $iterm $reason
      }
    }
  }
  remove_probes $nets
  if {[dict size $retry] == 0} {
    break
  }
  if {[dict size $retry] == [llength $remaining] || $rounds >= 50} {
    set unreachable [dict merge $unreachable $retry]
    break
  }
  set remaining [dict keys $retry]
}

# every probed pin is either reached or unreachable
foreach iterm $probed {
  if {![dict exists $reached $iterm] && ![dict exists $unreachable $iterm]} {
    dict set unreachable $iterm undecided
  }
}

# report
set checked [expr {[llength $probed] + [llength $wired]}]
set reachable [dict size $reached]
foreach iterm $wired {
  if {![dict exists $unreachable $iterm]} {
    incr reachable
  }
}
if {$reachable + [dict size $unreachable] != $checked} {
  error "spare access: $reachable reachable and [dict size $unreachable] unreachable of $checked pins"
}
set seconds [expr {([clock milliseconds] - $start) / 1000.0}]
set out [open $::env(LAYOUT_DIR)/spare_access.rpt w]
puts $out "# spare pins that the router cannot reach in [file tail $::env(START_DB)]"
puts $out "pin type reason"
foreach line [lsort [lmap iterm [dict keys $unreachable] {
    list [pin_name $iterm] [[[$iterm getInst] getMaster] getName] [dict get $unreachable $iterm]}]] {
  lassign $line pin type reason
  puts $out "$pin $type $reason"
}
puts $out [format "summary pins_checked %d reachable %d unreachable %d probed %d wired %d rounds %d seconds %.1f" \
  $checked $reachable [dict size $unreachable] [llength $probed] [llength $wired] \
  $rounds $seconds]
close $out
puts "spare access: $checked pins, [dict size $unreachable] unreachable, $rounds rounds, $seconds s"
