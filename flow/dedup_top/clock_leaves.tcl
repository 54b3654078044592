# Clock network walks

# List the clock pins that a net reaches through buffers and inverters
# A gate, a flop, a bank or a partition ends the walk, so a gate's own branch is not included.
proc clock_leaves {net} {
  set leaves {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set master [$inst getMaster]
    if {![$master isBlock] && [regexp {^(BUF|INV|HB|CKINV)} [$master getName]]} {
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend leaves {*}[clock_leaves [$output getNet]]
        }
      }
    } else {
      lappend leaves $iterm
    }
  }
  return $leaves
}

# Name an instance pin as the timer knows it
proc pin_name {iterm} {
  return "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}

# Give the latest or earliest rising arrival at a pin, in ps
proc rise_arrival {iterm which} {
  set pin [get_pins -quiet [pin_name $iterm]]
  if {[llength $pin] != 1} {
    error "clock pin [pin_name $iterm] is not known to the timer"
  }
  get_property $pin arrival_${which}_rise
}

# Give a partition's own tree latency behind a clock pin from its view at the given slew
# The view's max_ or min_clock_tree_path table is indexed by the input slew alone, and is read with linear
# interpolation. Where the view has no such table the result is 0, or an error when missing is "fail".
proc view_tree_latency {liberty pin slew {which max} {missing 0.0}} {
  set file [open $liberty]
  set text [read $file]
  close $file
  if {![regexp "pin\\(\"$pin\"\\)(.*?)\n    pin\\(" $text -> body]} {
    error "$liberty has no pin $pin"
  }
  set table [format {timing_type : %s_clock_tree_path;\s*cell_rise\((\w+)\)\s*\{\s*values\("([^"]*)"\)} $which]
  if {![regexp $table $body -> template values]} {
    if {$missing eq "fail"} {
      error "[file tail $liberty] gives $pin no ${which}_clock_tree_path"
    }
    return $missing
  }
  set values [split $values ,]
  if {[llength $values] == 1} {
    return [lindex $values 0]
  }
  if {![regexp "lu_table_template\\($template\\)\[^\}\]*index_1\\(\"(\[^\"\]*)\"\\)" $text -> index]} {
    error "$liberty has no template $template"
  }
  set index [split $index ,]
  set last [expr {[llength $index] - 2}]
  for {set i 0} {$i < $last && $slew > [lindex $index [expr {$i + 1}]]} {incr i} {}
  set x0 [lindex $index $i]
  set x1 [lindex $index [expr {$i + 1}]]
  set y0 [lindex $values $i]
  set y1 [lindex $values [expr {$i + 1}]]
  expr {$y0 + ($y1 - $y0) * ($slew - $x0) / ($x1 - $x0)}
}

# Find the database instance of what insert_buffer returns
proc db_inst {result} {
  if {[catch {$result getName} name]} {
    set name [get_full_name $result]
  }
  set inst [[ord::get_db_block] findInst $name]
  if {$inst eq "NULL"} {
    error "no instance $name"
  }
  return $inst
}

# Give a branch's nominal leaf window in ps
# A partition's leaves trail its pin by the view's latency, or by the budget where the view has none.
proc leaf_window {root {kind all}} {
  set early ""
  set late ""
  foreach leaf [clock_leaves $root] {
    set inst [$leaf getInst]
    if {$kind eq "registers" && [[$inst getMaster] getName] eq "fakeram_256x128"} {
      continue
    }
    set early_arrival [rise_arrival $leaf min]
    set late_arrival [rise_arrival $leaf max]
    if {[[$inst getMaster] getName] eq "dedup_port"} {
      set slew [get_property [get_pins [pin_name $leaf]] slew_max_rise]
      set own [view_tree_latency $::env(PORT_TREE_LIB) clk_core $slew]
      if {$own <= 0} {
        set own $::limit(partition_tree)
      }
      set early_arrival [expr {$early_arrival + $own}]
      set late_arrival [expr {$late_arrival + $own}]
    }
    if {$early eq "" || $early_arrival < $early} { set early $early_arrival }
    if {$late eq "" || $late_arrival > $late} { set late $late_arrival }
  }
  list $early $late
}

# Give the eleven regional gates at the hub by branch
proc hub_gates {} {
  set names [dict create ring_north u_hub/u_gate_ring_north/u_icg ring_south u_hub/u_gate_ring_south/u_icg \
    lookup u_hub/u_gate_lookup/u_icg]
  for {set port 0} {$port < 8} {incr port} {
    dict set names port$port "u_hub/g_port\\\[$port\\\].u_gate_port/u_icg"
  }
  set gates [dict create]
  dict for {branch name} $names {
    set inst [[ord::get_db_block] findInst $name]
    if {$inst eq "NULL"} {
      error "gate $name is missing"
    }
    dict set gates $branch $inst
  }
  return $gates
}

# Give the buffer at the hub that roots the ungated branch, beside the gates on their clock net
proc ungated_root {gates} {
  foreach iterm [[[[dict get $gates lookup] findITerm CLK] getNet] getITerms] {
    if {[$iterm isInputSignal] && ![string match ICG* [[[$iterm getInst] getMaster] getName]]} {
      return [$iterm getInst]
    }
  }
  error "no ungated root at the hub"
}
