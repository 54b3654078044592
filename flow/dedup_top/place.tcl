# Placement checks

set block [ord::get_db_block]
set ::dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set die [$block getDieArea]

proc to_um {value} { format %.3f [expr {double($value) / $::dbu}] }
proc area_um2 {box} { expr {double([$box dx]) * [$box dy] / $::dbu / $::dbu} }

# Check supplies and blocks with the partition's checks
source [file dirname [info script]]/../dedup_port/place_checks.tcl

set faults 0
set blocks {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend blocks $inst
  }
}

# Check that every row is wide enough for a tap and holds one
set taps [dict create]
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + [area_um2 [$inst getBBox]]}]
    continue
  }
  set cell_area [expr {$cell_area + [area_um2 [$inst getBBox]]}]
  if {[$master getType] eq "CORE_WELLTAP"} {
    lassign [$inst getLocation] x y
    dict lappend taps $y $x
  }
}
set rows [$block getRows]
set untapped 0
foreach row $rows {
  set box [$row getBBox]
  set tapped 0
  if {[dict exists $taps [$box yMin]]} {
    foreach x [dict get $taps [$box yMin]] {
      if {$x >= [$box xMin] && $x < [$box xMax]} {
        set tapped 1
        break
      }
    }
  }
  if {[$box dx] < 14 * $::dbu || !$tapped} {
    incr untapped
  }
}
if {$untapped} {
  puts "place: $untapped of [llength $rows] rows are under 14 um or have no tap"
  incr faults
}

# Measure the fill of the middle channel between the rows of banks
set die_middle [expr {([$die yMin] + [$die yMax]) / 2}]
set channel_bottom [$core yMin]
set channel_top [$core yMax]
foreach inst $blocks {
  if {[[$inst getMaster] getName] eq $::env(TOP_BANK_MASTER)} {
    set box [$inst getBBox]
    if {[$box yMax] <= $die_middle} {
      set channel_bottom [expr {max($channel_bottom, [$box yMax])}]
    } else {
      set channel_top [expr {min($channel_top, [$box yMin])}]
    }
  }
}
set channel_cells 0.0
foreach inst [$block getInsts] {
  set box [$inst getBBox]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  if {![[$inst getMaster] isBlock] && $y > $channel_bottom && $y < $channel_top} {
    set channel_cells [expr {$channel_cells + [area_um2 $box]}]
  }
}
set channel_area [expr {double($channel_top - $channel_bottom) * [$core dx] / $::dbu / $::dbu}]

# Report the outline and utilization
set core_area [area_um2 $core]
puts "place: die [to_um [$die dx]] x [to_um [$die dy]] um, core [to_um [$core dx]] x [to_um [$core dy]] um"
puts [format "place: cells and taps %.0f um2, partitions and banks %.0f um2, utilization %.1f%%, cells alone %.1f%% of the free core" \
  $cell_area $macro_area [expr {100 * ($cell_area + $macro_area) / $core_area}] [expr {100 * $cell_area / ($core_area - $macro_area)}]]
puts "place: [llength $rows] rows, each with a tap"
puts [format "place: middle channel %s um tall, %.0f um2 of cells, %.1f%% full" \
  [to_um [expr {$channel_top - $channel_bottom}]] $channel_cells [expr {100 * $channel_cells / $channel_area}]]

# Write the placed layout for pictures and early checks
write_def $::env(RESULTS_DIR)/3_place.def

if {$faults} {
  error "$faults floorplan faults"
}
