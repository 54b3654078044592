# Top floorplan

set block [ord::get_db_block]
set ::dbu [$block getDbUnitsPerMicron]

proc to_dbu {value} { expr {int(round($value * $::dbu))} }
proc snap_up {value grid} { expr {(($value + $grid - 1) / $grid) * $grid} }
proc snap_down {value grid} { expr {($value / $grid) * $grid} }
proc to_um {value} { format %.3f [expr {double($value) / $::dbu}] }

# Tell whether the named pins of a master lie in its upper half and its west half
proc pin_sides {master names} {
  set x 0.0
  set y 0.0
  set count 0
  foreach mterm [$master getMTerms] {
    if {[lsearch -exact $names [regsub {\[.*$} [$mterm getName] ""]] < 0} {
      continue
    }
    foreach mpin [$mterm getMPins] {
      foreach box [$mpin getGeometry] {
        set x [expr {$x + ([$box xMin] + [$box xMax]) / 2.0}]
        set y [expr {$y + ([$box yMin] + [$box yMax]) / 2.0}]
        incr count
      }
    }
  }
  if {$count == 0} {
    error "[$master getName] has none of the pins $names"
  }
  list [expr {$y / $count > [$master getHeight] / 2.0}] [expr {$x / $count < [$master getWidth] / 2.0}]
}

proc orientation {flip_x flip_y} {
  lindex {R0 MY MX R180} [expr {2 * $flip_x + $flip_y}]
}

# Guide the cells whose names match into a box for global placement, which other cells may share
proc guide {name pattern x1 y1 x2 y2} {
  set block [ord::get_db_block]
  set region [odb::dbRegion_create $block $name]
  $region setRegionType INCLUSIVE
  odb::dbBox_create $region $x1 $y1 $x2 $y2
  set count 0
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock] && [regexp $pattern [$inst getName]]} {
      $region addInst $inst
      incr count
    }
  }
  if {$count == 0} {
    error "no cell matches $pattern"
  }
  puts "floorplan: $count cells guided into the $name box ([to_um $x1] [to_um $y1]) to ([to_um $x2] [to_um $y2])"
}

# Find the site and the two masters
set site ""
foreach lib [[ord::get_db] getLibs] {
  set found [$lib findSite $::env(PLACE_SITE)]
  if {$found ne "NULL"} {
    set site $found
  }
}
set site_width [$site getWidth]
set row_height [$site getHeight]
set port_master [[ord::get_db] findMaster $::env(TOP_PORT_MASTER)]
set bank_master [[ord::get_db] findMaster $::env(TOP_BANK_MASTER)]

# Number the partitions and banks from their instance names
set ports [dict create]
set banks [dict create]
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {$master eq $::env(TOP_PORT_MASTER)} {
    if {![regexp $::env(TOP_PORT_PATTERN) [$inst getName] -> number]} {
      error "partition [$inst getName] does not match $::env(TOP_PORT_PATTERN)"
    }
    dict set ports [scan $number %d] $inst
  } elseif {$master eq $::env(TOP_BANK_MASTER)} {
    if {![regexp $::env(TOP_BANK_PATTERN) [$inst getName] -> slice bank]} {
      error "bank [$inst getName] does not match $::env(TOP_BANK_PATTERN)"
    }
    dict set banks [scan $slice %d] [string tolower $bank] $inst
  }
}
set port_count [dict size $ports]
set slices [dict size $banks]
if {$port_count == 0 || $port_count % 2 || $slices == 0} {
  error "found $port_count partitions and $slices slices"
}
for {set number 0} {$number < $port_count} {incr number} {
  if {![dict exists $ports $number]} {
    error "partition $number is missing"
  }
}
for {set slice 0} {$slice < $slices} {incr slice} {
  if {![dict exists $banks $slice a] || ![dict exists $banks $slice b]} {
    error "slice $slice lacks bank A or bank B"
  }
}
set ports_per_row [expr {$port_count / 2}]
set north_slices [expr {($slices + 1) / 2}]

# Read the block sizes and pin sides
set port_width [$port_master getWidth]
set port_height [$port_master getHeight]
set bank_width [$bank_master getWidth]
set bank_height [$bank_master getHeight]
set spine_pins_up [lindex [pin_sides $port_master {sig_valid sig_ready sig_data clk_core}] 0]
lassign [pin_sides $bank_master {clk ce_in we_in addr_in}] control_pins_up bank_pins_west

# Size the partition rows
# The pitch is kept to a multiple of the pin tracks as well as the sites,
# because the macro placer moves each partition onto its pin tracks and
# unequal moves could widen a channel past its limit.
set pin_layer [[lindex [[lindex [[$port_master findMTerm sig_valid] getMPins] 0] getGeometry] 0] getTechLayer]
set port_grid $site_width
while {$port_grid % [$pin_layer getPitch]} {
  incr port_grid $site_width
}
set channel [to_dbu $::env(TOP_PARTITION_CHANNEL)]
set port_pitch [snap_down [expr {$port_width + $channel}] $port_grid]
set port_row_length [expr {($ports_per_row - 1) * $port_pitch + $port_width}]

# Size a slice: bank A, the slice channel, bank B, and a gap to the next slice
# Banks whose edges stand closer than the M4 spacing break it between their obstructions, so the gap is
# kept wide, and too narrow for a row.
set channel_start [snap_up $bank_width $site_width]
set bank_b_offset [expr {$channel_start + [snap_up [to_dbu $::env(TOP_SLICE_CHANNEL)] $site_width]}]
set slice_pitch [snap_up [expr {$bank_b_offset + $bank_width + [to_dbu $::env(TOP_BANK_GAP)]}] $site_width]
set spine_length [expr {$north_slices * $slice_pitch}]

# Fit the spine and the east end beside it within the partition rows' width,
# leaving a pin track at both ends of the partition rows for those moves
set east_end [to_dbu $::env(TOP_EAST_END)]
set port_slack [snap_up [$pin_layer getPitch] $site_width]
set core_width [snap_up [expr {max($port_row_length + 2 * $port_slack, $spine_length + $east_end)}] $site_width]
set spare [expr {$core_width - $spine_length}]
set spine_x [snap_down [expr {min($spare / 2, $spare - $east_end)}] $site_width]
set port_x [snap_down [expr {($core_width - $port_row_length) / 2}] $site_width]

# Stack the rows from south to north
# A strip of rows along the north and south edges holds the buffers of the stream ports.
set gap [to_dbu $::env(TOP_SPINE_GAP)]
set strip [snap_up [to_dbu $::env(TOP_PORT_STRIP)] $row_height]
set south_bank_y [snap_up [expr {$strip + $port_height + $gap}] $row_height]
set north_bank_y [snap_up [expr {$south_bank_y + $bank_height + [to_dbu $::env(TOP_MIDDLE_CHANNEL)]}] $row_height]
set north_port_y [snap_up [expr {$north_bank_y + $bank_height + $gap}] $row_height]
set core_height [snap_up [expr {$north_port_y + $port_height + $strip}] $row_height]

# Add the margin between core and die
set margin_x [snap_up [to_dbu $::env(TOP_CORE_MARGIN)] $site_width]
set margin_y [snap_up [to_dbu $::env(TOP_CORE_MARGIN)] $row_height]
set die_width [expr {$core_width + 2 * $margin_x}]
set die_height [expr {$core_height + 2 * $margin_y}]

# Hold the outline frozen with the RTL
# The die follows from the partitions, banks and channels, none of which synthesis sizes. A change that
# moves it stops here rather than changing the outline.
lassign $::env(TOP_DIE_SIZE) frozen_width frozen_height
if {$die_width != [to_dbu $frozen_width] || $die_height != [to_dbu $frozen_height]} {
  error "die [to_um $die_width] x [to_um $die_height] um differs from the frozen $frozen_width x $frozen_height um"
}

puts "floorplan: $port_count partitions of [to_um $port_width] x [to_um $port_height] um, $slices slices of [to_um $slice_pitch] x [to_um $bank_height] um"
puts "floorplan: die [to_um $die_width] x [to_um $die_height] um, core [to_um $core_width] x [to_um $core_height] um"

# Size the die when sourced before the floorplan exists, and place the
# blocks when sourced again once it does
if {[llength [$block getRows]] == 0} {
  set ::env(DIE_AREA) "0 0 [to_um $die_width] [to_um $die_height]"
  set ::env(CORE_AREA) "[to_um $margin_x] [to_um $margin_y] [to_um [expr {$margin_x + $core_width}]] [to_um [expr {$margin_y + $core_height}]]"
  return
}
set core [$block getCoreArea]
if {[$core xMin] != $margin_x || [$core yMin] != $margin_y || [$core dx] < $core_width || [$core dy] < $core_height} {
  error "core area differs from the sized floorplan; rerun the floorplan from synthesis"
}

# Place the partitions, north row spine side down and south row spine side up
dict for {number inst} $ports {
  set north [expr {$number < $ports_per_row}]
  set x [expr {$margin_x + $port_x + ($number % $ports_per_row) * $port_pitch}]
  set y [expr {$margin_y + ($north ? $north_port_y : $strip)}]
  set flip_x [expr {$north ? $spine_pins_up : !$spine_pins_up}]
  place_macro -macro_name [$inst getName] -location [list [to_um $x] [to_um $y]] \
    -orientation [orientation $flip_x 0]
  $inst setPlacementStatus FIRM
}

# Place the banks so that pins face the slice channel and control pins face the middle channel
dict for {slice pair} $banks {
  set north [expr {$slice < $north_slices}]
  set column [expr {$north ? $slice : $slice - $north_slices}]
  set x [expr {$margin_x + $spine_x + $column * $slice_pitch}]
  set y [expr {$margin_y + ($north ? $north_bank_y : $south_bank_y)}]
  set flip_x [expr {$north ? $control_pins_up : !$control_pins_up}]
  foreach bank {a b} offset [list 0 $bank_b_offset] flip_y [list $bank_pins_west [expr {!$bank_pins_west}]] {
    set inst [dict get $pair $bank]
    place_macro -macro_name [$inst getName] -location [list [to_um [expr {$x + $offset}]] [to_um $y]] \
      -orientation [orientation $flip_x $flip_y]
    $inst setPlacementStatus FIRM
  }
}

# Keep cells out of the channels between partitions
foreach first [dict keys $ports] {
  set second [expr {$first + 1}]
  if {$second % $ports_per_row == 0 || ![dict exists $ports $second]} {
    continue
  }
  set left [[dict get $ports $first] getBBox]
  set right [[dict get $ports $second] getBBox]
  if {[$right xMin] - [$left xMax] > $channel} {
    error "channel between partitions $first and $second is [to_um [expr {[$right xMin] - [$left xMax]}]] um"
  }
  create_blockage -region [list [to_um [$left xMax]] [to_um [$left yMin]] [to_um [$right xMin]] [to_um [$left yMax]]]
}

# Keep the landing registers and the arbiter together at the hub, since the
# placer otherwise draws each landing register toward its partition and the
# landing-to-arbiter path then spans the spine. Keep the register block and
# verdict output at the east end beside their pins. The boxes are removed
# before detailed placement, which would keep every other cell out of them.
set channel_bottom [expr {$margin_y + $south_bank_y + $bank_height}]
set channel_top [expr {$margin_y + $north_bank_y}]
set hub_x [expr {$margin_x + $spine_x + $spine_length / 2}]
set hub_half [expr {[to_dbu $::env(TOP_HUB_WIDTH)] / 2}]
guide hub $::env(TOP_HUB_PATTERN) [expr {$hub_x - $hub_half}] $channel_bottom [expr {$hub_x + $hub_half}] $channel_top
guide east_end $::env(TOP_EAST_PATTERN) [expr {$margin_x + $spine_x + $spine_length}] [expr {$margin_y + $south_bank_y}] \
  [expr {$margin_x + $core_width}] [expr {$margin_y + $north_bank_y + $bank_height}]

# Report the placement
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lassign [$inst getLocation] x y
    puts [format "floorplan: %-44s %-5s %9s %9s" [$inst getName] [$inst getOrient] [to_um $x] [to_um $y]]
  }
}
