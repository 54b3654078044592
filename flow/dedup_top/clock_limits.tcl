# Clock limits of the top

# Limits at the slow corner in ps
# The window is nominal; insertion and skew carry the 5% derates of the constraints.
set limit(gate_arrival) 150
set limit(gate_spread) 30
set limit(window_min) 505
set limit(window_max) 560
set limit(insertion) 590
set limit(skew) 100
set limit(enable_slack) 0

# Own tree of a partition whose timing view has no clock latency
set limit(partition_tree) 150
