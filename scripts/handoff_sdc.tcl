# Hand-off constraints of the routed top

# Stop with a verdict line
proc fail {text} {
  puts "handoff: FAIL $text"
  exit 1
}

# Check the inputs
foreach name {HANDOFF_MODE HANDOFF_CORNER HANDOFF_LIBS HANDOFF_NETLIST HANDOFF_SPEF HANDOFF_CONSTRAINTS HANDOFF_SDC
    HANDOFF_WORK HANDOFF_VIEW HANDOFF_INPUT_MARGIN} {
  if {![info exists ::env($name)] || [string trim $::env($name)] eq ""} {
    fail "$name is not set"
  }
}
foreach file [concat $::env(HANDOFF_LIBS) $::env(HANDOFF_NETLIST) $::env(HANDOFF_SPEF) $::env(HANDOFF_CONSTRAINTS)] {
  if {![file readable $file]} {
    fail "missing input $file"
  }
}
set mode $::env(HANDOFF_MODE)
set corner $::env(HANDOFF_CORNER)
if {$mode ni {func shift}} {
  fail "mode $mode is neither func nor shift"
}
set session "$mode $corner"
file mkdir $::env(HANDOFF_WORK) [file dirname $::env(HANDOFF_SDC)]

# Load the corner and the routed top with its extracted wires
puts "handoff: $session, reading [llength $::env(HANDOFF_LIBS)] Liberty files and [file tail $::env(HANDOFF_NETLIST)]"
foreach library $::env(HANDOFF_LIBS) { read_liberty $library }
read_verilog $::env(HANDOFF_NETLIST)
link_design dedup_top
read_spef $::env(HANDOFF_SPEF)

# Read the sign-off constraints of the mode with the tree built
# The wires go in first, so that the budgets count from the routed tree.
set ::env(SIGNOFF_MODE) $mode
set ::clock_tree_built 1
read_sdc $::env(HANDOFF_CONSTRAINTS)
puts "handoff: $session, read [file tail $::env(HANDOFF_CONSTRAINTS)] as sign-off does"

# Dump the constraints as the timer holds them
set dump [file join $::env(HANDOFF_WORK) signoff.sdc]
write_sdc -digits 4 $dump

# Replay the dump into records
# Object queries become tagged names, so that every command's options and objects can be read back.
set replay [interp create -safe]
foreach kind {ports clocks pins cells nets lib_cells} {
  $replay eval [list proc get_$kind {args} [format {
    set names [lindex $args end]
    lmap name $names { list %s $name }
  } $kind]]
}
$replay eval {
  set records {}
  proc current_design {args} {}
  foreach command {create_clock create_generated_clock set_clock_uncertainty set_propagated_clock set_input_delay
      set_output_delay set_load set_driving_cell set_input_transition set_timing_derate set_case_analysis
      set_max_delay set_min_delay set_false_path set_multicycle_path set_disable_timing set_clock_groups
      set_clock_latency set_max_transition set_max_capacitance set_max_fanout set_logic_zero set_logic_one
      set_units set_clock_transition set_fanout_load set_clock_sense group_path} {
    proc $command {args} [format {lappend ::records [list %s $args]} $command]
  }
}
set file [open $dump]
set text [read $file]
close $file
if {[catch {$replay eval $text} message]} {
  fail "$session, cannot replay the timer's constraints: $message"
}
set records [$replay eval {set records}]
interp delete $replay
puts "handoff: $session, [llength $records] constraints in the timer"

# Split a command's words into options and objects
# An option with a value takes the next word; the objects are the tagged names left over.
proc parse {words flags valued} {
  set options [dict create]
  set objects {}
  set plain {}
  for {set i 0} {$i < [llength $words]} {incr i} {
    set word [lindex $words $i]
    if {$word in $flags} {
      dict set options $word 1
    } elseif {$word in $valued} {
      incr i
      dict set options $word [lindex $words $i]
    } elseif {[string match -* $word]} {
      fail "option $word is not known to the hand-off writer"
    } elseif {[llength $word] > 0 && [llength [lindex $word 0]] == 2 && [lindex $word 0 0] in {ports clocks pins cells nets lib_cells}} {
      lappend objects {*}$word
    } else {
      lappend plain $word
    }
  }
  list $options $objects $plain
}

# Give the names of one kind among tagged objects
proc names {objects kind} {
  set found {}
  foreach object $objects {
    if {[lindex $object 0] eq $kind} { lappend found [lindex $object 1] }
  }
  return $found
}

# Print a time in ps to a tenth, whole where it is whole
# A bound is rounded away from the design's favour: up for a maximum, down for a minimum.
proc number {value {toward nearest}} {
  set tenths [expr {$value * 10.0}]
  set tenths [expr {$toward eq "up" ? ceil($tenths - 1e-6) : $toward eq "down" ? floor($tenths + 1e-6) : round($tenths)}]
  set rounded [format %.1f [expr {$tenths / 10.0}]]
  if {[string match *.0 $rounded]} {
    set rounded [string range $rounded 0 end-2]
  }
  if {$rounded eq "-0"} { set rounded 0 }
  return $rounded
}

# Sort the records by kind
set clocks [dict create]
set delays {}
set loads {}
set exceptions {}
set derates {}
set driving_cells 0
foreach record $records {
  lassign $record command words
  switch -- $command {
    create_clock {
      lassign [parse $words {-add} {-name -period -waveform -comment}] options objects
      dict set clocks [dict get $options -name] [dict create period [dict get $options -period] \
        ports [names $objects ports] setup 0 hold 0]
      if {[dict exists $options -waveform]} {
        dict set clocks [dict get $options -name] waveform [dict get $options -waveform]
      }
    }
    set_clock_uncertainty {
      lassign [parse $words {-setup -hold} {}] options objects plain
      set value [lindex $plain 0]
      set name [lindex $plain 1]
      foreach side {setup hold} {
        if {[dict exists $options -$side] || ![dict exists $options -setup] && ![dict exists $options -hold]} {
          dict set clocks $name $side $value
        }
      }
    }
    set_propagated_clock {}
    set_input_delay - set_output_delay {
      lassign [parse $words {-min -max -rise -fall -add_delay} {-clock -reference_pin}] options objects plain
      if {[dict exists $options -rise] || [dict exists $options -fall]} {
        fail "$command with -rise or -fall is not handled: $words"
      }
      set clock [names [dict get $options -clock] clocks]
      set reference [expr {[dict exists $options -reference_pin] ? [lindex [names [dict get $options -reference_pin] pins] 0] : ""}]
      set sides [expr {[dict exists $options -min] ? "min" : [dict exists $options -max] ? "max" : "min max"}]
      foreach port [names $objects ports] {
        foreach side $sides {
          lappend delays [list [expr {$command eq "set_input_delay" ? "in" : "out"}] $port $clock $side \
            [lindex $plain 0] $reference]
        }
      }
    }
    set_load {
      lassign [parse $words {-pin_load -wire_load -subtract_pin_load} {-min -max}] options objects plain
      foreach port [names $objects ports] { lappend loads [list $port [lindex $plain 0]] }
    }
    set_driving_cell {
      incr driving_cells
    }
    set_timing_derate {
      lappend derates $words
    }
    set_case_analysis - set_max_delay - set_min_delay - set_false_path - set_multicycle_path {
      lappend exceptions $record
    }
    default {
      fail "$session, the hand-off writer has no rule for $command"
    }
  }
}

# Give a pin's early or late rising arrival
proc arrival {pin which} {
  set value [get_property $pin arrival_${which}_rise]
  if {![string is double -strict $value] || abs($value) > 1e9} {
    fail "[get_full_name $pin] has no $which arrival"
  }
  return $value
}

# Find the early and late arrival of each clock at its own pin
# The hand-off counts from the clock at the pin, so this arrival is taken off every latency. The timer keeps the
# delay of the driver that sign-off puts on each input in the wire after the pin, and shows it only in a path
# report, on the pin's own line: the capture clock of a setup check arrives early, that of a hold check late.
proc pin_arrival {clock port side} {
  with_output_to_variable text [list report_checks -path_group $clock -path_delay $side -format full_clock_expanded \
    -digits 4]
  set capture [string first "data arrival time" $text]
  if {$capture < 0} {
    fail "no $side path of $clock to find the arrival at its pin"
  }
  set text [string range $text $capture end]
  set edge_line [format {\n\s*-?[0-9.]+\s+(-?[0-9.]+)\s+clock %s \((rise|fall) edge\)\n} $clock]
  set pin_line [format {\n\s*-?[0-9.]+\s+(-?[0-9.]+)\s+\^\s+%s \(in\)\n} $port]
  if {![regexp $edge_line $text -> edge_time] || ![regexp $pin_line $text -> pin_time]} {
    fail "the $side path report of $clock has no line for its edge or its pin $port"
  }
  expr {$pin_time - $edge_time}
}
dict for {name clock} $clocks {
  set ports [dict get $clock ports]
  if {[llength $ports] != 1} {
    fail "$session, clock $name has [llength $ports] source ports, the hand-off takes one"
  }
  dict set clocks $name pin_early [pin_arrival $name $ports max]
  dict set clocks $name pin_late [pin_arrival $name $ports min]
}

# Measure the mean leaf behind each clock
# The reference register stands for the mean leaf in sign-off's constraints. Its late arrival less the
# pin's early one is the late latency, and its early arrival less the pin's late one the early latency.
dict for {name clock} $clocks {
  dict set clocks $name reference ""
  dict set clocks $name late [expr {-[dict get $clock pin_early]}]
  dict set clocks $name early [expr {-[dict get $clock pin_late]}]
}
foreach delay $delays {
  lassign $delay direction port clock side value reference
  if {$reference eq ""} continue
  set known [dict get $clocks $clock reference]
  if {$known ne "" && $known ne $reference} {
    fail "$session, $clock counts from both $known and $reference"
  }
  if {$known ne ""} continue
  set pin [get_pins $reference]
  dict set clocks $clock reference $reference
  dict set clocks $clock late [expr {[arrival $pin max] - [dict get $clocks $clock pin_early]}]
  dict set clocks $clock early [expr {[arrival $pin min] - [dict get $clocks $clock pin_late]}]
}
set channel [open [file join $::env(HANDOFF_WORK) latency.txt] w]
dict for {name clock} $clocks {
  puts $channel [list $name [dict get $clock late] [dict get $clock early] [dict get $clock reference]]
}
close $channel
dict for {name clock} $clocks {
  set reference [dict get $clock reference]
  puts [format "handoff: %s, %-8s leaf latency from the pin %6.1f ps late, %6.1f ps early, %s" $session $name \
    [dict get $clock late] [dict get $clock early] [expr {$reference eq "" ? "no register of its own at the top" : $reference}]]
}

# Give an input's arrival at its pin on one side for each edge, driver included
# The worst path from each edge is read, because the arrival of a port itself leaves the driver out. An edge
# that starts no path is left out.
proc port_arrival {port side} {
  set found [dict create]
  foreach edge {rise fall} {
    set paths [find_timing_paths -${edge}_from $port -path_delay $side]
    if {![llength $paths]} continue
    set first [lindex [get_property [lindex $paths 0] points] 0]
    if {[get_full_name [get_property $first pin]] ne [get_full_name $port]} {
      fail "the path from [get_full_name $port] does not start at its pin"
    }
    dict set found $edge [get_property $first arrival]
  }
  return $found
}

# Turn each port's budget into a number at the pin for each edge
# An input's number is its arrival at the pin, which holds the budget, the latency and the driver's delay. An
# output's is its budget less the latency that its capture sees: the early one for setup, the late one for hold.
# An input that no path leaves (an unread bit) gets the number of its group.
set budgets [dict create]
foreach delay $delays {
  lassign $delay direction port clock side value reference
  set object [get_ports $port]
  set numbers [dict create]
  set drivers {}
  set slew ""
  if {$direction eq "in"} {
    set pin [dict get $clocks $clock [expr {$side eq "max" ? "pin_early" : "pin_late"}]]
    set latency [dict get $clocks $clock [expr {$side eq "max" ? "late" : "early"}]]
    dict for {edge arrival} [port_arrival $object $side] {
      dict set numbers $edge [expr {$arrival - $pin}]
      lappend drivers [expr {$arrival - $pin - $value - $latency}]
    }
    set slews [list [get_property $object slew_${side}_rise] [get_property $object slew_${side}_fall]]
    set slew [expr {$side eq "max" ? [tcl::mathfunc::max {*}$slews] : [tcl::mathfunc::min {*}$slews]}]
  } else {
    set number [expr {$value - [dict get $clocks $clock [expr {$side eq "max" ? "early" : "late"}]]}]
    set numbers [dict create rise $number fall $number]
  }
  if {[dict exists $budgets $port $side]} {
    fail "$session, $port has more than one $side delay"
  }
  dict set budgets $port $side [list $direction $clock $value $numbers $drivers $slew]
}

# Group the ports by direction, clock and budget
set groups [dict create]
dict for {port sides} $budgets {
  if {![dict exists $sides max] || ![dict exists $sides min]} {
    fail "$session, $port has a delay on one side only"
  }
  lassign [dict get $sides max] direction clock budget_max
  lassign [dict get $sides min] direction_min clock_min budget_min
  if {$direction ne $direction_min || $clock ne $clock_min} {
    fail "$session, $port has its min and max delay on different clocks"
  }
  dict lappend groups [list $clock $direction [number $budget_max] [number $budget_min]] $port
}

# Name a group's ports, a whole bus by its base
proc port_list {ports} {
  set bases [dict create]
  foreach port $ports {
    if {[regexp {^(.*)\[(\d+)\]$} $port -> base index]} {
      dict lappend bases $base $port
    } else {
      dict set bases $port {}
    }
  }
  set words {}
  dict for {base bits} $bases {
    if {![llength $bits]} {
      lappend words $base
    } elseif {[llength $bits] == [llength [get_ports $base\[*\]]]} {
      lappend words "$base\[*\]"
    } else {
      lappend words {*}[lsort -dictionary $bits]
    }
  }
  return "\[get_ports {[join $words]}\]"
}

# Give a group's worst number for each edge, its drivers' delays and its slews on one side
proc group_figures {ports side} {
  set worst [dict create]
  set drivers {}
  set slews {}
  foreach port $ports {
    lassign [dict get $::budgets $port $side] direction clock budget numbers port_drivers slew
    dict for {edge number} $numbers {
      if {![dict exists $worst $edge]} {
        dict set worst $edge $number
      } elseif {$side eq "max"} {
        dict set worst $edge [expr {max([dict get $worst $edge], $number)}]
      } else {
        dict set worst $edge [expr {min([dict get $worst $edge], $number)}]
      }
    }
    lappend drivers {*}$port_drivers
    if {$slew ne ""} { lappend slews $slew }
  }
  foreach edge {rise fall} {
    if {![dict exists $worst $edge]} {
      fail "no port of [port_list $ports] starts a timed path on a $edge edge, so their $side number is unknown"
    }
  }
  list $worst $drivers $slews
}

# Write a port delay, one line for both edges where their numbers agree
proc delay_lines {channel command clock side worst list} {
  set toward [expr {$side eq "max" ? "up" : "down"}]
  set rise [number [dict get $worst rise] $toward]
  set fall [number [dict get $worst fall] $toward]
  if {$rise eq $fall} {
    puts $channel "$command -clock $clock -$side $rise $list"
  } else {
    puts $channel "$command -clock $clock -$side -rise $rise $list"
    puts $channel "$command -clock $clock -$side -fall $fall $list"
  }
}

# Flatten a replayed object list, which the writer nests for several queries
proc flatten {value} {
  if {[llength $value] == 2 && [lindex $value 0] in {ports clocks pins cells nets lib_cells}
      && [llength [lindex $value 1]] == 1} {
    return [list $value]
  }
  set found {}
  foreach item $value { lappend found {*}[flatten $item] }
  return $found
}

# Find the rank and reason of an exception
# Each exception of the sign-off constraints is carried over with its reason. One without a rule here stops
# the writer, so that none reaches the hand-off unexplained. The rank orders resets before crossings.
proc reason {command options from to value} {
  global mode
  set from_ports [names $from ports]
  set from_clocks [names $from clocks]
  set to_clocks [names $to clocks]
  set resets [expr {[llength $from_ports] > 0 && [llength [lsearch -all -inline -not -regexp $from_ports {^rst_(core|rx[0-7])_n$}]] == 0}]
  set crossing [expr {[llength $from_clocks] > 0 && [llength $to_clocks] > 0 && [llength $from_ports] == 0}]
  switch -- $command {
    set_case_analysis {
      if {[lsort $from_ports] ne {scan_en test_mode}} { return "" }
      if {$value eq "0"} {
        return [list 0 "Hold the scan and test muxes in their functional state, as sign-off does in mode func."]
      }
      return [list 0 "Scan enable selects the chains, and test mode forces every clock gate on and bypasses the reset\
        synchronizers."]
    }
    set_max_delay {
      set to_ports [names $to ports]
      if {$resets && [llength $to_ports] > 0 && $mode eq "func"
          && [llength [lsearch -all -inline -not -regexp $to_ports {^s[0-7]_axis_tready$}]] == 0} {
        return [list 1 "An rx reset also drops its port's tready at once, so that no beat is taken at an edge where\
          the input register is in reset. The arc is held to 800 ps between the pins."]
      }
      if {$resets && ![llength $to]} {
        if {$mode eq "shift"} {
          return [list 1 "With test mode set the raw resets drive the logic directly, within one shift period."]
        }
        return [list 1 "A reset asserts at any time and is released through synchronizers within one period of its clock."]
      }
      if {$from_ports eq "hresetn" && $to_clocks eq "clk_core"} {
        return [list 3 "hresetn also reaches the core half of the register bridge through a synchronizer, one core\
          period after its budget."]
      }
      if {$crossing} {
        if {$mode eq "shift"} {
          return [list 5 "No chain crosses a domain, so crossings are capture-only paths, bounded by one shift period."]
        }
        return [list 5 "Crossings between the receive, core and bus clocks reach a synchronizer, or data that a\
          synchronized pointer, request or acknowledge qualifies, within one core period."]
      }
    }
    set_false_path {
      if {![dict exists $options -hold] || [dict exists $options -setup]} { return "" }
      if {$resets && ![llength $to]} {
        if {$mode eq "shift"} {
          return [list 2 "The tester changes a reset only between shifts, so no reset has a hold relation to any clock."]
        }
        return [list 2 "The synchronizers take a release on their second edge, so no reset has a hold relation."]
      }
      if {$from_ports eq "hresetn" && $to_clocks eq "clk_core"} {
        return [list 4 "The synchronizer of hresetn takes the level on its second edge, so it has no hold relation to\
          clk_core."]
      }
      if {$crossing} {
        return [list 6 "Every crossing ends in a synchronizer or in data that a synchronized pointer, request or\
          acknowledge qualifies, so it has no hold relation."]
      }
    }
  }
  return ""
}

# Write a comment, wrapped to the width of the file
proc comment {channel text} {
  set line "#"
  foreach word [regexp -all -inline {\S+} $text] {
    if {[string length "$line $word"] > 110} {
      puts $channel $line
      set line "#"
    }
    append line " $word"
  }
  puts $channel $line
}

# Write a tagged object list as a query
proc query {objects} {
  set parts {}
  foreach kind {ports clocks pins cells lib_cells} {
    set found [names $objects $kind]
    if {[llength $found]} {
      lappend parts [expr {$kind eq "ports" ? [port_list $found] : "\[get_$kind {[join [lsort -dictionary $found]]}\]"}]
    }
  }
  if {[llength $parts] == 1} {
    return [lindex $parts 0]
  }
  return "\[concat [join $parts]\]"
}

# Write the hand-off constraints
set out [open $::env(HANDOFF_SDC).new w]
set corner_names [dict create slow "slow corner (SS)" typical "typical corner (TT)" fast "fast corner (FF)"]
puts $out "# dedup_top hand-off constraints, mode $mode, [expr {[dict exists $corner_names $corner] ? [dict get $corner_names $corner] : $corner}]"
puts $out ""
puts $out "# Units of the views"
puts $out "set_units -time ps -capacitance fF"
puts $out ""
puts $out "# Timing view and latencies"
comment $out "Read this file with $::env(HANDOFF_VIEW) alone. Every number is given at the pin and counts from the\
  clock at its pin. Sign-off counts each budget from the register nearest the mean leaf of its clock, which lies\
  behind the clock pin by these latencies at this corner. The late one holds for an input's setup and an output's\
  hold, the early one for an input's hold and an output's setup."
puts $out "#"
puts $out [format "#   %-9s %7s %7s  %s" clock late early "reference register"]
dict for {name clock} $clocks {
  set reference [dict get $clock reference]
  puts $out [format "#   %-9s %7s %7s  %s" $name [number [dict get $clock late]] [number [dict get $clock early]] \
    [expr {$reference eq "" ? "none at the top, so the budget counts from the clock's source" : $reference}]]
}
puts $out "#"
comment $out "An input's number holds its budget, that latency and the delay of the BUFx4 driver that sign-off puts on\
  every input, and $::env(HANDOFF_INPUT_MARGIN) ps more on each side for the transition that stands in the driver's\
  place: behind a ramp the wire from the pin can be a little faster than behind the driver. An output's number is its budget less the latency. The engine's clock reconvergence credit between\
  its own launch and the reference register is not in the numbers, so an output can have that much less slack here\
  than at sign-off."
puts $out "#"
comment $out "The view times the engine's own paths. This file sets no derate, and leaves the chip's to the chip. Sign-off\
  applied these:"
foreach words $derates {
  lassign [parse $words {-early -late -cell_delay -net_delay -cell_check -data -clock -rise -fall} {}] options objects plain
  set line "#   set_timing_derate [join [dict keys $options]] [format %g [lindex $plain 0]]"
  if {[llength $objects]} { append line " on [join [names $objects lib_cells]]" }
  puts $out $line
}

# Clocks
puts $out ""
puts $out "# Clocks"
dict for {name clock} $clocks {
  set waveform [expr {[dict exists $clock waveform] ? " -waveform {[dict get $clock waveform]}" : ""}]
  puts $out "create_clock -name $name -period [number [dict get $clock period]]$waveform \[get_ports [dict get $clock ports]\]"
}
foreach side {setup hold} {
  set by_value [dict create]
  dict for {name clock} $clocks { dict lappend by_value [number [dict get $clock $side]] $name }
  dict for {value names} $by_value {
    puts $out "set_clock_uncertainty -$side $value \[get_clocks {[join $names]}\]"
  }
}
puts $out "# The budgets count from the clock at the pin and the view times the tree behind it, so the clocks are"
puts $out "# propagated from their pins."
puts $out "set_propagated_clock \[all_clocks\]"

# Transitions at the clock pins, each edge apart since they time the whole tree
puts $out ""
puts $out "# Clock pins"
puts $out "# The chip drives each clock pin with the transitions that sign-off assumed."
dict for {name clock} $clocks {
  set port [get_ports [dict get $clock ports]]
  foreach side {max min} {
    foreach edge {rise fall} {
      set slew [number [get_property $port slew_${side}_$edge] [expr {$side eq "max" ? "up" : "down"}]]
      puts $out "set_input_transition -$side -$edge $slew \[get_ports [dict get $clock ports]\]"
    }
  }
}

# Case analysis first, as in the sign-off constraints
set case_lines {}
foreach record $exceptions {
  lassign $record command words
  if {$command ne "set_case_analysis"} continue
  lassign [parse $words {} {}] options objects plain
  set value [lindex $plain 0]
  dict lappend case_lines $value {*}[names $objects ports]
}
if {[dict size $case_lines]} {
  puts $out ""
  puts $out "# Test controls"
  dict for {value ports} $case_lines {
    set text [lindex [reason set_case_analysis {} [lmap port $ports {list ports $port}] {} $value] 1]
    if {$text eq ""} {
      fail "$session, case analysis $value on $ports has no reason in the hand-off writer"
    }
    comment $out $text
    puts $out "set_case_analysis $value \[get_ports {[join [lsort $ports]]}\]"
  }
}

# Port budgets by clock and direction
set clock_order [concat [lsort -dictionary [lsearch -all -inline -glob [dict keys $clocks] clk_rx*]] \
  [lsearch -all -inline -not -glob [dict keys $clocks] clk_rx*]]
set ordered {}
foreach clock $clock_order {
  foreach direction {in out} {
    dict for {key ports} $groups {
      if {[lindex $key 0] eq $clock && [lindex $key 1] eq $direction} { lappend ordered $key }
    }
  }
}
foreach key $ordered {
  lassign $key clock direction budget_max budget_min
  set ports [lsort -dictionary [dict get $groups $key]]
  set list [port_list $ports]
  puts $out ""
  set kind [expr {$direction eq "in" ? "inputs" : "outputs"}]
  puts $out "# $clock $kind, budget $budget_max ps max and $budget_min ps min"
  if {$direction eq "in"} {
    lassign [group_figures $ports max] worst_max drivers slews_max
    lassign [group_figures $ports min] worst_min drivers_min slews_min
    set drivers [concat $drivers $drivers_min]
    set low [number [tcl::mathfunc::min {*}$drivers]]
    set high [number [tcl::mathfunc::max {*}$drivers]]
    if {$low eq $high} {
      puts $out "# The driver takes $high ps."
    } else {
      puts $out "# The driver takes $low to $high ps, and each number is that of the worst port."
    }
    set margin $::env(HANDOFF_INPUT_MARGIN)
    delay_lines $out set_input_delay $clock max [dict map {edge value} $worst_max { expr {$value + $margin} }] $list
    delay_lines $out set_input_delay $clock min [dict map {edge value} $worst_min { expr {$value - $margin} }] $list
    puts $out "set_input_transition -max [number [tcl::mathfunc::max {*}$slews_max] up] $list"
    puts $out "set_input_transition -min [number [tcl::mathfunc::min {*}$slews_min] down] $list"
  } else {
    lassign [group_figures $ports max] worst_max
    lassign [group_figures $ports min] worst_min
    delay_lines $out set_output_delay $clock max $worst_max $list
    delay_lines $out set_output_delay $clock min $worst_min $list
    set by_load [dict create]
    foreach load $loads {
      lassign $load port value
      if {$port in $ports} { dict lappend by_load [number $value] $port }
    }
    dict for {value loaded} $by_load {
      puts $out "set_load $value [port_list [lsort -dictionary $loaded]]"
    }
  }
}

# Ports without a budget
set unbudgeted {}
foreach port [concat [all_inputs] [all_outputs]] {
  set name [get_full_name $port]
  if {[dict exists $budgets $name]} continue
  set is_clock 0
  dict for {clock fields} $clocks {
    if {$name in [dict get $fields ports]} { set is_clock 1 }
  }
  if {!$is_clock} { lappend unbudgeted $name }
}
set loaded_ports [lmap load $loads { lindex $load 0 }]
set bare_outputs {}
foreach port $unbudgeted {
  if {[get_property [get_ports $port] direction] eq "output" && $port ni $loaded_ports} {
    lappend bare_outputs $port
  }
}
if {[llength $bare_outputs]} {
  fail "$session, outputs [join $bare_outputs {, }] have neither a budget nor a load"
}
set bare_inputs {}
foreach port $unbudgeted {
  if {[get_property [get_ports $port] direction] eq "input"} { lappend bare_inputs $port }
}
if {[llength $bare_inputs]} {
  puts $out ""
  puts $out "# Inputs without a budget"
  comment $out "Sign-off gives these no input delay. An exception below bounds each reset, less the delay of the\
    driver that sign-off puts after the pin, and case analysis holds the test controls. Their transition is the one\
    sign-off assumed."
  set object [get_ports $bare_inputs]
  set slew_max [tcl::mathfunc::max {*}[lmap port $object { expr {max([get_property $port slew_max_rise], [get_property $port slew_max_fall])} }]]
  set slew_min [tcl::mathfunc::min {*}[lmap port $object { expr {min([get_property $port slew_min_rise], [get_property $port slew_min_fall])} }]]
  puts $out "set_input_transition -max [number $slew_max up] [port_list $bare_inputs]"
  puts $out "set_input_transition -min [number $slew_min down] [port_list $bare_inputs]"
}

# Exceptions other than case analysis, each with its reason
set exception_lines {}
foreach record $exceptions {
  lassign $record command words
  if {$command eq "set_case_analysis"} continue
  lassign [parse $words {-setup -hold -rise -fall -ignore_clock_latency -start -end} {-from -to -through}] \
    options objects plain
  if {[dict exists $options -through]} {
    fail "$session, $command with -through is not handled: $words"
  }
  set from [expr {[dict exists $options -from] ? [flatten [dict get $options -from]] : {}}]
  set to [expr {[dict exists $options -to] ? [flatten [dict get $options -to]] : {}}]
  set value [lindex $plain 0]
  lassign [reason $command $options $from $to $value] rank text
  if {$text eq ""} {
    fail "$session, no reason for the exception: $command $words"
  }
  # A bound from inputs without a budget gives up the delay of the driver that sign-off puts after their pins,
  # since the hand-off has a transition there and no input delay could hold it
  if {$command eq "set_max_delay" && [llength $from] && [llength [names $from ports]] == [llength $from]
      && [llength [lmap port [names $from ports] { expr {$port in $bare_inputs ? $port : [continue]} }]] == [llength $from]} {
    set driver 0.0
    foreach port [names $from ports] {
      dict for {edge arrival} [port_arrival [get_ports $port] max] {
        set driver [expr {max($driver, $arrival)}]
      }
    }
    set value [expr {$value - [number $driver up]}]
    set text "$text The bound is less the driver's [number $driver up] ps."
  }
  set line $command
  if {$command in {set_max_delay set_min_delay set_multicycle_path}} {
    append line " [number $value [expr {$command eq "set_max_delay" ? "down" : ""}]]"
  }
  foreach flag {-setup -hold -rise -fall -ignore_clock_latency -start -end} {
    if {[dict exists $options $flag]} { append line " $flag" }
  }
  if {[llength $from]} { append line " -from [query $from]" }
  if {[llength $to]} { append line " -to [query $to]" }
  lappend exception_lines [list $rank $text $line]
}
if {[llength $exception_lines]} {
  puts $out ""
  puts $out "# Resets and crossings"
  set last ""
  foreach item [lsort -integer -index 0 [lsort -index 2 $exception_lines]] {
    lassign $item rank text line
    if {$text ne $last} {
      comment $out $text
      set last $text
    }
    puts $out $line
  }
}
close $out
file rename -force $::env(HANDOFF_SDC).new $::env(HANDOFF_SDC)

# Keep sign-off's derates apart, for the read-back on the routed top
set channel [open [file join $::env(HANDOFF_WORK) derates.sdc] w]
puts $channel "# Derates of the sign-off constraints, mode $mode"
foreach words $derates {
  set flags {-early -late -cell_delay -net_delay -cell_check -data -clock -rise -fall}
  lassign [parse $words $flags {}] options objects plain
  set line "set_timing_derate [join [dict keys $options]] [lindex $plain 0]"
  if {[llength $objects]} { append line " [query $objects]" }
  puts $channel $line
}
close $channel

# Keep sign-off's slack of every port, for the read-backs to compare
set ::handoff_procs_only 1
source [file join [file dirname [info script]] handoff_readback.tcl]
write_port_slack [file join $::env(HANDOFF_WORK) port_slack.txt]
puts "handoff: $session, [dict size $budgets] ports with budgets, $driving_cells driving cells turned into transitions,\
  [llength $exception_lines] exceptions and [dict size $case_lines] case values with their reasons"
puts "handoff: $session, wrote $::env(HANDOFF_SDC)"
