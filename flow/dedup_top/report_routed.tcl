# Routed timing of the top at both corners

# Load both corners and the routed design
define_corners slow fast
foreach library $::env(SLOW_LIBS) { read_liberty -corner slow $library }
foreach library $::env(FAST_LIBS) { read_liberty -corner fast $library }
read_db $::env(ROUTED_ODB)

# Extract the routed wires and give both corners the result
# The kit ships one set of extraction rules, so the slow and fast corners read the same parasitics.
extract_parasitics -ext_model_file $::env(FLOW_HOME)/platforms/asap7/rcx_patterns.rules
write_spef $::env(SPEF)
read_spef -corner slow $::env(SPEF)
read_spef -corner fast $::env(SPEF)

# Read the constraints once the parasitics are in, so that port budgets count from the routed tree
set ::clock_tree_built 1
read_sdc $::env(TIMING_SDC)

# Sum up slack and latency
source [file join [file dirname [info script]] summary.tcl]
set report [open $::env(REPORT_DIR)/timing_summary.txt w]
foreach line [top_summary {slow fast}] {
  puts "timing: $line"
  puts $report $line
}
close $report

# Write the worst paths of each corner
foreach corner {slow fast} {
  report_checks -corner $corner -path_delay max -group_path_count 5 -fields {slew cap fanout} -digits 1 \
    > $::env(REPORT_DIR)/setup_$corner.txt
  report_checks -corner $corner -path_delay min -group_path_count 5 -fields {slew cap fanout} -digits 1 \
    > $::env(REPORT_DIR)/hold_$corner.txt
}
