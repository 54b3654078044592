# Top level, functional mode

# Clocks
set rx_clocks {}
for {set port 0} {$port < 8} {incr port} {
  create_clock -name clk_rx$port -period 3199 [get_ports clk_rx$port]
  lappend rx_clocks clk_rx$port
}
create_clock -name clk_core -period 840 [get_ports clk_core]
create_clock -name hclk -period 2500 [get_ports hclk]
set_clock_uncertainty -setup 25 [get_clocks clk_core]
set_clock_uncertainty -setup 95 [get_clocks $rx_clocks]
set_clock_uncertainty -setup 75 [get_clocks hclk]
set_clock_uncertainty -hold 10 [all_clocks]
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay
# The window banks have a typical view only, so they get twice the derate.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram_256x128]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeram_256x128]

# Test controls
# Sign-off holds them at their functional values. The flow leaves them free, so that the shift paths get
# hold repair.
set test_ports [get_ports {scan_en test_mode}]
if {[info exists ::env(SIGNOFF_MODE)]} {
  # Hold scan and test muxes in their functional state.
  set_case_analysis 0 $test_ports
} else {
  # The tester changes the static test inputs only between shift and capture, so they have one 10 ns test period.
  set_max_delay 10000 -ignore_clock_latency -from $test_ports
  # A static test input has no hold relation to either clock.
  set_false_path -hold -from $test_ports
}

# Drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_outputs]

source /opt/signoff/sdc.tcl
set core_edge [at_mean_arrival clk_core]
set bus_edge [at_mean_arrival hclk]

# Receive streams
# tready leaves a register in its partition through one AND gate with the rx reset, so a 1.40 ns budget like
# the inputs' leaves it about 1.5 ns of slack.
for {set port 0} {$port < 8} {incr port} {
  set rx_edge [at_mean_arrival clk_rx$port]
  set stream [get_ports [list s${port}_axis_tvalid s${port}_axis_tlast s${port}_axis_tdata[*] \
    s${port}_axis_tkeep[*] s${port}_axis_tuser[*]]]
  set_input_delay {*}$rx_edge -max 1400 $stream
  set_input_delay {*}$rx_edge -min 0 $stream
  set_output_delay {*}$rx_edge -max 1400 [get_ports s${port}_axis_tready]
  set_output_delay {*}$rx_edge -min 0 [get_ports s${port}_axis_tready]
  set_input_delay {*}$rx_edge -max 1400 [get_ports scan_in[[expr {2 * $port}]]]
  set_input_delay {*}$rx_edge -min 0 [get_ports scan_in[[expr {2 * $port}]]]
  set_output_delay {*}$rx_edge -max 1400 [get_ports scan_out[[expr {2 * $port}]]]
  set_output_delay {*}$rx_edge -min 0 [get_ports scan_out[[expr {2 * $port}]]]
}

# Verdict port
set verdict_out [get_ports {m_verdict_valid m_verdict_data[*]}]
set_output_delay {*}$core_edge -max 380 $verdict_out
set_output_delay {*}$core_edge -min 0 $verdict_out
set_input_delay {*}$core_edge -max 380 [get_ports m_verdict_ready]
set_input_delay {*}$core_edge -min 0 [get_ports m_verdict_ready]

# AHB-Lite slave
# hresetn is a synchronous input, released by the bus on an hclk edge, so it is timed like the others.
set bus_in [get_ports {hresetn hsel haddr[*] htrans[*] hwrite hsize[*] hwdata[*] hready}]
set bus_out [get_ports {hreadyout hrdata[*] hresp}]
set_input_delay {*}$bus_edge -max 1100 $bus_in
set_input_delay {*}$bus_edge -min 0 $bus_in
set_output_delay {*}$bus_edge -max 1100 $bus_out
set_output_delay {*}$bus_edge -min 0 $bus_out

# Scan ports of the core and bus chains
foreach chain {1 3 5 7 9 11 13 15 16 17 18 19} {
  set_input_delay {*}$core_edge -max 340 [get_ports scan_in[$chain]]
  set_input_delay {*}$core_edge -min 0 [get_ports scan_in[$chain]]
  set_output_delay {*}$core_edge -max 380 [get_ports scan_out[$chain]]
  set_output_delay {*}$core_edge -min 0 [get_ports scan_out[$chain]]
}
set_input_delay {*}$bus_edge -max 1100 [get_ports scan_in[20]]
set_input_delay {*}$bus_edge -min 0 [get_ports scan_in[20]]
set_output_delay {*}$bus_edge -max 1100 [get_ports scan_out[20]]
set_output_delay {*}$bus_edge -min 0 [get_ports scan_out[20]]

# Resets
# rst_core_n asserts at any time and is released through synchronizers within one core period.
set_max_delay 840 -ignore_clock_latency -from [get_ports rst_core_n]
# Each rst_rxN_n is released the same way within one receive period.
set_max_delay 3199 -ignore_clock_latency -from [get_ports {rst_rx*_n}]
# The synchronizers take a release on their second edge, so no reset has a hold relation.
set_false_path -hold -from [get_ports {rst_core_n rst_rx*_n}]
if {![info exists ::env(SIGNOFF_MODE)]} {
  # With test_mode free the flow also times the synchronizers' test bypass, which takes rst_core_n straight to the
  # logic. The bypass serves only in test mode, where a reset changes between periods of the 10 ns test clock.
  set_max_delay 10000 -ignore_clock_latency -from [get_ports rst_core_n] -to [all_registers -data_pins]
  # The synchronizers' clear pins and the partitions' reset pins keep the release bound that sign-off applies.
  set_max_delay 840 -ignore_clock_latency -from [get_ports rst_core_n] \
    -to [concat [all_registers -async_pins] [get_pins u_port*/rst_core_n]]
}

# Crossings between the receive clocks and the core clock
# core_wake, flush_req_rx, evt_* and the flush acknowledge reach synchronizers within one core period.
set_max_delay 840 -ignore_clock_latency -from [get_clocks $rx_clocks] -to [get_clocks clk_core]
# Every receive-to-core path ends in a synchronizer or a word that a synchronized pointer qualifies.
set_false_path -hold -from [get_clocks $rx_clocks] -to [get_clocks clk_core]
# Configuration and flush levels reach the partitions within one core period.
set_max_delay 840 -ignore_clock_latency -from [get_clocks clk_core] -to [get_clocks $rx_clocks]
# Core-to-receive paths are quasi-static configuration or end in synchronizers.
set_false_path -hold -from [get_clocks clk_core] -to [get_clocks $rx_clocks]

# Crossings between the bus and the core
# hresetn also reaches the core half of the bridge through a synchronizer, one core period after its budget.
set_max_delay 1940 -ignore_clock_latency -from [get_ports hresetn] -to [get_clocks clk_core]
# The synchronizer takes the level on its second edge, so no hold relation to clk_core exists.
set_false_path -hold -from [get_ports hresetn] -to [get_clocks clk_core]
# The register bridge passes a request and an acknowledge through synchronizers, with held data beside them.
set_max_delay 840 -ignore_clock_latency -from [get_clocks hclk] -to [get_clocks clk_core]
# Every bus-to-core path ends in a synchronizer or in data that a synchronized request qualifies.
set_false_path -hold -from [get_clocks hclk] -to [get_clocks clk_core]
# Read data and the acknowledge come back within one core period.
set_max_delay 840 -ignore_clock_latency -from [get_clocks clk_core] -to [get_clocks hclk]
# Every core-to-bus path ends in a synchronizer or in data that a synchronized acknowledge qualifies.
set_false_path -hold -from [get_clocks clk_core] -to [get_clocks hclk]
