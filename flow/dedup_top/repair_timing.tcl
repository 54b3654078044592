# Setup repair after placement

# Repair setup on the placed wires with ideal clocks
# Detailed placement follows this step and legalizes what repair adds. Hold waits for the clock tree.
estimate_parasitics -placement
puts [format "repair: setup WNS %.1f ps, TNS %.1f ps before repair" [worst_slack -max] [total_negative_slack -max]]
repair_timing_helper -setup
estimate_parasitics -placement
puts [format "repair: setup WNS %.1f ps, TNS %.1f ps after repair" [worst_slack -max] [total_negative_slack -max]]
