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
source [file join [file dirname [info script]] .. eco_common.tcl]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
file mkdir $::env(ECO_REPORT_DIR)
puts "eco: read $::env(ECO_BASE_ODB), [llength [$block getInsts]] cells"

# Note each cell with its master and place, each net's shapes by layer, the pins and the outline
proc net_shapes {block} {
  set state [dict create]
  foreach net [$block getNets] {
    if {[$net getWire] ne "NULL"} { dict set state [$net getName] [layer_shapes $net] }
  }
  return $state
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

# Route the touched nets with every other wire held
set free [dict create]
foreach name $eco_touched_nets { dict set free $name 1 }
set held [hold_wires $block $free]
puts "eco: held the wires of [dict size $held] nets"
route_held $held $::env(ECO_REPORT_DIR)/route_drc.rpt $dbu eco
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
