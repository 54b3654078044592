# Clock trunk layers

# Hold the trunk nets to M6
# laypnr keeps a net to the layers of set_net_routing in its estimates and in routing, and stores them with the
# design. The caller names the nets in trunk_nets.
# The caller sources this file again once it has named the long runs of the partition branches in branch_nets.
if {![info exists branch_nets]} {
  set_net_routing -layers M6-M6 [get_nets $trunk_nets]
  puts "cts: [llength $trunk_nets] trunk nets held to M6"
} else {
  set_net_routing -layers M5-M7 [get_nets $branch_nets]
  puts "cts: [llength $branch_nets] partition branch nets held to M5 to M7"
}
