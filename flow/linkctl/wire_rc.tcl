source $::env(PLATFORM_DIR)/setRC.tcl

# The platform estimates clock wires at 51 ohm/um, while the router puts the tree on M4
# and above (about 20 ohm/um). Estimating it with M5 keeps the tree builder from overbuffering.
set_wire_rc -clock -layer M5
