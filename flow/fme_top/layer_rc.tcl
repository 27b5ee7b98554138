source $::env(PLATFORM_DIR)/setRC.tcl

# POWER MESH LAYERS
# The platform gives M8 and M9 no resistance, which stops the grid's drop analysis.
# These are the extraction rules' values.
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3

# CLOCK WIRES
# The top's clock routes on M6 and M7, so its wires are estimated as M7 rather than at
# the platform's 51 ohm/um.
set_wire_rc -clock -layer M7
