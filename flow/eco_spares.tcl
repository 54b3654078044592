# Spare-cell ECO on a routed level

source $::env(SPARE_TOOLS_TCL)
source [file join [file dirname [info script]] eco_common.tcl]
read_db $::env(SPARE_BASE_ODB)
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]
file mkdir $::env(SPARE_REPORT_DIR)
puts "spares: read $::env(SPARE_BASE_ODB), [llength [$block getInsts]] cells"

# Note each cell, each net's wires, the pins and the outline
proc is_fill {inst} {
  return [expr {[[$inst getMaster] getType] eq "CORE_SPACER"}]
}

set start_cells [dict create]
set start_fill [dict create]
foreach inst [$block getInsts] {
  set state [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient] [$inst getPlacementStatus]]
  if {[is_fill $inst]} {
    dict set start_fill [$inst getName] $state
  } else {
    dict set start_cells [$inst getName] $state
  }
}
set start_wires [wire_state $block]
set start_shapes [dict create]
foreach net [$block getNets] {
  if {[$net getWire] ne "NULL"} { dict set start_shapes [$net getName] [layer_shapes $net] }
}
set start_pins [pin_shapes $block]
set start_outline [outline $block]
set prefix $::env(SPARE_PREFIX)
foreach name [dict keys $start_cells] {
  if {[string match $prefix* $name]} { error "spares: $name already carries the spare prefix" }
}

# Find the logic cells
# Fill, taps and blocks have no signal pin, so only cells with one count.
proc has_signal_pin {master} {
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] ni {POWER GROUND}} { return 1 }
  }
  return 0
}

set logic {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || ![has_signal_pin $master]} continue
  set box [$inst getBBox]
  lappend logic [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}] [$inst getName]]
}
puts "spares: [llength $logic] logic cells"

# Map the rows and the fill in them
# A site can take a spare where fill covers it and no signal wire on M1 or V1 crosses it, so that a spare's pins
# short to nothing.
set site_width 0
set rows [dict create]
foreach row [$block getRows] {
  lassign [$row getOrigin] x y
  set site_width [[$row getSite] getWidth]
  set height [[$row getSite] getHeight]
  dict set rows $y [list $x [expr {$x + [$row getSiteCount] * $site_width}] [$row getOrient]]
}
set row_height $height
set row_ys [lsort -integer [dict keys $rows]]

set cells_in_row [dict create]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  if {![dict exists $rows [$box yMin]]} continue
  dict lappend cells_in_row [$box yMin] [list [$box xMin] [$box xMax] [is_fill $inst] [$inst getName]]
}

set blocked [dict create]
set crossings [dict create]
set bin [expr {2 * $dbu}]
set shapes [odb::dbWireShapeItr]
set shape [odb::dbShape]
foreach net [$block getNets] {
  set wire [$net getWire]
  if {$wire eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
  $shapes begin $wire
  while {[$shapes next $shape]} {
    if {[$shape isVia]} {
      set via [$shape getTechVia]
      if {$via eq "NULL"} continue
      set layers [list [[$via getBottomLayer] getName] [[$via getTopLayer] getName]]
    } else {
      set layers [list [[$shape getTechLayer] getName]]
    }
    set on_m1 [expr {"M1" in $layers}]
    if {!$on_m1 && "M2" ni $layers} continue
    foreach y $row_ys {
      if {$y >= [$shape yMax] || [$shape yMin] >= $y + $row_height} continue
      if {$on_m1} { dict lappend blocked $y [list [$shape xMin] [$shape xMax]] }
      for {set index [expr {[$shape xMin] / $bin}]} {$index <= [$shape xMax] / $bin} {incr index} {
        dict lappend crossings $y,$index [list [$shape xMin] [$shape xMax] [$net getName]]
      }
    }
  }
}

# List the signal nets whose M1 or M2 metal crosses a place
proc crossing_nets {left right row_y} {
  global crossings bin
  set nets [dict create]
  for {set index [expr {$left / $bin}]} {$index <= $right / $bin} {incr index} {
    if {![dict exists $crossings $row_y,$index]} continue
    foreach crossing [dict get $crossings $row_y,$index] {
      lassign $crossing x1 x2 net
      if {$x1 < $right && $left < $x2} { dict set nets $net 1 }
    }
  }
  return [dict keys $nets]
}

# List each row's runs of fill, split where a wire crosses
set runs [dict create]
foreach y [dict keys $cells_in_row] {
  set row_runs {}
  set start ""
  set end ""
  set members {}
  foreach cell [lsort -integer -index 0 [dict get $cells_in_row $y]] {
    lassign $cell x1 x2 fill name
    if {$fill && $start ne "" && $x1 == $end} {
      set end $x2
      lappend members $cell
      continue
    }
    if {$start ne ""} { lappend row_runs [list $start $end $members] }
    set start ""
    if {$fill} {
      set start $x1
      set end $x2
      set members [list $cell]
    }
  }
  if {$start ne ""} { lappend row_runs [list $start $end $members] }
  if {[dict exists $blocked $y]} {
    foreach cut [dict get $blocked $y] {
      lassign $cut cut1 cut2
      set split {}
      foreach run $row_runs {
        lassign $run start end members
        if {$cut2 <= $start || $end <= $cut1} {
          lappend split $run
          continue
        }
        set left [lmap cell $members { if {[lindex $cell 1] <= $cut1} { set cell } else continue }]
        set right [lmap cell $members { if {[lindex $cell 0] >= $cut2} { set cell } else continue }]
        if {[llength $left]} { lappend split [list $start [lindex $left end 1] $left] }
        if {[llength $right]} { lappend split [list [lindex $right 0 0] $end $right] }
      }
      set row_runs $split
    }
  }
  dict set runs $y $row_runs
}
puts "spares: [tcl::mathop::+ {*}[lmap y [dict keys $runs] { llength [dict get $runs $y] }]] runs of fill clear of M1 wiring"


# Find the nearest free place for a cell of this width
# Each candidate starts on a fill cell's edge, and takes out every fill cell that it overlaps. The place nearest
# the target wins, and of those the one that takes out the fewest fill cells.
set taken [dict create]
set crossing_weight [expr {0.5 * $dbu}]
set clock_nets [dict create]
foreach net [$block getNets] {
  if {[$net getSigType] eq "CLOCK"} { dict set clock_nets [$net getName] 1 }
}
proc find_place {x y width reach} {
  global runs row_ys row_height taken crossing_weight clock_nets
  set candidates {}
  foreach row_y $row_ys {
    set dy [expr {abs($row_y + $row_height / 2 - $y)}]
    if {$dy > $reach || ![dict exists $runs $row_y]} continue
    foreach run [dict get $runs $row_y] {
      lassign $run start end members
      if {$end - $start < $width || $start - $x > $reach + $width || $x - $end > $reach + $width} continue
      foreach cell $members {
        set left [lindex $cell 0]
        if {$left + $width > $end} break
        if {[dict exists $taken [lindex $cell 3]]} continue
        set centre [expr {$left + $width / 2}]
        set distance [expr {abs($centre - $x) + $dy}]
        if {$distance > $reach} continue
        set covered {}
        set clash 0
        foreach other $members {
          lassign $other x1 x2 fill name
          if {$x2 <= $left || $x1 >= $left + $width} continue
          if {[dict exists $taken $name]} {
            set clash 1
            break
          }
          lappend covered $name
        }
        if {$clash} continue
        lappend candidates [list $distance [llength $covered] $left $row_y $covered]
      }
    }
  }

  # Weigh the nearest places by the nets whose metal they lie under
  # A spare under another net's M2 takes that net's tracks over its pins, and the router may move it. Places
  # under a clock net are passed over while 16 others are left, so that the clock wiring stays as it is.
  set best ""
  set best_cost ""
  set fallback ""
  set fallback_cost ""
  set weighed 0
  foreach candidate [lsort -real -index 0 [lsort -integer -index 1 $candidates]] {
    lassign $candidate distance fills left row_y covered
    set nets [crossing_nets $left [expr {$left + $width}] $row_y]
    set cost [expr {$distance + $crossing_weight * [llength $nets]}]
    if {[llength [lmap net $nets { if {[dict exists $clock_nets $net]} { set net } else continue }]]} {
      if {$fallback_cost eq "" || $cost < $fallback_cost} {
        set fallback [list $left $row_y $covered]
        set fallback_cost $cost
      }
      continue
    }
    if {$best_cost eq "" || $cost < $best_cost} {
      set best [list $left $row_y $covered]
      set best_cost $cost
    }
    if {[incr weighed] == 16} break
  }
  if {$best eq ""} { return [list $fallback [expr {$fallback ne ""}]] }
  return [list $best 0]
}

# Cover the logic with groups
# The logic cell of least x + y that still lacks a spare of some kind starts each group, which is centred to
# cover the most such cells along with it. Each cell of the group then takes the nearest free place to that
# centre, and every cell drops the kinds that the group now brings within reach.
set radius [expr {round($::env(SPARE_RADIUS) * $dbu)}]
set spread [expr {round($::env(SPARE_SPREAD) * $dbu)}]
set planned [expr {$radius - $spread}]
set kinds $::env(SPARE_KINDS)
set ties [list $::env(SPARE_TIE_HIGH) $::env(SPARE_TIE_LOW)]
set members [lsort -command {apply {{a b} {
  expr {[[[ord::get_db] findMaster $b] getWidth] - [[[ord::get_db] findMaster $a] getWidth]}
}}} [concat $kinds $ties]]
foreach name $members {
  if {[[ord::get_db] findMaster $name] eq "NULL"} { error "spares: no master $name" }
}

set spares_of [dict create]
foreach kind $kinds { dict set spares_of $kind {} }
set uncovered [lsort -integer -index 0 [lmap cell $logic {
  list [expr {[lindex $cell 0] + [lindex $cell 1]}] {*}$cell $kinds
}]]
set groups {}
set attempts [dict create]
set unreachable {}

# Place a group's cells nearest its centre, and return their places
proc place_group {centre_x centre_y group} {
  global members spread radius taken kinds spares_of row_height
  set placed {}
  foreach master $members {
    set width [[[ord::get_db] findMaster $master] getWidth]
    # Reach further for a place clear of clock nets, up to four times the spread, before taking one under a clock
    set place ""
    set fallback ""
    for {set reach $spread} {$place eq "" && $reach <= 8 * $radius} {set reach [expr {$reach * 2}]} {
      lassign [find_place $centre_x $centre_y $width $reach] place under_clock
      if {$under_clock && $reach < 4 * $spread} {
        if {$fallback eq ""} { set fallback $place }
        set place ""
      }
    }
    if {$place eq ""} { set place $fallback }
    if {$place eq ""} { error "spares: no free place for $master of group $group" }
    lassign $place left row_y covered
    foreach name $covered { dict set taken $name $group }
    lappend placed [list $master $left $row_y $covered]
    if {$master in $kinds} {
      dict lappend spares_of $master [list [expr {$left + $width / 2}] [expr {$row_y + $row_height / 2}]]
    }
  }
  return [list $centre_x $centre_y $placed]
}

# Take each kind off the cells that no free place of its width can reach
# Such a cell stays out of the cover, and the coverage check reports it.
set out_of_reach [dict create]
foreach kind $kinds {
  set width [[[ord::get_db] findMaster $kind] getWidth]
  set spans {}
  dict for {row_y row_runs} $runs {
    foreach run $row_runs {
      lassign $run start end
      if {$end - $start >= $width} {
        lappend spans [list [expr {$start + $width / 2}] [expr {$end - $width / 2}] [expr {$row_y + $row_height / 2}]]
      }
    }
  }
  set still {}
  foreach cell $uncovered {
    lassign $cell u x y name missing
    set reached 0
    foreach span $spans {
      lassign $span low high span_y
      set dx [expr {$x < $low ? $low - $x : ($x > $high ? $x - $high : 0)}]
      if {$dx + abs($span_y - $y) <= $radius} {
        set reached 1
        break
      }
    }
    if {!$reached} {
      dict lappend out_of_reach $kind $name
      set missing [lsearch -all -inline -not -exact $missing $kind]
    }
    if {[llength $missing]} { lappend still [list $u $x $y $name $missing] }
  }
  set uncovered $still
}

set widest [[[ord::get_db] findMaster [lindex $members 0]] getWidth]
set anchors {}
dict for {row_y row_runs} $runs {
  foreach run $row_runs {
    lassign $run start end
    if {$end - $start >= $widest} { lappend anchors [list [expr {($start + $end) / 2}] [expr {$row_y + $row_height / 2}]] }
  }
}
puts "spares: [llength $anchors] runs of fill take the widest cell"

while {[llength $uncovered]} {
  lassign [lindex $uncovered 0] first_u first_x first_y first_name
  dict incr attempts $first_name

  # Take a kind off a cell that a group has left short when no free place of that kind is in reach any more
  if {[dict get $attempts $first_name] == 2} {
    set missing [lindex $uncovered 0 4]
    set reachable {}
    foreach kind $missing {
      set width [[[ord::get_db] findMaster $kind] getWidth]
      if {[lindex [find_place $first_x $first_y $width $radius] 0] ne ""} {
        lappend reachable $kind
      } else {
        dict lappend out_of_reach $kind $first_name
      }
    }
    if {[llength $reachable] == 0} {
      set uncovered [lrange $uncovered 1 end]
      continue
    }
  }
  if {[dict get $attempts $first_name] > 2} {
    lappend unreachable $first_name
    set uncovered [lrange $uncovered 1 end]
    continue
  }

  # Centre the group where it reaches the most uncovered cells along with the first
  # The candidates are the runs of fill that take the widest cell, within reach of the first cell, and the
  # first cell itself, which is the only one tried again when a group left it short of a kind.
  set candidates [list [list $first_x $first_y]]
  if {[dict get $attempts $first_name] == 1} {
    foreach anchor $anchors {
      lassign $anchor x y
      if {abs($x - $first_x) + abs($y - $first_y) <= $planned} { lappend candidates $anchor }
    }
  }
  set best_count -1
  foreach candidate $candidates {
    lassign $candidate x y
    set count 0
    set last_u [expr {$x + $y + $planned}]
    foreach cell $uncovered {
      lassign $cell u cell_x cell_y
      if {$u > $last_u} break
      if {abs($cell_x - $x) + abs($cell_y - $y) <= $planned} { incr count }
    }
    if {$count > $best_count} {
      set best_count $count
      set best $candidate
    }
  }
  lassign $best centre_x centre_y
  set anchors [lsearch -all -inline -not -exact $anchors $best]
  set entry [place_group $centre_x $centre_y [llength $groups]]
  lappend groups $entry

  # Drop the kinds that the new group reaches
  set new_spares [dict create]
  foreach member [lindex $entry 2] {
    lassign $member master left row_y
    if {$master ni $kinds} continue
    set width [[[ord::get_db] findMaster $master] getWidth]
    dict set new_spares $master [list [expr {$left + $width / 2}] [expr {$row_y + $row_height / 2}]]
  }
  set still {}
  foreach cell $uncovered {
    lassign $cell u x y name missing
    set left_over {}
    foreach kind $missing {
      lassign [dict get $new_spares $kind] spare_x spare_y
      if {abs($spare_x - $x) + abs($spare_y - $y) > $radius} { lappend left_over $kind }
    }
    if {[llength $left_over]} { lappend still [list $u $x $y $name $left_over] }
  }
  set uncovered $still
}
dict for {kind names} $out_of_reach {
  puts "spares: no free place for $kind lies within $::env(SPARE_RADIUS) um of [llength $names] logic cells"
}
puts "spares: [llength $groups] groups cover the logic within $::env(SPARE_RADIUS) um,\
  [llength $unreachable] cells out of reach"

# Add groups at the farthest logic until the spares reach their share of the area
proc group_area {} {
  global members
  set area 0.0
  foreach master $members {
    set master [[ord::get_db] findMaster $master]
    set area [expr {$area + double([$master getWidth]) * [$master getHeight]}]
  }
  return $area
}
set logic_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || ![has_signal_pin $master]} continue
  set logic_area [expr {$logic_area + double([$master getWidth]) * [$master getHeight]}]
}
set share [expr {100.0 * [llength $groups] * [group_area] / $logic_area}]
puts [format "spares: %.2f %% of the logic's cell area after coverage" $share]
set coverage_groups [llength $groups]
while {$share < $::env(SPARE_SHARE)} {
  set farthest ""
  set farthest_distance -1
  foreach cell $logic {
    lassign $cell x y name
    set nearest ""
    foreach entry $groups {
      set distance [expr {abs([lindex $entry 0] - $x) + abs([lindex $entry 1] - $y)}]
      if {$nearest eq "" || $distance < $nearest} { set nearest $distance }
    }
    if {$nearest > $farthest_distance} {
      set farthest_distance $nearest
      set farthest $cell
    }
  }
  lappend groups [place_group [lindex $farthest 0] [lindex $farthest 1] [llength $groups]]
  set share [expr {100.0 * [llength $groups] * [group_area] / $logic_area}]
}
puts [format "spares: %d groups, %d for coverage and %d for the area share of %.2f %%" [llength $groups] \
  $coverage_groups [expr {[llength $groups] - $coverage_groups}] $share]

# Take out the fill under the groups and place them
# The tie nets are kept to the lowest layers, so that the layers above stay as they were.
set_routing_layers -signal $::env(SPARE_ROUTING_LAYERS)
global_route -start_incremental
set fill_removed 0
foreach group $groups {
  foreach member [lindex $group 2] {
    foreach name [lindex $member 3] {
      odb::dbInst_destroy [$block findInst $name]
      incr fill_removed
    }
  }
}

proc short_name {master} {
  return [lindex [split $master _] 0]
}

set tied_high $::env(SPARE_TIED_HIGH)
set spare_list [open $::env(SPARE_REPORT_DIR)/spares.tsv w]
puts $spare_list "# Spare cells of [$block getName], written by flow/eco_spares.tcl (make eco-spare); lower-left corners in um"
puts $spare_list "group\tinstance\tmaster\tx_um\ty_um\torient"
set tie_nets {}
set group 0
foreach entry $groups {
  set high [odb::dbNet_create $block ${prefix}${group}_tie_high]
  set low [odb::dbNet_create $block ${prefix}${group}_tie_low]
  foreach net [list $high $low] {
    $net setSigType SIGNAL
    lappend tie_nets [$net getName]
  }
  foreach member [lindex $entry 2] {
    lassign $member master left row_y
    set name ${prefix}${group}_[short_name $master]
    set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
    $inst setOrient [lindex [dict get $rows $row_y] 2]
    $inst setLocation $left $row_y
    $inst setPlacementStatus PLACED
    puts $spare_list [format "%d\t%s\t%s\t%.3f\t%.3f\t%s" $group $name $master [expr {double($left) / $dbu}] \
      [expr {double($row_y) / $dbu}] [$inst getOrient]]

    # Tie each input low, or high on the NAND-type kinds, and leave the outputs open
    foreach mterm [[$inst getMaster] getMTerms] {
      if {[$mterm getSigType] in {POWER GROUND}} continue
      set iterm [$inst findITerm [$mterm getName]]
      if {$master eq $::env(SPARE_TIE_HIGH)} {
        $iterm connect $high
      } elseif {$master eq $::env(SPARE_TIE_LOW)} {
        $iterm connect $low
      } elseif {[$mterm getIoType] eq "INPUT"} {
        $iterm connect [expr {$master in $tied_high ? $high : $low}]
      }
    }
  }
  incr group
}
foreach inst [$block getInsts] {
  if {[string match $prefix* [$inst getName]]} { $inst setDoNotTouch 1 }
}
foreach name $tie_nets { [$block findNet $name] setDoNotTouch 1 }
close $spare_list
global_connect
puts "spares: placed [llength $groups] groups in the place of $fill_removed fill cells"
global_route -end_incremental
set_routing_layers -signal $::env(SPARE_LEVEL_LAYERS)

# Hold the wires of every other net as fixed special wires while the tie nets are routed
# The nets with M1 or M2 metal over a spare are left free as well.
set displaced [dict create]
foreach entry $groups {
  foreach member [lindex $entry 2] {
    lassign $member master left row_y
    set right [expr {$left + [[[ord::get_db] findMaster $master] getWidth]}]
    foreach name [crossing_nets $left $right $row_y] { dict set displaced $name 1 }
  }
}
set channel [open $::env(SPARE_REPORT_DIR)/displaced.txt w]
foreach name [lsort [dict keys $displaced]] { puts $channel $name }
close $channel
puts "spares: [dict size $displaced] nets have M1 or M2 metal over a spare, and are left free for the router"

set free $displaced
foreach net [$block getNets] {
  if {[string match $prefix* [$net getName]]} { dict set free [$net getName] 1 }
}
set held [hold_wires $block $free]
puts "spares: held the wires of [dict size $held] nets"

# Route the tie nets with every other wire held
route_held $held $::env(SPARE_REPORT_DIR)/route_drc.rpt $dbu spares
set antennas [check_antennas -report_file $::env(SPARE_REPORT_DIR)/antennas.log]
if {![design_is_routed]} { error "spares: nets are left unrouted" }

# Fill the rows again as the flow does
filler_placement $::env(FILL_CELLS)
check_placement
global_connect

# Count the violations and wiring faults of the filled layout
drt::check_drc -output_file $::env(SPARE_REPORT_DIR)/drc.rpt
set violations [llength [violations $::env(SPARE_REPORT_DIR)/drc.rpt $dbu]]
set faults [wiring_faults]

# Compare with the start
set removed 0
set resized 0
set moved 0
dict for {name start} $start_cells {
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    incr removed
    puts "spares: $name is gone"
    continue
  }
  lassign $start master x y orient status
  if {[[$inst getMaster] getName] ne $master} { incr resized }
  if {[list {*}[$inst getLocation] [$inst getOrient] [$inst getPlacementStatus]] ne [list $x $y $orient $status]} {
    incr moved
    puts "spares: [$inst getName] left $x $y $orient $status"
  }
}
set added 0
set fill_added 0
set fill_kept 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[is_fill $inst]} {
    set state [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient] [$inst getPlacementStatus]]
    if {[dict exists $start_fill $name] && [dict get $start_fill $name] eq $state} {
      incr fill_kept
    } else {
      incr fill_added
    }
  } elseif {![dict exists $start_cells $name]} {
    if {![string match $prefix* $name]} { error "spares: $name is new and not a spare" }
    incr added
  }
}
set fill_gone [expr {[dict size $start_fill] - $fill_kept}]

# Sort the nets whose wires differ from the start, with the layers that they use
proc net_layers {net} {
  set layers [dict create]
  set shapes [odb::dbWireShapeItr]
  set shape [odb::dbShape]
  $shapes begin [$net getWire]
  while {[$shapes next $shape]} {
    if {[$shape isVia]} {
      set via [$shape getTechVia]
      foreach layer [list [$via getBottomLayer] [$via getTopLayer]] { dict set layers [$layer getName] 1 }
      foreach box [$via getBoxes] {
        if {[[$box getTechLayer] getType] eq "CUT"} { dict set layers [[$box getTechLayer] getName] 1 }
      }
    } else {
      dict set layers [[$shape getTechLayer] getName] 1
    }
  }
  return [dict keys $layers]
}

set end_wires [wire_state $block]
set neighbours {}
set moved_displaced 0
set tie_layers [dict create]
set neighbour_layers [dict create]
set channel [open $::env(SPARE_REPORT_DIR)/rerouted.txt w]
dict for {name wire} $end_wires {
  if {$name in $tie_nets} {
    puts $channel "tie $name"
    foreach layer [net_layers [$block findNet $name]] { dict set tie_layers $layer 1 }
    continue
  }

  # Compare every shape by layer, since a via stack can move with the wire's length and box unchanged
  set before [expr {[dict exists $start_shapes $name] ? [dict get $start_shapes $name] : {}}]
  set after [layer_shapes [$block findNet $name]]
  set changed {}
  foreach layer [lsort -unique [concat [dict keys $before] [dict keys $after]]] {
    set old [expr {[dict exists $before $layer] ? [dict get $before $layer] : {}}]
    set new [expr {[dict exists $after $layer] ? [dict get $after $layer] : {}}]
    if {$old ne $new} { lappend changed $layer }
  }
  if {[llength $changed] == 0} continue
  lappend neighbours $name
  foreach layer $changed { dict set neighbour_layers $layer 1 }
  if {[dict exists $displaced $name]} {
    incr moved_displaced
    puts $channel "displaced $name"
  } else {
    puts $channel "neighbour $name"
  }
}
close $channel
set tie_routed [llength [lmap name $tie_nets { if {[dict exists $end_wires $name]} { set name } else continue }]]
set pins_kept [expr {[pin_shapes $block] eq $start_pins}]
set outline_kept [expr {[outline $block] eq $start_outline}]

# Write the database and its constraints
write_db $::env(SPARE_ODB)
file copy -force $::env(SPARE_BASE_SDC) [file rootname $::env(SPARE_ODB)].sdc
puts "spares: wrote $::env(SPARE_ODB)"

# Give the figures
puts "spares: cells added $added, removed $removed, resized $resized, moved $moved;\
  fill taken out $fill_gone, put back $fill_added, kept $fill_kept"
puts "spares: tie nets [llength $tie_nets], routed $tie_routed, on [lsort [dict keys $tie_layers]];\
  nets rerouted [llength $neighbours] ($moved_displaced of [dict size $displaced] under spares), changed on [lsort [dict keys $neighbour_layers]]"
puts "spares: router violations $violations, antenna violations $antennas, wiring faults $faults,\
  pins kept $pins_kept, outline kept $outline_kept"
if {$removed > 0 || $resized > 0 || $moved > 0} { error "spares: cells of the start changed" }
if {$tie_routed != [llength $tie_nets]} { error "spares: tie nets are left without wires" }
if {$violations > 0} { error "spares: $violations router violations are left" }
if {$antennas > 0} { error "spares: $antennas antenna violations are left" }
if {$faults > 0} { error "spares: $faults opens, dead ends or rings in the wiring" }
if {!$pins_kept || !$outline_kept} { error "spares: the pins or the outline changed" }
if {[llength $unreachable] > 0} { error "spares: [llength $unreachable] logic cells have no group in reach" }
if {[dict size $out_of_reach] > 0} { puts "spares: cells out of reach of a free place are left to the coverage check" }
