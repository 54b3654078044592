# Clock report of the top

# Print each figure and keep it for the report file
set failures 0
set lines {}
proc note {text} {
  puts "clock: $text"
  lappend ::lines $text
}
proc check {name value limit sense} {
  set pass [expr {$sense eq "max" ? $value <= $limit : $value >= $limit}]
  if {!$pass} {
    incr ::failures
  }
  note [format "%-44s %8.1f ps  %s %6.1f ps  %s" $name $value [expr {$sense eq "max" ? "limit" : "floor"}] $limit \
    [expr {$pass ? "PASS" : "FAIL"}]]
}
proc give_up {text} {
  puts "clock: FAIL $text"
  exit 1
}

# Check the inputs
foreach name {CLOCK_ODB CLOCK_LIBS CLOCK_SDC CLOCK_LIMITS CLOCK_RC PORT_VIEW_LIB CLOCK_REPORT} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    give_up "$name is not set"
  }
}
foreach file [concat $::env(CLOCK_LIBS) $::env(CLOCK_ODB) $::env(CLOCK_SDC) $::env(CLOCK_LIMITS) $::env(PORT_VIEW_LIB)] {
  if {![file readable $file]} {
    give_up "missing input $file"
  }
}
source $::env(CLOCK_LIMITS)
foreach name {gate_arrival gate_spread window_min window_max insertion skew enable_slack partition_tree} {
  if {![info exists limit($name)]} {
    give_up "$::env(CLOCK_LIMITS) sets no limit($name)"
  }
}

# Load the slow corner in mode func with propagated clocks
puts "clock: reading [file tail $::env(CLOCK_ODB)] at the slow corner, mode func"
foreach library $::env(CLOCK_LIBS) { read_liberty $library }
read_db $::env(CLOCK_ODB)
set ::env(SIGNOFF_MODE) func
set ::clock_tree_built 1
read_sdc $::env(CLOCK_SDC)
source $::env(CLOCK_RC)
# A routed top gives its extracted wires; a placed or tree database the placement's estimate
if {[info exists ::env(CLOCK_SPEF)] && $::env(CLOCK_SPEF) ne ""} {
  if {![file readable $::env(CLOCK_SPEF)]} {
    give_up "missing input $::env(CLOCK_SPEF)"
  }
  read_spef $::env(CLOCK_SPEF)
  puts "clock: wires from [file tail $::env(CLOCK_SPEF)]"
} else {
  if {![info exists ::env(WIRE_ESTIMATE_TCL)] || ![file readable $::env(WIRE_ESTIMATE_TCL)]} {
    give_up "WIRE_ESTIMATE_TCL names no readable file"
  }
  source $::env(WIRE_ESTIMATE_TCL)
  estimate_parasitics -placement
  puts "clock: wires estimated from placement as extraction reads them"
}
source [file join [file dirname [info script]] .. flow dedup_top clock_leaves.tcl]

# Collect every clock pin of clk_core, through buffers and gates
set block [ord::get_db_block]
proc sinks {net} {
  set found {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set master [[$iterm getInst] getMaster]
    if {![$master isBlock] && [regexp {^(BUF|INV|HB|CKINV|ICG)} [$master getName]]} {
      if {[string match ICG* [$master getName]] && [[$iterm getMTerm] getName] ne "CLK"} {
        continue
      }
      foreach output [[$iterm getInst] getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend found {*}[sinks [$output getNet]]
        }
      }
    } else {
      lappend found $iterm
    }
  }
  return $found
}
set clock_net [$block findNet clk_core]
if {$clock_net eq "NULL"} {
  give_up "no net clk_core"
}
set leaves [sinks $clock_net]
set ports 0
set banks 0
foreach leaf $leaves {
  set master [[$leaf getInst] getMaster]
  if {[$master getName] eq "dedup_port"} {
    incr ports
  } elseif {[$master isBlock]} {
    incr banks
  }
}
note "[llength $leaves] clock pins of clk_core: [expr {[llength $leaves] - $ports - $banks}] flops, $banks banks, $ports partitions"

# Take each partition's own tree from its view, or the budget where the view has none
set own_tree [dict create]
foreach leaf $leaves {
  if {[[[$leaf getInst] getMaster] getName] ne "dedup_port"} {
    continue
  }
  set slew [get_property [get_pins [pin_name $leaf]] slew_max_rise]
  set latency [view_tree_latency $::env(PORT_VIEW_LIB) clk_core $slew]
  if {$latency > 0} {
    set source "view [file tail $::env(PORT_VIEW_LIB)]"
  } else {
    set latency $limit(partition_tree)
    set source "budget, the view has no clock latency"
  }
  dict set own_tree [pin_name $leaf] $latency
  note [format "%-44s %8.1f ps  own tree from the %s" [[$leaf getInst] getName] $latency $source]
}

# Give the early and late arrival at a leaf, a partition's own tree included at the given derates
proc leaf_arrivals {leaf early_derate late_derate} {
  set early [rise_arrival $leaf min]
  set late [rise_arrival $leaf max]
  set name [pin_name $leaf]
  if {[dict exists $::own_tree $name]} {
    set early [expr {$early + $early_derate * [dict get $::own_tree $name]}]
    set late [expr {$late + $late_derate * [dict get $::own_tree $name]}]
  }
  list $early $late
}

# Find where the leaves stop sharing the path
set common $clock_net
while {1} {
  set loads {}
  foreach iterm [$common getITerms] {
    if {[$iterm isInputSignal]} {
      lappend loads $iterm
    }
  }
  if {[llength $loads] != 1 || [[[lindex $loads 0] getInst] findITerm Y] eq "NULL"} {
    break
  }
  set common [[[[lindex $loads 0] getInst] findITerm Y] getNet]
}
set common_pin [$common getFirstOutput]

# Measure insertion and skew with the 5% derates
set early_min ""
set late_max ""
foreach leaf $leaves {
  lassign [leaf_arrivals $leaf 0.95 1.05] early late
  if {$early_min eq "" || $early < $early_min} { set early_min $early; set early_leaf [pin_name $leaf] }
  if {$late_max eq "" || $late > $late_max} { set late_max $late; set late_leaf [pin_name $leaf] }
}
if {$common_pin eq "NULL"} {
  set pessimism 0.0
  note "common path: none, clk_core fans out at its port"
} else {
  set pessimism [expr {[rise_arrival $common_pin max] - [rise_arrival $common_pin min]}]
  note [format "common path to %s, %.1f ps of pessimism removed" [pin_name $common_pin] $pessimism]
}
note "latest leaf $late_leaf, earliest leaf $early_leaf"
check "insertion, latest leaf, 5% late derate" $late_max $limit(insertion) max
check "skew after common path, 5% derates" [expr {$late_max - $early_min - $pessimism}] $limit(skew) max

# Measure the gate clock pins
set gates {}
foreach inst [$block getInsts] {
  if {[string match ICG* [[$inst getMaster] getName]]} {
    lappend gates $inst
  }
}
if {[llength $gates] != 11} {
  incr failures
  note "FAIL: [llength $gates] clock gates, 11 expected"
}
set gate_early ""
set gate_late ""
foreach gate $gates {
  set late [rise_arrival [$gate findITerm CLK] max]
  if {$gate_late eq "" || $late > $gate_late} { set gate_late $late }
  if {$gate_early eq "" || $late < $gate_early} { set gate_early $late }
}
check "gate clock pins, latest, 5% late derate" $gate_late $limit(gate_arrival) max
check "gate clock pins, spread of late arrivals" [expr {$gate_late - $gate_early}] $limit(gate_spread) max

# Measure the gate enables in mode func
foreach gate $gates {
  set pin [get_pins [$gate getName]/ENA]
  set paths [find_timing_paths -to $pin -path_delay max -sort_by_slack]
  if {[llength $paths] == 0} {
    incr failures
    note "FAIL: [$gate getName]/ENA has no timed path"
    continue
  }
  check "[$gate getName]/ENA setup slack" [get_property [lindex $paths 0] slack] $limit(enable_slack) min
}

# Report slack at the slow corner, for the whole top and for the clk_core group
proc group_slack {group delay} {
  with_output_to_variable text [list report_checks -path_group [list $group] -path_delay $delay -format end \
    -group_path_count 1000000 -endpoint_path_count 1 -digits 1]
  set worst ""
  set total 0.0
  set failing 0
  foreach line [split $text "\n"] {
    if {![regexp {\s(-?[0-9.]+)\s+\((MET|VIOLATED)\)} $line -> slack]} continue
    if {$worst eq "" || $slack < $worst} { set worst $slack }
    if {$slack < 0} {
      set total [expr {$total + $slack}]
      incr failing
    }
  }
  format "WNS %s ps, TNS %.1f ps, %d failing" $worst $total $failing
}
note [format "all groups: setup WNS %.1f ps, TNS %.1f ps, hold WNS %.1f ps, TNS %.1f ps, mode func" \
  [worst_slack -max] [total_negative_slack -max] [worst_slack -min] [total_negative_slack -min]]
note "clk_core setup: [group_slack clk_core max]"
note "clk_core hold: [group_slack clk_core min]"

# Measure the nominal leaf window without derates
unset_timing_derate
set early_min ""
set late_max ""
foreach leaf $leaves {
  lassign [leaf_arrivals $leaf 1.0 1.0] early late
  if {$early_min eq "" || $early < $early_min} { set early_min $early }
  if {$late_max eq "" || $late > $late_max} { set late_max $late }
}
check "nominal leaf window, earliest" $early_min $limit(window_min) min
check "nominal leaf window, latest" $late_max $limit(window_max) max

# Write the report and the verdict
set file [open $::env(CLOCK_REPORT) w]
puts $file [join $lines "\n"]
puts $file [expr {$failures ? "FAIL, $failures figures outside their limits" : "PASS"}]
close $file
if {$failures} {
  puts "clock: FAIL, $failures figures outside their limits"
  exit 1
}
puts "clock: PASS"
