# Before global routing

# Read the constraints again with the tree built, so that port budgets count from the tree
set ::clock_tree_built 1
read_sdc $::env(TOP_SDC_FILE)

# Route the tree above its leaves on M5 to M7, where the tree was priced
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) -clock M5-$::env(MAX_ROUTING_LAYER)
