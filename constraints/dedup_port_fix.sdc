# Port partition, release 1.4 additions for the flow

# Reset to tready
# An rx reset assertion drops tready at once, through the synchronizer's clear and the AND gate after the
# ready register, so that no beat is taken at an edge where the input register is in reset. The arc is held
# to 600 ps inside the partition, which leaves 200 ps of the top's 800 ps for the wires of the reset and of
# tready there. The 1.45 ns budget outside applies as for the registered path. The timer does not follow a
# flop's clear, so with test_mode at 0 the arc has no timed path, and the bound serves the flow, where
# test_mode is free and the bypass of the synchronizer takes the same gates to the pin. make reset-arc
# measures the functional arc through the clear.
if {![info exists ::env(SIGNOFF_MODE)]} {
  set_max_delay 2050 -ignore_clock_latency -from [get_ports rst_rx_n] -to [get_ports s_axis_tready]
  # test_mode switches the gate's reset term to the pin, so it takes the reset's bound to tready.
  set_max_delay 2050 -ignore_clock_latency -from [get_ports test_mode] -to [get_ports s_axis_tready]
}
