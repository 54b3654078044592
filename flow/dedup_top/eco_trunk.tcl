# Trunk rule ECO on the routed top

source $::env(TRUNK_ECO_TCL)
source [file join [file dirname [info script]] .. eco_common.tcl]
read_db $::env(ECO_BASE_ODB)
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]
set m6 [$tech findLayer M6]
file mkdir $::env(ECO_REPORT_DIR)
puts "eco: read $::env(ECO_BASE_ODB), [llength [$block getInsts]] cells"

# Note each cell, each net's wires, the pins and the outline
set start_outline [outline $block]
set start_cells [cell_state $block]
set start_wires [wire_state $block]
set start_pins [pin_shapes $block]

# Follow the trunk from the pin to the hub
set trunk_nets {}
set net [$block findNet clk_core]
while {1} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} { lappend loads $iterm }
  }
  if {[llength $loads] != 1} break
  lappend trunk_nets $net
  set net [[[[lindex $loads 0] getInst] findITerm Y] getNet]
}
if {[llength $trunk_nets] != 3} {
  error "eco: found [llength $trunk_nets] trunk nets, not 3"
}
foreach net $trunk_nets {
  if {[$net getNonDefaultRule] eq "NULL" || [[$net getNonDefaultRule] getName] ne "clk_trunk"} {
    error "eco: [$net getName] does not carry the clk_trunk rule"
  }
}
puts "eco: trunk nets [join [lmap net $trunk_nets { $net getName }] {, }]"

# Give the rule its width and spacing on M6
# The 64 nm of release 1.0 is no width of the kit's on M6, which allows only odd multiples of 32 nm that span
# an odd number of tracks (32, 160, 288 nm and up), so the router drew it at 32 nm and wrote it as a taper.
set rule_width [expr {round($::env(TRUNK_WIDTH) * $dbu)}]
set rule_spacing [expr {round($::env(TRUNK_SPACING) * $dbu)}]
set layer_rule [[$block findNonDefaultRule clk_trunk] getLayerRule $m6]
puts "eco: clk_trunk on M6 was [$layer_rule getWidth] nm wide at [$layer_rule getSpacing] nm spacing"
$layer_rule setWidth $rule_width
$layer_rule setSpacing $rule_spacing
puts "eco: clk_trunk on M6 is now $rule_width nm wide at $rule_spacing nm spacing"

# Find each trunk net's M6 run
proc m6_runs {net} {
  set runs {}
  set shapes [odb::dbWireShapeItr]
  set shape [odb::dbShape]
  $shapes begin [$net getWire]
  while {[$shapes next $shape]} {
    if {[$shape isVia] || [[$shape getTechLayer] getName] ne "M6"} continue
    lappend runs [list [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
  }
  return $runs
}

# List the neighbours that the rule displaces
# A net is displaced where any of its M6 metal, wire or via pad, lies within the rule's spacing of the trunk
# drawn at the rule's width. The band spans the run's length and the rule's width about the run's track.
set bands {}
foreach net $trunk_nets {
  set runs [m6_runs $net]
  if {[llength $runs] == 0} { error "eco: [$net getName] has no M6 wire" }
  set left [tcl::mathfunc::min {*}[lmap run $runs { lindex $run 0 }]]
  set right [tcl::mathfunc::max {*}[lmap run $runs { lindex $run 2 }]]
  set track [expr {([lindex [lindex $runs 0] 1] + [lindex [lindex $runs 0] 3]) / 2}]
  set reach [expr {$rule_width / 2 + $rule_spacing}]
  lappend bands [list [expr {$left - $rule_spacing}] [expr {$track - $reach}] [expr {$right + $rule_spacing}] \
    [expr {$track + $reach}]]
  puts "eco: [$net getName] runs on M6 from [expr {double($left) / $dbu}] to [expr {double($right) / $dbu}] um\
    on the track at [expr {double($track) / $dbu}] um"
}
proc in_bands {bands x1 y1 x2 y2} {
  foreach band $bands {
    lassign $band left bottom right top
    if {$x1 < $right && $left < $x2 && $y1 < $top && $bottom < $y2} { return 1 }
  }
  return 0
}
set trunk_names [lmap net $trunk_nets { $net getName }]
set displaced {}
set shapes [odb::dbWireShapeItr]
set shape [odb::dbShape]
foreach net [$block getNets] {
  set wire [$net getWire]
  if {$wire eq "NULL" || [$net getName] in $trunk_names} continue
  $shapes begin $wire
  while {[$shapes next $shape]} {
    if {[$shape isVia]} {
      set via [$shape getTechVia]
      if {$via eq "NULL" || ([[$via getBottomLayer] getName] ne "M6" && [[$via getTopLayer] getName] ne "M6")} continue
    } elseif {[[$shape getTechLayer] getName] ne "M6"} {
      continue
    }
    if {[in_bands $bands [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]} {
      lappend displaced [$net getName]
      break
    }
  }
}
foreach net [$block getNets] {
  foreach special [$net getSWires] {
    foreach box [$special getWires] {
      if {[$box isVia] || [[$box getTechLayer] getName] ne "M6"} continue
      if {[in_bands $bands [$box xMin] [$box yMin] [$box xMax] [$box yMax]]} {
        error "eco: the supply net [$net getName] has M6 metal beside the trunk"
      }
    }
  }
}
puts "eco: [llength $displaced] neighbours displaced: [join $displaced {, }]"

# Take up the trunk and its neighbours, and route them again
global_route -start_incremental
foreach name [concat $trunk_names $displaced] {
  odb::dbWire_destroy [[$block findNet $name] getWire]
}
global_route -end_incremental
keep_off_edge
set drc_report $::env(ECO_REPORT_DIR)/eco_route_drc.rpt
detailed_route -output_drc $drc_report -verbose 1

# Read the routing statements of the trunk nets from a DEF of the routed design
proc net_statements {def name} {
  set channel [open $def]
  set found 0
  set text ""
  while {[gets $channel line] >= 0} {
    if {!$found && [regexp {^\s*- (\S+) \(} $line -> net] && $net eq $name} { set found 1 }
    if {$found} {
      append text " $line"
      if {[regexp {;\s*$} $line]} break
    }
  }
  close $channel
  if {!$found} { error "eco: $name is not in $def" }
  set routed [string first "+ ROUTED" $text]
  if {$routed < 0} { error "eco: $name has no routing in $def" }
  set body [string trimright [string range $text [expr {$routed + 8}] end] " ;"]
  return [lmap statement [split [string map {" NEW " "\x01"} $body] "\x01"] { string trim $statement }]
}

# Write a routing statement into a wire
proc encode {encoder statement rule} {
  set tokens [regexp -all -inline {\(|\)|[^\s()]+} $statement]
  set layer [$::tech findLayer [lindex $tokens 0]]
  set tokens [lrange $tokens 1 end]
  if {[lindex $tokens 0] eq "TAPER"} {
    $encoder newPath $layer ROUTED
    set tokens [lrange $tokens 1 end]
  } else {
    $encoder newPath $layer ROUTED [$rule getLayerRule $layer]
  }
  set x ""
  set y ""
  set rect 0
  while {[llength $tokens]} {
    set token [lindex $tokens 0]
    if {$token eq "("} {
      set point [lrange $tokens 1 [expr {[lsearch $tokens ")"] - 1}]]
      set tokens [lrange $tokens [expr {[llength $point] + 2}] end]
      if {$rect} {
        $encoder addRect {*}$point
        continue
      }
      if {[lindex $point 0] ne "*"} { set x [lindex $point 0] }
      if {[lindex $point 1] ne "*"} { set y [lindex $point 1] }
      $encoder addPoint $x $y {*}[lrange $point 2 end]
    } elseif {$token eq "RECT"} {
      set rect 1
      set tokens [lrange $tokens 1 end]
      continue
    } else {
      set via [$::tech findVia $token]
      if {$via ne "NULL"} {
        $encoder addTechVia $via
      } elseif {[set via [$::block findVia $token]] ne "NULL"} {
        $encoder addVia $via
      } else {
        error "eco: unknown via or keyword $token in: $statement"
      }
      set tokens [lrange $tokens 1 end]
    }
    set rect 0
  }
}

# Join each wide run to M5 by a bar via as wide as the metal
# The kit wants the V5 cut as wide as the M6 above it, and M6 to be a plain rectangle, so the run can neither
# step down to the narrow via nor sit on it. Its technology file has a cut class for a 160 nm bar, with no
# enclosure at its ends, but no via of that class: the block gets one, M5 covering the cut by 11 nm at its ends
# as the single via does. The wide run goes from via to via and ends flush with each cut, as the cut class
# allows, which keeps it 48 nm off the west edge at the clock pin. It takes in the router's short narrow
# pieces at its ends. A rule at the layer's own width needs none of this.
if {$rule_width > [$m6 getWidth]} {
  set bar_name VIA56_BAR
  set bar [$block findVia $bar_name]
  if {$bar eq "NULL"} {
    set bar [odb::dbVia_create $block $bar_name]
    set half_length [expr {$rule_width / 2}]
    odb::dbBox_create $bar [$tech findLayer M5] -12 [expr {-$half_length - 11}] 12 [expr {$half_length + 11}]
    odb::dbBox_create $bar [$tech findLayer V5] -12 -$half_length 12 $half_length
    odb::dbBox_create $bar $m6 -12 -$half_length 12 $half_length
  }
  set routed_def $::env(ECO_REPORT_DIR)/routed.def
  write_def $routed_def
  foreach net $trunk_nets {
    set name [$net getName]
    set statements [net_statements $routed_def $name]
    set wide {}
    set vias {}
    foreach statement $statements {
      if {[regexp {^M6 \( (-?\d+) (-?\d+) \) \( (-?\d+) \* \)$} $statement -> x1 y x2]} {
        lappend wide [list $statement [expr {min($x1, $x2)}] $y [expr {max($x1, $x2)}]]
      } elseif {[regexp {^M5 (?:TAPER )?\( (-?\d+) (-?\d+) \) VIA56$} $statement -> x y]} {
        lappend vias [list $statement $x $y]
      }
    }
    if {[llength $wide] != 1 || [llength $vias] != 2} {
      error "eco: $name has [llength $wide] wide M6 runs and [llength $vias] M5 to M6 vias, not 1 and 2"
    }
    lassign [lindex $wide 0] wide_statement left track right
    set vias [lsort -integer -index 1 $vias]
    lassign [lindex $vias 0] start_statement start start_y
    lassign [lindex $vias 1] end_statement end end_y
    if {$start_y != $track || $end_y != $track || $start > $left || $end < $right} {
      error "eco: the M6 vias of $name do not end its run"
    }
    set replacements [dict create \
      $wide_statement "M6 ( $start $track 12 ) ( $end * 12 )" \
      $start_statement "M5 ( $start $track ) $bar_name" \
      $end_statement "M5 ( $end $track ) $bar_name"]
    set statements [lmap statement $statements {
      if {[regexp {^M6 TAPER \( (-?\d+) (-?\d+) \) \( (-?\d+) \* \)$} $statement -> x1 y x2] && $y == $track
          && min($x1, $x2) >= $start && max($x1, $x2) <= $end} continue
      expr {[dict exists $replacements $statement] ? [dict get $replacements $statement] : $statement}
    }]
    odb::dbWire_destroy [$net getWire]
    set wire [odb::dbWire_create $net]
    set encoder [odb::dbWireEncoder]
    $encoder begin $wire
    foreach statement $statements { encode $encoder $statement [$net getNonDefaultRule] }
    $encoder end
    puts "eco: $name wide on M6 from [expr {double($start - 12) / $dbu}] to [expr {double($end + 12) / $dbu}] um,\
      with bar vias at [expr {double($start) / $dbu}] and [expr {double($end) / $dbu}] um"
  }
}

# Check the whole layout and the antennas
drt::check_drc -output_file $::env(ECO_REPORT_DIR)/eco_drc.rpt
set channel [open $::env(ECO_REPORT_DIR)/eco_drc.rpt]
set violations [regexp -all {bbox = } [read $channel]]
close $channel
set antennas [check_antennas -report_file $::env(ECO_REPORT_DIR)/eco_antennas.log]
set faults [wiring_faults]
if {![design_is_routed]} { error "eco: nets are left unrouted" }

# Compare with the start
set end_cells [cell_state $block]
set cells_changed 0
dict for {name state} $start_cells {
  if {![dict exists $end_cells $name] || [dict get $end_cells $name] ne $state} {
    puts "eco: cell $name changed"
    incr cells_changed
  }
}
incr cells_changed [expr {[dict size $end_cells] - [dict size $start_cells]}]
set end_wires [wire_state $block]
set rerouted {}
set others {}
dict for {name wire} $end_wires {
  if {![dict exists $start_wires $name] || [dict get $start_wires $name] ne $wire} {
    lappend rerouted $name
    if {$name ni $trunk_names && $name ni $displaced} { lappend others $name }
  }
}
set channel [open $::env(ECO_REPORT_DIR)/eco_rerouted.txt w]
foreach name $rerouted {
  puts $channel "[expr {$name in $trunk_names ? "trunk" : ($name in $displaced ? "displaced" : "other")}] $name"
}
close $channel
set pins_kept [expr {[pin_shapes $block] eq $start_pins}]
set die [$block getDieArea]
set core [$block getCoreArea]
set outline_kept [expr {[outline $block] eq $start_outline}]

# Write the database and its constraints
write_db $::env(ECO_ODB)
file copy -force $::env(ECO_BASE_SDC) [file rootname $::env(ECO_ODB)].sdc
puts "eco: wrote $::env(ECO_ODB)"

# Give the figures
puts "eco: cells changed $cells_changed, nets rerouted [llength $rerouted]\
  ([llength $trunk_names] trunk, [llength $displaced] displaced, [llength $others] other)"
puts "eco: router violations $violations, antenna violations $antennas, wiring faults $faults,\
  pins kept $pins_kept, outline kept $outline_kept"
if {$cells_changed > 0} { error "eco: $cells_changed cells changed" }
if {[llength $others] > 0} { error "eco: the route moved other nets: [join $others {, }]" }
if {$violations > 0} { error "eco: $violations router violations are left" }
if {$antennas > 0} { error "eco: $antennas antenna violations are left" }
if {$faults > 0} { error "eco: $faults opens, dead ends or rings in the wiring" }
if {!$pins_kept || !$outline_kept} { error "eco: the pins or the outline changed" }
