# Top sign-off settings shared by every release

# The top's timing audit walks about 2,700 ports and their exceptions in one thread
patience = 3

[[macro]]
name = "fakeram_256x128"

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

# Crossings between the receive clocks, the core clock and the bus clock
[[crossing]]
scheme = "synchroniser"
from = ["u_port*.core_wake", "u_port*.evt_packet", "u_port*.evt_stall", "u_port*.flush_req_rx", "u_regs.u_bridge_core.acknowledge", "u_regs.u_bridge_hclk.request"]
reason = "levels from the partitions' receive side and the register bridge's request and acknowledge, each taken by a two-flop synchronizer on the other clock (Dhaulagiri-DEDUP specification, sections Resets and Register bridge)"

[[crossing]]
scheme = "qualified"
from = ["u_regs.u_ahb_slave.core_write", "u_regs.u_ahb_slave.core_address", "u_regs.u_bridge_hclk.write_data"]
to = ["u_regs.u_reg_file.cfg_enable", "u_regs.u_reg_file.cfg_mask_en", "u_regs.u_reg_file.cfg_slice_period", "u_regs.u_reg_file.cfg_strip_en", "u_regs.u_reg_file.counter_clear_q", "u_regs.u_bridge_core.held_read_data"]
reason = "address and write data held on hclk while the bridge's request is pending, taken on clk_core only behind the synchronized request"

[[crossing]]
scheme = "qualified"
from = ["u_regs.u_bridge_core.held_read_data"]
to = ["u_regs.u_ahb_slave.hrdata"]
reason = "read data held on clk_core until the bridge's acknowledge, taken on hclk only behind the synchronized acknowledge"

[[crossing]]
scheme = "static"
from = ["u_regs.u_reg_file.cfg_strip_en", "u_regs.u_reg_file.cfg_mask_en"]
to = ["u_port*.cfg_strip_en", "u_port*.cfg_mask_en"]
reason = "quasi-static configuration, written only while no first beat can transfer on any port (Dhaulagiri-DEDUP interface, section Registers), registered once on clk_rx inside each partition"

# Asynchronous inputs
[[crossing]]
scheme = "reset"
from = ["hresetn"]
to = ["u_regs.u_bridge_core.u_hresetn_sync.meta_q"]
modes = ["func"]
reason = "hresetn reaches the core half of the register bridge through a reset synchronizer on clk_core (Dhaulagiri-DEDUP specification, section Register bridge)"

[[crossing]]
scheme = "reset"
from = ["rst_core_n"]
to = ["u_hub.u_reset_sync.release_q", "u_hub.u_reset_sync.stage_q", "u_regs.u_bridge_hclk.u_core_reset_sync.release_q", "u_regs.u_bridge_hclk.u_core_reset_sync.stage_q"]
modes = ["func"]
reason = "asserted asynchronously and released through the reset synchronizers of the hub and of the bridge's hclk half"

[[crossing]]
scheme = "other"
from = ["rst_core_n", "rst_rx*_n"]
to = ["u_port*.rst_core_n", "u_port*.rst_rx_n"]
modes = ["func"]
reason = "each partition releases its resets through synchronizers of its own, which the partition's sign-off crossings check covers"
