# Scan chains

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set band [expr {10 * [[[lindex [$block getRows] 0] getSite] getHeight]}]

# Trace a clock net up to its port, noting the first clock gate on the way
# The gate names the branch, and flops hung straight on the port form the ungated branch.
proc clock_root {net} {
  set branch ""
  while {$net ne "NULL"} {
    foreach bterm [$net getBTerms] { return [list [$bterm getName] $branch] }
    set driver NULL
    foreach iterm [$net getITerms] {
      if {[$iterm getIoType] eq "OUTPUT"} { set driver $iterm }
    }
    if {$driver eq "NULL"} { return {} }
    set inst [$driver getInst]
    set input [$inst findITerm CLK]
    if {$input eq "NULL"} {
      set input [$inst findITerm A]
    } elseif {$branch eq ""} {
      set branch [$inst getName]
    }
    if {$input eq "NULL"} { return {} }
    set net [$input getNet]
  }
  return {}
}

# Measure a point as its depth from the pin side of the die and its distance along that side
proc position {x y side die} {
  switch $side {
    north { list [expr {[$die yMax] - $y}] $x }
    south { list [expr {$y - [$die yMin]}] $x }
    west  { list [expr {$x - [$die xMin]}] $y }
    east  { list [expr {[$die xMax] - $x}] $y }
  }
}

# Order flops as a U that opens toward the pin side
# It runs inward in bands over one half of the flops and back out over the other, so both ends lie near
# the pins.
proc chain_order {flops side die band} {
  set placed {}
  foreach flop $flops {
    lassign [position {*}[$flop getLocation] $side $die] depth along
    lappend placed [list $depth $along $flop]
  }
  set alongs [lmap entry $placed { lindex $entry 1 }]
  set middle [expr {([tcl::mathfunc::min {*}$alongs] + [tcl::mathfunc::max {*}$alongs]) / 2}]
  set keyed {}
  foreach entry $placed {
    lassign $entry depth along flop
    set row [expr {$depth / $band}]
    if {$along < $middle} {
      lappend keyed [list 0 $row [expr {$row % 2 ? -$along : $along}] $flop]
    } else {
      lappend keyed [list 1 [expr {-$row}] [expr {$row % 2 ? $along : -$along}] $flop]
    }
  }
  set sorted [lsort -integer -index 0 [lsort -integer -index 1 [lsort -integer -index 2 $keyed]]]
  return [lmap entry $sorted { lindex $entry 3 }]
}

# Tell whether a flop is a synchronizer's first stage
proc first_stage {flop} {
  regexp {(^|[/.])meta_q(\\?\[|\$|$)} [$flop getName]
}

# Read the chains as clock, scan input and scan output
set chains {}
foreach entry $::env(SCAN_CHAINS) {
  lassign [split $entry :] clock scan_in scan_out
  foreach name [list $scan_in $scan_out] {
    if {[$block findBTerm $name] eq "NULL"} { error "scan: no port $name" }
  }
  dict lappend chains $clock [list $scan_in $scan_out]
}

# Group the scan flops by clock domain and note each one's branch
set domains {}
set branch_of {}
foreach inst [$block getInsts] {
  if {![string match SDF* [[$inst getMaster] getName]]} continue
  lassign [clock_root [[$inst findITerm CLK] getNet]] port branch
  if {![dict exists $chains $port]} { error "scan: [$inst getName] is clocked from '$port'" }
  dict lappend domains $port $inst
  dict set branch_of $inst $branch
}

foreach {clock ends} $chains {
  if {![dict exists $domains $clock]} { error "scan: no flops on $clock" }
  set flops [dict get $domains $clock]
  set count [llength $ends]
  if {[llength $flops] < $count} { error "scan: [llength $flops] flops on $clock for $count chains" }

  # Take the pin side from the first scan input, and sort the chains along it
  lassign [[$block findBTerm [lindex $ends 0 0]] getFirstPinLocation] ok pin_x pin_y
  set side [lindex [lsort -real -index 1 [list \
    [list north [expr {[$die yMax] - $pin_y}]] [list south [expr {$pin_y - [$die yMin]}]] \
    [list west [expr {$pin_x - [$die xMin]}]] [list east [expr {[$die xMax] - $pin_x}]]]] 0 0]
  set ends [lsort -integer -index 2 [lmap end $ends {
    lassign [[$block findBTerm [lindex $end 0]] getFirstPinLocation] ok x y
    list {*}$end [lindex [position $x $y $side $die] 1]
  }]]

  # Cut the domain along the pin side into one stripe a chain
  set by_along [lsort -integer -index 0 [lmap flop $flops {
    list [lindex [position {*}[$flop getLocation] $side $die] 1] $flop
  }]]
  set total [llength $by_along]

  for {set index 0} {$index < $count} {incr index} {
    lassign [lindex $ends $index] scan_in_name scan_out_name
    set stripe [lmap entry [lrange $by_along [expr {$index * $total / $count}] \
      [expr {($index + 1) * $total / $count - 1}]] { lindex $entry 1 }]

    # Order the stripe as a U by location alone
    # Where gated and ungated flops of the domain sit side by side the chain steps between branches. Test
    # mode holds every gate open in shift and the tree balances the branches into one leaf window, so such
    # a step is an ordinary shift path of one clock, which hold repair covers.
    set chain [chain_order $stripe $side $die $band]

    # Keep a synchronizer's first stage off the end of the chain
    if {[first_stage [lindex $chain end]]} {
      set last [expr {[llength $chain] - 1}]
      while {$last >= 0 && [first_stage [lindex $chain $last]]} { incr last -1 }
      if {$last < 0} { error "scan: chain $scan_out_name holds only first stages" }
      set chain [concat [lreplace $chain $last $last] [list [lindex $chain $last]]]
    }

    # Buffer the scan input at its pin and connect the first flop
    set name [string trim [regsub -all {[^A-Za-z0-9]+} $scan_in_name _] _]
    set scan_in [$block findBTerm $scan_in_name]
    lassign [$scan_in getFirstPinLocation] ok pin_x pin_y
    set first [lindex $chain 0]
    [$first findITerm SI] connect [$scan_in getNet]
    insert_buffer -net [[$scan_in getNet] getName] -buffer_cell BUFx2_ASAP7_75t_R \
      -buffer_name ${name}_buffer -net_name ${name}_buffered \
      -location [list [expr {double($pin_x) / $dbu}] [expr {double($pin_y) / $dbu}]]

    # Link the flops, counting where the chain changes branch
    set previous $first
    set changes 0
    foreach flop [lrange $chain 1 end] {
      [$flop findITerm SI] connect [[$previous findITerm QN] getNet]
      if {[dict get $branch_of $flop] ne [dict get $branch_of $previous]} { incr changes }
      set previous $flop
    }

    # Move the output port's buffer from its tie cell to the last flop
    set scan_out [$block findBTerm $scan_out_name]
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
      # Give the port a buffer of its own, which port buffering skipped while the port was constant
      # The last flop's output also feeds logic, and a port on such a net fails sign-off's port check.
      set tie_net [$scan_out getNet]
      set name [string trim [regsub -all {[^A-Za-z0-9]+} $scan_out_name _] _]
      set port_net [odb::dbNet_create $block ${name}_buffered]
      $scan_out connect $port_net
      set buffer [odb::dbInst_create $block [[ord::get_db] findMaster BUFx2_ASAP7_75t_R] ${name}_buffer]
      [$buffer findITerm A] connect $tail
      [$buffer findITerm Y] connect $port_net
      lassign [$scan_out getFirstPinLocation] ok pin_x pin_y
      $buffer setLocation $pin_x $pin_y
      $buffer setPlacementStatus PLACED
    }
    foreach iterm [$tie_net getITerms] {
      if {[$iterm getIoType] eq "OUTPUT" && [llength [$tie_net getITerms]] == 1} {
        odb::dbInst_destroy [$iterm getInst]
      }
    }
    if {![llength [$tie_net getITerms]] && ![llength [$tie_net getBTerms]]} { odb::dbNet_destroy $tie_net }

    set branches [lsort -unique [lmap flop $chain { dict get $branch_of $flop }]]
    set branches [lmap branch $branches { expr {$branch eq "" ? "ungated" : [regsub {/u_icg$} $branch ""]} }]
    puts "scan: chain $scan_in_name to $scan_out_name on $clock holds [llength $chain] flops, from [$first getName] to [$previous getName]"
    puts "scan: chain $scan_in_name opens $side over branches [join $branches {, }], $changes changes of branch"
  }
}
