# Receive clock gate at the clk_rx pin

# The gate is the root of the receive tree. Left to the placer it sat in the middle of the partition, 47 um
# from the pin, so every branch, the stream input register's too, ran up to it and back. It stands here on
# the first row beside the pin, in a size that drives the tree's trunk, and keeps its place.
set block [ord::get_db_block]
set gate [$block findInst $::env(RX_EARLY_GATE)]
set master [[ord::get_db] findMaster $::env(RX_GATE_CELL)]
if {$gate eq "NULL" || $master eq "NULL"} {
  error "rx_gate: no gate $::env(RX_EARLY_GATE) or master $::env(RX_GATE_CELL)"
}
$gate swapMaster $master

set pin [[$block findBTerm clk_rx] getBBox]
set core [$block getCoreArea]
set row [lindex [$block getRows] 0]
set site_width [[$row getSite] getWidth]
set x [expr {([$pin xMin] + [$pin xMax]) / 2 - [$master getWidth] / 2}]
set x [expr {[$core xMin] + (($x - [$core xMin]) / $site_width) * $site_width}]
set y [$core yMin]
if {[$pin yMax] > [$core yMin]} {
  error "rx_gate: clk_rx is not on the south edge"
}
$gate setOrient R0
$gate setLocation $x $y
$gate setPlacementStatus FIRM
puts [format "rx_gate: %s as %s at (%.3f, %.3f) um" [$gate getName] [$master getName] \
  [expr {double($x) / [$block getDbUnitsPerMicron]}] [expr {double($y) / [$block getDbUnitsPerMicron]}]]
