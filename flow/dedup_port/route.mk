# Port partition from placement to GDS

include tools/route.mk

.PHONY: cts-port grt-port route-port finish-port routed-views-port image-port

PORT_ROUTED := $(PORT)/routed
PORT_FINAL_ODB := $(PORT_RESULTS)/6_final.odb
PORT_ROUTED_DEF := $(PORT_ROUTED)/dedup_port.def
PORT_ROUTED_GDS := $(PORT_ROUTED)/dedup_port.gds

# Build the clock trees, then repair setup and hold against the constraints read again
$(PORT)/stamps/cts: $(PORT_RESULTS)/3_place.odb FORCE
	@$(call stamp,$(PORT_RESULTS)/3_place.odb $(PORT_SDC) flow/dedup_port/config.mk tools/tools.mk tools/cts_skew.tcl \
	  $(addprefix $(PORT_SCRIPTS)/,rc.tcl post_cts.tcl rx_early.tcl summary.tcl))

$(PORT_RESULTS)/4_cts.odb: $(PORT)/stamps/cts
	@echo "cts-port: clock trees, then setup and hold repair at both corners"
	@$(call layout,$(PORT_CONFIG),$(ROOT)/$(PORT),do-cts) > $(PORT)/cts.log 2>&1 \
	  || { tail -n 40 $(PORT)/cts.log; false; }
	@grep -h "^cts: " $(PORT)/cts.log | sed 's/^cts: /cts-port: /'

cts-port: $(PORT_RESULTS)/4_cts.odb

# Route globally and repair timing on the global wires
# Judge a change of placement or tree here. Detailed routing should start only once no overflow is left.
$(PORT)/stamps/grt: $(PORT_RESULTS)/4_cts.odb FORCE
	@$(call stamp,$(PORT_RESULTS)/4_cts.odb flow/dedup_port/config.mk tools/tools.mk \
	  $(addprefix $(PORT_SCRIPTS)/,rc.tcl post_grt.tcl summary.tcl))

$(PORT_RESULTS)/5_1_grt.odb: $(PORT)/stamps/grt
	@echo "grt-port: global routing, repair on its wires and antenna repair"
	@$(call layout,$(PORT_CONFIG),$(ROOT)/$(PORT),do-5_1_grt) > $(PORT)/grt.log 2>&1 \
	  || { tail -n 40 $(PORT)/grt.log; false; }
	@grep -h "^grt: " $(PORT)/grt.log | sed 's/^grt: /grt-port: /'
	@$(call route_overflow,$(PORT)/grt.log,grt-port)

grt-port: $(PORT_RESULTS)/5_1_grt.odb

# Route in detail, repair antennas and fill the rows
$(PORT)/stamps/route: $(PORT_RESULTS)/5_1_grt.odb FORCE
	@$(call stamp,$(PORT_RESULTS)/5_1_grt.odb flow/dedup_port/config.mk tools/tools.mk)

$(PORT_RESULTS)/5_route.odb: $(PORT)/stamps/route
	@echo "route-port: detailed routing, antenna repair and filler cells"
	@$(call layout,$(PORT_CONFIG),$(ROOT)/$(PORT),do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc) \
	  > $(PORT)/route.log 2>&1 || { tail -n 40 $(PORT)/route.log; false; }
	@$(call router_violations,$(PORT)/route.log,route-port)

route-port: $(PORT_RESULTS)/5_route.odb

# Write the final database and GDS, then the routed DEF and its timing
# Sign-off reads the DEF, written from the final database. The timing report extracts the routed wires
# and gives both corners the result.
$(PORT)/stamps/finish: $(PORT_RESULTS)/5_route.odb FORCE
	@$(call stamp,$(PORT_RESULTS)/5_route.odb $(PORT_SDC) flow/dedup_port/config.mk tools/tools.mk \
	  $(addprefix $(PORT_SCRIPTS)/,export_def.tcl report_routed.tcl summary.tcl))

$(PORT_FINAL_ODB) $(PORT_ROUTED_DEF) $(PORT_ROUTED_GDS) &: $(PORT)/stamps/finish
	@echo "finish-port: final database and GDS"
	@$(call layout,$(PORT_CONFIG),$(ROOT)/$(PORT),do-finish do-gds) > $(PORT)/finish.log 2>&1 \
	  || { tail -n 40 $(PORT)/finish.log; false; }
	@mkdir -p $(PORT_ROUTED)
	@cp $(PORT_RESULTS)/6_final.gds $(PORT_ROUTED_GDS)
	@echo "finish-port: routed DEF and timing at both corners from extracted wires"
	@$(call layout_script,$(PORT_SCRIPTS)/export_def.tcl,$(PORT_ROUTED)/export_def.log,\
	  PLACED_ODB=$(PORT_FINAL_ODB) PLACED_DEF=$(PORT_ROUTED_DEF))
	@$(call layout_script,$(PORT_SCRIPTS)/report_routed.tcl,$(PORT_ROUTED)/timing.log,\
	  ROUTED_ODB=$(PORT_FINAL_ODB) TIMING_SDC=$(PORT_SDC) REPORT_DIR=$(PORT_ROUTED) \
	  SLOW_LIBS="$(PORT_SLOW_LIBS)" FAST_LIBS="$(PORT_FAST_LIBS)")
	@sed 's/^/finish-port: /' $(PORT_ROUTED)/timing_summary.txt

finish-port: $(PORT_ROUTED_DEF) $(PORT_ROUTED_GDS)

# Write the partition's views from the routed database, for the top
# As for the placed views, each corner is written in a session of its own from an SDC without its driving
# cell. The wires are those extracted from the routed database, which the finish step writes as SPEF.
PORT_ROUTED_LEF := $(PORT_ROUTED)/dedup_port.lef
PORT_ROUTED_LIB := $(PORT_ROUTED)/dedup_port_slow.lib
PORT_ROUTED_LIB_TYPICAL := $(PORT_ROUTED)/dedup_port_typical.lib
PORT_ROUTED_LIB_FAST := $(PORT_ROUTED)/dedup_port_fast.lib
PORT_ROUTED_VIEWS := $(PORT_ROUTED_LEF) $(PORT_ROUTED_LIB) $(PORT_ROUTED_LIB_TYPICAL) $(PORT_ROUTED_LIB_FAST)

# Write one corner's view of the routed partition
# $(call routed_view,corner,Liberty,view,more variables)
PORT_VIEW_RETIME ?= 0
routed_view = $(call layout_script,$(PORT_SCRIPTS)/views.tcl,$(PORT_ROUTED)/views/$(1).log,\
  VIEW_CORNER=$(1) VIEW_LIBS="$(2)" VIEW_ODB=$(PORT_FINAL_ODB) VIEW_SDC=$(PORT_ROUTED)/views/dedup_port.sdc \
  VIEW_CLOCK_TREE=1 VIEW_LIB=$(3) VIEW_SPEF=$(PORT_ROUTED)/dedup_port.spef VIEW_RETIME_CHECKS=$(PORT_VIEW_RETIME) $(4))

$(PORT)/stamps/routed-views: $(PORT_FINAL_ODB) FORCE
	@$(call stamp,$(PORT_FINAL_ODB) $(PORT_SDC) $(PORT_SCRIPTS)/views.tcl tools/tools.mk)

$(PORT_ROUTED_VIEWS) &: $(PORT)/stamps/routed-views
	@echo "routed-views-port: abstract and timing views of the routed partition, one corner a session"
	@mkdir -p $(PORT_ROUTED)/views
	@grep -v '^[[:space:]]*set_driving_cell' $(PORT_SDC) > $(PORT_ROUTED)/views/dedup_port.sdc
	@$(call routed_view,slow,$(PORT_SLOW_LIBS),$(PORT_ROUTED_LIB),VIEW_LEF=$(PORT_ROUTED_LEF))
	@$(call routed_view,typical,$(PORT_TYPICAL_LIBS),$(PORT_ROUTED_LIB_TYPICAL))
	@$(call routed_view,fast,$(PORT_FAST_LIBS),$(PORT_ROUTED_LIB_FAST))
	@grep -h "^views: " $(addprefix $(PORT_ROUTED)/views/,slow.log typical.log fast.log) \
	  | sed 's/^views: /routed-views-port: /'

# Hand the routed netlist and the constraints of both modes over beside the views
PORT_HANDOFF := $(PORT_ROUTED)/dedup_port.v $(PORT_ROUTED)/dedup_port_func.sdc $(PORT_ROUTED)/dedup_port_shift.sdc

$(PORT_ROUTED)/dedup_port.v: $(PORT_FINAL_ODB)
	@cp $(PORT_RESULTS)/6_final.v $@

$(PORT_ROUTED)/dedup_port_func.sdc: $(PORT_SDC)
	@cp $< $@

$(PORT_ROUTED)/dedup_port_shift.sdc: constraints/dedup_port_shift.sdc
	@cp $< $@

routed-views-port: $(PORT_ROUTED_VIEWS) $(PORT_HANDOFF)

# Draw the routed partition
# OpenROAD draws it from the routed DEF. At 0.24 um a pixel the file stays under 200 KB.
PORT_IMAGE ?= doc/img/dedup_port_routed.png
PORT_IMAGE_LEFS = $(addprefix $(FLOW_HOME)/platforms/asap7/lef/,asap7_tech_1x_201209.lef \
  asap7sc7p5t_28_R_1x_220121a.lef asap7sc7p5t_28_L_1x_220121a.lef asap7sc7p5t_28_SL_1x_220121a.lef)

$(PORT_IMAGE): $(PORT_ROUTED_DEF) $(PORT_SCRIPTS)/image.tcl
	@echo "image-port: $@"
	@mkdir -p $(@D)
	@QT_QPA_PLATFORM=offscreen IMAGE_LEFS="$(PORT_IMAGE_LEFS)" IMAGE_DEF=$(PORT_ROUTED_DEF) IMAGE=$@ \
	  IMAGE_RESOLUTION=0.24 openroad -no_init -threads $(THREADS) -exit $(PORT_SCRIPTS)/image.tcl \
	  > $(PORT_ROUTED)/image.log 2>&1 || { tail -n 20 $(PORT_ROUTED)/image.log; false; }

image-port: $(PORT_IMAGE)
