# Partition outline

# Sum the netlist's cell area, counting each flop at the size of its scan twin
set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set cell_area 0.0
set scan_growth 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  set cell_area [expr {$cell_area + $area}]
  if {[regexp {^DFF([HL])QNx([0-9])_ASAP7_75t_(\w+)$} [$master getName] -> edge size vt]} {
    set twin [$db findMaster SDF${edge}x${size}_ASAP7_75t_$vt]
    set twin_area [expr {double([$twin getWidth]) * [$twin getHeight] / $dbu / $dbu}]
    set scan_growth [expr {$scan_growth + $twin_area - $area}]
  }
}

# Hold the outline frozen with the RTL
# The synthesized partition at 58% utilization and a height of 1.75 times the width gave 934 sites by 328
# rows. The die now keeps that size whatever synthesis gives, and the utilization it leaves is reported.
set sites $::env(PORT_CORE_SITES)
set rows $::env(PORT_CORE_ROWS)
foreach library [$db getLibs] {
  set site [$library findSite $::env(PLACE_SITE)]
  if {$site ne "NULL"} break
}
set site_width [expr {double([$site getWidth]) / $dbu}]
set row_height [expr {double([$site getHeight]) / $dbu}]
set core_area [expr {$sites * $site_width * $rows * $row_height}]
set utilization [expr {($cell_area + $scan_growth) / $core_area}]

# Leave four rows and twenty sites around the core
# The margin holds the pins' access and the end caps; the top's channels lie outside it.
set margin_x [expr {20 * $site_width}]
set margin_y [expr {4 * $row_height}]
set core_x1 [expr {$margin_x + $sites * $site_width}]
set core_y1 [expr {$margin_y + $rows * $row_height}]
set ::env(CORE_AREA) [format "%.3f %.3f %.3f %.3f" $margin_x $margin_y $core_x1 $core_y1]
set ::env(DIE_AREA) [format "0 0 %.3f %.3f" [expr {$core_x1 + $margin_x}] [expr {$core_y1 + $margin_y}]]

puts [format "floorplan: cells %.1f um2, scan adds %.1f, core %d sites by %d rows, %.1f%% utilization" \
  $cell_area $scan_growth $sites $rows [expr {100.0 * $utilization}]]
puts "floorplan: die $::env(DIE_AREA), core $::env(CORE_AREA)"
