# Port partition layout settings

FLOW_SCRIPTS = $(PROJECT_ROOT)/flow/dedup_port

# Design
# The root Makefile gives PROJECT_ROOT and LEVEL_BUILD, the level's build folder.
export DESIGN_NAME = dedup_port
export DESIGN_NICKNAME = dedup_port
export PLATFORM = asap7
export SYNTH_NETLIST_FILES = $(LEVEL_BUILD)/synth/dedup_port.v
export VERILOG_FILES = $(SYNTH_NETLIST_FILES)
export SDC_FILE = $(PROJECT_ROOT)/constraints/dedup_port.sdc
export PARTITION_SDC = $(SDC_FILE)

# Libraries
# RVT comes first, so that it gives the flops, taps and clock buffers.
export ASAP7_USE_VT = RVT LVT SLVT
export CORNER = WC
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES)

# Cells kept out of repair
# The platform sets this list after this file, so it is held with override. It bars the weak cells, whose
# names hold xp, all but the delay cells HB1xp67 to HB4xp67: hold repair gets about twice a buffer's delay
# from one of them for the same area. DFFHQx4 and DFFLQx4 have no scan twin, and flops, latches and clock
# gates stay RVT.
override export DONT_USE_CELLS = *x1p*_ASAP7* A*xp*_ASAP7* HAxp*_ASAP7* I*xp*_ASAP7* M*xp*_ASAP7* N*xp*_ASAP7* \
  O*xp*_ASAP7* X*xp*_ASAP7* SDF* ICG* DFFHQx4_* DFFLQx4_* \
  DFF*_ASAP7_75t_L DFF*_ASAP7_75t_SL DHL*_ASAP7_75t_L DHL*_ASAP7_75t_SL DLL*_ASAP7_75t_L DLL*_ASAP7_75t_SL

# Floorplan
# The outline is frozen: 934 sites by 328 rows of core inside a margin of twenty sites and four rows,
# 52.596 by 90.720 um of die, sized for the synthesized partition at 58% utilization at the freeze.
export PORT_CORE_SITES = 934
export PORT_CORE_ROWS = 328
export PORT_OUTLINE_UTILIZATION = 58
export PRE_FLOORPLAN_TCL = $(FLOW_SCRIPTS)/floorplan.tcl
export FOOTPRINT_TCL = $(FLOW_SCRIPTS)/pins.tcl
export POST_FLOORPLAN_TCL = $(FLOW_SCRIPTS)/scan_swap.tcl
export PDN_TCL = $(FLOW_SCRIPTS)/pdn.tcl
# The receive clock gate stands at the clk_rx pin once the grid is built.
export POST_PDN_TCL = $(FLOW_SCRIPTS)/rx_gate.tcl
export RX_GATE_CELL = ICGx5_ASAP7_75t_R
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M6

# Placement
# Chains are stitched by location once the cells have places, one chain for each clock.
export POST_GLOBAL_PLACE_TCL = $(FLOW_SCRIPTS)/scan_stitch.tcl
export SCAN_CHAINS = clk_rx:scan_in_rx:scan_out_rx clk_core:scan_in_core:scan_out_core
export POST_DETAIL_PLACE_TCL = $(FLOW_SCRIPTS)/place_checks.tcl
export PLACE_DENSITY = 0.66
export GPL_TIMING_DRIVEN = 1
export GPL_ROUTABILITY_DRIVEN = 1
# The CRC matrices are dense in short wires. With the placer's inflation aimed at 75% of the routing
# capacity, global routing ends with no overflow. At the default it left about 95 tracks over.
export GLOBAL_PLACEMENT_ARGS = -routability_target_rc_metric 0.75

# Clock tree
# Clock wires are estimated on M5, where the tree is routed. The skew limit in ps covers both trees and
# is passed to the tree builder by the tool layer's hook. Port budgets follow the built tree, so the SDC
# is read again before timing repair.
export LAYER_PARASITICS_FILE = $(FLOW_SCRIPTS)/rc.tcl
export CTS_MAX_SKEW = 40
export PRE_CTS_TCL = $(PROJECT_ROOT)/tools/cts_skew.tcl
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(FLOW_SCRIPTS)/post_cts.tcl
# The stream input register takes its clock from a branch of its own, one buffer and a leaf off the gate,
# so that the hold of the stream inputs, which is repaired against the pin, needs less delay.
export RX_EARLY_GATE = u_rx_gate/u_icg
export RX_EARLY_PORTS = s_axis_tvalid s_axis_tlast s_axis_tdata[*] s_axis_tkeep[*] s_axis_tuser[*]
export RX_EARLY_LEAF_SIZE = 30
export RX_EARLY_DEPTH = 20
# The branch's arrival may lead the tree's latest by at most 70 ps, which keeps 10 ps of the 80 ps receive
# skew in hand. Buffers go in ahead of its root, one at a time, until it does.
export RX_EARLY_SKEW = 70
export RX_EARLY_FEED_CELL = BUFx4f_ASAP7_75t_R
export RX_EARLY_FEED_LIMIT = 4
export RX_EARLY_ROOT_CELL = BUFx16f_ASAP7_75t_R
export RX_EARLY_LEAF_CELL = BUFx10_ASAP7_75t_R

# Timing repair
# Hold inside the partition reads 4 to 6 ps worse in flat timing at the top, so repair keeps 20 ps in
# hand at both corners. The same margins serve after the tree and after global routing.
export HOLD_SLACK_MARGIN = 20
export SETUP_SLACK_MARGIN = 0

# Routing
# Signal routing stops at M6 (set with the floorplan), whose straps carry the supply pins.
export POST_GLOBAL_ROUTE_TCL = $(FLOW_SCRIPTS)/post_grt.tcl
