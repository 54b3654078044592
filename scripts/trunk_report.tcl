# Clock trunk of the routed top

# Stop with a verdict line
proc fail {text} {
  puts "trunk: FAIL $text"
  exit 1
}

# Check the inputs
foreach name {TRUNK_CORNER TRUNK_LIBS TRUNK_ODB TRUNK_SPEF TRUNK_SDC TRUNK_DERATES TRUNK_LATENCY TRUNK_PORT_LIB
    TRUNK_REPORT} {
  if {![info exists ::env($name)] || [string trim $::env($name)] eq ""} {
    fail "$name is not set"
  }
}
foreach file [concat $::env(TRUNK_LIBS) $::env(TRUNK_ODB) $::env(TRUNK_SPEF) $::env(TRUNK_SDC) $::env(TRUNK_DERATES) \
    $::env(TRUNK_LATENCY) $::env(TRUNK_PORT_LIB)] {
  if {![file readable $file]} {
    fail "missing input $file"
  }
}
set corner $::env(TRUNK_CORNER)
source [file join [file dirname [info script]] .. flow dedup_top clock_leaves.tcl]

# Load the routed top with its wires and the hand-off constraints of mode func
# The hand-off counts every clock from its pin, so each arrival below is taken behind the pin.
puts "trunk: $corner, reading [llength $::env(TRUNK_LIBS)] Liberty files and [file tail $::env(TRUNK_ODB)]"
foreach library $::env(TRUNK_LIBS) { read_liberty $library }
read_db $::env(TRUNK_ODB)
read_spef $::env(TRUNK_SPEF)
read_sdc $::env(TRUNK_SDC)
read_sdc $::env(TRUNK_DERATES)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Take the derates and the latencies that the hand-off assumes
# A partition's own tree comes from its view, which holds nominal delays, so it gets the same derates.
set derate_early ""
set derate_late ""
set channel [open $::env(TRUNK_DERATES)]
foreach line [split [read $channel] "\n"] {
  if {[regexp {^set_timing_derate -early ([0-9.]+)$} $line -> value]} { set derate_early $value }
  if {[regexp {^set_timing_derate -late ([0-9.]+)$} $line -> value]} { set derate_late $value }
}
close $channel
if {$derate_early eq "" || $derate_late eq ""} {
  fail "[file tail $::env(TRUNK_DERATES)] sets no early and late derate for the whole design"
}
set latency [dict create]
set channel [open $::env(TRUNK_LATENCY)]
foreach line [split [read $channel] "\n"] {
  if {$line eq ""} continue
  dict set latency [lindex $line 0] [lrange $line 1 2]
}
close $channel
foreach clock {clk_core hclk} {
  if {![dict exists $latency $clock]} {
    fail "[file tail $::env(TRUNK_LATENCY)] has no latency of $clock"
  }
}

# Collect the report
set lines {}
proc line {text} {
  lappend ::lines $text
}
proc um {value} {
  format %.3f [expr {double($value) / $::dbu}]
}
proc place {inst} {
  lassign [$inst getLocation] x y
  format "(%s, %s)" [um $x] [um $y]
}
proc ps {value} {
  format %.1f $value
}

# Give a pin's late and early rising arrival behind the clock pin
proc arrivals {pin} {
  list [rise_arrival $pin max] [rise_arrival $pin min]
}

# Give a partition's own tree latency behind a clock pin from its view, and stop where the view has none
proc own_tree {liberty pin slew which} {
  if {[catch {view_tree_latency $liberty $pin $slew $which fail} value]} {
    fail $value
  }
  return $value
}

# Give a pin's place and layer
proc pin_place {name} {
  set bterm [$::block findBTerm $name]
  if {$bterm eq "NULL"} {
    fail "no pin $name"
  }
  set box [lindex [[lindex [$bterm getBPins] 0] getBoxes] 0]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  set die [$::block getDieArea]
  set edges [dict create west $x east [expr {[$die xMax] - $x}] south $y north [expr {[$die yMax] - $y}]]
  set edge [lindex [lsort -real -stride 2 -index 1 $edges] 0]
  list $edge [um $x] [um $y] [[$box getTechLayer] getName]
}

# Give the routed length of a net by layer, with the widths used on each
proc routed_layers {net} {
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    fail "net [$net getName] has no routed wire"
  }
  set shapes [odb::dbWireShapeItr]
  $shapes begin $wire
  set shape [odb::dbShape]
  set found [dict create]
  while {[$shapes next $shape]} {
    if {[$shape isVia]} continue
    set dx [expr {[$shape xMax] - [$shape xMin]}]
    set dy [expr {[$shape yMax] - [$shape yMin]}]
    set layer [[$shape getTechLayer] getName]
    dict set found $layer length [expr {([dict exists $found $layer] ? [dict get $found $layer length] : 0) + max($dx, $dy) - min($dx, $dy)}]
    dict lappend found $layer widths [expr {min($dx, $dy)}]
  }
  return $found
}

# Describe the pins of the clocks
set die [$block getDieArea]
line "Clock trunk of dedup_top at the $corner corner, on the extracted wires with sign-off's derates"
line "Arrivals are rising edges in ps behind each clock's own pin, late and early."
line ""
line [format "Die %s by %s um" [um [$die xMax]] [um [$die yMax]]]
line ""
line "Clock pins"
line [format "  %-10s %-6s %9s %9s  %-5s %s" pin edge "x um" "y um" layer "transition max, min ps"]
set clock_pins [concat clk_core hclk [lmap port {0 1 2 3 4 5 6 7} { string cat clk_rx $port }]]
foreach name $clock_pins {
  lassign [pin_place $name] edge x y layer
  set port [get_ports $name]
  set transition [format "%s, %s" [ps [expr {max([get_property $port slew_max_rise], [get_property $port slew_max_fall])}]] \
    [ps [expr {min([get_property $port slew_min_rise], [get_property $port slew_min_fall])}]]]
  line [format "  %-10s %-6s %9s %9s  %-5s %s" $name $edge $x $y $layer $transition]
}

# Follow the trunk from the pin to the hub
set net [$block findNet clk_core]
set trunk {}
while {1} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} { lappend loads $iterm }
  }
  if {[llength $loads] != 1 || [[[lindex $loads 0] getInst] findITerm Y] eq "NULL"} break
  lappend trunk [list $net [[lindex $loads 0] getInst]]
  set net [[[[lindex $loads 0] getInst] findITerm Y] getNet]
}
set hub_net $net
if {![llength $trunk]} {
  fail "clk_core fans out at its pin, so the top has no trunk"
}
line ""
line "clk_core trunk, [llength $trunk] repeaters from the pin to the hub"
line [format "  %-20s %-10s %-17s %s" net rule "rule width, space" "routed um by layer (drawn width um)"]
foreach item $trunk {
  lassign $item trunk_net repeater
  set rule [$trunk_net getNonDefaultRule]
  set rule_name [expr {$rule eq "NULL" ? "default" : [$rule getName]}]
  set layers [routed_layers $trunk_net]
  set main [lindex [lsort -integer -decreasing -stride 2 -index 1 \
    [concat {*}[lmap {layer fields} $layers { list $layer [dict get $fields length] }]]] 0]
  set rule_text "-"
  if {$rule ne "NULL"} {
    foreach layer_rule [$rule getLayerRules] {
      if {[[$layer_rule getLayer] getName] eq $main} {
        set rule_text [format "%s %s, %s" $main [um [$layer_rule getWidth]] [um [$layer_rule getSpacing]]]
      }
    }
  }
  set routed {}
  foreach {layer fields} [lsort -stride 2 -index 0 $layers] {
    if {[dict get $fields length] < $::dbu} continue
    lappend routed [format "%s %.1f (%s)" $layer [expr {double([dict get $fields length]) / $::dbu}] \
      [join [lmap width [lsort -unique -integer [dict get $fields widths]] { um $width }] /]]
  }
  line [format "  %-20s %-10s %-17s %s" [$trunk_net getName] $rule_name $rule_text [join $routed {, }]]
}
line [format "  %-20s %-22s %-19s %-6s %8s %8s" repeater cell "place um" orient late early]
foreach item $trunk {
  lassign $item trunk_net repeater
  lassign [arrivals [$repeater findITerm Y]] late early
  line [format "  %-20s %-22s %-19s %-6s %8s %8s" [$repeater getName] [[$repeater getMaster] getName] [place $repeater] \
    [$repeater getOrient] [ps $late] [ps $early]]
}

# Place the gates and the ungated root at the hub
set gates [hub_gates]
set free_root [ungated_root $gates]
line ""
line "Hub on net [$hub_net getName]: eleven gates and the ungated root, clock pin arrivals"
line [format "  %-12s %-34s %-22s %-19s %8s %8s" branch instance cell "place um" late early]
set gate_lates {}
set roots [dict merge $gates [dict create ungated $free_root]]
dict for {branch inst} $roots {
  set clock_pin [expr {$branch eq "ungated" ? [$inst findITerm A] : [$inst findITerm CLK]}]
  lassign [arrivals $clock_pin] late early
  if {$branch ne "ungated"} { lappend gate_lates $late }
  line [format "  %-12s %-34s %-22s %-19s %8s %8s" $branch [string map {\\ ""} [$inst getName]] [[$inst getMaster] getName] [place $inst] \
    [ps $late] [ps $early]]
}
line [format "  gates from %s to %s ps late, %s ps apart" [ps [tcl::mathfunc::min {*}$gate_lates]] \
  [ps [tcl::mathfunc::max {*}$gate_lates]] [ps [expr {[tcl::mathfunc::max {*}$gate_lates] - [tcl::mathfunc::min {*}$gate_lates]}]]]

# Measure each branch from its gate to its leaves
# A port branch ends at its partition's pin, behind which the partition's own tree from its view adds to the
# leaves.
line ""
line "Branches, from the gate's clock pin to the leaves"
line [format "  %-11s %6s %8s %17s %17s %17s %s" branch pads "pins" "gate late, early" "own tree" "leaves" "gate to leaves"]
set leaf_early ""
set leaf_late ""
dict for {branch inst} $roots {
  set clock_pin [expr {$branch eq "ungated" ? [$inst findITerm A] : [$inst findITerm CLK]}]
  set out_pin [expr {$branch eq "ungated" ? [$inst findITerm Y] : [$inst findITerm GCLK]}]
  lassign [arrivals $clock_pin] gate_late gate_early
  set pads 0
  foreach other [$block getInsts] {
    if {[regexp "^clk_${branch}_pad\[0-9\]*$" [$other getName]]} { incr pads }
  }
  set leaves [clock_leaves [$out_pin getNet]]
  set early ""
  set late ""
  set own "-"
  foreach leaf $leaves {
    lassign [arrivals $leaf] leaf_max leaf_min
    if {[[[$leaf getInst] getMaster] getName] eq "dedup_port"} {
      set slew [get_property [get_pins [pin_name $leaf]] slew_max_rise]
      set tree_min [own_tree $::env(TRUNK_PORT_LIB) clk_core $slew min]
      set tree_max [own_tree $::env(TRUNK_PORT_LIB) clk_core $slew max]
      set own [format "%s, %s" [ps $tree_max] [ps $tree_min]]
      set leaf_max [expr {$leaf_max + $derate_late * $tree_max}]
      set leaf_min [expr {$leaf_min + $derate_early * $tree_min}]
    }
    if {$late eq "" || $leaf_max > $late} { set late $leaf_max }
    if {$early eq "" || $leaf_min < $early} { set early $leaf_min }
  }
  if {$late eq ""} {
    fail "branch $branch reaches no leaf"
  }
  if {$leaf_late eq "" || $late > $leaf_late} { set leaf_late $late }
  if {$leaf_early eq "" || $early < $leaf_early} { set leaf_early $early }
  line [format "  %-11s %6d %8d %17s %17s %17s %s to %s" $branch $pads [llength $leaves] \
    "[ps $gate_late], [ps $gate_early]" $own "[ps $early] to [ps $late]" \
    [ps [expr {$early - $gate_early}]] [ps [expr {$late - $gate_late}]]]
}
line [format "  all leaves from %s to %s ps" [ps $leaf_early] [ps $leaf_late]]

# Place the repeaters of each port branch
line ""
line "Port branches: repeaters from the hub to each partition's clk_core pin"
line [format "  %-8s %-19s %-19s %-19s %-19s %8s %8s" partition lead edge pin "partition pin" late early]
foreach port {0 1 2 3 4 5 6 7} {
  set places {}
  foreach role {lead edge pin} {
    set found ""
    foreach inst [$block getInsts] {
      if {[regexp "^clk_port${port}_${role}\[0-9\]*$" [$inst getName]]} { set found $inst }
    }
    if {$found eq ""} {
      fail "port branch $port has no $role repeater"
    }
    lappend places [place $found]
  }
  set pin [[$block findInst u_port$port] findITerm clk_core]
  set box [$pin getBBox]
  lassign [arrivals $pin] late early
  line [format "  %-8s %-19s %-19s %-19s %-19s %8s %8s" u_port$port {*}$places \
    [format "(%s, %s)" [um [expr {([$box xMin] + [$box xMax]) / 2}]] [um [expr {([$box yMin] + [$box yMax]) / 2}]]] \
    [ps $late] [ps $early]]
}

# Give the window of an outside register's clock from the slack of an interface's ports
# A later outside clock costs the inputs' setup and the outputs' hold, an earlier one the outputs' setup and
# the inputs' hold.
proc outside_window {inputs outputs} {
  set worst [dict create in_max "" in_min "" out_max "" out_min ""]
  foreach {ports direction} [list $inputs in $outputs out] {
    foreach port $ports {
      foreach delay {max min} {
        set paths [find_timing_paths [expr {$direction eq "in" ? "-from" : "-to"}] $port -path_delay $delay -sort_by_slack]
        if {![llength $paths]} continue
        set slack [get_property [lindex $paths 0] slack]
        set key ${direction}_$delay
        if {[dict get $worst $key] eq "" || $slack < [dict get $worst $key]} { dict set worst $key $slack }
      }
    }
  }
  dict for {key value} $worst {
    if {$value eq ""} {
      fail "no $key path at the ports of an interface"
    }
  }
  set later [expr {min([dict get $worst in_max], [dict get $worst out_min])}]
  set earlier [expr {min([dict get $worst out_max], [dict get $worst in_min])}]
  list $later $earlier $worst
}

# Report what the chip must give the outside register of an interface
proc outside_lines {label clock inputs outputs} {
  lassign [dict get $::latency $clock] late early
  lassign [outside_window $inputs $outputs] later earlier worst
  line [format "  %-14s %8s %8s  %8s %8s %8s %8s  %s to %s" $label [ps $late] [ps $early] \
    [ps [dict get $worst in_max]] [ps [dict get $worst in_min]] [ps [dict get $worst out_max]] [ps [dict get $worst out_min]] \
    [ps [expr {$early - $earlier}]] [ps [expr {$late + $later}]]]
}
line ""
line "Outside registers: latency behind the block's clock pin that the budgets assume, the ports' slack with the"
line "hand-off constraints, and the window in which the chip's tree must clock the register (early to late)"
line [format "  %-14s %8s %8s  %8s %8s %8s %8s  %s" interface late early "in setup" "in hold" "out setup" "out hold" window]
outside_lines "verdict" clk_core [get_ports m_verdict_ready] [get_ports {m_verdict_valid m_verdict_data[*]}]
outside_lines "AHB-Lite" hclk [get_ports {hresetn hsel haddr[*] htrans[*] hwrite hsize[*] hwdata[*] hready}] \
  [get_ports {hreadyout hrdata[*] hresp}]
foreach port {0 1 2 3 4 5 6 7} {
  if {![dict exists $latency clk_rx$port]} {
    fail "[file tail $::env(TRUNK_LATENCY)] has no latency of clk_rx$port"
  }
  outside_lines "stream $port" clk_rx$port [get_ports "s${port}_axis_tvalid s${port}_axis_tlast s${port}_axis_tdata[*] \
    s${port}_axis_tkeep[*] s${port}_axis_tuser[*]"] [get_ports s${port}_axis_tready]
}

# Follow each receive clock to its partition
line ""
line "Receive clocks: buffer at the pin, the partition's clk_rx pin, where its gate stands, and its own tree"
line [format "  %-8s %-20s %-19s %-19s %17s %17s %17s" clock buffer "place um" "partition pin" "pin late, early" \
  "own tree" "leaves"]
foreach port {0 1 2 3 4 5 6 7} {
  set buffer ""
  foreach inst [$block getInsts] {
    if {[regexp "^clk_rx${port}_port\[0-9\]*$" [$inst getName]]} { set buffer $inst }
  }
  if {$buffer eq ""} {
    fail "clk_rx$port has no buffer at its pin"
  }
  set pin [[$block findInst u_port$port] findITerm clk_rx]
  set box [$pin getBBox]
  lassign [arrivals $pin] late early
  set slew [get_property [get_pins u_port$port/clk_rx] slew_max_rise]
  set tree_max [own_tree $::env(TRUNK_PORT_LIB) clk_rx $slew max]
  set tree_min [own_tree $::env(TRUNK_PORT_LIB) clk_rx $slew min]
  line [format "  %-8s %-20s %-19s %-19s %17s %17s %17s" clk_rx$port [$buffer getName] [place $buffer] \
    [format "(%s, %s)" [um [expr {([$box xMin] + [$box xMax]) / 2}]] [um [expr {([$box yMin] + [$box yMax]) / 2}]]] \
    "[ps $late], [ps $early]" "[ps $tree_max], [ps $tree_min]" \
    "[ps [expr {$early + $derate_early * $tree_min}]] to [ps [expr {$late + $derate_late * $tree_max}]]"]
}

# Sum up hclk, whose tree serves the bus registers at the east end
set hclk_pins [all_registers -clock hclk -clock_pins]
set hclk_late ""
set hclk_early ""
foreach pin $hclk_pins {
  set late [get_property $pin arrival_max_rise]
  set early [get_property $pin arrival_min_rise]
  if {$hclk_late eq "" || $late > $hclk_late} { set hclk_late $late }
  if {$hclk_early eq "" || $early < $hclk_early} { set hclk_early $early }
}
if {$hclk_late eq ""} {
  fail "hclk reaches no register"
}
set hclk_buffers [llength [lsearch -all -glob [lmap inst [$block getInsts] { $inst getName }] clkbuf_*_hclk]]
line ""
line [format "hclk: a tree of %d buffers to %d registers, leaves from %s to %s ps" $hclk_buffers [llength $hclk_pins] \
  [ps $hclk_early] [ps $hclk_late]]

# List the tree's nets and cells by part, for the picture
# A net that reaches a flop or a bank is a leaf net. The walk goes through buffers and inverters, as the
# tree's own walk does, and stops at gates, flops, banks and partitions.
proc tree_parts {net part} {
  set leaf 0
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    set master [$inst getMaster]
    if {![$master isBlock] && [regexp {^(BUF|INV|HB|CKINV)} [$master getName]]} {
      lappend ::parts [list cell $part [$inst getName]]
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          tree_parts [$output getNet] $part
        }
      }
    } elseif {[$master getName] ne "dedup_port"} {
      set leaf 1
      lappend ::parts [list leaf $part [$inst getName]]
    }
  }
  lappend ::parts [list [expr {$leaf ? "leaf_net" : "net"}] $part [$net getName]]
}
if {[info exists ::env(TRUNK_PARTS)] && $::env(TRUNK_PARTS) ne ""} {
  set parts {}
  foreach item $trunk {
    lassign $item trunk_net repeater
    lappend parts [list net trunk [$trunk_net getName]] [list cell trunk [$repeater getName]]
  }
  lappend parts [list net hub [$hub_net getName]]
  dict for {branch inst} $roots {
    lappend parts [list cell gate [$inst getName]]
    set out_pin [expr {$branch eq "ungated" ? [$inst findITerm Y] : [$inst findITerm GCLK]}]
    tree_parts [$out_pin getNet] $branch
  }
  foreach port {0 1 2 3 4 5 6 7} {
    tree_parts [$block findNet clk_rx$port] receive
  }
  tree_parts [$block findNet hclk] hclk
  set file [open $::env(TRUNK_PARTS) w]
  foreach part $parts {
    puts $file [join $part]
  }
  close $file
  puts "trunk: $corner, [llength $parts] nets and cells of the trees in $::env(TRUNK_PARTS)"
}

# Write the report
set file [open $::env(TRUNK_REPORT) w]
puts $file [join $lines "\n"]
close $file
puts "trunk: $corner, wrote $::env(TRUNK_REPORT)"
