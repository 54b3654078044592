# Idle against full-load power

proc fail {message} {
  puts "idle-power: FAIL: $message"
  exit 1
}

proc setting {name {default ""}} {
  if {[info exists ::env($name)] && $::env($name) ne ""} { return $::env($name) }
  if {$default eq ""} { fail "$name is not set" }
  return $default
}

# Check the inputs
set level [setting POWER_LEVEL]
set layout [setting POWER_DEF]
set parasitics [setting POWER_SPEF none]
set activity_files [dict create load [setting POWER_LOAD_SAIF] idle [setting POWER_IDLE_SAIF]]
set limit [setting POWER_LIMIT 0.15]
set unannotated_limit [setting POWER_UNANNOTATED_LIMIT 0.01]
set report_file [setting POWER_REPORT]
foreach file [concat [setting POWER_LIBS] [setting POWER_LEFS] $layout [setting POWER_SDC] \
                [dict values $activity_files]] {
  if {![file readable $file]} { fail "$file is missing" }
}
if {$parasitics ne "none" && ![file readable $parasitics]} { fail "$parasitics is missing" }

# Load the typical corner and the layout
foreach library [setting POWER_LIBS] { read_liberty $library }
foreach lef [setting POWER_LEFS] { read_lef $lef }
read_def $layout
read_sdc [setting POWER_SDC]

# Drop the clocks of the constraints, keeping their ports
# Power analysis gives a clock's port the clock's own activity and ignores the run, but a partition's
# clk_core is gated at the hub. Without clocks every clock pin takes its activity from the run.
set clock_ports {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] { lappend clock_ports [get_full_name $source] }
}
set clock_ports [lsort -unique $clock_ports]
delete_clock [all_clocks]

# Read the extracted wires, or estimate them from placement
if {$parasitics eq "none"} {
  source [setting POWER_RC]
  estimate_parasitics -placement
  puts "idle-power: $level parasitics estimated from placement"
} else {
  read_spef $parasitics
  puts "idle-power: $level parasitics from [file tail $parasitics]"
}

# Collect the pins that must carry activity from the run
# Register and clock gate outputs and input ports set the activity of every other net, so
# only these are counted against the limit.
# A register whose clock a tie cell holds, as a spare flop's, never switches, so its outputs are set still
# and left out of the count.
set tie_cells [setting POWER_TIE_CELLS "TIEHIx1_ASAP7_75t_R TIELOx1_ASAP7_75t_R"]
set held_names [dict create]
foreach clock [all_registers -clock_pins] {
  set drivers [get_pins -quiet -of_objects [get_nets -quiet -of_objects $clock] -filter "direction == output"]
  if {[llength $drivers] == 1 && [get_property [get_cells -of_objects $drivers] ref_name] in $tie_cells} {
    dict set held_names [get_full_name [get_cells -of_objects $clock]] 1
  }
}
set held {}
set registers {}
foreach register [all_registers] {
  if {[dict exists $held_names [get_full_name $register]]} {
    lappend held $register
  } else {
    lappend registers $register
  }
}
if {[llength $held] > 0} {
  set_power_activity -pins [get_pins -of_objects $held -filter "direction == output"] -activity 0 -duty 0.5
  puts "idle-power: $level has [llength $held] registers with their clock held by a tie cell, set still"
}
set gates [get_pins -quiet -of_objects [get_cells -quiet -filter "ref_name =~ ICGx*"] -filter "direction == output"]
set sources {}
foreach pin [concat [get_pins -quiet -of_objects $registers -filter "direction == output"] $gates] {
  lappend sources [get_full_name $pin]
}
foreach port [all_inputs] {
  lappend sources [get_full_name $port]
}
set sources [lsort -unique $sources]
puts "idle-power: $level has [llength $sources] register outputs, clock gate outputs and inputs"

# Measure standard-cell power in each window
# Macros and pads are taken off the total. A partition read as its timing view carries no power
# of its own, so its cells are added from the partition's own run further down.
# The typical corner of the kit runs at 0.7 V
set_cmd_units -capacitance fF
set supply [setting POWER_SUPPLY 0.7]
set report [open $report_file w]
set power [dict create]
foreach window {load idle} {
  # The two files name the same pins, so the second read replaces every value of the first
  read_saif -scope [setting POWER_SCOPE] [dict get $activity_files $window]

  with_output_to_variable annotated {report_activity_annotation -report_annotated}
  set annotated_pins [dict create]
  foreach line [split $annotated "\n"] {
    if {[regexp {^\s*saif\s+(\S+)$} $line -> name]} { dict set annotated_pins [string map {\\ {}} $name] 1 }
  }
  set missing 0
  foreach name $sources {
    if {![dict exists $annotated_pins [string map {\\ {}} $name]]} { incr missing }
  }
  set share [expr {double($missing) / max(1, [llength $sources])}]
  puts [format "idle-power: %s %s window, %d of %d source pins unannotated (%.2f%%)" \
    $level $window $missing [llength $sources] [expr {100 * $share}]]
  if {$share > $unannotated_limit} {
    fail [format "%.2f%% of source pins have no activity from the run, limit %.2f%%" \
      [expr {100 * $share}] [expr {100 * $unannotated_limit}]]
  }

  # Show the transition density behind each clock gate
  foreach pin $gates {
    set density [lindex [get_property $pin activity] 0]
    puts [format "idle-power: %s %s clock gate %s, %.0f transitions per us" $level $window \
      [get_full_name $pin] [expr {$density / 1e6}]]
  }

  with_output_to_variable text {report_power -digits 6}
  puts $report "== $window window\n$text"
  set groups [dict create]
  foreach line [split $text "\n"] {
    if {[regexp {^(Sequential|Combinational|Clock|Macro|Pad|Total)\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)} \
           $line -> group internal switching leakage total]} {
      dict set groups $group [list $total $leakage]
    }
  }
  if {![dict exists $groups Total]} { fail "no power report for the $window window" }
  set cells 0.0
  set leakage 0.0
  foreach group {Sequential Combinational Clock} {
    set cells [expr {$cells + [lindex [dict get $groups $group] 0]}]
    set leakage [expr {$leakage + [lindex [dict get $groups $group] 1]}]
  }

  # Add the switching of the nets that clock ports drive
  # Power analysis charges a net to the cell that drives it, so a port's net counts nowhere. At the
  # placed top that leaves out clk_core, which reaches every ungated flop through one net. Data
  # inputs are left to the block that drives them.
  set port_nets 0.0
  foreach name $clock_ports {
    set port [get_ports $name]
    set net [get_nets -quiet -of_objects $port]
    if {$net eq ""} continue
    with_output_to_variable text {report_net -digits 4 [get_full_name $net]}
    if {![regexp {Total capacitance: (?:\S+-)?(\S+)} $text -> capacitance]} {
      fail "no capacitance for the net of clock port $name"
    }
    set density [lindex [get_property $port activity] 0]
    set port_nets [expr {$port_nets + 0.5 * $capacitance * 1e-15 * $supply * $supply * $density}]
  }
  set cells [expr {$cells + $port_nets}]

  dict set power $window $cells
  set line [format "%s %s standard cells %.3f mW (sequential %.3f, leakage %.3f, clock port nets %.3f), macros %.3f mW left out" \
    $level $window [expr {1e3 * $cells}] [expr {1e3 * [lindex [dict get $groups Sequential] 0]}] \
    [expr {1e3 * $leakage}] [expr {1e3 * $port_nets}] [expr {1e3 * [lindex [dict get $groups Macro] 0]}]]
  puts "idle-power: $line"
  puts $report $line
}
if {[dict get $power load] <= 0} { fail "full-load power of $level is zero" }

# Give the spare cells' leakage, which the totals above hold
set spares [get_cells -quiet [setting POWER_SPARES spare_*]]
if {[llength $spares] > 0} {
  with_output_to_variable text {report_power -instances $spares -digits 8}
  set spare_leakage 0.0
  set counted 0
  foreach line [split $text "\n"] {
    if {[regexp {^\s*(\S+)\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)\s*$} $line -> internal switching leakage total name]
        && [string is double -strict $leakage]} {
      set spare_leakage [expr {$spare_leakage + $leakage}]
      incr counted
    }
  }
  if {$counted != [llength $spares]} { fail "the power report gives $counted of [llength $spares] spare cells" }
  set line [format "%s spare cells %d, leakage %.4f uW" $level $counted [expr {1e6 * $spare_leakage}]]
  puts "idle-power: $line"
  puts $report $line
}
puts $report "cells load [dict get $power load] idle [dict get $power idle]"

# Add the partitions from their own runs
set parts [setting POWER_PARTS none]
if {$parts ne "none"} {
  set line [format "%s cells alone idle/load %.1f%%" $level [expr {100 * [dict get $power idle] / [dict get $power load]}]]
  puts "idle-power: $line"
  puts $report $line
  foreach part $parts {
    if {![file readable $part]} { fail "$part is missing" }
    set found 0
    set text [open $part]
    foreach line [split [read $text] "\n"] {
      if {[regexp {^cells load (\S+) idle (\S+)$} $line -> load idle]} {
        dict set power load [expr {[dict get $power load] + $load}]
        dict set power idle [expr {[dict get $power idle] + $idle}]
        set found 1
      }
    }
    close $text
    if {!$found} { fail "$part holds no partition result" }
  }
  set line [format "%s with %d partitions: load %.3f mW, idle %.3f mW" $level [llength $parts] \
    [expr {1e3 * [dict get $power load]}] [expr {1e3 * [dict get $power idle]}]]
  puts "idle-power: $line"
  puts $report $line
}

# Compare idle with full load
set ratio [expr {[dict get $power idle] / [dict get $power load]}]
set verdict [expr {$ratio <= $limit ? "PASS" : "FAIL"}]
set scope [expr {$parts eq "none" ? $level : "$level and partitions"}]
set line [format "%s idle/load %.1f%%, limit %.1f%%, %s" $scope [expr {100 * $ratio}] [expr {100 * $limit}] $verdict]
puts "idle-power: $line"
puts $report $line
close $report
if {$verdict eq "FAIL"} { exit 1 }
