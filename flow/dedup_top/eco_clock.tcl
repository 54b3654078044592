# Clock branch trim on the routed top

source [file dirname [info script]]/clock_leaves.tcl
source $::env(CLOCK_LIMITS)

# Load the slow corner and the routed top, with its wires extracted
foreach library $::env(SLOW_LIBS) { read_liberty $library }
read_db $::env(ROUTED_ODB)
set ::clock_tree_built 1
read_sdc $::env(TIMING_SDC)
source [file dirname [info script]]/rc.tcl
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_spef $::env(ECO_SPEF)
read_spef $::env(ECO_SPEF)

# Measure at nominal delays, as the balance did
unset_timing_derate
set window_min $limit(window_min)
set window_max $limit(window_max)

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

# Give the margin of a branch's leaves to the nearer edge of the window
proc margin {root} {
  lassign [leaf_window $root] early late
  expr {min($early - $::window_min, $::window_max - $late)}
}

# Swap the threshold voltage of a branch's pads while that widens its margin
# A pad keeps its size and footprint, so the routed wires stay as they are. The tree's cells are marked as not to
# be touched since the balance, which is lifted for the swap alone.
set swaps 0
dict for {branch root} $roots {
  lassign [leaf_window $root] early late
  set best [margin $root]
  set before [format "%.1f to %.1f ps" $early $late]
  if {$best >= $::env(ECO_MARGIN)} {
    puts "eco: $branch leaves $before, margin [format %.1f $best] ps, left as it is"
    continue
  }
  set changed 1
  while {$changed} {
    set changed 0
    foreach pad [branch_pads $branch] {
      regexp {^(.*_ASAP7_75t_)[A-Z]+$} [[$pad getMaster] getName] -> stem
      foreach voltage {R L SL} {
        set master [[ord::get_db] findMaster ${stem}$voltage]
        if {$master eq "NULL" || [$master getName] eq [[$pad getMaster] getName]} {
          continue
        }
        set previous [[$pad getMaster] getName]
        $pad setDoNotTouch 0
        $pad swapMaster $master
        set value [margin $root]
        if {$value > $best + 0.1} {
          set best $value
          set changed 1
          incr swaps
        } else {
          $pad swapMaster [[ord::get_db] findMaster $previous]
        }
        $pad setDoNotTouch 1
      }
    }
  }
  lassign [leaf_window $root] early late
  puts [format "eco: %s leaves %s before, %.1f to %.1f ps after, margin %.1f ps" $branch $before $early $late $best]
}
puts "eco: $swaps pads changed their threshold voltage"

write_db $::env(ECO_ODB)
