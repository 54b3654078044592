include = ["signoff/dedup_port.limits.toml", "signoff/dedup_port.shared.toml"]
design = "designs/dedup_port.json"

[files]
synth = "build/flow/dedup_port/synth/dedup_port.v"
def = "build/flow/dedup_port/routed/dedup_port.def"
gds = "build/flow/dedup_port/routed/dedup_port.gds"
