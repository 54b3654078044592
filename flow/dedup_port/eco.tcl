# Functional ECO on the routed partition

# Load both corners, the routed database and its constraints
define_corners slow fast
foreach library $::env(SLOW_LIBS) { read_liberty -corner slow $library }
foreach library $::env(FAST_LIBS) { read_liberty -corner fast $library }
read_db $::env(ECO_BASE_ODB)
read_sdc $::env(ECO_BASE_SDC)
if {![info exists ::env(PLATFORM_DIR)]} { set ::env(PLATFORM_DIR) $::env(FLOW_HOME)/platforms/asap7 }
source [file join [file dirname [info script]] rc.tcl]
source [file join [file dirname [info script]] .. eco_common.tcl]
set block [ord::get_db_block]
file mkdir $::env(ECO_REPORT_DIR)
puts "eco: read $::env(ECO_BASE_ODB), [llength [$block getInsts]] cells"

# Note each cell's master and place, each net's wires, the outline and the pins
set start_cells [dict create]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] eq "CORE_SPACER"} continue
  dict set start_cells [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient] \
    [$inst getPlacementStatus]]
}
set start_wires [wire_state $block]
set start_pins [pin_shapes $block]
set start_outline [outline $block]
set clock_cells [dict create]
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} continue
  foreach iterm [$net getITerms] { dict set clock_cells [[$iterm getInst] getName] 1 }
}

# Take out the fillers and open an incremental global route
remove_fillers
global_route -start_incremental

# Apply the edits
source $::env(ECO_EDITS)
puts "eco: edits add [llength $eco_added_cells] cells, remove [llength $eco_removed_cells] and change the pins of\
  [llength $eco_touched_nets] nets"
foreach name $eco_removed_cells {
  if {[dict exists $clock_cells $name]} { error "eco: the edits remove $name of the clock tree" }
}

# Start each new cell at the middle of the placed cells it connects to
# The roots come last in the edits, so the passes run backwards from the registers into each cone.
proc median {values} {
  return [lindex [lsort -integer $values] [expr {[llength $values] / 2}]]
}

set placed [dict create]
foreach inst [$block getInsts] {
  if {[$inst isPlaced]} { dict set placed [$inst getName] 1 }
}
for {set pass 0} {$pass < 3} {incr pass} {
  foreach name [lreverse $eco_added_cells] {
    set inst [$block findInst $name]
    set xs {}
    set ys {}
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
      foreach other [$net getITerms] {
        set neighbour [$other getInst]
        if {$neighbour eq $inst || ![dict exists $placed [$neighbour getName]]} continue
        set box [$neighbour getBBox]
        lappend xs [expr {([$box xMin] + [$box xMax]) / 2}]
        lappend ys [expr {([$box yMin] + [$box yMax]) / 2}]
      }
    }
    if {[llength $xs] == 0} continue
    $inst setLocation [median $xs] [median $ys]
    $inst setPlacementStatus PLACED
    dict set placed $name 1
  }
}
foreach name $eco_added_cells {
  if {![[$block findInst $name] isPlaced]} { error "eco: $name connects to no placed cell" }
}

# Legalize the new cells with every old one locked
# The placer moves any cell that is merely PLACED, so the old cells are LOCKED for the call and given their
# own status back after it.
proc lock_start_cells {block start_cells} {
  set statuses [dict create]
  foreach inst [$block getInsts] {
    if {![dict exists $start_cells [$inst getName]]} continue
    dict set statuses [$inst getName] [$inst getPlacementStatus]
    $inst setPlacementStatus LOCKED
  }
  return $statuses
}

proc unlock_start_cells {block statuses} {
  dict for {name status} $statuses { [$block findInst $name] setPlacementStatus $status }
}

proc place_new_cells {block start_cells} {
  set statuses [lock_start_cells $block $start_cells]
  detailed_placement
  unlock_start_cells $block $statuses
}
place_new_cells $block $start_cells
global_connect
puts "eco: placed the new cells next to their loads"

# Time the new paths on global-route wires
proc new_cells {block start_cells} {
  set names {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getType] ne "CORE_SPACER" && ![dict exists $start_cells [$inst getName]]} {
      lappend names [$inst getName]
    }
  }
  return $names
}

proc endpoint_slack {pins corner delay} {
  set ends [find_timing_paths -to $pins -path_delay $delay -corner $corner -sort_by_slack -group_path_count 1]
  return [sta::time_sta_ui [[lindex $ends 0] slack]]
}

set changed_pins [get_pins [lmap name $eco_changed_registers { string cat $name /D }]]
proc report_new_paths {label pins} {
  set setup [endpoint_slack $pins slow max]
  set hold_slow [endpoint_slack $pins slow min]
  set hold_fast [endpoint_slack $pins fast min]
  puts [format "eco: %s changed registers setup %.1f ps at slow, hold %.1f ps at slow and %.1f ps at fast" \
    $label $setup $hold_slow $hold_fast]
  return [list $setup $hold_slow $hold_fast]
}

# Destroy the wires of every net whose pins changed, and route them globally
proc destroy_wires {block names} {
  set destroyed 0
  foreach name $names {
    set net [$block findNet $name]
    if {$net ne "NULL" && [$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
      incr destroyed
    }
  }
  return $destroyed
}
puts "eco: destroyed the wires of [destroy_wires $block $eco_touched_nets] nets whose pins changed"
global_route -end_incremental
estimate_parasitics -global_routing
lassign [report_new_paths "global route:" $changed_pins] setup hold_slow hold_fast

# Repair the changed nets alone
# The patch hangs new loads on nets that the partition already has, whose drivers were sized for their old
# loads, so the slew, capacitance and fanout limits are repaired first and timing after. Every old cell and
# every other net is dont_touch, so the changed nets take buffers, and no old cell is resized. The old cells
# are locked too, since the repair otherwise moves a driver toward its new buffer.
set setup_margin $::env(SETUP_SLACK_MARGIN)
set hold_margin $::env(HOLD_SLACK_MARGIN)
global_route -start_incremental
set repairable [dict create]
foreach name $eco_touched_nets { dict set repairable $name 1 }
foreach name [new_cells $block $start_cells] {
  foreach iterm [[$block findInst $name] getITerms] {
    if {[$iterm getNet] ne "NULL" && [$iterm isOutputSignal]} { dict set repairable [[$iterm getNet] getName] 1 }
  }
}
foreach inst [$block getInsts] {
  if {[dict exists $start_cells [$inst getName]]} { $inst setDoNotTouch 1 }
}
foreach net [$block getNets] {
  if {![dict exists $repairable [$net getName]]} { $net setDoNotTouch 1 }
}
set before [llength [new_cells $block $start_cells]]
set statuses [lock_start_cells $block $start_cells]
repair_design
if {$setup < $setup_margin} { repair_timing -setup -setup_margin $setup_margin }
if {$hold_slow < $hold_margin || $hold_fast < $hold_margin} {
  repair_timing -hold -hold_margin $hold_margin
}
unlock_start_cells $block $statuses
foreach inst [$block getInsts] { $inst setDoNotTouch 0 }
foreach net [$block getNets] { $net setDoNotTouch 0 }
puts "eco: repair added [expr {[llength [new_cells $block $start_cells]] - $before}] cells on the changed nets"

# Place the repair's cells and route every net of a new cell again
place_new_cells $block $start_cells
global_connect
foreach name [new_cells $block $start_cells] {
  foreach iterm [[$block findInst $name] getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} { lappend eco_touched_nets [$net getName] }
  }
}
set eco_touched_nets [lsort -unique $eco_touched_nets]
puts "eco: destroyed the wires of [destroy_wires $block $eco_touched_nets] more nets"
global_route -end_incremental
estimate_parasitics -global_routing
report_new_paths "after repair:" $changed_pins

# Hold the wires of every other net as fixed special wires while the changed nets are routed
set touched [dict create]
foreach name $eco_touched_nets { dict set touched $name 1 }
set held [hold_wires $block $touched]
puts "eco: held the wires of [dict size $held] untouched nets"

# Route the changed nets
set drc_report $::env(ECO_REPORT_DIR)/eco_route_drc.rpt
set dbu [$block getDbUnitsPerMicron]
route_held $held $drc_report $dbu eco

# Repair antennas that the new wires break, and route again
for {set round 0} {$round < 3 && [check_antennas] > 0} {incr round} {
  repair_antennas
  detailed_route -output_drc $drc_report -droute_end_iter 64 -verbose 1
}
set antennas [check_antennas -report_file $::env(ECO_REPORT_DIR)/eco_antennas.log]
if {![design_is_routed]} { error "eco: nets are left unrouted" }

# Fill the rows again as the flow does
filler_placement $::env(FILL_CELLS)
check_placement
global_connect

# Count the violations of the filled layout
drt::check_drc -output_file $::env(ECO_REPORT_DIR)/eco_drc.rpt
set violations [llength [violations $::env(ECO_REPORT_DIR)/eco_drc.rpt $dbu]]

# Compare with the start
set removed 0
set resized 0
set moved 0
dict for {name start} $start_cells {
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    incr removed
    continue
  }
  lassign $start master x y orient status
  if {[[$inst getMaster] getName] ne $master} { incr resized }
  if {[list {*}[$inst getLocation] [$inst getOrient] [$inst getPlacementStatus]] ne [list $x $y $orient $status]} {
    incr moved
    puts "eco: [$inst getName] left $x $y $orient $status"
  }
}
set added [llength [new_cells $block $start_cells]]

# Sort the nets whose wires differ from the start
set end_wires [wire_state $block]
set rerouted 0
set routed_new 0
set neighbours 0
set channel [open $::env(ECO_REPORT_DIR)/eco_rerouted.txt w]
dict for {name wire} $end_wires {
  if {![dict exists $start_wires $name]} {
    incr routed_new
    puts $channel "new $name"
  } elseif {[dict get $start_wires $name] ne $wire} {
    incr rerouted
    if {[dict exists $touched $name]} {
      puts $channel "changed $name"
    } else {
      incr neighbours
      puts $channel "neighbour $name"
    }
  }
}
close $channel
set nets_removed [llength [lmap name [dict keys $start_wires] {
  if {[dict exists $end_wires $name]} continue
  set name
}]]

# Check the clock tree, pins and outline
set clock_kept [llength [lmap name [dict keys $clock_cells] {
  if {[$block findInst $name] eq "NULL"} continue
  set name
}]]
if {[pin_shapes $block] ne $start_pins} { error "eco: the pins changed" }
if {[outline $block] ne $start_outline} { error "eco: the outline changed" }

# Time the routed result on extracted wires at both corners
extract_parasitics -ext_model_file $::env(FLOW_HOME)/platforms/asap7/rcx_patterns.rules
write_spef $::env(ECO_REPORT_DIR)/eco.spef
read_spef -corner slow $::env(ECO_REPORT_DIR)/eco.spef
read_spef -corner fast $::env(ECO_REPORT_DIR)/eco.spef
lassign [report_new_paths "routed:" $changed_pins] setup hold_slow hold_fast
set limits_missed [expr {[sta::max_slew_violation_count] + [sta::max_capacitance_violation_count] + \
  [sta::max_fanout_violation_count]}]
puts "eco: routed: $limits_missed pins over their slew, capacitance or fanout limit"

# Write the database and its constraints
write_db $::env(ECO_ODB)
file copy -force $::env(ECO_BASE_SDC) [file rootname $::env(ECO_ODB)].sdc
puts "eco: wrote $::env(ECO_ODB)"

# Give the figures
puts "eco: cells added $added, removed $removed, resized $resized, moved $moved"
puts "eco: nets rerouted $rerouted ($neighbours of them untouched neighbours), routed anew $routed_new,\
  removed $nets_removed"
puts "eco: router violations $violations, antenna violations $antennas"
puts "eco: outline, [llength $start_pins] pin shapes and $clock_kept of [dict size $clock_cells] clock tree cells kept"
foreach corner {slow fast} {
  puts [format "eco: %-4s worst setup slack %6.1f ps, worst hold slack %5.1f ps" $corner \
    [worst_slack -max -corner $corner] [worst_slack -min -corner $corner]]
}
if {$moved > 0} { error "eco: $moved cells of the start moved or changed status" }
if {$violations > 0} { error "eco: $violations router violations are left" }
if {$limits_missed > 0} { error "eco: $limits_missed pins are over their slew, capacitance or fanout limit" }
