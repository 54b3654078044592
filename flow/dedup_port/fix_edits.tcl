# Release 1.4 edits: tready gated by the rx reset

# The port's tready leaves as the registered ready ANDed with the rx reset
# synchronizer's output (_2296_, the bypass gate after u_rx_reset). On the
# routed partition the AND is the spare AO22 nearest the cells it joins, its
# second pair left on the group's tie-low net. A netlist without spares takes
# a new AND2 cell in the same place in the logic.
set block [ord::get_db_block]
set eco_added_cells {}
set eco_removed_cells {}
set eco_touched_nets {}
set fix_reset_name _2296_
set fix_reset [$block findNet $fix_reset_name]
if {$fix_reset eq "NULL"} { error "fix: no net $fix_reset_name" }
set fix_port [$block findBTerm s_axis_tready]
if {$fix_port eq "NULL"} { error "fix: no port s_axis_tready" }
set fix_port_net [$fix_port getNet]

# Find the cell that drives a net
proc fix_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { return $iterm }
  }
  error "fix: [$net getName] has no driving cell"
}

proc fix_centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

set spares [lsearch -all -inline -glob [lmap inst [$block getInsts] { $inst getName }] spare_*_AO22x1]
if {[llength $spares] > 0} {
  # Take the output buffer's input, which carries the registered ready
  set buffer [[fix_driver $fix_port_net] getInst]
  if {![string match {HB1x*} [[$buffer getMaster] getName]] && ![string match {BUFx*} [[$buffer getMaster] getName]]} {
    error "fix: s_axis_tready is driven by [$buffer getName], not by an output buffer"
  }
  set buffer_input [$buffer findITerm A]
  set ready [$buffer_input getNet]

  # Pick the spare AO22 nearest the buffer and both drivers
  set points [list [fix_centre $buffer] [fix_centre [[fix_driver $ready] getInst]] \
    [fix_centre [[fix_driver $fix_reset] getInst]]]
  set best ""
  foreach name $spares {
    lassign [fix_centre [$block findInst $name]] x y
    set distance 0
    foreach point $points { set distance [expr {$distance + abs($x - [lindex $point 0]) + abs($y - [lindex $point 1])}] }
    if {$best eq "" || $distance < $best_distance} {
      set best $name
      set best_distance $distance
    }
  }
  set gate [$block findInst $best]
  set tie [[$gate findITerm A1] getNet]
  if {![string match spare_*_tie_low [$tie getName]] || [[$gate findITerm A2] getNet] ne $tie
      || [[$gate findITerm Y] getNet] ne "NULL"} {
    error "fix: $best is not a free spare"
  }

  # Join the spare between the ready and the buffer
  # The spare and its tie net are dont_touch, which also bars their connections from changing, so the
  # flag is lifted for the edit and set again after it.
  $gate setDoNotTouch 0
  $tie setDoNotTouch 0
  set gated [odb::dbNet_create $block fix_tready]
  $gated setSigType SIGNAL
  foreach {pin net} [list A1 $ready A2 $fix_reset] {
    [$gate findITerm $pin] disconnect
    [$gate findITerm $pin] connect $net
  }
  [$gate findITerm Y] connect $gated
  $buffer_input disconnect
  $buffer_input connect $gated
  $gate setDoNotTouch 1
  $tie setDoNotTouch 1
  set eco_touched_nets [list [$ready getName] $fix_reset_name fix_tready [$tie getName]]
  puts [format "fix: %s at %.3f %.3f um gates %s with %s, into %s" $best \
    {*}[lmap value [$gate getLocation] { expr {double($value) / [$block getDbUnitsPerMicron]} }] \
    [$ready getName] $fix_reset_name [$buffer getName]]
} else {
  # Move the ready's driver and its loads inside the partition to a net of their own
  set ready [odb::dbNet_create $block fix_ready]
  $ready setSigType SIGNAL
  foreach iterm [$fix_port_net getITerms] {
    $iterm disconnect
    $iterm connect $ready
  }
  set gate [odb::dbInst_create $block [[ord::get_db] findMaster AND2x2_ASAP7_75t_R] fix_tready_gate]
  [$gate findITerm A] connect $ready
  [$gate findITerm B] connect $fix_reset
  [$gate findITerm Y] connect $fix_port_net
  set eco_added_cells [list fix_tready_gate]
  set eco_touched_nets [list fix_ready $fix_reset_name [$fix_port_net getName]]
  puts "fix: fix_tready_gate gates fix_ready with $fix_reset_name, into [$fix_port_net getName]"
}
