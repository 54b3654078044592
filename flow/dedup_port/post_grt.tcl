# After global routing

# Report slack and tree latency at each corner on the global routes
source [file join [file dirname [info script]] summary.tcl]
foreach line [timing_summary $::env(CORNERS)] {
  puts "grt: $line"
}
