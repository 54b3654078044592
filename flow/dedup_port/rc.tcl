# Layer parasitics

source $::env(PLATFORM_DIR)/setRC.tcl

# Estimate clock wires as M5, where the tree is routed
# The platform's clock value (51 ohm/um) is near M2's and makes the tree look far slower than it routes.
set_wire_rc -clock -layer M5
