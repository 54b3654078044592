include = "signoff/dedup_top.limits.toml"
design = "designs/dedup_top.json"

# The top's timing audit walks about 2,700 ports and their exceptions in one thread
patience = 3

[files]
synth = "build/flow/dedup_top/synth/dedup_top.v"
def = "build/flow-top/routed/dedup_top.def"
gds = "build/flow-top/routed/dedup_top.gds"

[[macro]]
name = "fakeram_256x128"

# The routed partition, by its abstract, layout and timing views
[[macro]]
name = "dedup_port"
lef = "build/flow/dedup_port/routed/dedup_port.lef"
gds = "build/flow/dedup_port/routed/dedup_port.gds"
lib = { slow = "build/flow/dedup_port/routed/dedup_port_slow.lib", typical = "build/flow/dedup_port/routed/dedup_port_typical.lib", fast = "build/flow/dedup_port/routed/dedup_port_fast.lib" }

[[mode]]
name = "func"
sdc = ["constraints/dedup_top.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/dedup_top_shift.sdc"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in", "scan_out"]
stage = "layout"
reason = "scan flops and chains are added after the floorplan"

[[timing.port]]
name = ["s*_axis_tready", "scan_out"]
modes = ["func"]
output_ns = [0.0, 0.38]

[[timing.port]]
name = ["scan_in"]
modes = ["func"]
input_ns = [0.0, 0.34]

[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]

[[timing.port]]
name = ["*"]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

# Ports that the interface fixes
[[allow]]
what = "constant_output"
names = ["m_verdict_data[30]", "m_verdict_data[31]"]
reason = "the verdict word's two top bits are reserved and always 0 (Dhaulagiri-DEDUP interface, Verdict port)"

[[allow]]
what = "unread_input"
names = ["haddr[0]", "haddr[1]", "htrans[0]"]
reason = "every register access is a 32-bit word access, so the byte address bits are not read, and a SEQ transfer is served like a NONSEQ one, so only htrans[1] is read (Dhaulagiri-DEDUP interface, Registers)"
