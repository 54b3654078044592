# Port partition, functional mode

# Clocks
create_clock -name clk_core -period 840 [get_ports clk_core]
create_clock -name clk_rx -period 3199 [get_ports clk_rx]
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

# Test controls
# Sign-off holds them at their functional values. The flow leaves them free, so that the shift paths get
# hold repair.
set test_ports [get_ports {scan_en test_mode}]
if {[info exists ::env(SIGNOFF_MODE)]} {
  # Hold scan and test muxes in their functional state.
  set_case_analysis 0 $test_ports
} else {
  # Bound the static test inputs in the flow, so that the scan enable gets a buffer tree.
  set_max_delay 840 -ignore_clock_latency -from $test_ports
  # A static test input has no hold relation to either clock.
  set_false_path -hold -from $test_ports
}

# Drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]

source /opt/signoff/sdc.tcl
set core_edge [at_mean_arrival clk_core]
set rx_edge [at_mean_arrival clk_rx]

# Receive stream
# The top allows 1.40 ns before its pins and up to 50 ps across its edge channel to these pins.
set axis_in [get_ports {s_axis_tvalid s_axis_tlast s_axis_tdata[*] s_axis_tkeep[*] s_axis_tuser[*]}]
set_input_delay {*}$rx_edge -max 1450 $axis_in
set_input_delay {*}$rx_edge -min 0 $axis_in
# tready leaves a register through one AND gate with the rx reset, so 1.45 ns outside leaves about 1.5 ns of
# slack for the flop, the gate and its pin route.
set_output_delay {*}$rx_edge -max 1450 [get_ports s_axis_tready]
set_output_delay {*}$rx_edge -min 0 [get_ports s_axis_tready]

# Signature port toward the hub
# A partition register reaches the hub's landing register across about 170 um. Outside the pin the top
# needs about 150 ps of buffered wire, 25 ps of setup and up to 100 ps of skew, so it keeps 500 ps and
# leaves 315 ps for the output flop and its route to the pin. sig_ready leaves the hub's register and
# crosses the same distance, about 60 ps of clock to output and 150 ps of wire plus the skew.
set hub_out [get_ports {sig_valid sig_data[*] flush_busy_core}]
set_output_delay {*}$core_edge -max 500 $hub_out
set_output_delay {*}$core_edge -min 0 $hub_out
set_input_delay {*}$core_edge -max 340 [get_ports sig_ready]
set_input_delay {*}$core_edge -min 0 [get_ports sig_ready]

# Scan ports
set_input_delay {*}$rx_edge -max 1450 [get_ports scan_in_rx]
set_input_delay {*}$rx_edge -min 0 [get_ports scan_in_rx]
set_output_delay {*}$rx_edge -max 1450 [get_ports scan_out_rx]
set_output_delay {*}$rx_edge -min 0 [get_ports scan_out_rx]
set_input_delay {*}$core_edge -max 340 [get_ports scan_in_core]
set_input_delay {*}$core_edge -min 0 [get_ports scan_in_core]
set_output_delay {*}$core_edge -max 500 [get_ports scan_out_core]
set_output_delay {*}$core_edge -min 0 [get_ports scan_out_core]

# Receive inputs as the top times them
# The top sees this partition through its timing view and times these inputs from the clk_rx pin. Where a
# view asked for hold behind the partition's own clk_rx tree, every copy at the top would miss hold by the
# tree's delay. The flow therefore repairs their hold against a change right at the clk_rx pin, which
# leaves the view's hold at the pin at or under zero. Sign-off keeps the budget from the mean arrival.
if {![info exists ::env(SIGNOFF_MODE)] && [info exists ::clock_tree_built] && $::clock_tree_built} {
  set rx_pin_inputs [get_ports {s_axis_tvalid s_axis_tlast s_axis_tdata[*] s_axis_tkeep[*] s_axis_tuser[*] scan_in_rx}]
  set_input_delay -clock clk_rx -min 0 $rx_pin_inputs
}

# Resets
# rst_core_n asserts at any time and is released through a synchronizer within one core period.
set_max_delay 840 -ignore_clock_latency -from [get_ports rst_core_n]
# rst_rx_n is released the same way within one receive period.
set_max_delay 3199 -ignore_clock_latency -from [get_ports rst_rx_n]
# The synchronizers take a release on their second edge, so neither reset has a hold relation.
set_false_path -hold -from [get_ports {rst_core_n rst_rx_n}]

# Configuration
# cfg_* change only while no first beat can transfer, and are read on the receive clock without a
# synchronizer. The top takes one core period to bring them to the pins, and the rest of a receive period
# (2,359 ps) is left for the strip and mask logic and the hash behind it.
set cfg_ports [get_ports {cfg_strip_en cfg_mask_en}]
# Quasi-static configuration crosses into clk_rx unsynchronized, bounded to the rest of a receive period.
set_max_delay 2359 -ignore_clock_latency -from $cfg_ports
# A level that stays stable across many receive cycles has no hold relation to clk_rx.
set_false_path -hold -from $cfg_ports

# Receive-side levels and toggles for the top
# The top synchronizes core_wake, flush_req_rx and evt_* on clk_core. Of the core period that such a crossing
# gets, the partition takes 300 ps from its flop to the pin and the top keeps 540 ps.
set rx_levels [get_ports {core_wake flush_req_rx evt_packet evt_stall}]
# These receive-domain levels cross to clk_core at the top, so only their flop-to-pin delay is bounded here.
set_max_delay 300 -ignore_clock_latency -to $rx_levels
# A level that the top synchronizes has no hold relation to clk_core.
set_false_path -hold -to $rx_levels

# Crossings inside the partition
# Gray pointers, the flush handshake and FIFO words must arrive within one core period, the shorter clock.
set_max_delay 840 -ignore_clock_latency -from [get_clocks clk_rx] -to [get_clocks clk_core]
# Every receive-to-core path ends in a synchronizer or a word that a synchronized pointer qualifies.
set_false_path -hold -from [get_clocks clk_rx] -to [get_clocks clk_core]
# The read pointer and flush acknowledge cross back within one core period too.
set_max_delay 840 -ignore_clock_latency -from [get_clocks clk_core] -to [get_clocks clk_rx]
# Every core-to-receive path ends in a synchronizer.
set_false_path -hold -from [get_clocks clk_core] -to [get_clocks clk_rx]
