# Wire parasitics: the platform's, with clock wires on M5 and resistance on the mesh layers
source $::env(PLATFORM_DIR)/setRC.tcl

# The platform's clock estimate (51 ohm/um) is far above M5, where the tree is routed.
set_wire_rc -clock -layer M5

# The platform gives M8 and M9 no resistance, which stops the grid analysis (PSM-0021).
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3
