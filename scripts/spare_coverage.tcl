# Spare cell coverage

# Stop with a verdict line
proc fail {text} {
  puts "spare_coverage: FAIL $text"
  exit 1
}

# Give a setting, or an empty string where it is unset
proc setting {name} {
  if {[info exists ::env($name)]} {
    return [string trim $::env($name)]
  }
  return ""
}

# Check the settings
foreach name {SPARE_KINDS SPARE_RADIUS SPARE_SHARE} {
  if {[setting $name] eq ""} {
    fail "$name is not set"
  }
}
set kinds [regexp -all -inline {\S+} [setting SPARE_KINDS]]
foreach kind $kinds {
  if {[llength [lsearch -exact -all $kinds $kind]] > 1} {
    fail "SPARE_KINDS names $kind twice"
  }
}
set radius [setting SPARE_RADIUS]
if {![string is double -strict $radius] || $radius <= 0} {
  fail "SPARE_RADIUS must be a distance in um above 0, not '$radius'"
}
set minimum [setting SPARE_SHARE]
if {![string is double -strict $minimum] || $minimum < 0} {
  fail "SPARE_SHARE must be a share in percent of 0 or more, not '$minimum'"
}
set prefix [setting SPARE_PREFIX]
if {$prefix eq ""} {
  set prefix spare_
}

# Read the placed level
if {[setting SPARE_DB] ne ""} {
  set design [setting SPARE_DB]
  set inputs [list $design]
} elseif {[setting SPARE_DEF] ne ""} {
  set design [setting SPARE_DEF]
  set lefs [regexp -all -inline {\S+} [setting SPARE_LEFS]]
  if {$lefs eq ""} {
    fail "SPARE_DEF is set without SPARE_LEFS"
  }
  set inputs [concat $lefs [list $design]]
} else {
  fail "neither SPARE_DB nor SPARE_DEF is set"
}
foreach file $inputs {
  if {![file isfile $file] || ![file readable $file]} {
    fail "cannot read $file"
  }
}
if {[setting SPARE_DB] ne ""} {
  read_db $design
} else {
  foreach lef $lefs { read_lef $lef }
  read_def $design
}
set block [ord::get_db_block]
if {$block eq "NULL"} {
  fail "$design holds no design"
}
set dbu [$block getDbUnitsPerMicron]
set instances [$block getInsts]
puts "spare_coverage: read [$block getName] from [file tail $design], [llength $instances] instances"

# Check that every kind is a master of the libraries
set db [ord::get_db]
foreach kind $kinds {
  if {[$db findMaster $kind] eq "NULL"} {
    fail "SPARE_KINDS names $kind, which no library holds"
  }
  set spares($kind) {}
}

# Sort the instances into spares, logic cells and the rest
# Centres are kept doubled so that they stay whole database units.
set logic {}
set logic_area 0
set spare_count 0
set spare_area 0
set others 0
set unplaced {}
set used_spares {}
foreach inst $instances {
  set name [$inst getName]
  if {![$inst isPlaced]} {
    lappend unplaced $name
    continue
  }
  set master [$inst getMaster]
  set master_name [$master getName]
  set box [$inst getBBox]
  set x [expr {[$box xMin] + [$box xMax]}]
  set y [expr {[$box yMin] + [$box yMax]}]
  set area [expr {wide([$box getDX]) * [$box getDY]}]
  set is_spare [string equal -length [string length $prefix] $prefix $name]

  # Count a spare whose output reaches a cell other than a spare as logic, since an ECO has used it
  set used 0
  foreach iterm [expr {$is_spare ? [$inst getITerms] : {}}] {
    if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} continue
    foreach other [[$iterm getNet] getITerms] {
      set other_name [[$other getInst] getName]
      if {![string equal -length [string length $prefix] $prefix $other_name]} { set used 1 }
    }
  }
  if {$used} {
    lappend used_spares $name
  } elseif {$is_spare} {
    incr spare_count
    incr spare_area $area
    if {[info exists spares($master_name)]} {
      lappend spares($master_name) $x $y
    }
    continue
  }
  if {![info exists is_logic($master_name)]} {
    set signal 0
    foreach mterm [$master getMTerms] {
      if {[$mterm getSigType] ni {POWER GROUND}} {
        set signal 1
        break
      }
    }
    set is_logic($master_name) [expr {$signal && ![regexp {^(BLOCK|PAD|COVER|RING)} [$master getType]]}]
  }
  if {$is_logic($master_name)} {
    lappend logic $name $x $y
    incr logic_area $area
  } else {
    incr others
  }
}
if {[llength $unplaced] == 1} {
  fail "[lindex $unplaced 0] is not placed"
} elseif {$unplaced ne ""} {
  fail "[lindex $unplaced 0] and [expr {[llength $unplaced] - 1}] more instances are not placed"
}
set logic_count [expr {[llength $logic] / 3}]
puts "spare_coverage: $logic_count logic cells, $spare_count spares with prefix $prefix,\
  $others other instances (fill, taps, blocks)"
if {[llength $used_spares] > 0} {
  puts "spare_coverage: [llength $used_spares] spares in use, counted as logic: [join [lsort $used_spares] {, }]"
}
if {$logic_count == 0} {
  fail "no logic cells in [$block getName]"
}

# Give the distance from a doubled centre to the nearest spare in the grid
# The search stops at the first spare within the bound, because such a cell cannot be the farthest.
proc nearest {x y bound} {
  global bucket size low_i high_i low_j high_j
  set qi [expr {$x / $size}]
  set qj [expr {$y / $size}]
  set last [expr {max($qi - $low_i, $high_i - $qi, $qj - $low_j, $high_j - $qj)}]
  set best -1
  for {set r 0} {$r <= $last} {incr r} {
    set keys {}
    foreach j [lsort -unique -integer [list [expr {$qj - $r}] [expr {$qj + $r}]]] {
      for {set i [expr {max($qi - $r, $low_i)}]} {$i <= min($qi + $r, $high_i)} {incr i} {
        lappend keys $i,$j
      }
    }
    foreach i [lsort -unique -integer [list [expr {$qi - $r}] [expr {$qi + $r}]]] {
      for {set j [expr {max($qj - $r + 1, $low_j)}]} {$j <= min($qj + $r - 1, $high_j)} {incr j} {
        lappend keys $i,$j
      }
    }
    foreach key $keys {
      if {![info exists bucket($key)]} continue
      foreach {sx sy} $bucket($key) {
        set d [expr {abs($sx - $x) + abs($sy - $y)}]
        if {$best < 0 || $d < $best} {
          set best $d
        }
      }
    }
    if {$best >= 0 && ($best <= $bound || $best <= $r * $size)} break
  }
  return $best
}

# Measure each kind over a grid of about four spares a bucket
set extent [$block getBBox]
set reasons {}
set table {}
foreach kind $kinds {
  set count [expr {[llength $spares($kind)] / 2}]
  set distance -
  set cell -
  if {$count == 0} {
    lappend reasons "no spare of $kind"
  } else {
    set size [expr {max(2, int(4 * sqrt(double([$extent getDX]) * [$extent getDY] / $count)))}]
    array unset bucket
    set columns {}
    set rows {}
    foreach {x y} $spares($kind) {
      set i [expr {$x / $size}]
      set j [expr {$y / $size}]
      lappend bucket($i,$j) $x $y
      lappend columns $i
      lappend rows $j
    }
    set low_i [tcl::mathfunc::min {*}$columns]
    set high_i [tcl::mathfunc::max {*}$columns]
    set low_j [tcl::mathfunc::min {*}$rows]
    set high_j [tcl::mathfunc::max {*}$rows]
    set farthest -1
    foreach {name x y} $logic {
      set d [nearest $x $y $farthest]
      if {$d > $farthest} {
        set farthest $d
        set cell $name
      }
    }
    set distance [format %.3f [expr {$farthest / (2.0 * $dbu)}]]
    if {$distance > $radius} {
      lappend reasons "$kind reaches $distance um at $cell, beyond $radius um"
    }
  }
  puts "spare_coverage: $kind $count spares, farthest $distance um ($cell)"
  lappend table [join [list $kind $count $distance $cell] "\t"]
}

# Compare the spare area with the logic area
set share [format %.3f [expr {100.0 * $spare_area / $logic_area}]]
set square [expr {double($dbu) * $dbu}]
puts [format "spare_coverage: spare area %.5f um2 in %d spares, logic area %.5f um2 in %d cells, share %s %%" \
  [expr {$spare_area / $square}] $spare_count [expr {$logic_area / $square}] $logic_count $share]
if {$share < $minimum} {
  lappend reasons "share $share % is below $minimum %"
}

# Write the table
if {[setting SPARE_REPORT] ne ""} {
  set channel [open [setting SPARE_REPORT] w]
  puts $channel [join $table "\n"]
  close $channel
  puts "spare_coverage: wrote [setting SPARE_REPORT]"
}

# Give the verdict
if {$reasons ne ""} {
  fail [join $reasons ", "]
}
puts "spare_coverage: PASS [llength $kinds] kinds within $radius um, share $share % against $minimum %"
