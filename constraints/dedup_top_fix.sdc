# Top, release 1.4 additions

# Reset to tready
# An assertion of rst_rxN_n drops its port's tready at once, so that no beat is taken at an edge where the
# port's input register is in reset. The arc is held to 800 ps between the pins, and the 1.40 ns budget
# outside applies as for the registered path. The partition's timing view gives the arc of its test-mode
# bypass, since the timer does not follow the synchronizer's clear, and make reset-arc measures the
# functional arc flat.
for {set port 0} {$port < 8} {incr port} {
  set_max_delay 2200 -ignore_clock_latency -from [get_ports rst_rx${port}_n] -to [get_ports s${port}_axis_tready]
}
