# ==========================================================================
# place_repair.tcl
# Setup repair after placement, ahead of legalization
# ==========================================================================

# SLVT cells are free for repair only
unset_dont_use [get_lib_cells *_ASAP7_75t_SL]
estimate_parasitics -placement
repair_timing -setup -setup_margin 0 -sequence "unbuffer,vt_swap,sizeup,swap,buffer" -verbose
set_dont_use [get_lib_cells *_ASAP7_75t_SL]
