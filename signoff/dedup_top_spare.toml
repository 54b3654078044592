include = ["signoff/dedup_top.limits.toml", "signoff/dedup_top.func.toml", "signoff/dedup_top.shared.toml"]
design = "designs/dedup_top_eco.json"

# Release 1.3 has release 1.1's RTL and the top's release 1.0 netlist
[files]
synth = "build/flow/dedup_top/synth/dedup_top.v"
def = "build/spare/flow-top/routed/dedup_top.def"
gds = "build/spare/flow-top/routed/dedup_top.gds"

# Release 1.3's partition, by its abstract, layout and timing views, and the verdict of its own run
[[macro]]
name = "dedup_port"
lef = "build/spare/flow/dedup_port/routed/dedup_port.lef"
gds = "build/spare/flow/dedup_port/routed/dedup_port.gds"
lib = { slow = "build/spare/flow/dedup_port/routed/dedup_port_slow.lib", typical = "build/spare/flow/dedup_port/routed/dedup_port_typical.lib", fast = "build/spare/flow/dedup_port/routed/dedup_port_fast.lib" }
report = "build/signoff/dedup_port_spare/report.json"

# The start is release 1.2's routed top
# The tie nets are routed on M1 to M4 with the vias between them, so M5 and above are held as drawn.
[frozen]
start = "build/trunk/flow-top/routed/dedup_top.def"
keep = ["ports", "clock_tree", "placement", "pins", "pin_order", "outline"]
layers = ["M5", "M6", "M7", "M8", "M9", "V0", "V4", "V5", "V6", "V7", "V8", "V9"]
reason = "release 1.3 adds spare groups in the place of fill cells on release 1.2's routed top, and keeps every other cell where it was; each group's flop has its clock tied low, and is no sink of a clock tree"
except = ["spare_*_SDFHx1"]

# Targets of the ECO: 55 groups of nine spares and two tie cells, no other cell changed, and the 110 tie nets
# with the 6 nets that the stage moved of the 92 that run over a spare on M1 or M2, and an allowance of 4
[[goal]]
figure = "cells_added"
min = 605
max = 605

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
max = 120
