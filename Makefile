# ==========================================================================
# Makefile
# Implementation flow of the residual engine block
# ==========================================================================

# Runs repeat exactly only at one thread count: release builds use twelve,
# and their detailed route peaks at about 42 GB
NUM_CORES ?= 12
FLOW_HOME ?= /opt/orfs/flow

DESIGN    := geoduck_res
BUILD     := $(CURDIR)/build/$(DESIGN)
RESULTS   := $(BUILD)/results/asap7/$(DESIGN)/base

ORFS = $(MAKE) -j 1 --no-print-directory --file=$(FLOW_HOME)/Makefile \
       FLOW_HOME=$(FLOW_HOME) DESIGN_CONFIG=$(CURDIR)/flow/config.mk \
       WORK_HOME=$(BUILD) NUM_CORES=$(NUM_CORES)

.PHONY: synth floorplan global_place place cts route final clean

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
	$(MAKE) --no-print-directory check-power-sources

global_place: floorplan
	$(ORFS) 3_3_place_gp
	ln -sf $(RESULTS)/3_3_place_gp.odb $(BUILD)/global_place.odb

place: global_place
	$(ORFS) place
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

.PHONY: ci check-model check-xcheck check-function check-global check-scan check-placed check-routed
.PHONY: signoff check-route picture help

check-model:
	python3 model/test_model.py
	python3 model/make_cases.py
	git diff --exit-code --stat tests/cases

check-xcheck:
	bash tests/xcheck/run.sh

# The proofs of the surviving mutants run whatever sign-off gives, and each
# harness is also seen to refute a fault that changes an output
check-function:
	@status=0; \
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench,coverage,mutants \
	    -j $(NUM_CORES) --out build/signoff/function || status=1; \
	sh tests/formal/run.sh || status=1; \
	sh tests/formal/run.sh --expect-fail || status=1; \
	exit $$status

# The chains are stitched in the global placement hook, so the constraints
# and the scan targets are judged from that database on
check-global: global_place
	signoff run $(SIGNOFF_CONFIG) --early $(BUILD)/global_place.odb \
	    -j $(NUM_CORES) --out build/signoff/early_global
	CHECK_DB=$(BUILD)/global_place.odb CHECK_STAGE=global-placed \
	    $(OPENROAD) scripts/check_floorplan.tcl

# Scan shift through every chain of the globally placed netlist
check-scan: global_place
	CHECK_DB=$(BUILD)/global_place.odb CHECK_NETLIST=$(BUILD)/global_place.v \
	    $(OPENROAD) scripts/write_netlist.tcl
	bash tests/scan/run.sh $(BUILD)/global_place.v

# Legal placement is judged on the detailed-placed database
check-placed: place
	$(MAKE) --no-print-directory check-placed-built

check-placed-built:
	signoff run $(SIGNOFF_CONFIG) --early $(BUILD)/placed.odb \
	    -j $(SIGNOFF_JOBS) --out build/signoff/early
	CHECK_DB=$(BUILD)/placed.odb $(OPENROAD) scripts/check_placed.tcl
	CHECK_DB=$(BUILD)/placed.odb CHECK_STAGE=placed \
	    $(OPENROAD) scripts/check_floorplan.tcl
	CHECK_INPUT=$(BUILD)/placed.odb $(OPENROAD) scripts/slvt_share.tcl

# The model writes the cases that the bench reads, so it runs first. The
# function checks then run beside the flow, whose own make takes one job.
ci: check-model check-xcheck
	$(MAKE) --no-print-directory -j 2 --output-sync=target NUM_CORES=7 \
	    check-function check-global check-scan

# Own scripts on the final database, each run whatever the others give
FINAL_NETLIST := $(RESULTS)/6_final.v
SLOW_LIBS      = $(shell $(ORFS) print-SLOW_LIB_FILES | sed -n 's/^SLOW_LIB_FILES: //p')
FAST_LIBS      = $(shell $(ORFS) print-FAST_LIB_FILES | sed -n 's/^FAST_LIB_FILES: //p')

check-routed: final
	$(MAKE) --no-print-directory check-routed-built

check-routed-built:
	@status=0; \
	CHECK_DB=$(BUILD)/final.odb CHECK_STAGE=routed $(OPENROAD) scripts/check_floorplan.tcl || status=1; \
	CHECK_INPUT=$(BUILD)/final.odb $(OPENROAD) scripts/slvt_share.tcl || status=1; \
	for corner in slow fast; do \
	    libs="$(SLOW_LIBS)"; [ $$corner = fast ] && libs="$(FAST_LIBS)"; \
	    CHECK_DB=$(BUILD)/final.odb CHECK_SPEF=$(RESULTS)/6_final.spef \
	        CHECK_CORNER=$$corner CHECK_LIBS="$$libs" \
	        $(OPENROAD) scripts/port_spread.tcl || status=1; \
	done; \
	bash tests/scan/run.sh $(FINAL_NETLIST) || status=1; \
	bash tests/xcheck/run.sh || status=1; \
	exit $$status

# The routed database before the timing ECO, streamed on its own, must
# pass the routing and drc items as it stands. Its DEF stands beside the
# base's results, since the KLayout technology file gives LEF paths from
# the DEF's folder.
PRE_ECO := $(BUILD)/results/asap7/$(DESIGN)/pre_eco

check-route: final
	$(MAKE) --no-print-directory check-route-built

check-route-built:
	@mkdir -p $(PRE_ECO)
	CHECK_DB=$(RESULTS)/5_route.odb CHECK_DEF=$(PRE_ECO)/6_final.def \
	    $(OPENROAD) scripts/write_def.tcl
	$(ORFS) RESULTS_DIR=$(PRE_ECO) LOG_DIR=$(PRE_ECO) \
	    GDS_MERGED_FILE=$(PRE_ECO)/5_route.gds do-gds-merged
	signoff run $(SIGNOFF_CONFIG) -D odb=$(RESULTS)/5_route.odb -D gds=$(PRE_ECO)/5_route.gds \
	    --only routing,drc -j $(SIGNOFF_JOBS) --out build/signoff/pre_eco

# Whole sign-off from a clean checkout, hours long, outside CI. Once the
# flow is done, the checks of the built base run side by side, which the
# *-built targets allow, since they do not call the flow: sign-off on
# eight threads, the routing and drc items of the database before the ECO
# on four, and the own scripts on three (each judges files that the flow
# wrote, and none writes into another's folder). The revision is built on
# the base's final database after that, so that a failure of the revision
# leaves the base judged.
SIGNOFF_JOBS   ?= $(NUM_CORES)
SIGNOFF_RECORD ?= --record

.PHONY: signoff-built check-route-built check-placed-built check-routed-built check-base-scripts

signoff-built:
	signoff run $(SIGNOFF_CONFIG) -j $(SIGNOFF_JOBS) --out build/signoff/full $(SIGNOFF_RECORD)

check-base-scripts:
	@status=0; \
	$(MAKE) --no-print-directory check-placed-built SIGNOFF_JOBS=$(SIGNOFF_JOBS) || status=1; \
	$(MAKE) --no-print-directory check-routed-built SIGNOFF_JOBS=$(SIGNOFF_JOBS) || status=1; \
	exit $$status

SIDE_BY_SIDE = $(MAKE) --no-print-directory -k -j 3 --output-sync=target

signoff: final
	@status=0; \
	$(SIDE_BY_SIDE) signoff-built check-route-built check-base-scripts \
	    SIGNOFF_JOBS_FULL=8 SIGNOFF_JOBS_ROUTE=4 SIGNOFF_JOBS_SCRIPTS=3 || status=1; \
	$(MAKE) --no-print-directory signoff-revision || status=1; \
	exit $$status

signoff-built: SIGNOFF_JOBS = $(or $(SIGNOFF_JOBS_FULL),$(NUM_CORES))
check-route-built: SIGNOFF_JOBS = $(or $(SIGNOFF_JOBS_ROUTE),$(NUM_CORES))
check-base-scripts: SIGNOFF_JOBS = $(or $(SIGNOFF_JOBS_SCRIPTS),$(NUM_CORES))

# Release: the whole sign-off above, then the release runs of both
# revisions, which compare their figures with the record that it wrote,
# and the hand-off views, read back. The base's release run and the views
# run side by side.
.PHONY: release release-base release-revision

release-base:
	signoff run $(SIGNOFF_CONFIG) --release -j $(SIGNOFF_JOBS) --out build/signoff/release

release: signoff
	@status=0; \
	$(SIDE_BY_SIDE) release-base handoff-built SIGNOFF_JOBS=10 || status=1; \
	$(MAKE) --no-print-directory release-revision || status=1; \
	exit $$status

# --------------------------------------------------------------------------
# Bump landings
# --------------------------------------------------------------------------

# Both sign-off configurations include the committed landings. The floorplan
# stage generates them again from its database and fails while the two
# differ, so that a change of the grid or outline cannot leave sign-off
# feeding the rails at points drawn for another floorplan.
POWER_SOURCES       := signoff/power_sources.toml
POWER_SOURCES_BUILT := $(BUILD)/power_sources.toml
POWER_SOURCES_STALE := tests/cases/power_sources/stale_revision.toml

.PHONY: check-power-sources check-power-sources-stale power-sources-update

$(POWER_SOURCES_BUILT): $(RESULTS)/2_floorplan.odb scripts/power_sources.tcl
	CHECK_DB=$< POWER_SOURCES_OUT=$@ $(OPENROAD) scripts/power_sources.tcl

# Committed list $(1) against list $(2), generated from database $(3)
compare_power_sources = \
	diff -u $(1) $(2); landing_status=$$?; \
	if [ $$landing_status -eq 0 ]; then \
	    echo "POWER SOURCES PASS $(1) equals the landings of $(3)"; \
	elif [ $$landing_status -eq 1 ]; then \
	    echo "POWER SOURCES FAIL $(1) differs from the landings of $(3)"; \
	else \
	    echo "POWER SOURCES FAIL $(1) and $(2) cannot be compared"; \
	fi; \
	[ $$landing_status -eq 0 ]

check-power-sources: $(POWER_SOURCES_BUILT)
	@$(call compare_power_sources,$(POWER_SOURCES),$<,$(RESULTS)/2_floorplan.odb) || \
	    { echo "make power-sources-update writes the floorplan's landings to $(POWER_SOURCES)"; exit 1; }

power-sources-update: $(POWER_SOURCES_BUILT)
	cp $< $(POWER_SOURCES)

# The revision's landings of release 1.0, drawn for another outline, put
# under the committed header must fail the floorplan stage's comparison
check-power-sources-stale: $(POWER_SOURCES_BUILT) $(POWER_SOURCES_STALE)
	@{ sed '/^\[power\]$$/q' $(POWER_SOURCES); sed '1,/^\[power\]$$/d' $(POWER_SOURCES_STALE); } \
	    > $(BUILD)/power_sources_stale.toml
	@$(MAKE) --no-print-directory check-power-sources POWER_SOURCES=$(BUILD)/power_sources_stale.toml \
	    > $(BUILD)/power_sources_stale.log 2>&1; \
	stale_status=$$?; cat $(BUILD)/power_sources_stale.log; \
	if [ $$stale_status -ne 0 ] && grep -q '^POWER SOURCES FAIL .* differs' $(BUILD)/power_sources_stale.log; then \
	    echo "POWER SOURCES STALE PASS the floorplan stage's comparison rejects $(POWER_SOURCES_STALE)"; \
	else \
	    echo "POWER SOURCES STALE FAIL the floorplan stage's comparison does not reject $(POWER_SOURCES_STALE)"; \
	    exit 1; \
	fi

# --------------------------------------------------------------------------
# Picture
# --------------------------------------------------------------------------

# Draws the database given, the final one by default, and builds nothing
PICTURE_DB    ?= $(BUILD)/final.odb
PICTURE_TITLE ?=

picture:
	PICTURE_DB=$(PICTURE_DB) PICTURE_DATA=$(BUILD)/layout.json \
	    openroad -python -no_init -no_splash -exit flow/layout_picture_data.py
	klayout -zz -r flow/layout_picture.py -rd data=$(BUILD)/layout.json \
	    -rd png_file=$(BUILD)/layout.png -rd title="$(PICTURE_TITLE)"

help:
	@echo "synth floorplan global_place place cts route final   flow stages, a database each under build/"
	@echo "ci                                                   the test command: model, xcheck, function, global placement and scan checks"
	@echo "check-model check-xcheck                             model self-test and case check, four-state check"
	@echo "check-function                                       signoff on lock, design, bench, coverage, mutants, and the mutant proofs"
	@echo "check-global                                         signoff --early and the floorplan and scan targets on the globally placed database"
	@echo "check-scan                                           scan shift simulation of the globally placed netlist"
	@echo "check-placed                                         signoff --early and own checks on the detailed-placed database"
	@echo "check-routed                                         own scripts on the final database"
	@echo "check-route                                          signoff routing and drc on the routed database before the timing ECO"
	@echo "check-power-sources                                  committed bump landings against the floorplan's, run by the floorplan stage"
	@echo "check-power-sources-stale                            the same comparison must reject the old revision's landings"
	@echo "power-sources-update                                 writes the floorplan's bump landings to signoff/power_sources.toml"
	@echo "signoff                                              whole sign-off and own scripts, rebuilds to GDS"
	@echo "release                                              signoff, then the release runs of both revisions and the hand-off views"
	@echo "revision signoff-revision check-revision             I/O revision on the final base, its sign-off and own scripts"
	@echo "views                                                hand-off views of one revision (VIEWS_* variables), each read back"
	@echo "handoff                                              hand-off views of the base and the revision under build/views/"
	@echo "picture                                              build/$(DESIGN)/layout.png of PICTURE_DB, the final database by default"
	@echo "clean                                                removes build/$(DESIGN)"

# --------------------------------------------------------------------------
# Hand-off views
# --------------------------------------------------------------------------

include flow/views.mk

# --------------------------------------------------------------------------
# I/O revision
# --------------------------------------------------------------------------

include eco/revision.mk
