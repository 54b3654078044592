# Partition sign-off settings shared by every release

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

# Crossings between the receive and core sides of the signature FIFO
[[crossing]]
scheme = "synchroniser"
from = ["u_fifo.write_pointer_gray", "u_core_side.read_pointer_gray"]
reason = "Gray-coded FIFO pointers, each taken by a two-flop synchronizer on the other side"

[[crossing]]
scheme = "synchroniser"
from = ["u_fifo.request_q[1]", "u_fifo.flush_ack", "u_core_side.request_q[1]", "u_core_side.flush_ack"]
reason = "levels of the four-phase flush handshake, each held until the other side answers (Dhaulagiri-DEDUP specification, section FIFO flush)"

[[crossing]]
scheme = "qualified"
from = ["u_fifo.entries"]
to = ["u_core_side.sig_data"]
reason = "FIFO words, loaded on the core side only behind a write pointer that it has synchronized"

# Asynchronous inputs
[[crossing]]
scheme = "reset"
from = ["rst_rx_n"]
modes = ["func"]
reason = "asserted asynchronously and released through the reset synchronizer u_rx_reset on the ungated clk_rx branch"

[[crossing]]
scheme = "reset"
from = ["rst_core_n"]
modes = ["func"]
reason = "asserted asynchronously and released through the reset synchronizer u_core_reset"

[[crossing]]
scheme = "static"
from = ["cfg_strip_en", "cfg_mask_en"]
reason = "quasi-static configuration, written only while no first beat can transfer on any port (Dhaulagiri-DEDUP interface, section Registers), registered once on clk_rx"

# Power from the bench's workload run, which saturates every port and then idles with the clocks gated
[power]
workload = "test=workload"
