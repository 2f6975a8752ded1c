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

# --------------------------------------------------------------------------
# Build
# --------------------------------------------------------------------------

# Pins, buffers, repair, legalization and global route on the final base
revision-edit: final
	$(call REVISION_TIME,edit) $(ORFS_REVISION) run RUN_SCRIPT=$(CURDIR)/eco/revision.tcl RUN_LOG_NAME_STEM=6_revision
	ln -sf $(REVISION_RESULTS)/6_revision.odb $(BUILD)/revision_edited.odb

# Detailed route of the touched nets, then the flow's final report and GDS
revision: revision-edit
	$(call REVISION_TIME,route) $(ORFS_REVISION) run RUN_SCRIPT=$(CURDIR)/eco/revision_route.tcl RUN_LOG_NAME_STEM=6_revision_route
	$(ORFS_REVISION) do-6_report do-gds
	ln -sf $(REVISION_RESULTS)/6_final.odb $(BUILD)/revision.odb

# --------------------------------------------------------------------------
# Checks
# --------------------------------------------------------------------------

# Own scripts on the revision's final database, each run whatever the
# others give. The four-state check reads the RTL, which the revision
# leaves as it is, so check-routed covers it. The port budget check stands
# in for sign-off's, which does not apply the revision's 470 ps (run 19).
check-revision: revision
	@status=0; \
	CHECK_DB=$(REVISION_RESULTS)/6_final.odb CHECK_STAGE=routed CHECK_REVISION=eco \
	    CHECK_BASE_DB=$(RESULTS)/6_final.odb $(OPENROAD) scripts/check_floorplan.tcl || status=1; \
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

# Whole sign-off of the revision and its own scripts
signoff-revision: revision
	@status=0; \
	signoff run $(REVISION_CONFIG) -j $(NUM_CORES) --out build/signoff/revision --record || status=1; \
	$(MAKE) --no-print-directory check-revision || status=1; \
	exit $$status
