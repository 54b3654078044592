# Routed DEF and netlist of the top

read_db $::env(FINAL_ODB)
write_def $::env(FINAL_DEF)

# Write the netlist without taps and fill, which have no function
set physical [lsort -unique [lmap inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] getType] ni {CORE_WELLTAP CORE_SPACER}} continue
  [$inst getMaster] getName
}]]
write_verilog -remove_cells $physical $::env(FINAL_NETLIST)
puts "export: wrote $::env(FINAL_NETLIST) without [llength $physical] tap and fill masters"
