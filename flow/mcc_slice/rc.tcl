# Wire values of the platform, with the clock estimated on M5, which the tree
# uses (about 19 ohm/um, against the platform's 51 for clock wires).
source $::env(PLATFORM_DIR)/setRC.tcl
set_wire_rc -clock -layer M5
