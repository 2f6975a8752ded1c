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

# --------------------------------------------------------------------------
# Checks
# --------------------------------------------------------------------------

SIGNOFF_CONFIG := signoff/geoduck_res.toml
OPENROAD       := openroad -no_init -exit -threads $(NUM_CORES)

.PHONY: ci check-model check-xcheck check-function check-placed help

check-model:
	python3 model/test_model.py
	python3 model/make_cases.py
	git diff --exit-code --stat tests/cases

check-xcheck:
	bash tests/xcheck/run.sh

check-function:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench,coverage,mutants \
	    -j $(NUM_CORES) --out build/signoff/function

# Placement is judged on the detailed-placed database
check-placed: place
	signoff run $(SIGNOFF_CONFIG) --early $(BUILD)/placed.odb \
	    -j $(NUM_CORES) --out build/signoff/early
	CHECK_DB=$(BUILD)/placed.odb $(OPENROAD) scripts/check_placed.tcl
	CHECK_DB=$(BUILD)/placed.odb CHECK_STAGE=placed-unstitched \
	    $(OPENROAD) scripts/check_floorplan.tcl
	CHECK_INPUT=$(BUILD)/placed.odb $(OPENROAD) scripts/slvt_share.tcl

ci: check-model check-xcheck check-function check-placed

help:
	@echo "synth floorplan place cts route final   flow stages, a database each under build/"
	@echo "ci                                      the test command: every check below"
	@echo "check-model check-xcheck                 model self-test and case check, four-state check"
	@echo "check-function                           signoff on lock, design, bench, coverage, mutants"
	@echo "check-placed                             signoff --early and own checks on the placed database"
	@echo "clean                                    removes build/$(DESIGN)"
