# owner of each cell: the unit in its name, else the one unit that its outputs reach before a register
proc unit_of_name {name} {
  if {[regexp {^(u_cpu[0-2]|u_voter|u_mode|u_monitor|u_mem|u_spi|u_clkrst)[./]} $name -> unit]} {
    return $unit
  }
  return ""
}

# u_mode shares the voter's guide and spare clusters
proc guide_unit {unit} {
  expr {$unit eq "u_mode" ? "u_voter" : $unit}
}

proc cell_owners {block} {
  set owner [dict create]
  set pending {}
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getType] ne "CORE" && [$master getType] ne "BLOCK"} {
      continue
    }
    set name [$inst getName]
    set unit [unit_of_name $name]
    if {$unit ne "" || [$master isSequential] || [$master getType] eq "BLOCK"} {
      dict set owner $name $unit
    } else {
      lappend pending $inst
    }
  }

  # loads of each unnamed gate, settled from the registers backwards
  set loads [dict create]
  foreach inst $pending {
    set names {}
    foreach iterm [$inst getITerms] {
      if {![$iterm isOutputSignal]} {
        continue
      }
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
        continue
      }
      foreach load [$net getITerms] {
        if {[$load isInputSignal]} {
          lappend names [[$load getInst] getName]
        }
      }
      if {[llength [$net getBTerms]] > 0} {
        lappend names ""
      }
    }
    dict set loads [$inst getName] [lsort -unique $names]
  }
  set changed 1
  while {$changed} {
    set changed 0
    dict for {name names} $loads {
      set units {}
      set ready 1
      foreach load $names {
        if {$load eq ""} {
          lappend units ""
        } elseif {[dict exists $owner $load]} {
          lappend units [dict get $owner $load]
        } elseif {[dict exists $loads $load]} {
          set ready 0
          break
        } else {
          lappend units ""
        }
      }
      if {$ready} {
        set units [lsort -unique $units]
        dict set owner $name [expr {[llength $units] == 1 ? [lindex $units 0] : ""}]
        dict unset loads $name
        set changed 1
      }
    }
  }

  # loops left over belong to no unit
  dict for {name names} $loads {
    dict set owner $name ""
  }
  return $owner
}

proc add_to_groups {block owner} {
  set added 0
  dict for {name unit} $owner {
    if {$unit eq ""} {
      continue
    }
    set group [$block findGroup $unit]
    if {$group eq "NULL"} {
      continue
    }
    set inst [$block findInst $name]
    if {[$inst getGroup] eq "NULL"} {
      $group addInst $inst
      incr added
    }
  }
  return $added
}
