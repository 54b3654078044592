# Placed timing of the top at the slow corner

source [file dirname [info script]]/../dedup_port/report_timing.tcl

# Write one report of paths under a title
proc paths {file title args} {
  puts $file "==== $title\n"
  with_output_to_variable text $args
  puts $file $text
}

set write_enables [get_pins */we_in]
set hits [get_pins -quiet *u_slice/hit*/CLK]
set report [open $::env(REPORT_DIR)/timing_paths.txt w]

# Report the landing and arbiter paths
paths $report "Partition flush level into the hub, by endpoint" \
  report_checks -through [get_pins u_port*/flush_busy_core] -format end -group_path_count 16 -endpoint_path_count 1
paths $report "Partition flush level into arbiter registers" \
  report_checks -through [get_pins u_port*/flush_busy_core] -to [get_pins u_arbiter/*/D]
paths $report "Signature port into the landing registers and back" \
  report_checks -through [get_pins u_port*/sig_*] -format end -group_path_count 10 -endpoint_path_count 1
paths $report "Landing registers into the arbiter" \
  report_checks -from [get_pins u_landing/*/CLK] -to [get_pins u_arbiter/*/D] -format end -group_path_count 10 -endpoint_path_count 1
paths $report "Arbiter grant into the landing registers" \
  report_checks -from [get_pins u_arbiter/*/CLK] -to [get_pins u_landing/*/D] -format end -group_path_count 10 -endpoint_path_count 1
paths $report "Worst landing to arbiter path" \
  report_checks -from [get_pins u_landing/*/CLK] -to [get_pins u_arbiter/*/D] -fields {fanout cap slew} -digits 1

# Report the hit OR into every bank's write enable and into the verdict
paths $report "Hit OR into the bank write enables, one path a bank" \
  report_checks -from $hits -to $write_enables -format end -group_path_count [llength $write_enables] -endpoint_path_count 1
paths $report "Worst hit OR to write enable path" \
  report_checks -from $hits -to $write_enables -fields {fanout cap slew} -digits 1
paths $report "Hit OR into the verdict" \
  report_checks -from $hits -to [get_pins u_pipeline/*/D] -format end -group_path_count 5 -endpoint_path_count 1
close $report

# Sum up the findings
with_output_to_variable text [list report_checks -through [get_pins u_port*/flush_busy_core] -to [get_pins u_arbiter/*/D]]
if {[string match "*No paths found*" $text]} {
  puts "timing: flush_busy_core has no path into the arbiter's registers"
} else {
  puts "timing: flush_busy_core still reaches the arbiter's registers"
}
set path [lindex [find_timing_paths -through [get_pins {u_port*/sig_valid u_port*/sig_data*}] \
  -to [get_pins u_landing/*/D] -sort_by_slack] 0]
puts [format "timing: worst partition to landing slack %.1f ps, from %s to %s" [get_property $path slack] \
  [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
foreach {label from to} [list "landing to arbiter" [get_pins u_landing/*/CLK] [get_pins u_arbiter/*/D] \
  "hit OR to write enable" $hits $write_enables] {
  set path [lindex [find_timing_paths -from $from -to $to -sort_by_slack] 0]
  puts [format "timing: worst %s slack %.1f ps, to %s" $label [get_property $path slack] \
    [get_full_name [get_property $path endpoint]]]
}
