# Wire parasitics

source $::env(PLATFORM_DIR)/setRC.tcl

# Estimate clock wires on M5, where the trunk and trees run, in place of the
# platform's figure of 51 ohm/um, which overstates insertion delay
set_wire_rc -clock -layer M5
