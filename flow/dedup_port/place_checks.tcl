# Supply and macro checks

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set grid [[ord::get_db_tech] getManufacturingGrid]
set core [$block getCoreArea]

# Connect the supplies of cells added by repair
global_connect

# Check that every supply pin is on a supply net
# The grid check below looks at shapes only, so it passes a cell whose rail pin was never joined.
set faults 0
set open {}
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] ni {POWER GROUND}} continue
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne [[$iterm getMTerm] getSigType]} {
      lappend open "[$inst getName]/[[$iterm getMTerm] getName]"
    }
  }
}
if {[llength $open]} {
  puts "checks: [llength $open] supply pins are open or on a signal net, such as [lrange $open 0 4]"
  incr faults
}
foreach net {VDD VSS} {
  check_power_grid -net $net
}

# Check every macro: fixed, on the manufacturing grid, inside the core, apart
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} { lappend macros $inst }
}
foreach inst $macros {
  set box [$inst getBBox]
  if {![$inst isFixed]} {
    puts "checks: macro [$inst getName] is not fixed"
    incr faults
  }
  if {[$box xMin] % $grid || [$box yMin] % $grid} {
    puts "checks: macro [$inst getName] is off the manufacturing grid"
    incr faults
  }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    puts "checks: macro [$inst getName] leaves the core"
    incr faults
  }
}
for {set i 0} {$i < [llength $macros]} {incr i} {
  set first [[lindex $macros $i] getBBox]
  for {set j [expr {$i + 1}]} {$j < [llength $macros]} {incr j} {
    set second [[lindex $macros $j] getBBox]
    if {[$first xMin] < [$second xMax] && [$second xMin] < [$first xMax] && [$first yMin] < [$second yMax] && [$second yMin] < [$first yMax]} {
      puts "checks: macro [[lindex $macros $i] getName] overlaps [[lindex $macros $j] getName]"
      incr faults
    }
  }
}

puts "checks: [llength $macros] macros and every supply pin checked, $faults faults"
if {$faults} {
  error "$faults supply or macro faults"
}
