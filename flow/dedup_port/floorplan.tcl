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

# Size the core for 58% utilization
# A height of 1.75 times the width lets a row of four partitions span the spine's length.
set utilization 0.58
set aspect 1.75
set core_area [expr {($cell_area + $scan_growth) / $utilization}]
foreach library [$db getLibs] {
  set site [$library findSite $::env(PLACE_SITE)]
  if {$site ne "NULL"} break
}
set site_width [expr {double([$site getWidth]) / $dbu}]
set row_height [expr {double([$site getHeight]) / $dbu}]
set core_width [expr {sqrt($core_area / $aspect)}]
set sites [expr {int(ceil($core_width / $site_width))}]
set rows [expr {2 * int(ceil($core_area / ($sites * $site_width) / $row_height / 2.0))}]

# Leave four rows and twenty sites around the core
# The margin holds the pins' access and the end caps; the top's channels lie outside it.
set margin_x [expr {20 * $site_width}]
set margin_y [expr {4 * $row_height}]
set core_x1 [expr {$margin_x + $sites * $site_width}]
set core_y1 [expr {$margin_y + $rows * $row_height}]
set ::env(CORE_AREA) [format "%.3f %.3f %.3f %.3f" $margin_x $margin_y $core_x1 $core_y1]
set ::env(DIE_AREA) [format "0 0 %.3f %.3f" [expr {$core_x1 + $margin_x}] [expr {$core_y1 + $margin_y}]]

puts [format "floorplan: cells %.1f um2, scan adds %.1f, core %d sites by %d rows" $cell_area $scan_growth $sites $rows]
puts "floorplan: die $::env(DIE_AREA), core $::env(CORE_AREA)"
