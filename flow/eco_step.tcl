# ==========================================================================
# eco_step.tcl
# Timing ECO after the density fill step
# ==========================================================================

# The ECO needs sessions without the routed SDC (see eco.tcl)
foreach script {eco.tcl eco_route.tcl} {
    exec openroad -exit -no_init -no_splash -threads $::env(NUM_CORES) \
        [file join [file dirname [info script]] $script] >@ stdout 2>@ stderr
}
