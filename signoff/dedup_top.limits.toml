# Top-level limits

kind = "block"
kit = "asap7"

# Ceiling: twice the planned 18,000 cells of the top's own logic
cells = 36000

# Top share of the 3% static drop
[limits]
ir_drop_pct = 2.0

[routing]
top_layer = "M7"

# Each SRAM macro counts 5 mW
[power]
macro_mw.fakeram_256x128 = 5.0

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

[[timing.clock]]
name = ["hclk"]
modes = ["func"]
period_ns = 2.500
uncertainty_ns = [0.010, 0.075]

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

[[timing.clock]]
name = ["hclk"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.010, 0.075]

# Port budgets in functional mode
[[timing.port]]
name = ["s*_axis_tvalid", "s*_axis_tdata", "s*_axis_tkeep", "s*_axis_tlast", "s*_axis_tuser"]
modes = ["func"]
input_ns = [0.0, 1.40]

[[timing.port]]
name = ["m_verdict_ready"]
modes = ["func"]
input_ns = [0.0, 0.380]

[[timing.port]]
name = ["m_verdict_valid", "m_verdict_data"]
modes = ["func"]
output_ns = [0.0, 0.380]

[[timing.port]]
name = ["hresetn", "hsel", "haddr", "htrans", "hwrite", "hsize", "hwdata", "hready"]
modes = ["func"]
input_ns = [0.0, 1.10]

[[timing.port]]
name = ["hreadyout", "hrdata", "hresp"]
modes = ["func"]
output_ns = [0.0, 1.10]

# Sustained lookup rate of the workload run
[[goal]]
figure = "bench_lookup_mpps"
min = 595.0

# Outline at RTL freeze: two rows of four partitions around the 20-bank spine, 268.4 by 418.8 um
[[goal]]
figure = "die_area_um2"
max = 112420
