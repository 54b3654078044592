include = ["signoff/dedup_port.limits.toml", "signoff/dedup_port.shared.toml"]
design = "designs/dedup_port_eco.json"

# Release 1.3 has release 1.1's logic, so equivalence is judged against the same patched synthesized netlist
[files]
synth = "build/eco/synth-patched/dedup_port.v"
def = "build/spare/flow/dedup_port/routed/dedup_port.def"
gds = "build/spare/flow/dedup_port/routed/dedup_port.gds"

# The start is release 1.1's routed partition
# The tie nets use M1 to M6 and their vias, every layer that the partition routes on, so only the layers above
# are held as drawn.
[frozen]
start = "build/eco/flow/dedup_port/routed/dedup_port.def"
keep = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]
layers = ["M7", "M8", "M9", "V0", "V6", "V7", "V8", "V9"]
reason = "release 1.3 adds spare groups in the place of fill cells on release 1.1's routed partition, and keeps every other cell where it was; each group's flop has its clock tied low, and is no sink of a clock tree"
except = ["spare_*_SDFHx1"]

# Targets of the ECO: 36 groups of nine spares and two tie cells, no other cell changed, and the 72 tie nets
# with the 36 nets that the stage moved (34 of the 382 that run over a spare on M1 or M2, and 2 more), and an
# allowance of 1
[[goal]]
figure = "cells_added"
min = 396
max = 396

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
max = 109
