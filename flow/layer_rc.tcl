# Wire values for every stage

source $::env(PLATFORM_DIR)/setRC.tcl

# Estimate clock wires as M5, which carries the tree, not the platform's average
set_wire_rc -clock -layer M5

# Give the mesh layers the extraction rules' resistance; the platform leaves them at 0
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3
