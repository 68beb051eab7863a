# Wire RC for estimates: the platform's values, with clock wires on M5

source $::env(PLATFORM_DIR)/setRC.tcl

# The platform estimates clock wires at 51 ohm/um, where the tree runs on M5 at 19
set_wire_rc -clock -layer M5
