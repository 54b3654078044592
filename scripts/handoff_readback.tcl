# Read-back of the hand-off constraints

# Give each port's worst setup and hold slack and its group
# A port's group is the clock of its budget and its direction. An input that only an exception bounds is
# unclocked, and a port with no timed path on either side is in no group.
proc port_slack {} {
  set clock_ports {}
  foreach clock [all_clocks] {
    foreach source [get_property $clock sources] { lappend clock_ports [get_full_name $source] }
  }
  set found [dict create]
  foreach port [concat [all_inputs] [all_outputs]] {
    set name [get_full_name $port]
    if {$name in $clock_ports} continue
    set input [expr {[get_property $port direction] eq "input"}]
    set slacks [dict create]
    set clock ""
    foreach delay {max min} {
      set paths [find_timing_paths [expr {$input ? "-from" : "-to"}] $port -path_delay $delay -sort_by_slack]
      if {![llength $paths]} continue
      set path [lindex $paths 0]
      dict set slacks $delay [get_property $path slack]
      set end_clock [get_property $path [expr {$input ? "startpoint_clock" : "endpoint_clock"}]]
      if {$delay eq "max" || $clock eq ""} {
        set clock [expr {$end_clock eq "" || $end_clock eq "NULL" ? "" : [get_name $end_clock]}]
      }
    }
    if {![dict size $slacks]} {
      dict set found $name [list "" none none]
      continue
    }
    set group [format "%s %s" [expr {$clock eq "" ? "unclocked" : $clock}] [expr {$input ? "inputs" : "outputs"}]]
    dict set found $name [list $group [expr {[dict exists $slacks max] ? [dict get $slacks max] : "none"}] \
      [expr {[dict exists $slacks min] ? [dict get $slacks min] : "none"}]]
  }
  return $found
}

# Give the worse of two slacks, where none stands for no timed path
proc worse {first second} {
  if {$first eq "none"} { return $second }
  if {$second eq "none"} { return $first }
  expr {min($first, $second)}
}

# Sum up port slack by group
proc group_slack {ports} {
  set groups [dict create]
  set unconstrained {}
  dict for {port fields} $ports {
    lassign $fields group setup hold
    if {$group eq ""} {
      lappend unconstrained $port
      continue
    }
    if {![dict exists $groups $group]} {
      dict set groups $group [list 0 none none]
    }
    lassign [dict get $groups $group] count worst_setup worst_hold
    dict set groups $group [list [incr count] [worse $worst_setup $setup] [worse $worst_hold $hold]]
  }
  list $groups [lsort -dictionary $unconstrained]
}

# Write every port's slack, measured here unless given, for a read-back to compare
proc write_port_slack {file {ports ""}} {
  if {$ports eq ""} {
    set ports [port_slack]
  }
  set channel [open $file w]
  dict for {port fields} $ports {
    puts $channel [list $port {*}$fields]
  }
  close $channel
}

# Stop here when only the procs are needed
if {[info exists ::handoff_procs_only]} {
  return
}

# Stop with a verdict line
proc fail {text} {
  puts "readback: FAIL $text"
  exit 1
}

# Check the inputs
# With HANDOFF_NETLIST the constraints are read back on the routed top itself, else on the abstract and one view.
set routed [expr {[info exists ::env(HANDOFF_NETLIST)] && $::env(HANDOFF_NETLIST) ne ""}]
set needed {HANDOFF_READ_SDC HANDOFF_REFERENCE HANDOFF_REPORT HANDOFF_WORK}
lappend needed {*}[expr {$routed ? {HANDOFF_LIBS HANDOFF_SPEF HANDOFF_DERATES} : {HANDOFF_TECH_LEF HANDOFF_LEF HANDOFF_CELL HANDOFF_LIB}}]
foreach name $needed {
  if {![info exists ::env($name)] || [string trim $::env($name)] eq ""} {
    fail "$name is not set"
  }
}
set files [list $::env(HANDOFF_READ_SDC) $::env(HANDOFF_REFERENCE)]
if {$routed} {
  lappend files {*}$::env(HANDOFF_LIBS) $::env(HANDOFF_NETLIST) $::env(HANDOFF_SPEF) $::env(HANDOFF_DERATES)
} else {
  lappend files $::env(HANDOFF_TECH_LEF) $::env(HANDOFF_LEF) $::env(HANDOFF_LIB)
}
foreach file $files {
  if {![file readable $file]} {
    fail "missing input $file"
  }
}
set listed [expr {[info exists ::env(HANDOFF_UNCONSTRAINED)] ? $::env(HANDOFF_UNCONSTRAINED) : {}}]
set tolerance [expr {[info exists ::env(HANDOFF_TOLERANCE)] ? $::env(HANDOFF_TOLERANCE) : 0.2}]
set sdc_name [file tail $::env(HANDOFF_READ_SDC)]
set where [expr {$routed ? "on the routed top" : "on the views"}]
file mkdir $::env(HANDOFF_WORK)

# Load the routed top as sign-off does, with its wires
if {$routed} {
  puts "readback: $sdc_name $where, reading [llength $::env(HANDOFF_LIBS)] Liberty files and [file tail $::env(HANDOFF_NETLIST)]"
  foreach library $::env(HANDOFF_LIBS) { read_liberty $library }
  read_verilog $::env(HANDOFF_NETLIST)
  link_design dedup_top
  read_spef $::env(HANDOFF_SPEF)
}

# Take the block's pins from its abstract
if {!$routed} {
  set cell $::env(HANDOFF_CELL)
  read_lef $::env(HANDOFF_TECH_LEF)
  read_lef $::env(HANDOFF_LEF)
  set master [[ord::get_db] findMaster $cell]
  if {$master eq "NULL"} {
    fail "[file tail $::env(HANDOFF_LEF)] has no macro $cell"
  }
  set pins [dict create]
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] in {POWER GROUND}} continue
    dict set pins [$mterm getName] [string tolower [$mterm getIoType]]
  }
  puts "readback: $sdc_name $where, [dict size $pins] signal pins of $cell in [file tail $::env(HANDOFF_LEF)]"

  # Check the timing view against the abstract
  read_liberty $::env(HANDOFF_LIB)
  set lib_cell [get_lib_cells -quiet */$cell]
  if {[llength $lib_cell] != 1} {
    fail "[file tail $::env(HANDOFF_LIB)] has no cell $cell"
  }
  set names [lmap lib_pin [get_lib_pins -of_objects $lib_cell] { get_name $lib_pin }]
  set bus_bases [lsort -unique [lmap name $names { expr {[regexp {^(.*)\[\d+\]$} $name -> base] ? $base : [continue]} }]]
  set lib_pins [lmap name $names { expr {$name in $bus_bases ? [continue] : $name} }]
  set abstract_only [lsort -dictionary [lmap name [dict keys $pins] { expr {$name in $lib_pins ? [continue] : $name} }]]
  set view_only [lsort -dictionary [lmap name $lib_pins { expr {[dict exists $pins $name] ? [continue] : $name} }]]
  if {[llength $abstract_only] || [llength $view_only]} {
    fail "the abstract and the timing view disagree: [llength $abstract_only] pins only in the abstract\
      ([lrange $abstract_only 0 4]), [llength $view_only] only in the view ([lrange $view_only 0 4])"
  }

  # Wrap the block in a design whose ports carry its pin names
  set buses [dict create]
  dict for {name direction} $pins {
    if {$direction ni {input output inout}} {
      fail "pin $name of $cell has direction $direction"
    }
    if {[regexp {^(.*)\[(\d+)\]$} $name -> base index]} {
      dict lappend buses $base $index
      dict set directions $base $direction
    } else {
      dict set buses $name {}
      dict set directions $name $direction
    }
  }
  set wrapper [file join $::env(HANDOFF_WORK) ${cell}_readback.v]
  set channel [open $wrapper w]
  puts $channel "module ${cell}_readback ([join [dict keys $buses] {, }]);"
  dict for {base bits} $buses {
    set direction [dict get $directions $base]
    if {[llength $bits]} {
      set bits [lsort -integer $bits]
      if {[lindex $bits end] - [lindex $bits 0] + 1 != [llength $bits]} {
        fail "bus $base of $cell has gaps"
      }
      puts $channel "  $direction \[[lindex $bits end]:[lindex $bits 0]\] $base;"
    } else {
      puts $channel "  $direction $base;"
    }
  }
  puts $channel "  $cell u_block ([join [lmap base [dict keys $buses] { format ".%s(%s)" $base $base }] {, }]);"
  puts $channel "endmodule"
  close $channel
  read_verilog $wrapper
  link_design ${cell}_readback
  puts "readback: $sdc_name $where, [llength [all_inputs]] inputs and [llength [all_outputs]] outputs wrap $cell"
}

# Read the constraints and stop on any warning
# A name that matches nothing is only a warning to the timer, so the whole file is read before this fails.
# On the routed top sign-off's derates follow, since the hand-off leaves them to the chip.
set constraint_files [list $::env(HANDOFF_READ_SDC)]
if {$routed} {
  lappend constraint_files $::env(HANDOFF_DERATES)
}
foreach file $constraint_files {
  with_output_to_variable text { read_sdc $file }
  set warnings {}
  foreach line [split $text "\n"] {
    if {$line eq ""} continue
    puts $line
    if {[regexp {^\[(WARNING|ERROR) } $line]} { lappend warnings $line }
  }
  if {[llength $warnings]} {
    fail "[file tail $file] drew [llength $warnings] warnings, the first: [lindex $warnings 0]"
  }
}
puts "readback: $sdc_name $where, read without a warning"

# Time the ports
with_output_to_variable text { report_worst_slack -max }
foreach line [split $text "\n"] {
  if {[regexp {^\[(WARNING|ERROR) } $line]} { puts $line }
}
set ports [port_slack]
lassign [group_slack $ports] groups unconstrained

# Check the unconstrained ports against the list
set held {}
set unlisted {}
foreach port $unconstrained {
  set value [sta::pin_case_logic_value [sta::get_port_pin [get_ports $port]]]
  if {$value in {0 1}} {
    lappend held $port
  } elseif {$port ni $listed} {
    lappend unlisted $port
  }
}
set stale {}
foreach port $listed {
  if {[llength [get_ports -quiet $port]] != 1} {
    fail "listed port $port is not a port of the design"
  }
  if {$port ni $unconstrained} { lappend stale $port }
}
puts "readback: $sdc_name $where, [expr {[dict size $ports] - [llength $unconstrained]}] ports timed,\
  [llength $held] held by case analysis ([join $held {, }]),\
  [expr {[llength $unconstrained] - [llength $held] - [llength $unlisted]}] unconstrained as listed"
if {[llength $unlisted]} {
  fail "$sdc_name leaves [llength $unlisted] ports unconstrained that are not listed: [lrange $unlisted 0 9]"
}
if {[llength $stale]} {
  fail "listed ports [join $stale {, }] are timed in $sdc_name, so the list is stale"
}

# Read the reference slack of every port at the same mode and corner
# The routed top is compared with sign-off, and the views with the routed top under these same constraints.
set against [expr {$routed ? "sign-off" : "routed"}]
set reference [dict create]
set channel [open $::env(HANDOFF_REFERENCE)]
foreach line [split [read $channel] "\n"] {
  if {$line eq ""} continue
  if {[llength $line] != 4} {
    fail "cannot read this line of [file tail $::env(HANDOFF_REFERENCE)]: $line"
  }
  dict set reference [lindex $line 0] [lrange $line 1 3]
}
close $channel
lassign [group_slack $reference] reference_groups reference_unconstrained
if {[lsort [dict keys $reference]] ne [lsort [dict keys $ports]]} {
  fail "the ports differ from those of [file tail $::env(HANDOFF_REFERENCE)]"
}

# Compare each port with its reference
# On the routed top the hand-off must never be more optimistic than sign-off. It may be more pessimistic by the
# spread of the drivers in a group and, at outputs, by the engine's own clock reconvergence credit. The views
# are only measured against the routed top, since their writer is not part of the hand-off.
set failures 0
set findings {}
set spread [dict create]
dict for {port fields} $ports {
  lassign $fields group setup hold
  lassign [dict get $reference $port] reference_group reference_setup reference_hold
  if {$group ne $reference_group} {
    lappend findings "$port is in group '$group' here and '$reference_group' $against"
    continue
  }
  foreach value [list $setup $hold] other [list $reference_setup $reference_hold] side {setup hold} {
    if {($value eq "none") != ($other eq "none")} {
      lappend findings "$port has $side slack $value here and $other $against"
      continue
    }
    if {$value eq "none"} continue
    set difference [expr {$value - $other}]
    if {$routed && $difference > $tolerance} {
      lappend findings [format "%s %s slack %.1f ps, %.1f ps above sign-off" $port $side $value $difference]
    }
    if {![dict exists $spread $group]} {
      dict set spread $group [list $difference $difference]
    }
    lassign [dict get $spread $group] low high
    dict set spread $group [list [expr {min($low, $difference)}] [expr {max($high, $difference)}]]
  }
}
incr failures [llength $findings]
foreach line [lrange $findings 0 9] {
  puts "readback: FAIL $line"
}

# Sum up by group
set lines {}
lappend lines [format "%-18s %6s %9s %9s %9s %9s  %-17s %s" group ports setup $against hold $against \
  "here less $against" verdict]
foreach group [lsort -dictionary [lsort -unique [concat [dict keys $groups] [dict keys $reference_groups]]]] {
  if {![dict exists $groups $group] || ![dict exists $reference_groups $group]} {
    incr failures
    lappend lines [format "%-18s %s" $group "FAIL, only [expr {[dict exists $groups $group] ? "here" : $against}]"]
    continue
  }
  lassign [dict get $groups $group] count setup hold
  lassign [dict get $reference_groups $group] reference_count reference_setup reference_hold
  set verdict PASS
  if {$count != $reference_count} {
    set verdict "FAIL, $reference_count ports $against"
  }
  foreach value [list $setup $hold] {
    if {$value ne "none" && $value < 0} {
      set verdict "FAIL, negative slack"
    }
  }
  if {$verdict ne "PASS"} { incr failures }
  set show [lmap value [list $setup $reference_setup $hold $reference_hold] {
    expr {$value eq "none" ? "none" : [format %.1f $value]}
  }]
  lassign [dict get $spread $group] low high
  lappend lines [format "%-18s %6d %9s %9s %9s %9s  %7.1f to %6.1f  %s" $group $count {*}$show $low $high $verdict]
}

# Keep this read-back's slack of every port on the routed top, for the views to be compared with
if {$routed} {
  write_port_slack [file join $::env(HANDOFF_WORK) handoff_slack.txt] $ports
}

# Write the report and the verdict
set channel [open $::env(HANDOFF_REPORT) w]
foreach line $lines {
  puts "readback: $line"
  puts $channel $line
}
puts $channel [expr {$failures ? "FAIL, $failures findings" : "PASS"}]
close $channel
if {$failures} {
  puts "readback: FAIL $sdc_name $where, $failures findings"
  exit 1
}
puts "readback: PASS $sdc_name $where"
