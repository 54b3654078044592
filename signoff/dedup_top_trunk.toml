include = ["signoff/dedup_top.limits.toml", "signoff/dedup_top.func.toml", "signoff/dedup_top.shared.toml"]
design = "designs/dedup_top_eco.json"

# Release 1.2 has release 1.1's RTL and netlist, and changes the top's trunk wiring only
[files]
synth = "build/flow/dedup_top/synth/dedup_top.v"
def = "build/trunk/flow-top/routed/dedup_top.def"
gds = "build/trunk/flow-top/routed/dedup_top.gds"

# Release 1.1's partition, by its abstract, layout and timing views, and the verdict of its own run
[[macro]]
name = "dedup_port"
lef = "build/eco/flow/dedup_port/routed/dedup_port.lef"
gds = "build/eco/flow/dedup_port/routed/dedup_port.gds"
lib = { slow = "build/eco/flow/dedup_port/routed/dedup_port_slow.lib", typical = "build/eco/flow/dedup_port/routed/dedup_port_typical.lib", fast = "build/eco/flow/dedup_port/routed/dedup_port_fast.lib" }
report = "build/signoff/dedup_port_eco/report.json"

# The start is release 1.1's routed top
# The three trunk nets are routed again on M1 to M6 with the vias between them. The rule's spacing displaces
# no neighbour, since the nearest M6 wires beside the trunk lie two tracks off. Every other layer is held.
[frozen]
start = "build/eco/flow-top/routed/dedup_top.def"
keep = ["ports", "netlist", "clock_tree", "placement", "base_layers", "pins", "pin_order", "outline"]
layers = ["M7", "M8", "M9", "V0", "V6", "V7", "V8", "V9"]
reason = "release 1.2 routes the clk_core trunk again with its rule, metal only, and keeps release 1.1's cells and every other wire"

# Targets of the ECO: no cell changes, and the three trunk nets with two more for neighbours that the router
# may move out of the rule's spacing
[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "nets_rerouted"
max = 5
