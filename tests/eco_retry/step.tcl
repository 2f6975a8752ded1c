# ==========================================================================
# step.tcl
# ECO step in the density fill step's environment
# ==========================================================================

# The density fill step erases the variables of other stages before its
# hook runs, DETAILED_ROUTE_END_ITERATION among them, which the route
# session would pass to the router. They are erased here too, so that the
# route repeats the flow's.
source $::env(SCRIPTS_DIR)/util.tcl
erase_non_stage_variables final
source [file join [file dirname [file normalize [info script]]] .. .. flow eco_step.tcl]
