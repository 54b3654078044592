# Partition views for one corner

# Load this corner alone, so that no slow delay leaks into a fast view
foreach library $::env(VIEW_LIBS) { read_liberty $library }
read_db $::env(VIEW_ODB)

# Propagate clocks once the partition has its tree
set ::clock_tree_built $::env(VIEW_CLOCK_TREE)
read_sdc $::env(VIEW_SDC)
source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl
estimate_parasitics -placement

# Write the timing model, with no source latency of the top's in it
set_clock_latency -source 0 [all_clocks]
write_timing_model -library_name dedup_port_$::env(VIEW_CORNER) -cell_name dedup_port $::env(VIEW_LIB)
puts "views: wrote the $::env(VIEW_CORNER) timing view $::env(VIEW_LIB)"

# Write the abstract from one of the sessions
if {[info exists ::env(VIEW_LEF)]} {
  write_abstract_lef -bloat_occupied_layers $::env(VIEW_LEF)
  puts "views: wrote the abstract $::env(VIEW_LEF)"
}
