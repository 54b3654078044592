include = ["signoff/dedup_top.limits.toml", "signoff/dedup_top.func.toml", "signoff/dedup_top.shared.toml"]
design = "designs/dedup_top.json"

[files]
synth = "build/flow/dedup_top/synth/dedup_top.v"
def = "build/flow-top/routed/dedup_top.def"
gds = "build/flow-top/routed/dedup_top.gds"

# The routed partition, by its abstract, layout and timing views
[[macro]]
name = "dedup_port"
lef = "build/flow/dedup_port/routed/dedup_port.lef"
gds = "build/flow/dedup_port/routed/dedup_port.gds"
lib = { slow = "build/flow/dedup_port/routed/dedup_port_slow.lib", typical = "build/flow/dedup_port/routed/dedup_port_typical.lib", fast = "build/flow/dedup_port/routed/dedup_port_fast.lib" }
