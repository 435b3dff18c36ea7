# Wire parasitics for estimates

source $::env(PLATFORM_DIR)/setRC.tcl

# The platform estimates clock wires at 51 ohm/um, but the clock is routed on
# M4 and M5, where M5 has 19. Estimating it as M5 keeps the tree and its hold
# repair from being sized for a wire that never exists.
set_wire_rc -clock -layer M5
