# Clock branch trim on the routed top

source [file dirname [info script]]/clock_leaves.tcl
source $::env(CLOCK_LIMITS)

# Load the slow corner and the routed top
foreach library $::env(SLOW_LIBS) { read_liberty $library }
read_db $::env(ROUTED_ODB)
set ::clock_tree_built 1
read_sdc $::env(TIMING_SDC)
source [file dirname [info script]]/rc.tcl
set block [ord::get_db_block]

# Extract the routed wires and read them back through SPEF
proc extract_wires {} {
  extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
  write_spef $::env(ECO_SPEF)
  read_spef $::env(ECO_SPEF)
}

# Report slack with the derates of the constraints
proc slack_line {} {
  read_sdc $::env(TIMING_SDC)
  read_spef $::env(ECO_SPEF)
  set line [format "setup WNS %.1f ps, hold WNS %.1f ps at the slow corner" [worst_slack -max] [worst_slack -min]]
  unset_timing_derate
  return $line
}

# Find each branch's root net and its pads
set gates [hub_gates]
set roots [dict create]
dict for {branch gate} $gates {
  dict set roots $branch [[$gate findITerm GCLK] getNet]
}
dict set roots ungated [[[ungated_root $gates] findITerm Y] getNet]
proc branch_pads {branch} {
  set pads {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match "clk_${branch}_pad*" [$inst getName]]} {
      lappend pads $inst
    }
  }
  return $pads
}

# Give a pad another cell
# The tree's cells are marked as not to be touched since the balance, which is lifted for the swap alone.
proc swap {pad master} {
  set held [$pad isDoNotTouch]
  $pad setDoNotTouch 0
  $pad swapMaster $master
  $pad setDoNotTouch $held
}

# Give how far the middle of a branch's nominal leaf window lies from the middle of the limits, late positive
set centre [expr {($limit(window_min) + $limit(window_max)) / 2.0}]
proc off_centre {root} {
  lassign [leaf_window $root] early late
  expr {($early + $late) / 2.0 - $::centre}
}

# List the cells a pad may become, of its own footprint in the other threshold voltages or of another size
proc pad_masters {pad kind} {
  regexp {^(BUFx\w+_ASAP7_75t_)([A-Z]+)$} [[$pad getMaster] getName] -> stem own
  set masters {}
  foreach size {2 3 4 4f 5 6f} {
    foreach voltage {R L SL} {
      set master [[ord::get_db] findMaster BUFx${size}_ASAP7_75t_$voltage]
      if {$master eq "NULL" || $voltage eq $own && [string match ${stem}* [$master getName]]} {
        continue
      }
      if {[string match ${stem}* [$master getName]] == ($kind eq "voltage")} {
        lappend masters $master
      }
    }
  }
  return $masters
}

# Move a branch toward the centre one pad at a time, and return the new cell of each pad that changes
# Each step takes the pad change that brings the branch closest to the centre, a change of threshold voltage
# where one is enough, because it keeps the pad's footprint and wires. The pads go back to their own cells at the
# end, so that the caller makes the changes within an incremental route.
proc trim_branch {branch root} {
  set best [off_centre $root]
  set pads [branch_pads $branch]
  set original [dict create]
  foreach pad $pads {
    dict set original $pad [$pad getMaster]
  }
  while {abs($best) > $::env(ECO_AIM)} {
    set choice ""
    foreach kind {voltage size} {
      foreach pad $pads {
        set own [$pad getMaster]
        foreach master [pad_masters $pad $kind] {
          swap $pad $master
          set value [off_centre $root]
          if {abs($value) < abs($best) - 0.2 && ($choice eq "" || abs($value) < abs([lindex $choice 2]))} {
            set choice [list $pad $master $value]
          }
        }
        swap $pad $own
      }
      if {$choice ne ""} {
        break
      }
    }
    if {$choice eq ""} {
      break
    }
    lassign $choice pad master best
    swap $pad $master
  }
  set changes [dict create]
  dict for {pad master} $original {
    if {[$pad getMaster] ne $master} {
      dict set changes $pad [$pad getMaster]
      swap $pad $master
    }
  }
  list $changes $best
}

# Measure at nominal delays, as the balance did
unset_timing_derate
extract_wires
puts "eco: [slack_line] before the trim"

# Trim every branch that lies off the centre, in rounds on freshly routed and extracted wires
# A change of threshold voltage keeps the pad's footprint, so its wires stay. A resized or added pad is legalized
# with every other cell locked, the wires of its nets are destroyed and routed again, and the fillers go back.
set fillers {}
for {set round 1} {1} {incr round} {
  set moved {}
  dict for {branch root} $roots {
    lassign [leaf_window $root] early late
    set off [expr {($early + $late) / 2.0 - $centre}]
    puts [format "eco: round %d, %-10s leaves %.1f to %.1f ps, %+.1f ps off the centre" $round $branch $early $late $off]
    if {abs($off) > $::env(ECO_TOLERANCE)} {
      lappend moved $branch
    }
  }
  if {![llength $moved] || $round > $::env(ECO_ROUNDS)} {
    break
  }

  # Choose the pad changes, or a pad more where a branch is early beyond what its pads reach
  set swaps [dict create]
  set added {}
  foreach branch $moved {
    lassign [trim_branch $branch [dict get $roots $branch]] changes reach
    if {abs($reach) > $::env(ECO_TOLERANCE) && $reach < 0} {
      lappend added $branch
      puts [format "eco: round %d, %-10s reaches only %+.1f ps with its pads, one pad more" $round $branch $reach]
      continue
    }
    dict for {pad master} $changes {
      dict set swaps $pad $master
    }
    puts [format "eco: round %d, %-10s %d pads changed, %+.1f ps off the centre as estimated" $round $branch \
      [dict size $changes] $reach]
  }

  # Swap threshold voltages in place
  set resized {}
  dict for {pad master} $swaps {
    if {[regsub {_[A-Z]+$} [[$pad getMaster] getName] ""] eq [regsub {_[A-Z]+$} [$master getName] ""]} {
      swap $pad $master
    } else {
      lappend resized $pad $master
    }
  }
  if {![llength $resized] && ![llength $added]} {
    continue
  }

  # Take the fillers out and open an incremental route
  if {![llength $fillers]} {
    foreach inst [$block getInsts] {
      if {[[$inst getMaster] getType] eq "CORE_SPACER"} {
        lappend fillers [[$inst getMaster] getName]
      }
    }
    set fillers [lsort -unique $fillers]
  }
  remove_fillers
  global_route -start_incremental

  # Resize pads and add pads at the branch roots
  set touched {}
  foreach {pad master} $resized {
    swap $pad $master
    lappend touched $pad
  }
  set dbu [$block getDbUnitsPerMicron]
  foreach branch $added {
    set root [dict get $roots $branch]
    set held [$root isDoNotTouch]
    set loads {}
    foreach iterm [$root getITerms] {
      if {[$iterm isInputSignal]} {
        lappend loads $iterm [[$iterm getInst] isDoNotTouch]
        [$iterm getInst] setDoNotTouch 0
      }
    }
    $root setDoNotTouch 0
    set names [lmap {iterm flag} $loads {pin_name $iterm}]
    lassign [[[$root getFirstOutput] getInst] getLocation] x y
    set pad [db_inst [insert_buffer -buffer_cell BUFx2_ASAP7_75t_R -load_pins [get_pins $names] \
      -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] \
      -buffer_name clk_${branch}_pad_eco$round -net_name clk_${branch}_pad_eco$round]]
    foreach {iterm flag} $loads {
      [$iterm getInst] setDoNotTouch $flag
    }
    foreach object [list $pad $root [[$pad findITerm Y] getNet]] {
      $object setDoNotTouch $held
    }
    lappend touched $pad
  }

  # Legalize the touched pads alone
  set locked {}
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED" && [lsearch -exact $touched $inst] < 0} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }

  # Route the touched pads' nets again
  set nets {}
  foreach pad $touched {
    foreach pin {A Y} {
      set net [[$pad findITerm $pin] getNet]
      if {[lsearch -exact $nets $net] < 0} {
        lappend nets $net
        set wire [$net getWire]
        if {$wire ne "NULL"} {
          odb::dbWire_destroy $wire
        }
      }
    }
  }
  global_route -end_incremental
  detailed_route -verbose 1
  filler_placement $fillers
  check_placement
  global_connect
  puts [format "eco: round %d, %d pads resized, %d added, %d nets routed again" $round \
    [expr {[llength $resized] / 2}] [llength $added] [llength $nets]]
  extract_wires
}

# Report the trimmed tree
set outside 0
dict for {branch root} $roots {
  lassign [leaf_window $root] early late
  if {$early < $limit(window_min) || $late > $limit(window_max)} {
    incr outside
  }
}
puts "eco: [slack_line] after the trim, $outside branches outside the leaf window"

write_db $::env(ECO_ODB)
