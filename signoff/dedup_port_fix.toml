include = ["signoff/dedup_port.limits.toml", "signoff/dedup_port.shared.toml"]
design = "designs/dedup_port_fix.json"

# Equivalence is judged against release 1.1's patched synthesized netlist with the same AND gate added, which
# make proves equal to the synthesis of release 1.4's RTL
[files]
synth = "build/fix/synth-patched/dedup_port.v"
def = "build/fix/flow/dedup_port/routed/dedup_port.def"
gds = "build/fix/flow/dedup_port/routed/dedup_port.gds"

# The start is release 1.3's routed partition
# The fix connects one spare cell in metal, so every cell and fill keeps its place and master, and the layers
# above the partition's routing are held as drawn.
[frozen]
start = "build/spare/flow/dedup_port/routed/dedup_port.def"
keep = ["ports", "pins", "pin_order", "outline", "placement", "base_layers", "clock_tree"]
layers = ["M7", "M8", "M9", "V0", "V6", "V7", "V8", "V9"]
reason = "release 1.4 gates tready with the rx reset through a spare AO22 of release 1.3, connected in metal alone"

# Targets of the fix: no cell added, removed, resized or moved, and only the four nets whose pins change
# rerouted (the registered ready, the reset term, the new net into the output buffer and the group's tie-low net)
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
max = 4
