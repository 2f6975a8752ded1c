# ==========================================================================
# synth.mk
# Library and synthesis settings of the residual engine block
# ==========================================================================

# --------------------------------------------------------------------------
# Libraries and corners
# --------------------------------------------------------------------------

export ASAP7_USE_VT            = RVT LVT SLVT
export CORNER                  = WC
export CORNERS                 = slow fast
export SLOW_LIB_FILES          = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES          = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)

# The platform assigns DONT_USE_CELLS after this file is read, so the list
# is forced here. DFFHQx4 has no scan equivalent. SLVT cells are kept out
# of synthesis and taken only by timing repair, which frees them for its
# own calls, so that their share stays far under the 25% cap.
override export DONT_USE_CELLS = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7* *_ASAP7_75t_SL

# --------------------------------------------------------------------------
# Synthesis
# --------------------------------------------------------------------------

export SYNTH_HDL_FRONTEND      = slang
export SYNTH_HIERARCHICAL      = 1
export SYNTH_MINIMUM_KEEP_SIZE = 0
export ADDER_MAP_FILE          =
export SYNTH_CANONICALIZE_TCL  = $(FLOW_DIR)/synth_canonicalize.tcl
