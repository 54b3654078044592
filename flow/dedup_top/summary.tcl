# Timing summary lines of the top

# Give setup and hold slack at each corner, and the latency of clk_core at its registers and macro pins
proc top_summary {corners} {
  set lines {}
  foreach corner $corners {
    lappend lines [format "%-4s setup WNS %6.1f ps  TNS %8.1f ps  hold WNS %6.1f ps  TNS %8.1f ps" $corner \
      [worst_slack -max -corner $corner] [total_negative_slack -max -corner $corner] \
      [worst_slack -min -corner $corner] [total_negative_slack -min -corner $corner]]
  }
  foreach corner $corners {
    with_output_to_variable text [list report_clock_latency -clock clk_core -corner $corner -digits 1]
    if {![regexp {\n\s*(-?[0-9.]+)\s+(-?[0-9.]+)\s+latency} $text -> early late]} {
      error "summary: no latency of clk_core at $corner"
    }
    lappend lines [format "%-4s clk_core latency %5.1f to %5.1f ps at the top's own sinks" $corner $early $late]
  }
  return $lines
}
