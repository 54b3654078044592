# Procedures of the ECO stages

# Note each net's wire by length, shape count and box
proc wire_state {block} {
  set state [dict create]
  foreach net [$block getNets] {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      set box [$wire getBBox]
      dict set state [$net getName] [list [$wire getLength] [$wire count] \
        [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
  return $state
}

# Note each cell's master, place, orientation and status
proc cell_state {block} {
  set state [dict create]
  foreach inst [$block getInsts] {
    dict set state [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient] \
      [$inst getPlacementStatus]]
  }
  return $state
}

# List a net's shapes by layer, a via's with its name
proc layer_shapes {net} {
  set layers [dict create]
  set shapes [odb::dbWireShapeItr]
  set shape [odb::dbShape]
  $shapes begin [$net getWire]
  while {[$shapes next $shape]} {
    if {[$shape isVia]} {
      set via [$shape getTechVia]
      set name [expr {$via eq "NULL" ? "block via" : [$via getName]}]
      foreach box [$via getBoxes] {
        dict lappend layers [[$box getTechLayer] getName] [list $name [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
      }
    } else {
      dict lappend layers [[$shape getTechLayer] getName] [list [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
    }
  }
  return [dict map {layer boxes} $layers { lsort $boxes }]
}

proc pin_shapes {block} {
  set shapes {}
  foreach bterm [$block getBTerms] {
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        lappend shapes [list [$bterm getName] [[$box getTechLayer] getName] \
          [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
  }
  return $shapes
}

proc outline {block} {
  set die [$block getDieArea]
  set core [$block getCoreArea]
  return [list [$die xMin] [$die yMin] [$die xMax] [$die yMax] [$core xMin] [$core yMin] [$core xMax] [$core yMax]]
}

# Read the violations of a router report, with their boxes in database units
proc violations {report dbu} {
  set channel [open $report]
  set text [read $channel]
  close $channel
  set number {([-0-9.]+)}
  set boxes {}
  foreach {match x1 y1 x2 y2} [regexp -all -inline "bbox = \\($number, $number\\) - \\($number, $number\\)" $text] {
    lappend boxes [lmap value [list $x1 $y1 $x2 $y2] { expr {round($value * $dbu)} }]
  }
  return $boxes
}

# Hold the wires of every net but the free ones as fixed special wires
# The router moves the wires of untouched neighbours, clock trunks too, to make way, and dont_touch does not
# stop it. Each held wire is detached from its net, and its shapes stand in as a special wire until it goes back.
proc hold_wires {block free} {
  set shapes [odb::dbWireShapeItr]
  set shape [odb::dbShape]
  set held [dict create]
  foreach net [$block getNets] {
    set wire [$net getWire]
    if {[$net isSpecial] || [dict exists $free [$net getName]] || $wire eq "NULL"} continue
    set special [odb::dbSWire_create $net ROUTED]
    $shapes begin $wire
    while {[$shapes next $shape]} {
      if {[$shape isVia]} {
        set via [$shape getTechVia]
        set origin [$via getBBox]
        odb::dbSBox_create $special $via [expr {[$shape xMin] - [$origin xMin]}] [expr {[$shape yMin] - [$origin yMin]}] NONE
      } else {
        odb::dbSBox_create $special [$shape getTechLayer] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax] NONE
      }
    }
    set box [$wire getBBox]
    dict set held [$net getName] [list $net $wire [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    $wire detach
    $net setSpecial
  }
  return $held
}

proc release_wire {net wire} {
  foreach special [$net getSWires] { odb::dbSWire_destroy $special }
  $net clearSpecial
  $wire attach $net
}

# Route the free nets, giving held neighbours near each violation back to the router
# The reach grows each round, and clock nets are given back only in the last two. Every held wire then goes
# back, and the whole layout is checked once more, since special wires are checked by rules of their own; the
# router runs again only where that finds a fault.
proc route_held {held report dbu tag} {
  set released 0
  foreach {reach clocks} {0.5 0 1 0 2 0 2 1 5 1} {
    detailed_route -output_drc $report -droute_end_iter 16 -verbose 1
    set boxes [violations $report $dbu]
    puts "$tag: route left [llength $boxes] violations"
    if {[llength $boxes] == 0} break
    set margin [expr {round($reach * $dbu)}]
    dict for {name entry} $held {
      lassign $entry net wire x1 y1 x2 y2
      if {!$clocks && [$net getSigType] eq "CLOCK"} continue
      foreach box $boxes {
        lassign $box left bottom right top
        if {$x1 <= $right + $margin && $left - $margin <= $x2 && $y1 <= $top + $margin && $bottom - $margin <= $y2} {
          release_wire $net $wire
          dict unset held $name
          incr released
          break
        }
      }
    }
    puts "$tag: gave the held neighbours within $reach um back to the router, $released in all"
  }
  dict for {name entry} $held { release_wire {*}[lrange $entry 0 1] }
  drt::check_drc -output_file $report
  if {[llength [violations $report $dbu]] > 0} {
    puts "$tag: [llength [violations $report $dbu]] violations with the wires back on their nets, routing again"
    detailed_route -output_drc $report -droute_end_iter 64 -verbose 1
  }
  return $released
}
