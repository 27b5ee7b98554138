source $::env(PLATFORM_DIR)/setRC.tcl

# CLOCK WIRES
# The platform estimates clock wires at 51 ohm/um, which no layer has. The lane's clock
# routes on M4 and M5, so its wires are estimated as M5.
set_wire_rc -clock -layer M5
