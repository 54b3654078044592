# Clock trunk layers

# Hold the named clock nets to the named layers
# laypnr keeps a net to the layers of set_net_routing in its estimates and in routing, and stores them with the
# design. The caller names the nets in held_nets and the layer range in held_layers.
set_net_routing -layers $held_layers [get_nets $held_nets]
puts "cts: [llength $held_nets] clock nets held to $held_layers"
