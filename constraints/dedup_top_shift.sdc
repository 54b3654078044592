# Top level, scan shift mode

# Clocks
set rx_clocks {}
for {set port 0} {$port < 8} {incr port} {
  create_clock -name clk_rx$port -period 10000 [get_ports clk_rx$port]
  lappend rx_clocks clk_rx$port
}
create_clock -name clk_core -period 10000 [get_ports clk_core]
create_clock -name hclk -period 10000 [get_ports hclk]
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

# Shift
# Scan enable selects the chains, and test mode forces every clock gate on and bypasses the reset synchronizers.
set_case_analysis 1 [get_ports {scan_en test_mode}]

# Drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_outputs]

source /opt/signoff/sdc.tcl
set core_edge [at_mean_arrival clk_core]
set bus_edge [at_mean_arrival hclk]

# Scan ports and the rest of each interface
# The tester drives and strobes every port at 40% of the 10 ns shift period.
for {set port 0} {$port < 8} {incr port} {
  set rx_edge [at_mean_arrival clk_rx$port]
  set rx_in [get_ports [list s${port}_axis_tvalid s${port}_axis_tlast s${port}_axis_tdata[*] \
    s${port}_axis_tkeep[*] s${port}_axis_tuser[*] scan_in[[expr {2 * $port}]]]]
  set rx_out [get_ports [list s${port}_axis_tready scan_out[[expr {2 * $port}]]]]
  set_input_delay {*}$rx_edge -max 4000 $rx_in
  set_input_delay {*}$rx_edge -min 0 $rx_in
  set_output_delay {*}$rx_edge -max 4000 $rx_out
  set_output_delay {*}$rx_edge -min 0 $rx_out
}
set core_in [get_ports {m_verdict_ready scan_in[1] scan_in[3] scan_in[5] scan_in[7] scan_in[9] scan_in[11]
  scan_in[13] scan_in[15] scan_in[16] scan_in[17] scan_in[18] scan_in[19]}]
set core_out [get_ports {m_verdict_valid m_verdict_data[*] scan_out[1] scan_out[3] scan_out[5] scan_out[7]
  scan_out[9] scan_out[11] scan_out[13] scan_out[15] scan_out[16] scan_out[17] scan_out[18] scan_out[19]}]
set_input_delay {*}$core_edge -max 4000 $core_in
set_input_delay {*}$core_edge -min 0 $core_in
set_output_delay {*}$core_edge -max 4000 $core_out
set_output_delay {*}$core_edge -min 0 $core_out
set bus_in [get_ports {hresetn hsel haddr[*] htrans[*] hwrite hsize[*] hwdata[*] hready scan_in[20]}]
set bus_out [get_ports {hreadyout hrdata[*] hresp scan_out[20]}]
set_input_delay {*}$bus_edge -max 4000 $bus_in
set_input_delay {*}$bus_edge -min 0 $bus_in
set_output_delay {*}$bus_edge -max 4000 $bus_out
set_output_delay {*}$bus_edge -min 0 $bus_out

# Resets
# With test mode set the raw resets drive the logic directly, within one shift period.
set_max_delay 10000 -ignore_clock_latency -from [get_ports {rst_core_n rst_rx*_n}]
# The tester changes a reset only between shifts, so no hold relation to any clock exists.
set_false_path -hold -from [get_ports {rst_core_n rst_rx*_n}]

# Crossings
# No chain crosses a domain, so these are capture-only paths, bounded by one shift period.
set_max_delay 10000 -ignore_clock_latency -from [get_clocks $rx_clocks] -to [get_clocks clk_core]
# Every receive-to-core path ends in a synchronizer or a word that a synchronized pointer qualifies.
set_false_path -hold -from [get_clocks $rx_clocks] -to [get_clocks clk_core]
# Core-to-receive paths carry configuration and flush levels, bounded the same way.
set_max_delay 10000 -ignore_clock_latency -from [get_clocks clk_core] -to [get_clocks $rx_clocks]
# Core-to-receive paths are quasi-static configuration or end in synchronizers.
set_false_path -hold -from [get_clocks clk_core] -to [get_clocks $rx_clocks]
# The register bridge's request, acknowledge and held data are bounded the same way.
set_max_delay 10000 -ignore_clock_latency -from [get_clocks hclk] -to [get_clocks clk_core]
# Every bus-to-core path ends in a synchronizer or in data that a synchronized request qualifies.
set_false_path -hold -from [get_clocks hclk] -to [get_clocks clk_core]
# Read data and the acknowledge come back the same way.
set_max_delay 10000 -ignore_clock_latency -from [get_clocks clk_core] -to [get_clocks hclk]
# Every core-to-bus path ends in a synchronizer or in data that a synchronized acknowledge qualifies.
set_false_path -hold -from [get_clocks clk_core] -to [get_clocks hclk]
