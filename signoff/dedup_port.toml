include = "signoff/dedup_port.limits.toml"
design = "designs/dedup_port.json"

[files]
synth = "build/flow/dedup_port/synth/dedup_port.v"
def = "build/flow/dedup_port/placed.def"

[[mode]]
name = "func"
sdc = ["constraints/dedup_port.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/dedup_port_shift.sdc"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in_rx", "scan_in_core", "scan_out_rx", "scan_out_core"]
stage = "layout"
reason = "scan flops and chains are added after the floorplan"

# Port budgets toward the top, as the partition's SDC derives them
[[timing.port]]
name = ["s_axis_tvalid", "s_axis_tlast", "s_axis_tdata", "s_axis_tkeep", "s_axis_tuser", "scan_in_rx"]
modes = ["func"]
input_ns = [0.0, 1.45]

[[timing.port]]
name = ["s_axis_tready", "scan_out_rx"]
modes = ["func"]
output_ns = [0.0, 1.45]

[[timing.port]]
name = ["sig_ready", "scan_in_core"]
modes = ["func"]
input_ns = [0.0, 0.34]

[[timing.port]]
name = ["sig_valid", "sig_data", "flush_busy_core", "scan_out_core"]
modes = ["func"]
output_ns = [0.0, 0.50]

[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]

[[timing.port]]
name = ["*"]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5
