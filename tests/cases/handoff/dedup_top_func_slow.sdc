# Small block for the hand-off read-back tests, mode func, slow corner

set_units -time ps -capacitance fF

# Clocks
create_clock -name clk_core -period 1000 [get_ports clk_core]
set_propagated_clock [all_clocks]
set_input_transition 10 [get_ports {clk_core in_a data[*] scan_en}]

# Test controls
# Hold the scan muxes in their functional state.
set_case_analysis 0 [get_ports scan_en]

# clk_core inputs and outputs
set_input_delay -clock clk_core -max 500 [get_ports {in_a data[*]}]
set_input_delay -clock clk_core -min 50 [get_ports {in_a data[*]}]
set_output_delay -clock clk_core -max 300 [get_ports out_b]
set_output_delay -clock clk_core -min 0 [get_ports out_b]
set_load 10 [get_ports {out_b tie_out}]
