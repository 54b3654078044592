# Clock trunk layers

# Hold the trunk nets to M6
# laypnr keeps a net to the layers of set_net_routing in its estimates and in routing, and stores them with the
# design. The caller names the nets in trunk_nets.
set_net_routing -layers M6-M6 [get_nets $trunk_nets]
puts "cts: [llength $trunk_nets] trunk nets held to M6"
