# Flat timing of the top

# Stop with a verdict line
proc fail {text} {
  puts "flat: FAIL $text"
  exit 1
}

# Check the inputs
foreach name {FLAT_CORNER FLAT_MODE FLAT_LIBS FLAT_TOP_NETLIST FLAT_TOP_SPEF FLAT_PORT_NETLIST FLAT_PORT_SPEF
    FLAT_PORTS FLAT_SDC FLAT_UNANNOTATED_LIMIT FLAT_GATES FLAT_DIR} {
  if {![info exists ::env($name)] || [string trim $::env($name)] eq ""} {
    fail "$name is not set"
  }
}
foreach file [concat $::env(FLAT_LIBS) $::env(FLAT_TOP_NETLIST) $::env(FLAT_TOP_SPEF) $::env(FLAT_PORT_NETLIST) \
    $::env(FLAT_PORT_SPEF) $::env(FLAT_SDC)] {
  if {![file readable $file]} {
    fail "missing input $file"
  }
}
set corner $::env(FLAT_CORNER)
set mode $::env(FLAT_MODE)
set session "$corner/$mode"
file mkdir $::env(FLAT_DIR)

# Check that each SPEF was written for its own level
foreach {spef design} [list $::env(FLAT_TOP_SPEF) dedup_top $::env(FLAT_PORT_SPEF) dedup_port] {
  set file [open $spef]
  set header [read $file 2000]
  close $file
  if {![regexp {\*DESIGN\s+"([^"]*)"} $header -> found]} {
    fail "$spef has no *DESIGN line"
  }
  if {$found ne $design} {
    fail "$spef is the SPEF of $found, not of $design"
  }
}

# Load the corner, both netlists and the wires of every level
puts "flat: $session, reading [llength $::env(FLAT_LIBS)] Liberty files"
foreach library $::env(FLAT_LIBS) {
  puts "flat: $session, library [file tail $library]"
  read_liberty $library
}
read_verilog $::env(FLAT_TOP_NETLIST)
read_verilog $::env(FLAT_PORT_NETLIST)
link_design -hier dedup_top
set levels {}
foreach port $::env(FLAT_PORTS) {
  set cells [get_cells -quiet u_port$port/*]
  if {[llength $cells] == 0} {
    fail "u_port$port has no cells of its own, so dedup_port was not linked from its netlist"
  }
  lappend levels u_port$port
}
puts "flat: $session, linked dedup_top with [llength [get_cells -hier *]] cells"
read_spef $::env(FLAT_TOP_SPEF)
foreach level $levels {
  read_spef -path $level $::env(FLAT_PORT_SPEF)
}
puts "flat: $session, read the top's SPEF and [llength $levels] copies of the partition's"

# Count unannotated drivers by level
# An unused output (the carry of a full adder, say) has a net without wires and no load, and no SPEF
# lists it. Such drivers are counted apart and do not count against the limit. The timer leaves a module's
# ports out of a net's pins, so a net that only leaves its module is found by the port of its name.
with_output_to_variable text {report_parasitic_annotation -report_unannotated}
if {![regexp {Found (\d+) unannotated drivers\.} $text -> unannotated]
    || ![regexp {Found (\d+) partially unannotated drivers\.} $text -> partial]} {
  fail "report_parasitic_annotation gave no driver counts"
}
set pins {}
foreach line [split $text "\n"] {
  set line [string trim $line]
  if {$line eq "" || [string match "Found *" $line]} continue
  lappend pins $line
}
if {[llength $pins] != $unannotated + $partial} {
  fail "report_parasitic_annotation listed [llength $pins] drivers, not [expr {$unannotated + $partial}]"
}
set loaded [dict create top 0]
foreach level $levels { dict set loaded $level 0 }
set unused 0
foreach name $pins {
  set pin [get_pins -quiet $name]
  if {[llength $pin] != 1} {
    fail "unannotated driver $name is not a pin of the design"
  }
  set loads 0
  foreach net [get_nets -quiet -of_objects $pin] {
    foreach other [get_pins -quiet -of_objects $net] {
      if {[get_full_name $other] ne [get_full_name $pin]} { incr loads }
    }
    incr loads [llength [get_ports -quiet [get_full_name $net]]]
    incr loads [llength [get_pins -quiet [get_full_name $net]]]
  }
  if {$loads == 0} {
    incr unused
    continue
  }
  set level top
  foreach candidate $levels {
    if {[string match $candidate/* $name]} { set level $candidate }
  }
  dict incr loaded $level
}
set unannotated_limit $::env(FLAT_UNANNOTATED_LIMIT)
set annotation_failed 0
dict for {level count} $loaded {
  if {$count > $unannotated_limit} {
    puts "flat: FAIL $session, $count drivers of loaded nets in $level have no parasitics, limit $unannotated_limit"
    set annotation_failed 1
  }
}
puts "flat: $session, unannotated drivers of loaded nets: [dict values $loaded] (top, then each copy),\
  $unused more drive no load"
if {$annotation_failed} {
  exit 1
}

# Read the mode's constraints with the tree built
set ::env(SIGNOFF_MODE) $mode
set ::clock_tree_built 1
read_sdc $::env(FLAT_SDC)
puts "flat: $session, constraints [file tail $::env(FLAT_SDC)] read"

# Time the design once, and stop on any warning of the timer
# The annotation report leaves out nets that pass a module's port, and the timer warns of those here.
with_output_to_variable text {report_worst_slack -max}
foreach line [split $text "\n"] {
  if {[regexp {^\[(WARNING|ERROR) } $line]} {
    fail "$session, the timer warned: $line"
  }
}

# Check that a clock arrives at every register
# An unclocked register drops out of every path group, so it would pass unseen.
# A spare flop's clock pin is held low by a tie cell, so it is counted apart, and only a tie cell of the list
# may hold one.
set tie_cells [expr {[info exists ::env(FLAT_TIE_CELLS)] ? $::env(FLAT_TIE_CELLS) : "TIEHIx1_ASAP7_75t_R TIELOx1_ASAP7_75t_R"}]
proc tied_clock {pin tie_cells} {
  set drivers [get_pins -quiet -of_objects [get_nets -quiet -of_objects $pin] -filter "direction == output"]
  if {[llength $drivers] != 1} { return 0 }
  return [expr {[get_property [get_cells -of_objects $drivers] ref_name] in $tie_cells}]
}

set registers [all_registers -clock_pins]
set unclocked {}
set tied {}
foreach pin $registers {
  set arrival [get_property $pin arrival_max_rise]
  if {![string is double -strict $arrival] || abs($arrival) > 1e9} {
    if {[tied_clock $pin $tie_cells]} {
      lappend tied [get_full_name $pin]
    } else {
      lappend unclocked [get_full_name $pin]
    }
  }
}
if {[llength $unclocked] > 0} {
  fail "$session, no clock arrives at [llength $unclocked] of [llength $registers] register clock pins,\
    [lindex $unclocked 0] the first"
}
puts "flat: $session, a clock arrives at each of [expr {[llength $registers] - [llength $tied]}] register clock pins,\
  and a tie cell holds [llength $tied] more[expr {[llength $tied] ? ", [lindex $tied 0] the first" : ""}]"

# Stop here when the clock figures only need the design loaded
if {[info exists ::flat_load_only]} {
  return
}

# Sum up slack by path group
proc group_slack {group delay} {
  with_output_to_variable text [list report_checks -path_group [list $group] -path_delay $delay -format end \
    -group_path_count 1000000 -endpoint_path_count 1 -digits 3]
  set worst ""
  set total 0.0
  set failing 0
  set endpoints 0
  set table 0
  foreach line [split $text "\n"] {
    if {[regexp {^\s*$} $line] || [regexp {^(max|min)_delay/\S+ group } $line] || [string match "*No paths found*" $line]} {
      set table 0
      continue
    }
    if {[regexp {^\[(WARNING|ERROR) } $line]} {
      fail "the timer warned in the $delay report of group $group: $line"
    }
    if {[regexp {^\s+Required\s+Actual$} $line] || [regexp {^Endpoint\s+Delay\s+Delay\s+Slack$} $line]} continue
    if {[regexp {^-+$} $line]} {
      set table 1
      continue
    }
    if {!$table || ![regexp {^\S+ \(\S+\)\s+-?[0-9.]+\s+-?[0-9.]+\s+(-?[0-9.]+) \((MET|VIOLATED)\)$} $line -> slack]} {
      fail "cannot read this line of the $delay report of group $group: $line"
    }
    incr endpoints
    if {$worst eq "" || $slack < $worst} { set worst $slack }
    if {$slack < 0} {
      set total [expr {$total + $slack}]
      incr failing
    }
  }
  list $worst $total $failing $endpoints
}

set summary [open $::env(FLAT_DIR)/summary.txt w]
set line [format "%-14s %-5s %10s %11s %8s %10s" group check "WNS ps" "TNS ps" failing endpoints]
puts "flat: $session $line"
puts $summary $line
set failed 0
set groups [sta::path_group_names]
foreach delay {max min} {
  set check [expr {$delay eq "max" ? "setup" : "hold"}]
  set worst_all ""
  set total_all 0.0
  set failing_all 0
  foreach group $groups {
    if {$group eq "unconstrained"} continue
    lassign [group_slack $group $delay] worst total failing endpoints
    if {$endpoints == 0} continue
    if {$worst_all eq "" || $worst < $worst_all} { set worst_all $worst }
    set total_all [expr {$total_all + $total}]
    incr failing_all $failing
    set line [format "%-14s %-5s %10.1f %11.1f %8d %10d" $group $check $worst $total $failing $endpoints]
    puts "flat: $session $line"
    puts $summary $line
    if {$worst < 0} {
      incr failed
    }
  }

  # Check the sums against the timer's own
  # The report rounds each endpoint to 0.001 ps, so TNS may differ by that much for each failing one.
  if {$worst_all eq ""} {
    fail "$session has no $check endpoints"
  }
  set timer_worst [expr {[worst_slack -$delay] * 1.0}]
  set timer_total [expr {[total_negative_slack -$delay] * 1.0}]
  if {abs($timer_worst - $worst_all) > 0.05 || abs($timer_total - $total_all) > 0.05 + 0.001 * $failing_all} {
    fail [format "%s groups sum to WNS %.1f TNS %.1f ps, the timer gives %.1f and %.1f" $check $worst_all \
      $total_all $timer_worst $timer_total]
  }
  set line [format "%-14s %-5s %10.1f %11.1f" all $check $timer_worst $timer_total]
  puts "flat: $session $line"
  puts $summary $line
}
close $summary

# Report the regional gates' enables, which no exception covers
set enables [get_pins -quiet u_hub/*/u_icg/ENA]
if {[llength $enables] != $::env(FLAT_GATES)} {
  fail "$session finds [llength $enables] gate enables, not $::env(FLAT_GATES)"
}
foreach delay [expr {[llength $enables] ? {max min} : {}}] {
  set check [expr {$delay eq "max" ? "setup" : "hold"}]
  set path [lindex [find_timing_paths -path_delay $delay -to $enables -sort_by_slack] 0]
  if {$path eq ""} {
    fail "$session has no $check path to a gate enable"
  }
  puts [format "flat: %s gate enables, worst %s slack %.1f ps at %s" $session $check [get_property $path slack] \
    [get_full_name [get_property $path endpoint]]]
}

# Write the worst paths of each check
foreach delay {max min} {
  set check [expr {$delay eq "max" ? "setup" : "hold"}]
  set ends [lrange [find_timing_paths -path_delay $delay -group_path_count 5 -endpoint_path_count 1 -sort_by_slack] 0 4]
  set report $::env(FLAT_DIR)/${check}_paths.txt
  set file [open $report w]
  foreach end $ends {
    with_output_to_variable text [list report_checks -path_delay $delay -to [get_property $end endpoint] \
      -fields {slew cap fanout} -digits 1]
    puts $file $text
  }
  close $file
  puts "flat: $session, worst [llength $ends] $check paths in [file tail $report]"
}

# Give the verdict
if {$failed} {
  puts "flat: FAIL $session, negative slack in $failed group checks"
  exit 1
}
puts "flat: PASS $session"
