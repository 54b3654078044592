# Top clock tree balance

source [file dirname [info script]]/clock_leaves.tcl
source $::env(CLOCK_LIMITS)

# Load the built tree at the slow corner
# The tree is balanced in a session of its own, since a tree timed in the session that built it came out about
# 3 ps earlier than the same tree read back.
foreach library $::env(SLOW_LIBS) { read_liberty $library }
read_db $::env(TREE_ODB)
set ::clock_tree_built 1
read_sdc $::env(TIMING_SDC)
source [file dirname [info script]]/rc.tcl
source $::env(WIRE_ESTIMATE_TCL)

# Balance at nominal delays
# The leaf window is a nominal figure, so the derates come off here and go back on for the summary.
unset_timing_derate
estimate_parasitics -placement

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
proc at {inst} {
  lassign [$inst getLocation] x y
  list [expr {double($x) / $::dbu}] [expr {double($y) / $::dbu}]
}

# Find the gates, the ungated root and the banks
set gates [hub_gates]
set free_root [ungated_root $gates]
set banks [dict create]
foreach branch {ring_north ring_south} {
  foreach leaf [clock_leaves [[[dict get $gates $branch] findITerm GCLK] getNet]] {
    if {[[[$leaf getInst] getMaster] getName] eq "fakeram_256x128"} {
      dict lappend banks $branch $leaf
    }
  }
}

# Report the tree before balancing
foreach branch [dict keys $gates] {
  set inst [dict get $gates $branch]
  dict set roots $branch [[$inst findITerm GCLK] getNet]
  lassign [leaf_window [dict get $roots $branch]] early late
  puts [format "cts: %-10s gate clock %6.1f ps, leaves %6.1f to %6.1f ps before balancing" $branch \
    [rise_arrival [$inst findITerm CLK] max] $early $late]
}
dict set roots ungated [[$free_root findITerm Y] getNet]
lassign [leaf_window [dict get $roots ungated]] early late
puts [format "cts: %-10s root %6.1f ps, leaves %6.1f to %6.1f ps before balancing" ungated \
  [rise_arrival [$free_root findITerm A] max] $early $late]

# Give a bank's early and late clock arrival
proc bank_arrivals {iterm} { list [rise_arrival $iterm min] [rise_arrival $iterm max] }

# Give the narrowness of an early and late arrival, larger when they lie closer
proc narrowness {arrivals} {
  lassign $arrivals early late
  expr {$early - $late}
}

# List the nets that the buffers on a clock net drive
proc child_nets {net} {
  set children {}
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[$iterm isInputSignal] && [string match BUF* [[$inst getMaster] getName]]} {
      lappend children [[$inst findITerm Y] getNet]
    }
  }
  return $children
}

# Resize the driver of a subtree where that narrows its branch, and tell whether it changed
proc resize_driver {net measure} {
  set driver [[$net getFirstOutput] getInst]
  set keep [[$driver getMaster] getName]
  set start $keep
  set best [narrowness [{*}$measure]]
  foreach size {4 4f 5 6f 8 10 12 12f 16f} {
    foreach voltage {R L SL} {
      set master [[ord::get_db] findMaster BUFx${size}_ASAP7_75t_$voltage]
      if {$master eq "NULL"} {
        continue
      }
      $driver swapMaster $master
      estimate_parasitics -placement
      set value [narrowness [{*}$measure]]
      if {$value > $best + 0.5} {
        set best $value
        set keep [$master getName]
      }
    }
  }
  $driver swapMaster [[ord::get_db] findMaster $keep]
  if {$keep eq $start} {
    estimate_parasitics -placement
    return 0
  }
  detailed_placement
  estimate_parasitics -placement
  return 1
}

# Give the margin of an early and late arrival to the nearer edge of the window
proc margin {arrivals} {
  lassign $arrivals early late
  expr {min($early - $::window_min, $::window_max - $late)}
}

# Add a pad after a net's driver, or ahead of a buffer, and return it
proc pad_after {net name cell} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend loads [pin_name $iterm]
    }
  }
  db_inst [insert_buffer -buffer_cell $cell -load_pins [get_pins $loads] -location [at [[$net getFirstOutput] getInst]] \
    -buffer_name $name -net_name $name]
}
proc pad_before {inst name cell} {
  db_inst [insert_buffer -buffer_cell $cell -load_pins [get_pins [$inst getName]/A] -location [at $inst] \
    -buffer_name $name -net_name $name]
}

# Take a pad out again, its loads back on its input net
proc remove_pad {pad} {
  set input [[$pad findITerm A] getNet]
  set output [[$pad findITerm Y] getNet]
  foreach iterm [$output getITerms] {
    if {[$iterm isInputSignal]} {
      $iterm disconnect
      $iterm connect $input
    }
  }
  odb::dbInst_destroy $pad
  odb::dbNet_destroy $output
}

# Add pads while the margin to the window grows, then trim the last pad's cell
# A pad is a small buffer in one of three threshold voltages, steps of about 30, 22 and 17 ps. The trim tries the
# drive strengths as well, which move the branch by a few ps. Each pad that stays is legalized at once, because
# the pads are stacked at their driver and legalizing them all at the end made the rings 3 ps later.
proc pad {insert measure} {
  set count 0
  set best [margin [{*}$measure]]
  while {1} {
    set last [{*}$insert BUFx2_ASAP7_75t_R]
    set keep ""
    foreach cell {BUFx2_ASAP7_75t_R BUFx2_ASAP7_75t_L BUFx2_ASAP7_75t_SL} {
      $last swapMaster [[ord::get_db] findMaster $cell]
      estimate_parasitics -placement
      set value [margin [{*}$measure]]
      if {$value > $best} {
        set best $value
        set keep $cell
      }
    }
    if {$keep eq ""} {
      remove_pad $last
      estimate_parasitics -placement
      break
    }
    $last swapMaster [[ord::get_db] findMaster $keep]
    detailed_placement
    estimate_parasitics -placement
    set best [margin [{*}$measure]]
    set trimmed $last
    incr count
  }
  if {$count} {
    set keep [[$trimmed getMaster] getName]
    foreach size {2 3 4 4f 5 6f} {
      foreach voltage {R L SL} {
        set master [[ord::get_db] findMaster BUFx${size}_ASAP7_75t_$voltage]
        if {$master eq "NULL"} {
          continue
        }
        $trimmed swapMaster $master
        estimate_parasitics -placement
        set value [margin [{*}$measure]]
        if {$value > $best} {
          set best $value
          set keep [$master getName]
        }
      }
    }
    $trimmed swapMaster [[ord::get_db] findMaster $keep]
    detailed_placement
    estimate_parasitics -placement
  }
  return $count
}

# Pad each branch into the leaf window
# The tree's own buffers on the four levels below the root are resized first, where that narrows the branch. The
# early arrivals trail the late ones by about 6%, so the branch is then placed by its margin to both edges. The
# ring's banks are left out here and padded on their own below. Delay cells are not used, since their rise and
# fall differ by a third.
set window_min $limit(window_min)
set window_max $limit(window_max)
set pads 0
dict for {branch root} $roots {
  set count 0
  set resized 0
  set level [list $root]
  for {set depth 1} {$depth <= 4} {incr depth} {
    set below {}
    foreach net $level {
      lappend below {*}[child_nets $net]
    }
    foreach net $below {
      incr resized [resize_driver $net [list leaf_window $root registers]]
    }
    set level $below
  }
  incr count [pad [list pad_after $root clk_${branch}_pad] [list leaf_window $root registers]]
  incr pads $count
  lassign [leaf_window $root] early late
  puts [format "cts: %-10s %2d tree cells resized, %2d pad cells, leaves %6.1f to %6.1f ps" $branch $resized $count $early $late]
}

# Pad each bank into the window
dict for {branch iterms} $banks {
  foreach iterm $iterms {
    set buffer [[[$iterm getNet] getFirstOutput] getInst]
    set count [pad [list pad_before $buffer clk_bank_pad] [list bank_arrivals $iterm]]
    incr pads $count
    puts [format "cts: %-10s bank %s, %d pad cells, clock %6.1f to %6.1f ps" $branch [[$iterm getInst] getName] $count \
      {*}[bank_arrivals $iterm]]
  }
}

# Legalize the tree and the pads
detailed_placement
check_placement
estimate_parasitics -placement

# Report the balanced tree at nominal delays
set miss 0
set all_early ""
set all_late ""
dict for {branch root} $roots {
  lassign [leaf_window $root] early late
  set all_early [expr {$all_early eq "" ? $early : min($all_early, $early)}]
  set all_late [expr {$all_late eq "" ? $late : max($all_late, $late)}]
  if {$early < $window_min || $late > $window_max} {
    incr miss
  }
  puts [format "cts: %-10s leaves %6.1f to %6.1f ps" $branch $early $late]
}
puts [format "cts: all leaves %.1f to %.1f ps at nominal delays, window %s to %s ps, %d branches outside, %d pad cells" \
  $all_early $all_late $window_min $window_max $miss $pads]

# Report slack with the derates back on
read_sdc $::env(TIMING_SDC)
estimate_parasitics -placement
puts [format "cts: setup WNS %.1f ps, TNS %.1f ps, hold WNS %.1f ps, TNS %.1f ps at the slow corner" \
  [worst_slack -max] [total_negative_slack -max] [worst_slack -min] [total_negative_slack -min]]

# Save the tree
write_db $::env(CTS_ODB)
write_def $::env(CTS_DEF)
