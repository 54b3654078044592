# Scan chains

# Find the clock port behind each scan flop through clock gates, buffers and inverters
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
proc clock_port {net} {
  while {$net ne "NULL"} {
    foreach bterm [$net getBTerms] { return [$bterm getName] }
    set driver NULL
    foreach iterm [$net getITerms] {
      if {[$iterm getIoType] eq "OUTPUT"} { set driver $iterm }
    }
    if {$driver eq "NULL"} { return "" }
    set inst [$driver getInst]
    set input [$inst findITerm CLK]
    if {$input eq "NULL"} { set input [$inst findITerm A] }
    if {$input eq "NULL"} { return "" }
    set net [$input getNet]
  }
  return ""
}

# Group the scan flops by clock domain
set chains {clk_rx {} clk_core {}}
foreach inst [$block getInsts] {
  if {![string match SDF* [[$inst getMaster] getName]]} continue
  set port [clock_port [[$inst findITerm CLK] getNet]]
  if {![dict exists $chains $port]} { error "scan: [$inst getName] is clocked from '$port'" }
  dict lappend chains $port $inst
}

# Order each chain as a U by location
# It runs down the west half in bands and back up the east half, so both ends lie near the north pins.
set core [$block getCoreArea]
set middle [expr {([$core xMin] + [$core xMax]) / 2}]
set band [expr {10 * [[[lindex [$block getRows] 0] getSite] getHeight]}]
proc chain_order {flops middle band top} {
  set keyed {}
  foreach flop $flops {
    lassign [$flop getLocation] x y
    set row [expr {($top - $y) / $band}]
    if {$x < $middle} {
      set leg 0
      set step $row
      set along [expr {$row % 2 ? -$x : $x}]
    } else {
      set leg 1
      set step [expr {-$row}]
      set along [expr {$row % 2 ? $x : -$x}]
    }
    lappend keyed [list $leg $step $along $flop]
  }
  set sorted [lsort -integer -index 0 [lsort -integer -index 1 [lsort -integer -index 2 $keyed]]]
  return [lmap entry $sorted { lindex $entry 3 }]
}

# Connect the chains, buffering both ends at their pins
foreach {clock suffix} {clk_rx rx clk_core core} {
  set flops [chain_order [dict get $chains $clock] $middle $band [$core yMax]]
  if {![llength $flops]} { error "scan: no flops on $clock" }

  # Keep a synchronizer's first stage off the end of the chain
  set last [expr {[llength $flops] - 1}]
  while {[string match *meta_q* [[lindex $flops $last] getName]] && $last > 0} {
    set flops [lreplace $flops $last-1 $last [lindex $flops $last] [lindex $flops $last-1]]
    incr last -1
  }

  set scan_in [$block findBTerm scan_in_$suffix]
  lassign [$scan_in getFirstPinLocation] ok pin_x pin_y
  set first [lindex $flops 0]
  [$first findITerm SI] connect [$scan_in getNet]
  insert_buffer -net [[$scan_in getNet] getName] -buffer_cell BUFx2_ASAP7_75t_R \
    -buffer_name scan_in_${suffix}_buffer -net_name scan_in_${suffix}_buffered \
    -location [list [expr {double($pin_x) / $dbu}] [expr {double($pin_y) / $dbu}]]

  set previous $first
  foreach flop [lrange $flops 1 end] {
    [$flop findITerm SI] connect [[$previous findITerm QN] getNet]
    set previous $flop
  }

  # Move the output port's buffer from its tie cell to the last flop
  set scan_out [$block findBTerm scan_out_$suffix]
  set tail [[$previous findITerm QN] getNet]
  set driver NULL
  foreach iterm [[$scan_out getNet] getITerms] {
    if {[$iterm getIoType] eq "OUTPUT"} { set driver $iterm }
  }
  set driver_inst [$driver getInst]
  if {[string match BUF* [[$driver_inst getMaster] getName]]} {
    set tie_net [[$driver_inst findITerm A] getNet]
    [$driver_inst findITerm A] connect $tail
  } else {
    set tie_net [$scan_out getNet]
    $scan_out connect $tail
  }
  foreach iterm [$tie_net getITerms] {
    if {[$iterm getIoType] eq "OUTPUT" && [llength [$tie_net getITerms]] == 1} {
      odb::dbInst_destroy [$iterm getInst]
    }
  }
  if {![llength [$tie_net getITerms]] && ![llength [$tie_net getBTerms]]} { odb::dbNet_destroy $tie_net }

  puts "scan: chain $suffix holds [llength $flops] flops, from [[lindex $flops 0] getName] to [$previous getName]"
}
