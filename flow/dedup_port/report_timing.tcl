# Placed timing at the slow corner

# Load the slow corner alone, the placed design and its constraints
# A routed design is timed with its tree and its extracted wires instead.
foreach library $::env(SLOW_LIBS) { read_liberty $library }
read_db $::env(PLACED_ODB)
set routed [expr {[info exists ::env(ROUTED_SPEF)] && $::env(ROUTED_SPEF) ne ""}]
set ::clock_tree_built $routed
read_sdc $::env(TIMING_SDC)
source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl
if {$routed} {
  read_spef $::env(ROUTED_SPEF)
} else {
  estimate_parasitics -placement
}

# Sum setup slack by path group
# Each clock's group holds its register paths; bounded crossings and resets form groups of their own.
set report [open $::env(REPORT_DIR)/timing_summary.txt w]
foreach group $::env(REPORT_GROUPS) {
  with_output_to_variable text [list report_checks -path_group [list $group] -format end \
    -group_path_count 1000000 -endpoint_path_count 1 -digits 1]
  set worst ""
  set total 0.0
  set failing 0
  foreach line [split $text "\n"] {
    if {![regexp {\s(-?[0-9.]+)\s+\((MET|VIOLATED)\)} $line -> slack]} continue
    if {$worst eq "" || $slack < $worst} { set worst $slack }
    if {$slack < 0} {
      set total [expr {$total + $slack}]
      incr failing
    }
  }
  set line [format "%-13s WNS %8s ps  TNS %9.1f ps  failing %d" $group $worst $total $failing]
  puts "timing: $line"
  puts $report $line
}
close $report

# Write the worst paths of each group and the worst hold paths
foreach group $::env(REPORT_GROUPS) {
  set file [string map {{path delay} bounds asynchronous resets} $group]
  report_checks -path_group [list $group] -group_path_count 10 -fields {fanout cap slew} -digits 1 \
    > $::env(REPORT_DIR)/timing_$file.txt
}
report_checks -path_delay min -group_path_count 10 -digits 1 > $::env(REPORT_DIR)/timing_hold.txt
report_worst_slack -max
report_worst_slack -min
