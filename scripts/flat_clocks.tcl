# Clock figures across both levels

# Print each figure and keep it for the report
set failures 0
set lines {}
proc note {text} {
  puts "flat: $text"
  lappend ::lines $text
}
proc check {name value limit {sense max}} {
  set pass [expr {$sense eq "max" ? $value <= $limit : $value >= $limit}]
  if {!$pass} {
    incr ::failures
  }
  note [format "%-46s %8.1f ps  %s %6.1f ps  %s" $name $value [expr {$sense eq "max" ? "limit" : "floor"}] $limit \
    [expr {$pass ? "PASS" : "FAIL"}]]
}
proc report_only {name value reason} {
  note [format "%-46s %8.1f ps  not judged, %s" $name $value $reason]
}
proc give_up {text} {
  puts "flat: FAIL $text"
  exit 1
}

# Read the limits
foreach name {FLAT_CLOCK_LIMITS FLAT_REPORT FLAT_BANKS} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    give_up "$name is not set"
  }
}
if {![file readable $::env(FLAT_CLOCK_LIMITS)]} {
  give_up "missing input $::env(FLAT_CLOCK_LIMITS)"
}
source $::env(FLAT_CLOCK_LIMITS)
foreach name {insertion skew gate_arrival gate_spread window_min window_max enable_slack} {
  if {![info exists limit($name)]} {
    give_up "$::env(FLAT_CLOCK_LIMITS) sets no limit($name)"
  }
}
foreach {name variable} {rx_insertion FLAT_RX_INSERTION rx_skew FLAT_RX_SKEW} {
  if {[info exists limit($name)]} continue
  if {![info exists ::env($variable)] || ![string is double -strict $::env($variable)]} {
    give_up "neither $::env(FLAT_CLOCK_LIMITS) nor $variable gives limit($name)"
  }
  set limit($name) $::env($variable)
  puts "flat: limit($name) $limit($name) ps from $variable"
}

# Load the design as the timing sessions do
set ::flat_load_only 1
source [file join [file dirname [info script]] flat_timing.tcl]
note "$corner corner, mode $mode, constraints [file tail $::env(FLAT_SDC)]"

# Give a pin's late or early rising arrival in ps, or fail where it has none
proc arrival {pin which} {
  set value [get_property $pin arrival_${which}_rise]
  if {![string is double -strict $value] || abs($value) > 1e9} {
    give_up "clock pin [get_full_name $pin] has no $which arrival"
  }
  return $value
}

# Find the last pin that every leaf of a clock shares
# The walk follows single loads through buffers, inverters and into a partition's port.
proc common_pin {port} {
  set common ""
  set net [get_nets -quiet -of_objects [get_ports $port]]
  while {[llength $net] == 1} {
    set loads {}
    foreach pin [get_pins -quiet -of_objects $net] {
      if {[get_property $pin direction] eq "input"} { lappend loads $pin }
    }
    if {[llength $loads] != 1} break
    set load [lindex $loads 0]
    if {[get_property $load is_hierarchical]} {
      set common $load
      set net [get_nets -quiet [get_full_name $load]]
      continue
    }
    set cell [get_cells -of_objects $load]
    if {![regexp {^(BUF|INV|HB|CKINV)} [get_property $cell ref_name]]} break
    set common [get_pins -of_objects $cell -filter "direction==output"]
    if {[llength $common] != 1} break
    set net [get_nets -quiet -of_objects $common]
  }
  return $common
}

# Give the latest and earliest leaf of a set of clock pins
proc leaf_window {pins} {
  set late ""
  set early ""
  foreach pin $pins {
    set max [arrival $pin max]
    set min [arrival $pin min]
    if {$late eq "" || $max > $late} { set late $max; set late_pin [get_full_name $pin] }
    if {$early eq "" || $min < $early} { set early $min; set early_pin [get_full_name $pin] }
  }
  list $late $late_pin $early $early_pin
}

# Give the pessimism of the shared path, and name it
proc shared_path {port} {
  set common [common_pin $port]
  if {$common eq ""} {
    return [list 0.0 "none, $port branches before its first buffer"]
  }
  set pessimism [expr {[arrival $common max] - [arrival $common min]}]
  list $pessimism [format "%s, %.1f ps of pessimism removed" [get_full_name $common] $pessimism]
}

# Check that every register clock pin has a clock
set clocked 0
foreach clock [all_clocks] {
  incr clocked [llength [all_registers -clock $clock -clock_pins]]
}
# The pins that a tie cell holds, as a spare flop's, were counted apart when the design was loaded.
set registers [expr {[llength [all_registers -clock_pins]] - [llength $tied]}]
if {$clocked != $registers} {
  give_up "[expr {$registers - $clocked}] of $registers register clock pins have no clock, or more than one"
}
puts "flat: $registers register clock pins, each reached by one clock"

# Collect the clk_core leaves of both levels
set core_pins [all_registers -clock clk_core -clock_pins]
set counts [dict create flops 0 banks 0 partition 0]
foreach pin $core_pins {
  if {[string match u_port* [get_full_name $pin]]} {
    dict incr counts partition
  } elseif {[get_property [get_cells -of_objects $pin] ref_name] eq "fakeram_256x128"} {
    dict incr counts banks
  } else {
    dict incr counts flops
  }
}
note "[llength $core_pins] clock pins of clk_core: [dict get $counts flops] top flops, [dict get $counts banks] banks,\
  [dict get $counts partition] flops in the partitions"
if {[dict get $counts banks] != $::env(FLAT_BANKS) || [dict get $counts partition] == 0 || [dict get $counts flops] == 0} {
  give_up "clk_core does not reach the $::env(FLAT_BANKS) banks and the flops of both levels"
}

# Measure clk_core insertion and skew with the 5% derates
lassign [leaf_window $core_pins] late late_pin early early_pin
lassign [shared_path clk_core] pessimism shared
note "common path to $shared"
note "latest leaf $late_pin, earliest leaf $early_pin"
check "clk_core insertion, latest leaf, late derate" $late $limit(insertion)
check "clk_core skew after the common path" [expr {$late - $early - $pessimism}] $limit(skew)

# Measure each level's share of the window
set top_pins {}
set port_pins {}
foreach pin $core_pins {
  if {[string match u_port* [get_full_name $pin]]} {
    lappend port_pins $pin
  } else {
    lappend top_pins $pin
  }
}
foreach {label pins} [list "top flops and banks" $top_pins "partition flops" $port_pins] {
  lassign [leaf_window $pins] level_late level_late_pin level_early level_early_pin
  note [format "clk_core at the %-20s %6.1f to %6.1f ps" $label $level_early $level_late]
}

# Measure the regional clock gates at the top
set gates [get_cells -quiet -filter "ref_name=~ICG*" *]
if {[llength $gates] != $::env(FLAT_GATES)} {
  give_up "[llength $gates] clock gates at the top, $::env(FLAT_GATES) expected"
}
set gate_late ""
set gate_early ""
foreach gate $gates {
  set pin [get_pins -of_objects $gate -filter "lib_pin_name==CLK"]
  set value [arrival $pin max]
  if {$gate_late eq "" || $value > $gate_late} { set gate_late $value; set gate_late_pin [get_full_name $pin] }
  if {$gate_early eq "" || $value < $gate_early} { set gate_early $value; set gate_early_pin [get_full_name $pin] }
}
note "latest gate $gate_late_pin, earliest gate $gate_early_pin"
check "gate clock pins, latest, late derate" $gate_late $limit(gate_arrival)
check "gate clock pins, spread of late arrivals" [expr {$gate_late - $gate_early}] $limit(gate_spread)

# Measure each partition's receive clock
foreach port $::env(FLAT_PORTS) {
  set pins [all_registers -clock clk_rx$port -clock_pins]
  set outside [lsearch -all -inline -not -glob [lmap pin $pins {get_full_name $pin}] u_port$port/*]
  if {[llength $pins] == 0 || [llength $outside] > 0} {
    give_up "clk_rx$port reaches [llength $pins] clock pins, [llength $outside] of them outside u_port$port"
  }
  lassign [leaf_window $pins] late late_pin early early_pin
  lassign [shared_path clk_rx$port] pessimism shared
  note "clk_rx$port: [llength $pins] clock pins, common path to $shared, latest leaf $late_pin"
  check "clk_rx$port insertion, latest leaf, late derate" $late $limit(rx_insertion)
  check "clk_rx$port skew after the common path" [expr {$late - $early - $pessimism}] $limit(rx_skew)
}

# List the timed paths to a pin, one for each path group, with their clock edges and slack
# The full report is read because a path end does not tell its group or the exception that bounds it.
proc pin_paths {pin delay} {
  with_output_to_variable text [list report_checks -to $pin -path_delay $delay -format full -group_path_count 1000 \
    -endpoint_path_count 1 -digits 3]
  set paths {}
  set path {}
  foreach line [split $text "\n"] {
    if {[regexp {^\[(WARNING|ERROR) } $line]} {
      give_up "the timer warned in the $delay report to [get_full_name $pin]: $line"
    }
    if {[regexp {^Startpoint: (\S+)} $line -> start]} {
      set path [dict create start $start edges {}]
    } elseif {[regexp {^Path Group: (.+)$} $line -> group]} {
      dict set path group $group
    } elseif {[regexp {^\s*-?[0-9.]+\s+(-?[0-9.]+)\s+clock (\S+) \((rise|fall) edge\)$} $line -> time clock]} {
      dict lappend path edges [list $clock $time]
    } elseif {[regexp {^\s*(-?[0-9.]+)\s+slack \((MET|VIOLATED)\)$} $line -> slack]} {
      if {![dict exists $path group]} {
        give_up "the $delay report to [get_full_name $pin] gives a slack before its path group"
      }
      dict set path slack $slack
      lappend paths $path
      set path {}
    }
  }
  if {[llength $paths] == 0} {
    give_up "[get_full_name $pin] has no timed $delay path"
  }
  return $paths
}

# Check that a path is timed from one clk_core edge to the next, or to the same edge for hold
proc single_cycle {path delay period} {
  if {[dict get $path group] ne "clk_core" || [llength [dict get $path edges]] != 2} {
    return 0
  }
  lassign [dict get $path edges] launch capture
  if {[lindex $launch 0] ne "clk_core" || [lindex $capture 0] ne "clk_core"} {
    return 0
  }
  set distance [expr {[lindex $capture 1] - [lindex $launch 1]}]
  if {$delay eq "max"} {
    return [expr {$distance > 0.0005 && $distance < $period + 0.0005}]
  }
  expr {$distance > -$period + 0.0005 && $distance < 0.0005}
}

# Measure the gate enables
# In mode shift test_mode holds every gate open through its test pin, so an enable decides nothing there. The
# timer still checks it against the shift clock, and the figures are given without a verdict.
set period [get_property [get_clocks clk_core] period]
foreach delay {max min} {
  set check [expr {$delay eq "max" ? "setup" : "hold"}]
  set worst ""
  foreach gate $gates {
    set pin [get_pins -of_objects $gate -filter "lib_pin_name==ENA"]
    set name [get_full_name $pin]
    set paths [pin_paths $pin $delay]
    set slack ""
    foreach path $paths {
      if {$slack eq "" || [dict get $path slack] < $slack} { set slack [dict get $path slack] }
      if {$mode eq "func" && ![single_cycle $path $delay $period]} {
        incr failures
        set edges [lmap edge [dict get $path edges] {format "%s at %.1f ps" {*}$edge}]
        note [format "FAIL: %s %s path from %s, group %s, %s, so an exception bounds it" $name $check \
          [dict get $path start] [dict get $path group] [expr {[llength $edges] ? [join $edges " to "] : "no clock edge"}]]
      }
      if {$worst eq "" || [dict get $path slack] < [dict get $worst slack]} {
        set worst [dict replace $path end $name]
      }
    }
    if {$mode eq "func"} {
      check "$name $check" $slack $limit(enable_slack) min
    } else {
      report_only "$name $check" $slack "test_mode holds the gate open"
    }
  }
  note "worst enable $check path from [dict get $worst start] to [dict get $worst end]"
}

# Measure the nominal leaf window without derates
# The window is a budget of the slow corner. At any other corner it is given without a verdict, and the
# insertion and skew that it serves are judged there with their derates.
unset_timing_derate
lassign [leaf_window $core_pins] late late_pin early early_pin
note "nominal window from $early_pin to $late_pin"
if {$corner eq "slow"} {
  check "nominal leaf window, earliest" $early $limit(window_min) min
  check "nominal leaf window, latest" $late $limit(window_max)
} else {
  report_only "nominal leaf window, earliest" $early "the window is a budget at SS"
  report_only "nominal leaf window, latest" $late "the window is a budget at SS"
}

# Write the report and the verdict
set file [open $::env(FLAT_REPORT) w]
puts $file [join $lines "\n"]
puts $file [expr {$failures ? "FAIL, $failures figures outside their limits" : "PASS"}]
close $file
if {$failures} {
  puts "flat: FAIL, $failures clock figures outside their limits"
  exit 1
}
puts "flat: PASS, clock figures within their limits"
