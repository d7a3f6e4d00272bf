source $::env(PLATFORM_DIR)/setRC.tcl

# The platform estimates clock wires at 51 ohm/um. The tree is routed on M4 and M5,
# so estimate it with M5 (19 ohm/um) to keep the tree builder from overbuffering.
set_wire_rc -clock -layer M5
