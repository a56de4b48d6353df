# Every routed net but the given ones becomes special wiring with its own shapes, which the router
# leaves alone even where it would move a fixed wire. Returns the held nets and their shape count.
proc hold_wiring {block free} {
  set shapes [odb::dbWireShapeItr]
  set shape [odb::dbShape]
  set held {}
  set count 0
  foreach net [$block getNets] {
    if {[$net isSpecial] || [dict exists $free [string map {\\ ""} [$net getName]]]} {
      continue
    }
    set wire [$net getWire]
    if {$wire eq "NULL"} {
      continue
    }
    set special [odb::dbSWire_create $net ROUTED]
    $shapes begin $wire
    while {[$shapes next $shape]} {
      if {[$shape isVia]} {
        set via [$shape getTechVia]
        if {$via eq "NULL"} {
          set via [$shape getVia]
        }
        lassign [$shape getViaXY] x y
        odb::dbSBox_create $special $via $x $y NONE
      } else {
        set box [$shape getBox]
        odb::dbSBox_create $special [$shape getTechLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax] NONE
      }
      incr count
    }
    odb::dbWire_destroy $wire
    $net setSpecial
    lappend held $net
  }
  return [list $held $count]
}
