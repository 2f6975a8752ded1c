# ==========================================================================
# revision.mk
# I/O revision of the routed base and its sign-off
# ==========================================================================

# Included by the Makefile after its own targets. The revision is the flow
# variant "revision" beside "base" in the same work area.

REVISION_RESULTS := $(BUILD)/results/asap7/$(DESIGN)/revision
REVISION_CONFIG  := signoff/geoduck_res_eco.toml

ORFS_REVISION = $(ORFS) FLOW_VARIANT=revision REVISION_BASE=$(RESULTS) \
                GEODUCK_SDC=$(CURDIR)/constraints/func_revision.sdc \
                GEODUCK_PIN_ORDER=$(BUILD)/pin_order_revision.txt

# The flow's run target does not time its session, so each is timed here
# to follow the router's peak memory
REVISION_TIME = /usr/bin/time -f "REVISION session $(1): %e s, peak %M KB"

.PHONY: revision-edit revision check-revision signoff-revision
.PHONY: check-revision-built signoff-revision-built release-revision handoff-built

# --------------------------------------------------------------------------
# Build
# --------------------------------------------------------------------------

# The revision's databases are files that make keeps while their inputs
# stand: the base's final database and the revision's scripts and SDC, by
# content as in the flow's own stages (flow/config.mk). The phony targets
# run the base's make first, which does nothing once the base is built, so
# a sign-off followed by check-revision builds the revision once.
REVISION_STAMP  := $(BUILD)/stamps/revision.md5
REVISION_INPUTS := eco/revision.tcl eco/revision_route.tcl eco/revision.mk constraints/func_revision.sdc \
                   flow/rc.tcl flow/route_pre.tcl flow/global_connect.tcl flow/config.mk

$(REVISION_STAMP): revision_stamp_force
	@mkdir -p $(dir $@)
	@{ md5sum $(REVISION_INPUTS); md5sum < $(RESULTS)/6_final.odb; } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

.PHONY: revision_stamp_force
revision_stamp_force:

# Pins, buffers, repair, legalization and global route on the final base
$(REVISION_RESULTS)/6_revision.odb: $(REVISION_STAMP)
	$(call REVISION_TIME,edit) $(ORFS_REVISION) run RUN_SCRIPT=$(CURDIR)/eco/revision.tcl RUN_LOG_NAME_STEM=6_revision

# Detailed route, then the flow's final report and GDS
$(REVISION_RESULTS)/6_final.odb: $(REVISION_RESULTS)/6_revision.odb
	$(call REVISION_TIME,route) $(ORFS_REVISION) run RUN_SCRIPT=$(CURDIR)/eco/revision_route.tcl RUN_LOG_NAME_STEM=6_revision_route
	$(ORFS_REVISION) do-6_report do-gds

revision-edit: final
	$(MAKE) --no-print-directory $(REVISION_RESULTS)/6_revision.odb
	ln -sf $(REVISION_RESULTS)/6_revision.odb $(BUILD)/revision_edited.odb

revision: final
	$(MAKE) --no-print-directory $(REVISION_RESULTS)/6_final.odb
	ln -sf $(REVISION_RESULTS)/6_revision.odb $(BUILD)/revision_edited.odb
	ln -sf $(REVISION_RESULTS)/6_final.odb $(BUILD)/revision.odb

# --------------------------------------------------------------------------
# Checks
# --------------------------------------------------------------------------

# Own scripts on the revision's final database, each run whatever the
# others give. The four-state check reads the RTL, which the revision
# leaves as it is, so check-routed covers it. The port budget check stands
# in for sign-off's, which does not apply the revision's 470 ps (run 19).
# The revision's sign-off takes the base's bump landings, so its own grid
# must give the same list.
check-revision: revision
	$(MAKE) --no-print-directory check-revision-built

check-revision-built:
	@status=0; \
	CHECK_DB=$(REVISION_RESULTS)/6_final.odb CHECK_STAGE=routed CHECK_REVISION=eco \
	    CHECK_BASE_DB=$(RESULTS)/6_final.odb $(OPENROAD) scripts/check_floorplan.tcl || status=1; \
	CHECK_DB=$(REVISION_RESULTS)/6_final.odb POWER_SOURCES_OUT=$(BUILD)/power_sources_revision.toml \
	    $(OPENROAD) scripts/power_sources.tcl && \
	    { $(call compare_power_sources,$(POWER_SOURCES),$(BUILD)/power_sources_revision.toml,$(REVISION_RESULTS)/6_final.odb); } || status=1; \
	CHECK_INPUT=$(REVISION_RESULTS)/6_final.odb $(OPENROAD) scripts/slvt_share.tcl || status=1; \
	CHECK_DB=$(REVISION_RESULTS)/6_final.odb CHECK_LIBS="$(SLOW_LIBS)" \
	    $(OPENROAD) eco/port_budget.tcl || status=1; \
	for corner in slow fast; do \
	    libs="$(SLOW_LIBS)"; [ $$corner = fast ] && libs="$(FAST_LIBS)"; \
	    CHECK_DB=$(REVISION_RESULTS)/6_final.odb CHECK_SPEF=$(REVISION_RESULTS)/6_final.spef \
	        CHECK_CORNER=$$corner CHECK_LIBS="$$libs" \
	        $(OPENROAD) scripts/port_spread.tcl || status=1; \
	done; \
	bash tests/scan/run.sh $(REVISION_RESULTS)/6_final.v || status=1; \
	exit $$status

# Whole sign-off of the revision and, beside it, its own scripts
signoff-revision: revision
	$(SIDE_BY_SIDE) signoff-revision-built check-revision-built SIGNOFF_JOBS_REVISION=12

signoff-revision-built:
	signoff run $(REVISION_CONFIG) -j $(or $(SIGNOFF_JOBS_REVISION),$(SIGNOFF_JOBS)) \
	    --out build/signoff/revision $(SIGNOFF_RECORD)

release-revision:
	signoff run $(REVISION_CONFIG) --release -j $(SIGNOFF_JOBS) --out build/signoff/release_revision

# --------------------------------------------------------------------------
# Hand-off views of both revisions
# --------------------------------------------------------------------------

.PHONY: handoff
handoff: revision
	$(MAKE) --no-print-directory handoff-built

handoff-built:
	$(MAKE) --no-print-directory views
	$(MAKE) --no-print-directory views VIEWS_RESULTS=$(REVISION_RESULTS) \
	    VIEWS_OUT=$(CURDIR)/build/views/revision VIEWS_PIN_ORDER=$(BUILD)/pin_order_revision.txt \
	    VIEWS_FUNC_SDC=constraints/func_revision.sdc VIEWS_COEFFICIENT_DELAY=470
