# ==========================================================================
# rc.tcl
# Wire parasitics for estimation, clock nets on M5
# ==========================================================================

source $::env(PLATFORM_DIR)/setRC.tcl

# The platform's clock estimate is 51 ohm/um, near M1. The tree is routed
# on M5, whose extraction rules give 19 ohm/um.
set_wire_rc -clock -layer M5

# M8 and M9 carry only the supply and have no resistance in the platform,
# which stops the flow's own drop analysis. Values from the extraction rules.
set_layer_rc -layer M8 -resistance 8.4e-3 -capacitance 1.4e-01
set_layer_rc -layer M9 -resistance 8.9e-3 -capacitance 1.4e-01
