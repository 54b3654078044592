# Port partition, scan shift mode

# Clocks
create_clock -name clk_core -period 10000 [get_ports clk_core]
create_clock -name clk_rx -period 10000 [get_ports clk_rx]
set_clock_uncertainty -setup 25 [get_clocks clk_core]
set_clock_uncertainty -setup 95 [get_clocks clk_rx]
set_clock_uncertainty -hold 10 [get_clocks {clk_core clk_rx}]
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# Shift
# Scan enable selects the chains, and test mode forces every clock gate on and bypasses the reset synchronizers.
set_case_analysis 1 [get_ports {scan_en test_mode}]

# Drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]

source /opt/signoff/sdc.tcl
set core_edge [at_mean_arrival clk_core]
set rx_edge [at_mean_arrival clk_rx]

# Scan ports
# The tester drives and strobes each chain end at 40% of the 10 ns shift period.
set_input_delay {*}$rx_edge -max 4000 [get_ports scan_in_rx]
set_input_delay {*}$rx_edge -min 0 [get_ports scan_in_rx]
set_output_delay {*}$rx_edge -max 4000 [get_ports scan_out_rx]
set_output_delay {*}$rx_edge -min 0 [get_ports scan_out_rx]
set_input_delay {*}$core_edge -max 4000 [get_ports scan_in_core]
set_input_delay {*}$core_edge -min 0 [get_ports scan_in_core]
set_output_delay {*}$core_edge -max 4000 [get_ports scan_out_core]
set_output_delay {*}$core_edge -min 0 [get_ports scan_out_core]

# Receive stream
set axis_in [get_ports {s_axis_tvalid s_axis_tlast s_axis_tdata[*] s_axis_tkeep[*] s_axis_tuser[*]}]
set_input_delay {*}$rx_edge -max 4000 $axis_in
set_input_delay {*}$rx_edge -min 0 $axis_in
set_output_delay {*}$rx_edge -max 4000 [get_ports s_axis_tready]
set_output_delay {*}$rx_edge -min 0 [get_ports s_axis_tready]

# Signature port toward the hub
set hub_out [get_ports {sig_valid sig_data[*] flush_busy_core}]
set_output_delay {*}$core_edge -max 4000 $hub_out
set_output_delay {*}$core_edge -min 0 $hub_out
set_input_delay {*}$core_edge -max 4000 [get_ports sig_ready]
set_input_delay {*}$core_edge -min 0 [get_ports sig_ready]

# Resets
# With test mode set the raw resets drive the logic directly, within one shift period.
set_max_delay 10000 -ignore_clock_latency -from [get_ports {rst_core_n rst_rx_n}]
# The tester changes a reset only between shifts, so no hold relation to either clock exists.
set_false_path -hold -from [get_ports {rst_core_n rst_rx_n}]

# Configuration
# Quasi-static configuration crosses into clk_rx unsynchronized, bounded to one shift period.
set_max_delay 10000 -ignore_clock_latency -from [get_ports {cfg_strip_en cfg_mask_en}]
# A level that is stable across the shift has no hold relation to the receive clock.
set_false_path -hold -from [get_ports {cfg_strip_en cfg_mask_en}]

# Receive-side levels and toggles for the top
set rx_levels [get_ports {core_wake flush_req_rx evt_packet evt_stall}]
# These receive-domain levels cross to clk_core at the top, so only their flop-to-pin delay is bounded here.
set_max_delay 4000 -ignore_clock_latency -to $rx_levels
# A level that the top synchronizes has no hold relation to clk_core.
set_false_path -hold -to $rx_levels

# Crossings inside the partition
# No chain crosses a domain, so these are capture-only paths, bounded by one shift period.
set_max_delay 10000 -ignore_clock_latency -from [get_clocks clk_rx] -to [get_clocks clk_core]
# Every receive-to-core path ends in a synchronizer or a word that a synchronized pointer qualifies.
set_false_path -hold -from [get_clocks clk_rx] -to [get_clocks clk_core]
# The read pointer and flush acknowledge cross back the same way.
set_max_delay 10000 -ignore_clock_latency -from [get_clocks clk_core] -to [get_clocks clk_rx]
# Every core-to-receive path ends in a synchronizer.
set_false_path -hold -from [get_clocks clk_core] -to [get_clocks clk_rx]
