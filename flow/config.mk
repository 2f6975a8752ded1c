# ==========================================================================
# config.mk
# Flow settings of the residual engine block
# ==========================================================================

FLOW_DIR                      := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
REPOSITORY                    := $(abspath $(FLOW_DIR)/..)

# --------------------------------------------------------------------------
# Design
# --------------------------------------------------------------------------

export DESIGN_NAME             = geoduck_res
export PLATFORM                = asap7
export VERILOG_FILES          ?= $(sort $(wildcard $(REPOSITORY)/rtl/*.sv))
export SDC_FILE               ?= $(REPOSITORY)/constraints/func.sdc

# Hook scripts read the SDC after the flow has dropped SDC_FILE
export GEODUCK_SDC            ?= $(SDC_FILE)
export GEODUCK_PIN_ORDER       = $(WORK_HOME)/pin_order.txt

MACRO_MASTERS                  = fakeram_256x128 fakeram7_64x256 fakeram_256x64 fakeram7_128x64
export ADDITIONAL_LEFS         = $(foreach macro,$(MACRO_MASTERS),$(PLATFORM_DIR)/lef/$(macro).lef)
export ADDITIONAL_LIBS         = $(foreach macro,$(MACRO_MASTERS),$(PLATFORM_DIR)/lib/NLDM/$(macro).lib)

# --------------------------------------------------------------------------
# Libraries and corners
# --------------------------------------------------------------------------

export ASAP7_USE_VT            = RVT LVT
export CORNER                  = WC
export CORNERS                 = slow fast
export SLOW_LIB_FILES          = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES          = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)

# The platform assigns DONT_USE_CELLS after this file is read, so the list
# is forced here. DFFHQx4 has no scan equivalent.
override export DONT_USE_CELLS = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7*

# --------------------------------------------------------------------------
# Synthesis
# --------------------------------------------------------------------------

export SYNTH_HDL_FRONTEND      = slang
export SYNTH_HIERARCHICAL      = 1
export SYNTH_MINIMUM_KEEP_SIZE = 0
export ADDER_MAP_FILE          =

# --------------------------------------------------------------------------
# Floorplan
# --------------------------------------------------------------------------

export PRE_FLOORPLAN_TCL       = $(FLOW_DIR)/floorplan.tcl
export GEODUCK_UTILIZATION     = 52
export GEODUCK_ASPECT          = 4
export GEODUCK_CORE_MARGIN     = 2.16
export POST_FLOORPLAN_TCL      = $(FLOW_DIR)/scan_swap.tcl
export IO_CONSTRAINTS          = $(FLOW_DIR)/pins.tcl
export MACRO_PLACEMENT_TCL     = $(FLOW_DIR)/macros.tcl
export MACRO_ROWS_HALO_X       = 2
export MACRO_ROWS_HALO_Y       = 2
export PDN_TCL                 = $(FLOW_DIR)/pdn.tcl

# --------------------------------------------------------------------------
# Placement
# --------------------------------------------------------------------------

export PLACE_DENSITY           = 0.60
export POST_RESIZE_TCL         = $(FLOW_DIR)/global_connect.tcl
export POST_DETAIL_PLACE_TCL   = $(FLOW_DIR)/global_connect.tcl

# --------------------------------------------------------------------------
# Clock tree and repair
# --------------------------------------------------------------------------

export HOLD_SLACK_MARGIN       = 10
export SETUP_SLACK_MARGIN      = 0

# --------------------------------------------------------------------------
# Routing
# --------------------------------------------------------------------------

export MIN_ROUTING_LAYER       = M2
export MAX_ROUTING_LAYER       = M7

# --------------------------------------------------------------------------
# Content stamps
# --------------------------------------------------------------------------

# make compares dates only, so each stage also depends on a digest of its
# scripts and constraints that is rewritten only when their content changes
STAGE_RESULTS                  = $(WORK_HOME)/results/$(PLATFORM)/$(DESIGN_NAME)/base
STAMPS                         = $(WORK_HOME)/stamps
STAMP_synth                    = $(VERILOG_FILES) $(SDC_FILE) $(FLOW_DIR)/config.mk
STAMP_floorplan                = $(FLOW_DIR)/floorplan.tcl $(FLOW_DIR)/scan_swap.tcl $(FLOW_DIR)/pins.tcl
STAMP_macros                   = $(FLOW_DIR)/macros.tcl
STAMP_pdn                      = $(FLOW_DIR)/pdn.tcl

ifneq ($(WORK_HOME),)
$(STAGE_RESULTS)/1_1_yosys_canonicalize.rtlil: $(STAMPS)/synth.md5
$(STAGE_RESULTS)/2_1_floorplan.odb: $(STAMPS)/floorplan.md5
$(STAGE_RESULTS)/2_2_floorplan_macro.odb: $(STAMPS)/macros.md5
$(STAGE_RESULTS)/2_4_floorplan_pdn.odb: $(STAMPS)/pdn.md5

$(STAMPS)/%.md5: stamp_force
	@mkdir -p $(STAMPS)
	@md5sum $(STAMP_$*) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

.PHONY: stamp_force
stamp_force:
endif
