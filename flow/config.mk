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

# The coefficient outputs are repaired against the 470 ps that a revision
# gives them, since its frozen tree leaves only resizing and buffering.
# Sign-off keeps the 355 ps of the SDC's default.
export COEFFICIENT_OUTPUT_DELAY = 470
export GEODUCK_PIN_ORDER       = $(WORK_HOME)/pin_order.txt

MACRO_MASTERS                  = fakeram_256x128 fakeram7_64x256 fakeram_256x64 fakeram7_128x64
export ADDITIONAL_LEFS         = $(foreach macro,$(MACRO_MASTERS),$(PLATFORM_DIR)/lef/$(macro).lef)
export ADDITIONAL_LIBS         = $(foreach macro,$(MACRO_MASTERS),$(PLATFORM_DIR)/lib/NLDM/$(macro).lib)

include $(FLOW_DIR)/synth.mk

# --------------------------------------------------------------------------
# Reports
# --------------------------------------------------------------------------

# Metrics at each stage cost minutes at this size; timing is reported by
# the project's own scripts and by sign-off
export SKIP_REPORT_METRICS     = 1

# --------------------------------------------------------------------------
# Floorplan
# --------------------------------------------------------------------------

export PRE_FLOORPLAN_TCL       = $(FLOW_DIR)/floorplan.tcl
export GEODUCK_UTILIZATION     = 52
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
export POST_GLOBAL_PLACE_TCL   = $(FLOW_DIR)/global_place_post.tcl
export POST_RESIZE_TCL         = $(FLOW_DIR)/global_connect.tcl
export PRE_DETAIL_PLACE_TCL    = $(FLOW_DIR)/place_repair.tcl
export POST_DETAIL_PLACE_TCL   = $(FLOW_DIR)/global_connect.tcl

# --------------------------------------------------------------------------
# Clock tree and repair
# --------------------------------------------------------------------------

# The tree is in LVT like the top part of clk (clock_top.tcl), so that tap
# pads and the trees scale alike between the corners
export CTS_BUF_LIST            = BUFx12_ASAP7_75t_L
export PRE_CTS_TCL             = $(FLOW_DIR)/cts_pre.tcl
export POST_CTS_TCL            = $(FLOW_DIR)/cts_post.tcl
export SKIP_CTS_REPAIR_TIMING  = 1
export HOLD_SLACK_MARGIN       = 10
export SETUP_MOVE_SEQUENCE     = unbuffer,vt_swap,sizeup,swap,buffer
# Run 11 missed setup at sign-off by 10 ps on paths that the flow had met
export SETUP_SLACK_MARGIN      = 15

# --------------------------------------------------------------------------
# Routing
# --------------------------------------------------------------------------

export PRE_GLOBAL_ROUTE_TCL    = $(FLOW_DIR)/global_route_pre.tcl
export PRE_FINAL_REPORT_TCL    = $(FLOW_DIR)/rc.tcl
# The ASAP7 technology LEF has no antenna rules, and the checks that the
# repair steps run took over 20 minutes at this size to find nothing
export SKIP_ANTENNA_REPAIR     = 1
export SKIP_ANTENNA_REPAIR_POST_DRT = 1
export MIN_ROUTING_LAYER       = M2
export MAX_ROUTING_LAYER       = M7

# --------------------------------------------------------------------------
# Timing ECO on the routed database
# --------------------------------------------------------------------------

# The timing ECO (eco_step.tcl) is the density fill step's POST hook: hold
# delays before the endpoints and port inputs under the margins on the
# extracted wires, slew repair with the scan enable's case lifted, and one
# plain detailed route over the routed wires. Its extraction read hold
# 0.3 ps below sign-off's at FF on run 21 (-0.8 against -0.5 ps).
export POST_DENSITY_FILL_TCL   = $(FLOW_DIR)/eco_step.tcl
export GEODUCK_ECO            ?= 1
export GEODUCK_ECO_ENDPOINT_HOLD_MARGIN = 5
export GEODUCK_ECO_SLEW_MARGIN = 5

# Margins of the I/O revision's repairs (eco/revision.tcl)
export GEODUCK_ECO_HOLD_MARGIN = 3
export GEODUCK_ECO_SETUP_MARGIN = 5
export GEODUCK_ECO_SETUP_SEQUENCE = unbuffer,vt_swap,sizeup,swap,buffer

# The ECO's router reads about 41 GB over the whole block, as the flow's
# own detailed route does on twelve threads (run 24). It runs on a count
# of its own, so that its routing repeats whatever NUM_CORES the flow runs
# with.
export GEODUCK_ECO_THREADS     = 12

# The density fill step erases FILL_CELLS, a routing variable, before its
# hook runs, so the ECO's routing session reads its own copy
export GEODUCK_ECO_FILL_CELLS  = $(FILL_CELLS)

# The revision's detailed route (eco/revision_route.tcl) runs over the whole
# block like the base's, alone after the base's sign-off, on a count of its
# own as well. Its first pass took 25 minutes on eight threads (run 21's
# revision).
export GEODUCK_REVISION_THREADS = 12


# --------------------------------------------------------------------------
# Content stamps
# --------------------------------------------------------------------------

# make compares dates only, so each stage also depends on a digest of its
# scripts and constraints that is rewritten only when their content changes
STAGE_RESULTS                  = $(WORK_HOME)/results/$(PLATFORM)/$(DESIGN_NAME)/base
STAMPS                         = $(WORK_HOME)/stamps
STAMP_synth                    = $(VERILOG_FILES) $(SDC_FILE) $(FLOW_DIR)/synth.mk $(FLOW_DIR)/synth_canonicalize.tcl
STAMP_floorplan                = $(FLOW_DIR)/floorplan.tcl $(FLOW_DIR)/scan_swap.tcl $(FLOW_DIR)/pins.tcl
STAMP_macros                   = $(FLOW_DIR)/macros.tcl
STAMP_pdn                      = $(FLOW_DIR)/pdn.tcl
STAMP_place                    = $(FLOW_DIR)/global_place_post.tcl $(FLOW_DIR)/landing.tcl $(FLOW_DIR)/scan_stitch.tcl \
                                 $(FLOW_DIR)/place_repair.tcl
STAMP_cts                      = $(FLOW_DIR)/cts_pre.tcl $(FLOW_DIR)/cts_post.tcl $(FLOW_DIR)/rc.tcl \
                                 $(FLOW_DIR)/clock_top.tcl $(FLOW_DIR)/clock_balance.tcl \
                                 $(FLOW_DIR)/clock_gates.tcl $(FLOW_DIR)/clock_procs.tcl \
                                 $(FLOW_DIR)/scan_enable_tree.tcl
STAMP_route                    = $(FLOW_DIR)/global_route_pre.tcl $(FLOW_DIR)/route_pre.tcl $(FLOW_DIR)/port_hold.tcl
STAMP_eco                      = $(FLOW_DIR)/eco_step.tcl $(FLOW_DIR)/eco.tcl $(FLOW_DIR)/port_hold.tcl $(FLOW_DIR)/endpoint_hold.tcl $(FLOW_DIR)/eco_route.tcl \
                                 $(FLOW_DIR)/eco_extract.tcl $(FLOW_DIR)/eco_after.tcl $(FLOW_DIR)/route_pre.tcl \
                                 $(FLOW_DIR)/eco_timing.tcl $(FLOW_DIR)/global_connect.tcl $(FLOW_DIR)/clock_procs.tcl

ifneq ($(WORK_HOME),)
$(STAGE_RESULTS)/1_1_yosys_canonicalize.rtlil: $(STAMPS)/synth.md5
$(STAGE_RESULTS)/2_1_floorplan.odb: $(STAMPS)/floorplan.md5
$(STAGE_RESULTS)/2_2_floorplan_macro.odb: $(STAMPS)/macros.md5
$(STAGE_RESULTS)/2_4_floorplan_pdn.odb: $(STAMPS)/pdn.md5
$(STAGE_RESULTS)/3_3_place_gp.odb: $(STAMPS)/place.md5
$(STAGE_RESULTS)/4_1_cts.odb: $(STAMPS)/cts.md5
$(STAGE_RESULTS)/5_1_grt.odb: $(STAMPS)/route.md5
$(STAGE_RESULTS)/6_1_fill.odb: $(STAMPS)/eco.md5

$(STAMPS)/%.md5: stamp_force
	@mkdir -p $(STAMPS)
	@md5sum $(STAMP_$*) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

.PHONY: stamp_force
stamp_force:
endif
