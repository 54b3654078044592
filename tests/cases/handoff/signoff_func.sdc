# Small routed top for the hand-off generator tests, mode func

# Clocks
create_clock -name clk_core -period 1000 [get_ports clk_core]
set_clock_uncertainty -setup 25 [get_clocks clk_core]
set_clock_uncertainty -hold 10 [all_clocks]
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# On-chip variation
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# Test controls
# Hold scan and test muxes in their functional state.
set_case_analysis 0 [get_ports {scan_en test_mode}]

# Drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_outputs]

# Budgets against the mean leaf
source /opt/signoff/sdc.tcl
set core_edge [at_mean_arrival clk_core]
set_input_delay {*}$core_edge -max 300 [get_ports in_a]
set_input_delay {*}$core_edge -min 0 [get_ports in_a]
set_output_delay {*}$core_edge -max 300 [get_ports out_b]
set_output_delay {*}$core_edge -min 0 [get_ports out_b]
