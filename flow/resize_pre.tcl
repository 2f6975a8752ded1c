# ==========================================================================
# resize_pre.tcl
# Scan enable and test mode opened to design repair
# ==========================================================================

# The functional SDC holds scan_en and test_mode at 0, and repair_design
# leaves a constant net alone, so scan_en reached its 13,080 SE pins as one
# unbuffered net. Both are released here, for this stage only, so that
# their nets get buffer trees for slew and capacitance like any other.
unset_case_analysis [get_ports {scan_en test_mode}]
