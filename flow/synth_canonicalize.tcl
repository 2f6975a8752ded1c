# ==========================================================================
# synth_canonicalize.tcl
# Register arrays mapped to flip-flops as read
# ==========================================================================

# Unpacked register arrays are mapped here, before the coarse memory passes
# widen them (the filter's horizontal[0] would then hold rows 0 and 1), so
# that every flip-flop keeps the array index of the RTL. The RTL comparison
# pairs registers by that name.
memory_collect
memory_map
