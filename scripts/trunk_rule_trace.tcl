# Trunk rule through the top's stages

# Read a stage's database and give the trunk nets' rule, guides and M6 wiring
read_db $::env(TRACE_ODB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set m6 [[ord::get_db_tech] findLayer M6]
proc um {value} { format %.3f [expr {double($value) / $::dbu}] }
puts "trace: [file tail $::env(TRACE_ODB)]"

# Follow the trunk from the pin to the hub
set trunk {}
set net [$block findNet clk_core]
while {1} {
  set loads [lmap iterm [$net getITerms] { if {![$iterm isInputSignal]} continue; set iterm }]
  if {[llength $loads] != 1} break
  lappend trunk $net
  set net [[[[lindex $loads 0] getInst] findITerm Y] getNet]
}
if {[llength $trunk] == 0} { error "trace: no trunk in $::env(TRACE_ODB)" }

foreach net $trunk {
  set rule [$net getNonDefaultRule]
  if {$rule eq "NULL"} {
    set rule_text "no rule"
  } else {
    set layer_rule [$rule getLayerRule $m6]
    set rule_text "rule [$rule getName], M6 [um [$layer_rule getWidth]] wide at [um [$layer_rule getSpacing]] spacing"
  }

  # Give the layers of the global route's guides
  set guides [lsort -unique [lmap guide [$net getGuides] { [$guide getLayer] getName }]]
  set guide_text [expr {[llength $guides] ? "guides on [join $guides {, }]" : "no guides"}]

  # Give each M6 shape of the routed wire, with its width across the run
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    puts "trace:   [$net getName]: $rule_text, $guide_text, no wire"
    continue
  }
  puts "trace:   [$net getName]: $rule_text, $guide_text"
  set shapes [odb::dbWireShapeItr]
  set shape [odb::dbShape]
  $shapes begin $wire
  while {[$shapes next $shape]} {
    if {[$shape isVia]} {
      set via [$shape getTechVia]
      if {$via eq "NULL"} { set via [$shape getVia] }
      if {$via eq "NULL" || [string first 6 [$via getName]] < 0} continue
      puts "trace:     via [$via getName] at ([um [expr {([$shape xMin] + [$shape xMax]) / 2}]],\
        [um [expr {([$shape yMin] + [$shape yMax]) / 2}]]), [um [expr {[$shape xMax] - [$shape xMin]}]] by\
        [um [expr {[$shape yMax] - [$shape yMin]}]] um"
    } elseif {[[$shape getTechLayer] getName] eq "M6"} {
      puts "trace:     M6 from x [um [$shape xMin]] to [um [$shape xMax]], y [um [$shape yMin]] to [um [$shape yMax]],\
        [um [expr {min([$shape xMax] - [$shape xMin], [$shape yMax] - [$shape yMin])}]] wide"
    }
  }
}
