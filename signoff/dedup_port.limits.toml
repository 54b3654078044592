# Port partition limits

kind = "block"
kit = "asap7"

# Ceiling: twice the planned 24,000 cells
cells = 48000

# Partition share of the 3% static drop
[limits]
ir_drop_pct = 1.0

[routing]
top_layer = "M6"

# Functional clocks
[[timing.clock]]
name = ["clk_core"]
modes = ["func"]
period_ns = 0.840
uncertainty_ns = [0.010, 0.025]

[[timing.clock]]
name = ["clk_rx*"]
modes = ["func"]
period_ns = 3.199
uncertainty_ns = [0.010, 0.095]

# Scan shift at 100 MHz
[[timing.clock]]
name = ["clk_core"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.010, 0.025]

[[timing.clock]]
name = ["clk_rx*"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.010, 0.095]

# Outline at RTL freeze: the synthesized partition at 58% utilization, 4,466.6 um2 of core in a 4,771.5 um2 die
[[goal]]
figure = "die_area_um2"
max = 4772
