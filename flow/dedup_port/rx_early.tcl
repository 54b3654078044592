# Early receive branch for the stream input register

# The top times the stream inputs from the clk_rx pin, so the flow repairs their hold against a change right
# at the pin. The flops that take them sat 180 to 220 ps down the tree at SS, and each input needed about seven
# buffers of delay. Those within RX_EARLY_DEPTH of the pins move here to a branch of their own: a root buffer
# beside the gate, which stands at the pin, and a leaf buffer for each cluster of about RX_EARLY_LEAF_SIZE.
# The branch may lead the tree's latest flop by at most RX_EARLY_SKEW, so buffers go in ahead of its root
# until it does, which keeps the partition's receive skew inside its limit.

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set leaf_size $::env(RX_EARLY_LEAF_SIZE)
set root_master [$db findMaster $::env(RX_EARLY_ROOT_CELL)]
set leaf_master [$db findMaster $::env(RX_EARLY_LEAF_CELL)]
if {$root_master eq "NULL" || $leaf_master eq "NULL"} {
  error "rx_early: no master $::env(RX_EARLY_ROOT_CELL) or $::env(RX_EARLY_LEAF_CELL)"
}

# The gate of the receive clock and the net it drives
set gate [$block findInst $::env(RX_EARLY_GATE)]
if {$gate eq "NULL"} {
  error "rx_early: no gate $::env(RX_EARLY_GATE)"
}
set gated_net [[$gate findITerm GCLK] getNet]

# Flops whose data comes from the stream pins through logic alone
set stream [get_ports $::env(RX_EARLY_PORTS)]
set flops {}
foreach pin [get_fanout -from $stream -endpoints_only -flat] {
  set inst [$block findInst [get_full_name [get_cells -of_objects $pin]]]
  if {$inst eq "NULL" || ![[$inst getMaster] isSequential] || [lsearch -exact $flops $inst] >= 0} {
    continue
  }
  set clock [$inst findITerm CLK]
  if {$clock eq "NULL" || [$clock getNet] eq "NULL"} {
    continue
  }
  lappend flops $inst
}
if {[llength $flops] < $leaf_size} {
  error "rx_early: only [llength $flops] flops take the stream inputs"
}

# Keep the flops near the stream pins: one further in has a long wire from its pin, which gives the delay
set pin_y {}
foreach port $stream {
  set box [[$block findBTerm [get_full_name $port]] getBBox]
  lappend pin_y [expr {([$box yMin] + [$box yMax]) / 2}]
}
set edge_y [tcl::mathfunc::min {*}$pin_y]
if {[tcl::mathfunc::max {*}$pin_y] != $edge_y} {
  error "rx_early: the stream pins are not all on the south edge"
}
set depth [expr {$::env(RX_EARLY_DEPTH) * $dbu}]
set flops [lmap flop $flops { expr {[lindex [$flop getLocation] 1] - $edge_y <= $depth ? $flop : [continue]} }]

# Keep only flops on the gated tree, whose leaf nets the tree builder made
proc on_gated_tree {flop gated_net} {
  set net [[$flop findITerm CLK] getNet]
  for {set level 0} {$level < 8} {incr level} {
    if {$net eq $gated_net} { return 1 }
    set driver NULL
    foreach iterm [$net getITerms] {
      if {[$iterm getIoType] eq "OUTPUT"} { set driver $iterm }
    }
    if {$driver eq "NULL"} { return 0 }
    set input [[$driver getInst] findITerm A]
    if {$input eq "NULL"} { return 0 }
    set net [$input getNet]
  }
  return 0
}
set flops [lmap flop $flops { expr {[on_gated_tree $flop $gated_net] ? $flop : [continue]} }]

# Cluster the flops by location: start from bands along the pin edge, then move each flop to the nearest
# centre that has room, a few times
set count [expr {int(ceil(double([llength $flops]) / $leaf_size))}]
set sorted [lsort -real -index 0 [lmap flop $flops { list [lindex [$flop getLocation] 0] $flop }]]
set centres {}
for {set cluster 0} {$cluster < $count} {incr cluster} {
  set first [expr {$cluster * [llength $sorted] / $count}]
  set last [expr {($cluster + 1) * [llength $sorted] / $count - 1}]
  set sx 0.0; set sy 0.0
  foreach entry [lrange $sorted $first $last] {
    lassign [[lindex $entry 1] getLocation] x y
    set sx [expr {$sx + $x}]; set sy [expr {$sy + $y}]
  }
  set size [expr {$last - $first + 1}]
  lappend centres [list [expr {$sx / $size}] [expr {$sy / $size}]]
}
for {set round 0} {$round < 12} {incr round} {
  set members [lrepeat $count {}]
  foreach flop $flops {
    lassign [$flop getLocation] x y
    set best 0; set best_distance inf
    for {set cluster 0} {$cluster < $count} {incr cluster} {
      lassign [lindex $centres $cluster] cx cy
      set members_now [llength [lindex $members $cluster]]
      set distance [expr {abs($x - $cx) + abs($y - $cy)}]
      if {$members_now < 1.25 * $leaf_size && $distance < $best_distance} {
        set best $cluster; set best_distance $distance
      }
    }
    lset members $best [concat [lindex $members $best] [list $flop]]
  }
  set centres [lmap group $members {
    if {[llength $group] == 0} { continue }
    set sx 0.0; set sy 0.0
    foreach flop $group { lassign [$flop getLocation] x y; set sx [expr {$sx + $x}]; set sy [expr {$sy + $y}] }
    list [expr {$sx / [llength $group]}] [expr {$sy / [llength $group]}]
  }]
  set count [llength $centres]
}
set members [lmap group $members { expr {[llength $group] ? [list $group] : [continue]} }]
set members [lmap group $members { lindex $group 0 }]

# Build the branch: a root buffer beside the gate, which stands at the clk_rx pin, and a leaf buffer at each
# cluster
set root_net [odb::dbNet_create $block clk_rx_early]
$root_net setSigType CLOCK
set root [odb::dbInst_create $block $root_master clkbuf_rx_early]
lassign [$gate getLocation] gate_x gate_y
$root setLocation [expr {$gate_x + [[$gate getMaster] getWidth]}] $gate_y
$root setPlacementStatus PLACED
[$root findITerm A] connect $gated_net
[$root findITerm Y] connect $root_net

set emptied {}
set index 0
foreach group $members centre $centres {
  set leaf_net [odb::dbNet_create $block clk_rx_early_$index]
  $leaf_net setSigType CLOCK
  set leaf [odb::dbInst_create $block $leaf_master clkbuf_rx_early_$index]
  $leaf setLocation [expr {int([lindex $centre 0])}] [expr {int([lindex $centre 1])}]
  $leaf setPlacementStatus PLACED
  [$leaf findITerm A] connect $root_net
  [$leaf findITerm Y] connect $leaf_net
  foreach flop $group {
    set pin [$flop findITerm CLK]
    set old [$pin getNet]
    $pin disconnect
    $pin connect $leaf_net
    if {[lsearch -exact $emptied $old] < 0} { lappend emptied $old }
  }
  puts [format "rx_early: leaf %d, %d flops around (%.1f, %.1f) um" $index [llength $group] \
    [expr {[lindex $centre 0] / $dbu}] [expr {[lindex $centre 1] / $dbu}]]
  incr index
}

# Take out the old leaf buffers that have no flop left
set removed 0
foreach net $emptied {
  set loads 0
  set driver NULL
  foreach iterm [$net getITerms] {
    if {[$iterm getIoType] eq "OUTPUT"} { set driver $iterm } else { incr loads }
  }
  if {$loads == 0 && $driver ne "NULL"} {
    set inst [$driver getInst]
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $net
    incr removed
  }
}
puts "rx_early: [llength $flops] flops on $index leaves, $removed emptied leaf buffers removed"

# Hold the receive skew within its bound
# The branch must not reach its flops more than RX_EARLY_SKEW before the latest flop of the tree, at either
# corner, with derates. Where it does, a buffer at a time goes in ahead of its root, beside the gate.
proc rx_spread {corner} {
  with_output_to_variable text [list report_clock_latency -clock clk_rx -corner $corner -digits 1]
  if {![regexp {\n\s*(-?[0-9.]+)\s+(-?[0-9.]+)\s+latency} $text -> early late]} {
    error "rx_early: no latency of clk_rx at $corner"
  }
  expr {$late - $early}
}
set feed_master [$db findMaster $::env(RX_EARLY_FEED_CELL)]
set feeds 0
while 1 {
  estimate_parasitics -placement
  set spreads [lmap corner $::env(CORNERS) { rx_spread $corner }]
  puts [format "rx_early: %d feed buffers, receive latency spread %s ps" $feeds \
    [join [lmap spread $spreads { format %.1f $spread }] " and "]]
  if {[tcl::mathfunc::max {*}$spreads] <= $::env(RX_EARLY_SKEW)} break
  if {$feeds == $::env(RX_EARLY_FEED_LIMIT)} {
    error "rx_early: receive latency spread [join $spreads { and }] ps exceeds $::env(RX_EARLY_SKEW) ps"
  }
  set input [$root findITerm A]
  set feed_net [odb::dbNet_create $block clk_rx_early_feed_$feeds]
  $feed_net setSigType CLOCK
  set feed [odb::dbInst_create $block $feed_master clkbuf_rx_early_feed_$feeds]
  $feed setLocation [expr {$gate_x + [[$gate getMaster] getWidth] + ($feeds + 1) * [$root_master getWidth]}] $gate_y
  $feed setPlacementStatus PLACED
  [$feed findITerm A] connect [$input getNet]
  $input disconnect
  $input connect $feed_net
  [$feed findITerm Y] connect $feed_net
  set root [$block findInst [$feed getName]]
  incr feeds
}
