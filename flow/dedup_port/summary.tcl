# Timing summary lines

# Give setup and hold slack at each corner, and each clock's latency at the registers
# Latency is the earliest and latest arrival with derates, so its spread bounds the skew from above.
proc timing_summary {corners} {
  set lines {}
  foreach corner $corners {
    lappend lines [format "%-4s setup WNS %6.1f ps  TNS %7.1f ps  hold WNS %5.1f ps  TNS %6.1f ps" $corner \
      [worst_slack -max -corner $corner] [total_negative_slack -max -corner $corner] \
      [worst_slack -min -corner $corner] [total_negative_slack -min -corner $corner]]
  }
  foreach corner $corners {
    foreach clock {clk_core clk_rx} {
      with_output_to_variable text [list report_clock_latency -clock $clock -corner $corner -digits 1]
      if {![regexp {\n\s*(-?[0-9.]+)\s+(-?[0-9.]+)\s+latency} $text -> early late]} {
        error "summary: no latency of $clock at $corner"
      }
      lappend lines [format "%-4s %-8s latency %5.1f to %5.1f ps, spread %4.1f ps" $corner $clock \
        $early $late [expr {$late - $early}]]
    }
  }
  return $lines
}
