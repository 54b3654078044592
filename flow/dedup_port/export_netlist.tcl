# Placed netlists

read_db $::env(PLACED_ODB)

# Write the netlist without taps and fill, which have no function
set taps [lsort -unique [lmap inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] getType] ni {CORE_WELLTAP CORE_SPACER}} continue
  [$inst getMaster] getName
}]]
write_verilog -remove_cells $taps $::env(PLACED_NETLIST)
puts "netlist: wrote $::env(PLACED_NETLIST) without [llength $taps] tap and fill masters"

# Write a copy without the scan outputs, which the RTL ties low until the chains exist
set block [ord::get_db_block]
foreach name $::env(SCAN_OUTPUTS) {
  set port [$block findBTerm $name]
  if {$port eq "NULL"} { error "netlist: no port $name" }
  odb::dbBTerm_destroy $port
}
write_verilog -remove_cells $taps $::env(EQUIV_NETLIST)
puts "netlist: wrote $::env(EQUIV_NETLIST) without $::env(SCAN_OUTPUTS)"
