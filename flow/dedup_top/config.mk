# Dhaulagiri-DEDUP top level

export DESIGN_NAME     = dedup_top
export DESIGN_NICKNAME = dedup_top
export PLATFORM        = asap7

TOP_FLOW_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))

# Partition views, by default those that the partition flow writes from its routed database
# A stand-in can be given on make's command line, but a missing view stops the flow here.
PORT_VIEWS ?= $(abspath $(TOP_FLOW_DIR)/../../build/flow/dedup_port/routed)
PORT_VIEW_LEF ?= $(PORT_VIEWS)/dedup_port.lef
PORT_VIEW_LIB ?= $(PORT_VIEWS)/dedup_port_slow.lib
PORT_VIEW_LIB_FAST ?= $(PORT_VIEWS)/dedup_port_fast.lib
$(foreach view,$(PORT_VIEW_LEF) $(PORT_VIEW_LIB) $(PORT_VIEW_LIB_FAST),\
  $(if $(wildcard $(view)),,$(error partition view $(view) is missing; run make views-port first)))

# Netlist, constraints and partition views
export SYNTH_NETLIST_FILES = $(TOP_NETLIST)
export SDC_FILE            = $(TOP_SDC)
export ADDITIONAL_LEFS     = $(PLATFORM_DIR)/lef/fakeram_256x128.lef $(PORT_VIEW_LEF)
export ADDITIONAL_LIBS     = $(PLATFORM_DIR)/lib/NLDM/fakeram_256x128.lib $(PORT_VIEW_LIB)
export ADDITIONAL_GDS      = $(PORT_VIEW_GDS)

# Libraries and corners
export ASAP7_USE_VT   = RVT LVT SLVT
export CORNER         = WC
export CORNERS        = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(PLATFORM_DIR)/lib/NLDM/fakeram_256x128.lib $(PORT_VIEW_LIB_FAST)
export LAYER_PARASITICS_FILE = $(TOP_FLOW_DIR)/rc.tcl

# Cells kept out of repair, as in the partition
# The platform sets this list after this file, so it is held with override. Flops, latches and clock gates
# stay RVT.
override export DONT_USE_CELLS = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_* DFFLQx4_* \
  DFF*_ASAP7_75t_L DFF*_ASAP7_75t_SL DHL*_ASAP7_75t_L DHL*_ASAP7_75t_SL DLL*_ASAP7_75t_L DLL*_ASAP7_75t_SL

# Floorplan blocks, found by master and instance name
export TOP_PORT_MASTER  = dedup_port
export TOP_PORT_PATTERN = u_port(\d+)
export TOP_BANK_MASTER  = fakeram_256x128
export TOP_BANK_PATTERN = g_slice\W*(\d+)\W.*u_bank_([ab])
export TOP_HUB_PATTERN  = ^u_(hub|landing|arbiter)\W
export TOP_EAST_PATTERN = ^u_(regs|output)\W

# Floorplan sizes in um
export TOP_PARTITION_CHANNEL = 12
export TOP_SLICE_CHANNEL     = 14.3
export TOP_BANK_GAP          = 0.27
export TOP_PORT_STRIP        = 4.32
export TOP_MIDDLE_CHANNEL    = 32
export TOP_SPINE_GAP         = 12
export TOP_EAST_END          = 24
export TOP_HUB_WIDTH         = 48
export TOP_CORE_MARGIN       = 2
# The outline frozen with the RTL, which the floorplan checks
export TOP_DIE_SIZE          = 268.434 418.770

# Floorplan steps
export PRE_FLOORPLAN_TCL   = $(TOP_FLOW_DIR)/floorplan.tcl
export MACRO_PLACEMENT_TCL = $(TOP_FLOW_DIR)/floorplan.tcl
export TAPCELL_TCL         = $(TOP_FLOW_DIR)/tapcell.tcl
export PDN_TCL             = $(TOP_FLOW_DIR)/pdn.tcl

# Routing
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7

# Placement
# Every port gets a buffer, as sign-off asks. Those of the stream ports stand
# in the port strips between the die edge and the partitions.
export PRE_IO_PLACEMENT_TCL  = $(TOP_FLOW_DIR)/pins.tcl
export POST_DETAIL_PLACE_TCL = $(TOP_FLOW_DIR)/place.tcl

# Timing repair and legalization
# The stock flow repairs only design rules before the tree, which leaves the
# landing, arbiter and hit paths at their synthesized sizes. The guide boxes
# steer global placement alone, because detailed placement treats them as
# fences.
export POST_RESIZE_TCL       = $(TOP_FLOW_DIR)/repair_timing.tcl
export PRE_DETAIL_PLACE_TCL  = $(TOP_FLOW_DIR)/release_guides.tcl

# Scan, with the partition's scripts
# The top's own flops are swapped after the floorplan and stitched by
# location after global placement: four chains on clk_core, whose gated
# branches they share, and one on hclk.
export POST_FLOORPLAN_TCL    = $(TOP_FLOW_DIR)/../dedup_port/scan_swap.tcl
export POST_GLOBAL_PLACE_TCL = $(TOP_FLOW_DIR)/../dedup_port/scan_stitch.tcl
export SCAN_CHAINS = clk_core:scan_in[16]:scan_out[16] clk_core:scan_in[17]:scan_out[17] \
  clk_core:scan_in[18]:scan_out[18] clk_core:scan_in[19]:scan_out[19] hclk:scan_in[20]:scan_out[20]

# Timing repair after the tree and on the global routes
# The top repairs hold with 15 ps in hand for the routed wires at both corners, and keeps the setup slack that
# top.mk gives as TOP_HOLD_SETUP_MARGIN while it does.
export HOLD_SLACK_MARGIN  = 15
export SETUP_SLACK_MARGIN = 0
export TOP_HOLD_SETUP_MARGIN
export TOP_SDC_FILE       = $(TOP_SDC)

# Routing
# The stock global route loads a copy of the constraints read before the tree counted, so its hook reads
# them again with the tree built, as sign-off does. Its own repair of design rules buffered about 10,000
# nets into and over the blocks for sharper edges, which no limit asks for, and put the top over its cell
# ceiling, so it is skipped and the hook after global routing repairs timing alone.
export PRE_GLOBAL_ROUTE_TCL    = $(TOP_FLOW_DIR)/pre_grt.tcl
export POST_GLOBAL_ROUTE_TCL   = $(TOP_FLOW_DIR)/post_grt.tcl
export SKIP_INCREMENTAL_REPAIR = 1

# GDS
# The partitions' layout comes from their routed GDS. The banks have an abstract and no layout in the kit.
export GDS_ALLOW_EMPTY = fakeram_256x128
