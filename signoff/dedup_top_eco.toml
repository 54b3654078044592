include = ["signoff/dedup_top.limits.toml", "signoff/dedup_top.func.toml", "signoff/dedup_top.shared.toml"]
design = "designs/dedup_top_eco.json"

# The top's netlist is release 1.0's, since release 1.1 changes only the partition
[files]
synth = "build/flow/dedup_top/synth/dedup_top.v"
def = "build/eco/flow-top/routed/dedup_top.def"
gds = "build/eco/flow-top/routed/dedup_top.gds"

# The changed partition, by its abstract, layout and timing views, and the verdict of its own run
[[macro]]
name = "dedup_port"
lef = "build/eco/flow/dedup_port/routed/dedup_port.lef"
gds = "build/eco/flow/dedup_port/routed/dedup_port.gds"
lib = { slow = "build/eco/flow/dedup_port/routed/dedup_port_slow.lib", typical = "build/eco/flow/dedup_port/routed/dedup_port_typical.lib", fast = "build/eco/flow/dedup_port/routed/dedup_port_fast.lib" }
report = "build/signoff/dedup_port_eco/report.json"

# The top's layout is release 1.0's
# The start is the DEF that the flow wrote of release 1.0's final top database. The routed DEF that make exports
# from that database is byte-identical to release 1.1's, which sign-off refuses as a start.
[frozen]
start = "build/flow-top/results/asap7/dedup_top/base/6_final.def"
keep = ["ports", "netlist", "clock_tree", "placement", "base_layers", "pins", "pin_order", "outline"]
layers = ["M1", "M2", "M3", "M4", "M5", "M6", "M7", "M8", "M9", "V0", "V1", "V2", "V3", "V4", "V5", "V6", "V7", "V8", "V9"]
reason = "release 1.1 changes only the partition's logic, behind unchanged pins, so the top keeps release 1.0's netlist and layout"
