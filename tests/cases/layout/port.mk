# Partition settings of the layout check cases

FLOW_SCRIPTS = $(PROJECT_ROOT)/tests/cases/layout

export DESIGN_NAME = dedup_port
export PLATFORM = asap7
export CORE_UTILIZATION = 58
export FOOTPRINT_TCL = $(FLOW_SCRIPTS)/port_pins.tcl
export PLACE_DENSITY = 0.66
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M6
