# ==========================================================================
# Makefile
# Implementation flow of the residual engine block
# ==========================================================================

NUM_CORES ?= 8
FLOW_HOME ?= /opt/orfs/flow

DESIGN    := geoduck_res
BUILD     := $(CURDIR)/build/$(DESIGN)
RESULTS   := $(BUILD)/results/asap7/$(DESIGN)/base

ORFS = $(MAKE) --no-print-directory --file=$(FLOW_HOME)/Makefile \
       FLOW_HOME=$(FLOW_HOME) DESIGN_CONFIG=$(CURDIR)/flow/config.mk \
       WORK_HOME=$(BUILD) NUM_CORES=$(NUM_CORES)

.PHONY: synth floorplan place cts route final clean

# --------------------------------------------------------------------------
# Stages
# --------------------------------------------------------------------------

synth:
	@mkdir -p $(BUILD)
	$(ORFS) synth
	ln -sf $(RESULTS)/1_2_yosys.v $(BUILD)/synth.v
	ln -sf $(RESULTS)/1_synth.odb $(BUILD)/synth.odb

floorplan: synth
	$(ORFS) floorplan
	ln -sf $(RESULTS)/2_floorplan.odb $(BUILD)/floorplan.odb

place: floorplan
	$(ORFS) place
	ln -sf $(RESULTS)/3_3_place_gp.odb $(BUILD)/global_place.odb
	ln -sf $(RESULTS)/3_5_place_dp.odb $(BUILD)/placed.odb

cts: place
	$(ORFS) cts
	ln -sf $(RESULTS)/4_cts.odb $(BUILD)/cts.odb

route: cts
	$(ORFS) route
	ln -sf $(RESULTS)/5_route.odb $(BUILD)/routed.odb

final: route
	$(ORFS) finish
	ln -sf $(RESULTS)/6_final.odb $(BUILD)/final.odb

clean:
	rm -rf $(BUILD)
