# Metal-only ECO on the routed partition

# Load both corners, the routed database and its constraints
define_corners slow fast
foreach library $::env(SLOW_LIBS) { read_liberty -corner slow $library }
foreach library $::env(FAST_LIBS) { read_liberty -corner fast $library }
read_db $::env(ECO_BASE_ODB)
read_sdc $::env(ECO_BASE_SDC)
if {[info exists ::env(ECO_EXTRA_SDC)]} { read_sdc $::env(ECO_EXTRA_SDC) }
if {![info exists ::env(PLATFORM_DIR)]} { set ::env(PLATFORM_DIR) $::env(FLOW_HOME)/platforms/asap7 }
source [file join [file dirname [info script]] rc.tcl]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
file mkdir $::env(ECO_REPORT_DIR)
puts "eco: read $::env(ECO_BASE_ODB), [llength [$block getInsts]] cells"

# Note each cell with its master and place, each net's shapes by layer, the pins and the outline
proc cell_state {block} {
  set state [dict create]
  foreach inst [$block getInsts] {
    dict set state [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient] \
      [$inst getPlacementStatus]]
  }
  return $state
}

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

proc net_shapes {block} {
  set state [dict create]
  foreach net [$block getNets] {
    if {[$net getWire] ne "NULL"} { dict set state [$net getName] [layer_shapes $net] }
  }
  return $state
}

proc pin_shapes {block} {
  set shapes {}
  foreach bterm [$block getBTerms] {
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        lappend shapes [list [$bterm getName] [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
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

set start_cells [cell_state $block]
set start_shapes [net_shapes $block]
set start_pins [pin_shapes $block]
set start_outline [outline $block]

# Apply the edits on the level's own layers
set_routing_layers -signal $::env(ECO_LAYERS)
global_route -start_incremental
source $::env(ECO_EDITS)
if {[llength $eco_added_cells] > 0 || [llength $eco_removed_cells] > 0} {
  error "eco: a metal-only ECO adds or removes no cell"
}
puts "eco: edits change the pins of [llength $eco_touched_nets] nets: [join $eco_touched_nets {, }]"

# Destroy the touched nets' wires and route them globally
foreach name $eco_touched_nets {
  set net [$block findNet $name]
  if {$net eq "NULL"} { error "eco: no net $name" }
  if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
}
global_route -end_incremental

# Hold the wires of every other net as fixed special wires while the touched nets are routed
# The router moves the wires of untouched neighbours, clock trunks too, to make way, and dont_touch does not
# stop it. Each held wire is detached from its net, and its shapes stand in as a special wire until it goes back.
proc release_wire {net wire} {
  foreach special [$net getSWires] { odb::dbSWire_destroy $special }
  $net clearSpecial
  $wire attach $net
}

set shapes [odb::dbWireShapeItr]
set shape [odb::dbShape]
set held [dict create]
foreach net [$block getNets] {
  set wire [$net getWire]
  if {[$net isSpecial] || [$net getName] in $eco_touched_nets || $wire eq "NULL"} continue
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
puts "eco: held the wires of [dict size $held] nets"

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

# Route the touched nets, giving held neighbours near each violation back to the router
# The reach grows each round, and clock nets are given back only in the last two.
set drc_report $::env(ECO_REPORT_DIR)/route_drc.rpt
set released {}
foreach {reach clocks} {0.5 0 1 0 2 0 2 1 5 1} {
  detailed_route -output_drc $drc_report -droute_end_iter 16 -verbose 1
  set boxes [violations $drc_report $dbu]
  puts "eco: route left [llength $boxes] violations"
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
        lappend released $name
        break
      }
    }
  }
  puts "eco: gave the held neighbours within $reach um back to the router, [llength $released] in all"
}
dict for {name entry} $held { release_wire {*}[lrange $entry 0 1] }

# Check the whole layout with every wire back on its net, and route again only where that finds a fault
drt::check_drc -output_file $drc_report
if {[llength [violations $drc_report $dbu]] > 0} {
  puts "eco: [llength [violations $drc_report $dbu]] violations with the wires back on their nets, routing again"
  detailed_route -output_drc $drc_report -droute_end_iter 64 -verbose 1
}
drt::check_drc -output_file $::env(ECO_REPORT_DIR)/drc.rpt
set violations [llength [violations $::env(ECO_REPORT_DIR)/drc.rpt $dbu]]
set antennas [check_antennas -report_file $::env(ECO_REPORT_DIR)/antennas.log]
set routed [design_is_routed]

# Compare the cells, pins and outline with the start
set changed_cells {}
set end_cells [cell_state $block]
foreach name [lsort -unique [concat [dict keys $start_cells] [dict keys $end_cells]]] {
  set before [expr {[dict exists $start_cells $name] ? [dict get $start_cells $name] : "none"}]
  set after [expr {[dict exists $end_cells $name] ? [dict get $end_cells $name] : "none"}]
  if {$before ne $after} {
    lappend changed_cells $name
    puts "eco: $name was $before, is $after"
  }
}
set pins_kept [expr {[pin_shapes $block] eq $start_pins}]
set outline_kept [expr {[outline $block] eq $start_outline}]

# Sort the nets whose shapes differ from the start, with the layers that they change
set end_shapes [net_shapes $block]
set neighbours {}
set changed_layers [dict create]
set channel [open $::env(ECO_REPORT_DIR)/rerouted.txt w]
foreach name [lsort -unique [concat [dict keys $start_shapes] [dict keys $end_shapes]]] {
  set before [expr {[dict exists $start_shapes $name] ? [dict get $start_shapes $name] : {}}]
  set after [expr {[dict exists $end_shapes $name] ? [dict get $end_shapes $name] : {}}]
  set layers {}
  foreach layer [lsort -unique [concat [dict keys $before] [dict keys $after]]] {
    set old [expr {[dict exists $before $layer] ? [dict get $before $layer] : {}}]
    set new [expr {[dict exists $after $layer] ? [dict get $after $layer] : {}}]
    if {$old ne $new} { lappend layers $layer }
  }
  if {[llength $layers] == 0} continue
  foreach layer $layers { dict set changed_layers $layer 1 }
  if {$name in $eco_touched_nets} {
    puts $channel "touched $name [join $layers ,]"
  } else {
    lappend neighbours $name
    puts $channel "neighbour $name [join $layers ,]"
  }
}
close $channel

# Time the port's paths on extracted wires at both corners
extract_parasitics -ext_model_file $::env(FLOW_HOME)/platforms/asap7/rcx_patterns.rules
write_spef $::env(ECO_REPORT_DIR)/eco.spef
read_spef -corner slow $::env(ECO_REPORT_DIR)/eco.spef
read_spef -corner fast $::env(ECO_REPORT_DIR)/eco.spef
proc path_slack {corner delay args} {
  set paths [find_timing_paths {*}$args -path_delay $delay -corner $corner -sort_by_slack -group_path_count 1]
  if {[llength $paths] == 0} { error "eco: no path [join $args] at $corner" }
  return [sta::time_sta_ui [[lindex $paths 0] slack]]
}
foreach corner {slow fast} {
  puts [format "eco: %-4s s_axis_tready setup %6.1f ps, hold %6.1f ps; from rst_rx_n %6.1f ps" $corner \
    [path_slack $corner max -to [get_ports s_axis_tready]] [path_slack $corner min -to [get_ports s_axis_tready]] \
    [path_slack $corner max -from [get_ports rst_rx_n] -to [get_ports s_axis_tready]]]
}
report_checks -path_delay max -corner slow -to [get_ports s_axis_tready] -format full_clock_expanded \
  -fields {slew cap input_pins} > $::env(ECO_REPORT_DIR)/tready_slow.rpt
report_checks -path_delay max -corner slow -from [get_ports rst_rx_n] -to [get_ports s_axis_tready] \
  -fields {slew cap input_pins} > $::env(ECO_REPORT_DIR)/reset_tready_slow.rpt
set limits_missed [expr {[sta::max_slew_violation_count] + [sta::max_capacitance_violation_count] + \
  [sta::max_fanout_violation_count]}]

# Write the database and its constraints
write_db $::env(ECO_ODB)
write_sdc [file rootname $::env(ECO_ODB)].sdc
puts "eco: wrote $::env(ECO_ODB)"

# Give the figures
puts "eco: cells changed [llength $changed_cells], pins kept $pins_kept, outline kept $outline_kept"
puts "eco: nets rerouted [expr {[llength $neighbours] + [llength $eco_touched_nets]}], [llength $neighbours] of them\
  untouched neighbours, on [lsort [dict keys $changed_layers]]"
puts "eco: router violations $violations, antenna violations $antennas, routed $routed,\
  $limits_missed pins over their slew, capacitance or fanout limit"
foreach corner {slow fast} {
  puts [format "eco: %-4s worst setup slack %6.1f ps, worst hold slack %5.1f ps" $corner \
    [worst_slack -max -corner $corner] [worst_slack -min -corner $corner]]
}
if {[llength $changed_cells] > 0} { error "eco: [llength $changed_cells] cells changed master, place or status" }
if {!$pins_kept || !$outline_kept} { error "eco: the pins or the outline changed" }
if {!$routed} { error "eco: nets are left unrouted" }
if {$violations > 0} { error "eco: $violations router violations are left" }
if {$antennas > 0} { error "eco: $antennas antenna violations are left" }
if {$limits_missed > 0} { error "eco: $limits_missed pins are over their slew, capacitance or fanout limit" }
