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

# Retime the checks ahead of arcs between outputs
# The writer follows no arc from one output of a cell to another (CON to SN of a full adder), so its checks
# leave out every path through one. It also times the wire behind an input for a step, where the timer lets a
# ramp lengthen it. With VIEW_RETIME_CHECKS=1, every setup and hold table of the inputs ahead of such cells is
# timed again in this session at each of its points, and a value is raised where the timer needs more.
if {[info exists ::env(VIEW_RETIME_CHECKS)] && $::env(VIEW_RETIME_CHECKS)} {
  # Find the cells with an arc between outputs
  set output_arcs [dict create]
  set crossed {}
  foreach cell [get_cells *] {
    set master [get_property $cell ref_name]
    if {![dict exists $output_arcs $master]} {
      set found 0
      foreach edge [get_timing_edges -of_objects $cell] {
        if {[get_property [get_property $edge from_pin] direction] eq "output"} {
          set found 1
          break
        }
      }
      dict set output_arcs $master $found
    }
    if {[dict get $output_arcs $master]} { lappend crossed $cell }
  }

  # Find the inputs and outputs on their paths
  set clock_ports [dict create]
  foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
      dict lappend clock_ports [get_full_name $source] [get_name $clock]
    }
  }
  set retimed {}
  set reached {}
  if {[llength $crossed]} {
    set inputs [get_pins -of_objects $crossed -filter "direction == input"]
    foreach start [get_fanin -to $inputs -startpoints_only -flat] {
      set name [get_full_name $start]
      if {[get_property $start is_port] && [get_property $start direction] eq "input"
          && ![dict exists $clock_ports $name]} {
        lappend retimed $name
      }
    }
    set outputs [get_pins -of_objects $crossed -filter "direction == output"]
    foreach end [get_fanout -from $outputs -endpoints_only -flat] {
      if {[get_property $end is_port]} { lappend reached [get_full_name $end] }
    }
  }
  set retimed [lsort -dictionary -unique $retimed]
  puts "views: [llength $crossed] cells with an arc between outputs, with the inputs\
    [expr {[llength $retimed] ? [join $retimed {, }] : "none"}] ahead of them"
  if {[llength $reached]} {
    error "views: outputs [join [lsort -dictionary -unique $reached] {, }] lie behind an arc between outputs,\
      and only checks are retimed"
  }

  # Give the place of the brace that closes the group opened after a place in the text
  proc group_end {text start} {
    set depth 0
    for {set place [string first "\{" $text $start]} {$place < [string length $text]} {incr place} {
      switch -- [string index $text $place] {
        "\{" { incr depth }
        "\}" {
          if {[incr depth -1] == 0} { return $place }
        }
      }
    }
    error "views: the group at character $start of the view does not close"
  }

  # Give the transition axes of a table template
  proc slew_axes {body template} {
    set axes [dict create]
    foreach {match number variable} [regexp -all -inline {variable_(\d) : (\w+);} $body] {
      regexp "index_$number\\(\"(\[^\"\]*)\"\\)" $body -> values
      dict set axes $variable [split $values ,]
    }
    if {[lsort [dict keys $axes]] ne {constrained_pin_transition related_pin_transition}} {
      error "views: template $template has axes [dict keys $axes], not the two pin transitions of a check"
    }
    return $axes
  }

  # Time one check with the input launched at 0 from the rising clock edge, without uncertainty
  proc timed_check {port clock edge side} {
    set path [lindex [find_timing_paths -${edge}_from [get_ports $port] -to [get_clocks $clock] \
      -path_delay [expr {$side eq "setup" ? "max" : "min"}] -sort_by_slack] 0]
    if {$path eq "" || [get_property [get_property $path endpoint] is_port]} {
      error "views: no $side path from a $edge edge at $port ends at a register of $clock"
    }
    set slack [get_property $path slack]
    expr {$side eq "setup" ? [get_property [get_clocks $clock] period] - $slack : -$slack}
  }

  # Collect the check tables of those inputs
  set text [read_text $::env(VIEW_LIB)]
  set templates [dict create]
  foreach {match name body} [regexp -all -inline {lu_table_template\((\w+)\) \{([^\}]*)\}} $text] {
    dict set templates $name $body
  }
  set tables {}
  foreach port $retimed {
    set pin_start [string first "pin(\"$port\")" $text]
    if {$pin_start < 0} {
      error "views: the view has no pin $port"
    }
    set pin_end [group_end $text $pin_start]
    set place $pin_start
    while {[set timing_start [string first "timing()" $text $place]] >= 0 && $timing_start < $pin_end} {
      set timing_end [group_end $text $timing_start]
      set place $timing_end
      set timing [string range $text $timing_start $timing_end]
      regexp {timing_type : (\w+);} $timing -> type
      if {$type ni {setup_rising hold_rising}} {
        error "views: $port has a $type arc, and only setup and hold on a rising edge are retimed"
      }
      regexp {related_pin : "([^"]+)";} $timing -> clock_port
      set clock [expr {[dict exists $clock_ports $clock_port] ? [dict get $clock_ports $clock_port] : {}}]
      if {[llength $clock] != 1} {
        error "views: the checks of $port count from $clock_port, which carries [llength $clock] clocks"
      }
      foreach edge {rise fall} {
        set table_start [string first "${edge}_constraint(" $text $timing_start]
        if {$table_start < 0 || $table_start > $timing_end} continue
        set table [string range $text $table_start [group_end $text $table_start]]
        regexp {constraint\((\w+)\)} $table -> template
        set axes [slew_axes [dict get $templates $template] $template]
        regexp -indices {values\((.*)\);} $table -> values
        lassign [lmap bound $values { expr {$table_start + $bound} }] values_start values_end
        set rows [lmap row [regexp -all -inline {"[^"]*"} [string range $text $values_start $values_end]] {
          split [string trim $row \"] ,
        }]
        lappend tables [list $port $clock $clock_port [string range $type 0 end-7] $edge \
          [dict get $axes related_pin_transition] [dict get $axes constrained_pin_transition] $rows \
          $values_start $values_end]
      }
    }
  }

  # Time each point and keep the larger value
  # The view is already written, so the constraints are changed here for the retime alone. The writer can only
  # leave paths out, so a timer value well under the writer's means that the two disagree on the check.
  set_clock_uncertainty 0 [all_clocks]
  set points 0
  set raised 0
  set replacements {}
  set port_raise [dict create]
  foreach table $tables {
    lassign $table port clock clock_port side edge clock_slews data_slews rows values_start values_end
    set_input_delay 0 -clock [get_clocks $clock] [get_ports $port]
    set new_rows {}
    foreach clock_slew $clock_slews row $rows {
      set_input_transition $clock_slew [get_ports $clock_port]
      set new_row {}
      foreach data_slew $data_slews value $row {
        set_input_transition $data_slew [get_ports $port]
        set timed [timed_check $port $clock $edge $side]
        incr points
        if {$timed < $value - 0.05} {
          error [format "views: the timer puts the %s %s check of %s at %.2f ps for transitions of %s and %s ps,\
            under the view's %s" $edge $side $port $timed $clock_slew $data_slew $value]
        }
        if {$timed > $value + 0.005} {
          incr raised
          set increase [expr {$timed - $value}]
          if {![dict exists $port_raise $port] || $increase > [dict get $port_raise $port]} {
            dict set port_raise $port $increase
          }
          set value [format %.2f [expr {ceil($timed * 100.0 - 1e-6) / 100.0}]]
          regsub {\.?0+$} $value {} value
        }
        lappend new_row $value
      }
      lappend new_rows "\"[join $new_row ,]\""
    }
    set_input_transition 0 [get_ports [list $port $clock_port]]
    lappend replacements [list $values_start $values_end [join $new_rows ",\\\n "]]
  }

  # Write the tables back from the end of the view
  foreach replacement [lsort -integer -decreasing -index 0 $replacements] {
    set text [string replace $text {*}$replacement]
  }
  set channel [open $::env(VIEW_LIB) w]
  puts -nonewline $channel $text
  close $channel
  dict for {port increase} $port_raise {
    puts [format "views: %s needs up to %.2f ps more in its checks than the writer gave" $port $increase]
  }
  puts "views: retimed [llength $tables] check tables, raised $raised of $points values"
}

# Write the abstract from one of the sessions
if {[info exists ::env(VIEW_LEF)]} {
  write_abstract_lef -bloat_occupied_layers $::env(VIEW_LEF)
  puts "views: wrote the abstract $::env(VIEW_LEF)"
}
