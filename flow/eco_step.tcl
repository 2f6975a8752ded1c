# ==========================================================================
# eco_step.tcl
# Timing ECO after the density fill step
# ==========================================================================

# The ECO needs a session without the routed SDC (see eco.tcl)
exec openroad -exit -no_init -no_splash -threads $::env(NUM_CORES) \
    [file join [file dirname [info script]] eco.tcl] >@ stdout 2>@ stderr
