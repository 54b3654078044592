# After global routing

# Repair setup and hold on the global routes, then route the changed nets again
# Hold repair keeps TOP_HOLD_SETUP_MARGIN of setup slack, as after the tree.
estimate_parasitics -global_routing
repair_timing_helper -setup
repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN) -setup_margin $::env(TOP_HOLD_SETUP_MARGIN) -verbose
global_route -start_incremental
detailed_placement
global_route -end_incremental
estimate_parasitics -global_routing

# Report slack at each corner on the global routes
source [file join [file dirname [info script]] summary.tcl]
foreach line [top_summary $::env(CORNERS)] {
  puts "grt: $line"
}
