source $::env(FLOW_DIR)/config.tcl
source $::env(FLOW_DIR)/stages.tcl
read_db $::env(LAYOUT_DIR)/9_final.odb
read_built_constraints $::env(SDC)
read_spef $::env(SPEF)

# A SPEF of another database leaves most drivers unannotated and the slacks flattering. Outputs
# without a load, such as those of the spare cells, have no wire to annotate and are not counted.
with_output_to_variable text {report_parasitic_annotation -report_unannotated}
if {![regexp {Found (\d+) unannotated drivers} $text -> unannotated]} {
  error "bus timing: no annotation figure for $::env(SPEF)"
}
set open 0
foreach line [lrange [split $text "\n"] 1 end] {
  set name [string trim $line]
  if {[string first / $name] < 0} {
    continue
  }
  set net [get_nets -quiet -of [get_pins $name]]
  if {$net eq "" || [llength [get_pins -quiet -of $net -filter "direction == input"]] == 0} {
    incr open
  }
}
set unannotated [expr {$unannotated - $open}]
set driven [llength [get_nets *]]
if {$unannotated > 0.01 * $driven} {
  error "bus timing: $unannotated of $driven nets have no parasitics from $::env(SPEF)"
}
puts "bus timing: $unannotated of $driven nets without parasitics"

# The scan chains join neighbouring flops of any unit and carry no function, so paths that end at a
# scan data pin are passed by.
proc functional {paths} {
  set kept {}
  foreach path $paths {
    if {[catch {get_property [get_property $path endpoint] lib_pin_name} pin] || $pin ni {SCD SCE}} {
      lappend kept $path
    }
  }
  return $kept
}

proc worst {paths} {
  if {[llength $paths] == 0} {
    return none
  }
  return [format %.3f [get_property [lindex $paths 0] slack]]
}

# one line a stage: name, launching registers, capturing registers, tab-separated
set stages {}
set file [open $::env(STAGES)]
foreach line [split [read $file] "\n"] {
  if {$line ne ""} {
    lappend stages [split $line "\t"]
  }
}
close $file

set out [open $::env(OUT) w]
puts $out "corner $::env(CORNER)"
foreach stage $stages {
  lassign $stage name from to
  if {$from eq "-" || $to eq "-"} {
    puts $out "stage $name from 0 to 0 endpoints 0 setup none hold none"
    continue
  }
  set from_cells [get_cells -quiet [split $from " "]]
  set to_cells [get_cells -quiet [split $to " "]]
  if {[llength $from_cells] != [llength [split $from " "]] || [llength $to_cells] != [llength [split $to " "]]} {
    error "bus timing: stage $name names registers that the database does not hold"
  }
  set setup [functional [find_timing_paths -from $from_cells -to $to_cells -path_delay max -sort_by_slack \
    -group_path_count 100000 -endpoint_path_count 1 -unique_paths_to_endpoint]]
  set hold [functional [find_timing_paths -from $from_cells -to $to_cells -path_delay min -sort_by_slack \
    -group_path_count 100000 -endpoint_path_count 1 -unique_paths_to_endpoint]]
  puts $out "stage $name from [llength $from_cells] to [llength $to_cells] endpoints [llength $setup]\
    setup [worst $setup] hold [worst $hold]"

  # registers reached, and the nets of each endpoint's worst path
  set starts [dict create]
  set ends [dict create]
  set nets [dict create]
  foreach path $setup {
    dict set starts [get_full_name [get_property [get_property $path startpoint] instance]] 1
    dict set ends [get_full_name [get_property [get_property $path endpoint] instance]] 1
    foreach point [get_property $path points] {
      set net [get_nets -quiet -of_objects [get_property $point pin]]
      if {$net ne ""} {
        dict set nets [get_full_name $net] 1
      }
    }
  }
  foreach inst [dict keys $starts] {
    puts $out "start $name $inst"
  }
  foreach inst [dict keys $ends] {
    puts $out "end $name $inst"
  }
  foreach net [dict keys $nets] {
    puts $out "net $name $net"
  }
}

# register edges from a bus's launching registers to the first of its targets, counted through every
# register that the paths reach, whatever its name
proc register_edges {from targets limit} {
  set wanted [dict create]
  foreach name $targets {
    dict set wanted $name 1
  }
  set seen [dict create]
  set frontier $from
  for {set edge 1} {$edge <= $limit} {incr edge} {
    set reached {}
    set paths [find_timing_paths -from [get_cells $frontier] -path_delay max -group_path_count 1000000 \
      -endpoint_path_count 1 -unique_paths_to_endpoint]
    foreach path [functional $paths] {
      if {[catch {get_full_name [get_property [get_property $path endpoint] instance]} name]} {
        continue
      }
      if {[dict exists $wanted $name]} {
        return $edge
      }
      if {![dict exists $seen $name]} {
        dict set seen $name 1
        lappend reached $name
      }
    }
    if {[llength $reached] == 0} {
      break
    }
    set frontier $reached
  }
  return none
}

set file [open $::env(CHAINS)]
foreach line [split [read $file] "\n"] {
  if {$line eq ""} {
    continue
  }
  lassign [split $line "\t"] label from targets
  if {$from eq "-" || $targets eq "-"} {
    puts $out "edges $label none"
    continue
  }
  puts $out "edges $label [register_edges [split $from " "] [split $targets " "] 6]"
}
close $file
close $out
