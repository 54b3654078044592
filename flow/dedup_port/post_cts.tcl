# After the clock tree

# Read the constraints again, so that port budgets count from the built tree
set ::clock_tree_built 1
read_sdc $::env(PARTITION_SDC)
estimate_parasitics -placement

# Hang the stream input register on an early branch of its own
if {$::env(RX_EARLY_LEAF_SIZE) > 0} {
  source [file join [file dirname [info script]] rx_early.tcl]
  estimate_parasitics -placement
}

# Repair timing against them and legalize
repair_timing_helper
detailed_placement
estimate_parasitics -placement

# Report slack and tree latency at each corner
source [file join [file dirname [info script]] summary.tcl]
foreach line [timing_summary $::env(CORNERS)] {
  puts "cts: $line"
}
