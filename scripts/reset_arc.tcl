# Arc from each rx reset to its tready

# Stop with a verdict line
proc fail {text} {
  puts "reset_arc: FAIL $text"
  exit 1
}

# Check the inputs
foreach name {ARC_LEVEL ARC_LIBS ARC_NETLIST ARC_SPEF ARC_SDC ARC_LIMIT} {
  if {![info exists ::env($name)] || [string trim $::env($name)] eq ""} {
    fail "$name is not set"
  }
}
set level $::env(ARC_LEVEL)
if {$level ni {port top view}} {
  fail "ARC_LEVEL must be port, top or view, not '$level'"
}
set limit $::env(ARC_LIMIT)
if {![string is double -strict $limit] || $limit <= 0} {
  fail "ARC_LIMIT must be a delay in ps above 0, not '$limit'"
}
set inputs [concat $::env(ARC_LIBS) $::env(ARC_NETLIST) $::env(ARC_SPEF) $::env(ARC_SDC)]
if {$level eq "top"} {
  foreach name {ARC_PORT_NETLIST ARC_PORT_SPEF} {
    if {![info exists ::env($name)] || [string trim $::env($name)] eq ""} {
      fail "$name is not set"
    }
  }
  lappend inputs $::env(ARC_PORT_NETLIST) $::env(ARC_PORT_SPEF)
}
foreach file $inputs {
  if {![file readable $file]} {
    fail "missing input $file"
  }
}

# Load the corner, the netlists and their wires
foreach library $::env(ARC_LIBS) { read_liberty $library }
read_verilog $::env(ARC_NETLIST)
if {$level eq "view"} {
  # The partitions come from their timing view, as sign-off takes them
  link_design dedup_top
  read_spef $::env(ARC_SPEF)
} elseif {$level eq "top"} {
  read_verilog $::env(ARC_PORT_NETLIST)
  link_design -hier dedup_top
  read_spef $::env(ARC_SPEF)
  for {set port 0} {$port < 8} {incr port} {
    if {[llength [get_cells -quiet u_port$port/*]] == 0} {
      fail "u_port$port has no cells of its own, so dedup_port was not linked from its netlist"
    }
    read_spef -path u_port$port $::env(ARC_PORT_SPEF)
  }
} else {
  link_design dedup_port
  read_spef $::env(ARC_SPEF)
}
set pairs {rst_rx_n s_axis_tready}
if {$level ne "port"} {
  set pairs {}
  for {set port 0} {$port < 8} {incr port} { lappend pairs rst_rx${port}_n s${port}_axis_tready }
}
puts "reset_arc: $level, [llength [get_cells -hier *]] cells"

# Time the mode func constraints with the flops' clear arcs
# The timer leaves clear and preset arcs out by default, so an assertion that reaches an output through a
# synchronizer's clear has no timed path without them.
set ::env(SIGNOFF_MODE) func
foreach file $::env(ARC_SDC) { read_sdc $file }
set ::sta_preset_clear_arcs_enabled 1

# Find the latest arc of each pair
set worst 0.0
set worst_pair ""
foreach {from to} $pairs {
  set ends [find_timing_paths -from [get_ports $from] -to [get_ports $to] -path_delay max -unconstrained \
    -sort_by_slack -group_path_count 1]
  if {[llength $ends] == 0} {
    fail "no path from $from to $to"
  }
  set end [lindex $ends 0]
  set arrival [sta::time_sta_ui [$end data_arrival_time]]
  set through {}
  foreach pin [[$end path] pins] {
    set name [get_full_name $pin]
    if {[string match *RESETN $name] || [string match *SETN $name]} { lappend through $name }
  }
  puts [format "reset_arc: %s to %s %.1f ps, through %s" $from $to $arrival \
    [expr {[llength $through] ? [join $through {, }] : "no clear pin"}]]
  if {$arrival > $worst} {
    set worst $arrival
    set worst_pair "$from to $to"
  }
}
if {$worst > $limit} {
  fail [format "%s takes %.1f ps, over %s ps" $worst_pair $worst $limit]
}
puts [format "reset_arc: PASS %d arcs, the latest %s at %.1f ps, within %s ps" [expr {[llength $pairs] / 2}] \
  $worst_pair $worst $limit]
