# Top pins

set block [ord::get_db_block]
set ::dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]

proc to_um {value} { format %.3f [expr {double($value) / $::dbu}] }

# Collect the ports whose names match any of the patterns, and mark them taken
proc take_ports {patterns} {
  set names {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    set name [$bterm getName]
    if {[dict exists $::taken $name]} {
      continue
    }
    foreach pattern $patterns {
      if {[regexp $pattern $name]} {
        lappend names $name
        dict set ::taken $name 1
        break
      }
    }
  }
  if {[llength $names] == 0} {
    error "no port matches $patterns"
  }
  return $names
}
set ::taken [dict create]

# Find the spine's rows of banks and the middle channel between them
set die_middle [expr {([$die yMin] + [$die yMax]) / 2}]
set spine_bottom [$die yMax]
set spine_top [$die yMin]
set channel_bottom [$die yMin]
set channel_top [$die yMax]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne $::env(TOP_BANK_MASTER)} {
    continue
  }
  set box [$inst getBBox]
  set spine_bottom [expr {min($spine_bottom, [$box yMin])}]
  set spine_top [expr {max($spine_top, [$box yMax])}]
  if {[$box yMax] <= $die_middle} {
    set channel_bottom [expr {max($channel_bottom, [$box yMax])}]
  } else {
    set channel_top [expr {min($channel_top, [$box yMin])}]
  }
}
set channel_middle [expr {($channel_bottom + $channel_top) / 2}]
puts "pins: middle channel [to_um $channel_bottom] to [to_um $channel_top] um"

# Put the core clock at the middle of the west edge, where the trunk starts
place_pin -pin_name [take_ports {^clk_core$}] -layer $::env(IO_PLACER_H) \
  -location [list [to_um [$die xMin]] [to_um $channel_middle]] -force_to_die_boundary

# Put each stream on the die edge beside its partition, with its clock, reset and scan chains
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne $::env(TOP_PORT_MASTER)} {
    continue
  }
  regexp $::env(TOP_PORT_PATTERN) [$inst getName] -> number
  set number [scan $number %d]
  set rx_chain [expr {2 * $number}]
  set core_chain [expr {2 * $number + 1}]
  set box [$inst getBBox]
  set edge [expr {[$box yMin] > $die_middle ? "top" : "bottom"}]
  set names [take_ports [list "^s${number}_axis_" "^clk_rx${number}\$" "^rst_rx${number}_n\$" \
    "^scan_(in|out)\\\[($rx_chain|$core_chain)\\\]\$"]]
  set_io_pin_constraint -pin_names $names -region "$edge:[to_um [$box xMin]]-[to_um [$box xMax]]"
  puts "pins: stream $number, [llength $names] ports on the $edge edge from [to_um [$box xMin]] to [to_um [$box xMax]] um"
}

# Put resets, test controls and the top's core chains at the trunk's end of the middle channel
set names [take_ports {^rst_core_n$ ^scan_en$ ^test_mode$ {^scan_(in|out)\[(16|17|18|19)\]$}}]
set_io_pin_constraint -pin_names $names -region "left:[to_um $channel_bottom]-[to_um $channel_top]"
puts "pins: [llength $names] ports on the west edge"

# Put the verdict port at the east end of the middle channel, and AHB-Lite beside it
set names [take_ports {^m_verdict_}]
set_io_pin_constraint -pin_names $names -region "right:[to_um $channel_bottom]-[to_um $channel_top]"
puts "pins: [llength $names] verdict ports on the east edge"
set names [take_ports {^h {^scan_(in|out)\[20\]$}}]
set_io_pin_constraint -pin_names $names -region "right:[to_um $spine_bottom]-[to_um $spine_top]"
puts "pins: [llength $names] AHB-Lite and hclk chain ports on the east edge"

# Every port must have a side
set left_over {}
foreach bterm [$block getBTerms] {
  if {![dict exists $::taken [$bterm getName]] && [$bterm getSigType] ni {POWER GROUND}} {
    lappend left_over [$bterm getName]
  }
}
if {[llength $left_over]} {
  error "ports without a place: $left_over"
}
