# Partition views for one corner

# Load this corner alone, so that no slow delay leaks into a fast view
foreach library $::env(VIEW_LIBS) { read_liberty $library }
read_db $::env(VIEW_ODB)

# Propagate clocks once the partition has its tree
set ::clock_tree_built $::env(VIEW_CLOCK_TREE)
read_sdc $::env(VIEW_SDC)
source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl
# A routed database gives its extracted wires, a placed one the placement's estimate
if {[info exists ::env(VIEW_SPEF)] && $::env(VIEW_SPEF) ne ""} {
  read_spef $::env(VIEW_SPEF)
  puts "views: wires from $::env(VIEW_SPEF)"
} else {
  estimate_parasitics -placement
  puts "views: wires estimated from placement"
}
set view_cell [expr {[info exists ::env(VIEW_CELL)] ? $::env(VIEW_CELL) : "dedup_port"}]

# Find the outputs that hang unbuffered on a net of the partition's own logic
# A scan output joins the last flop of its chain, which can also drive a functional output.
set shared {}
foreach bterm [[ord::get_db_block] getBTerms] {
  if {[$bterm getIoType] ne "OUTPUT"} continue
  foreach iterm [[$bterm getNet] getITerms] {
    if {[$iterm getIoType] eq "INPUT"} {
      lappend shared [$bterm getName]
      break
    }
  }
}

# Read a whole file
proc read_text {file} {
  set channel [open $file]
  set text [read $channel]
  close $channel
  return $text
}

# Write the timing model, with no source latency of the top's in it
set_clock_latency -source 0 [all_clocks]
set library_name ${view_cell}_$::env(VIEW_CORNER)
if {[llength $shared] == 0} {
  write_timing_model -library_name $library_name -cell_name $view_cell $::env(VIEW_LIB)
} else {
  # Bound the shared outputs at 12 fF and keep the writer's own limits on the rest
  # The writer times an output whose path passes a shared net with the shared output at its capacitance limit,
  # and it reads a limit only for the whole design. Without one it took 46 fF on scan_out_core and gave sig_valid
  # a late arc of 430 ps into 6 fF, where the partition times 200 ps into 5 fF. The model is therefore written
  # twice, and the limited one takes the plain one's limits for every other output. 12 fF admits one of the top's
  # 10 fF ports at the end of a short wire.
  set plain_view $::env(VIEW_LIB).plain
  write_timing_model -library_name $library_name -cell_name $view_cell $plain_view
  set_max_capacitance 12 [current_design]
  write_timing_model -library_name $library_name -cell_name $view_cell $::env(VIEW_LIB)

  # Read the plain limits
  set limit {pin\("([^"]+)"\)\s*\{[^\}]*?max_capacitance : ([0-9.]+);}
  set plain_limits [dict create]
  foreach {match pin value} [regexp -all -inline $limit [read_text $plain_view]] {
    dict set plain_limits $pin $value
  }
  file delete $plain_view

  # Put them back from the end of the view, so that the earlier places stay valid
  set text [read_text $::env(VIEW_LIB)]
  foreach {value pin match} [lreverse [regexp -all -indices -inline $limit $text]] {
    set name [string range $text {*}$pin]
    if {$name in $shared} continue
    if {![dict exists $plain_limits $name]} {
      error "views: output $name has no limit in the plain model"
    }
    set text [string replace $text {*}$value [dict get $plain_limits $name]]
  }
  set channel [open $::env(VIEW_LIB) w]
  puts -nonewline $channel $text
  close $channel
  puts "views: [join $shared {, }] share nets with the partition's logic, so the view holds them to 12 fF"
}
puts "views: wrote the $::env(VIEW_CORNER) timing view $::env(VIEW_LIB)"

# Write the abstract from one of the sessions
if {[info exists ::env(VIEW_LEF)]} {
  write_abstract_lef -bloat_occupied_layers $::env(VIEW_LEF)
  puts "views: wrote the abstract $::env(VIEW_LEF)"
}
