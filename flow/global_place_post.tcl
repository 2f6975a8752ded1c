# ==========================================================================
# global_place_post.tcl
# Steps between global placement and repair
# ==========================================================================

source [file join [file dirname [info script]] landing.tcl]
source [file join [file dirname [info script]] scan_stitch.tcl]
