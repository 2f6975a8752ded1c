# ==========================================================================
# views.mk
# Hand-off views of a finished block, each read back
# ==========================================================================

# The Makefile includes this file after RESULTS and ORFS. A revision is
# given by its results folder:
#   make views VIEWS_RESULTS=<results folder> VIEWS_OUT=build/views/<name>
# with the revision's pin order, functional SDC and coefficient budget
# (target handoff in the Makefile builds both).

VIEWS_RESULTS   ?= $(RESULTS)
VIEWS_OUT       ?= $(CURDIR)/build/views/base
VIEWS_PIN_ORDER ?= $(abspath $(VIEWS_RESULTS)/../../../../pin_order.txt)
VIEWS_THREADS   ?= 2
VIEWS_FUNC_SDC  ?= constraints/func.sdc
VIEWS_COEFFICIENT_DELAY ?= 355

override VIEWS_RESULTS := $(abspath $(VIEWS_RESULTS))
override VIEWS_OUT     := $(abspath $(VIEWS_OUT))

VIEWS_LOGS      := $(VIEWS_OUT)/logs
VIEWS_SCRIPTS   := $(CURDIR)/scripts/views
VIEWS_OPENROAD  := openroad -no_init -exit -threads $(VIEWS_THREADS)
VIEWS_STA       := sta -no_init -exit -threads $(VIEWS_THREADS)
VIEWS_PYTHON    ?= $(or $(PYTHON_EXE),python3)
VIEWS_DB        := $(VIEWS_RESULTS)/6_final.odb

views_flow_variable = $(or $(shell $(ORFS) print-$(1) 2>/dev/null | sed -n 's/^$(1): //p'), \
                           $(error the flow gives no $(1)))
VIEWS_TECH_LEF   = $(call views_flow_variable,TECH_LEF)
VIEWS_RCX_RULES  = $(call views_flow_variable,RCX_RULES)
VIEWS_LIBS_slow  = $(call views_flow_variable,SLOW_LIB_FILES)
VIEWS_LIBS_fast  = $(call views_flow_variable,FAST_LIB_FILES)

VIEWS_CORNERS   := slow fast
VIEWS_MODES     := func shift
VIEWS_FILES     := geoduck_res.odb geoduck_res.gds geoduck_res.v geoduck_res.lef pin_order.txt \
                   $(foreach corner,$(VIEWS_CORNERS),geoduck_res_$(corner).lib geoduck_res_$(corner).spef) \
                   $(foreach mode,$(VIEWS_MODES),geoduck_res_$(mode).sdc)
VIEWS_CHECKS    := odb lef gds $(addprefix liberty_,$(VIEWS_CORNERS)) $(addprefix spef_,$(VIEWS_CORNERS)) \
                   $(addprefix sdc_,$(VIEWS_MODES))

.PHONY: views
views: $(VIEWS_OUT)/README.txt

# --------------------------------------------------------------------------
# Steps
# --------------------------------------------------------------------------

# A writer leaves its view only when it succeeds
define views_write
	@mkdir -p $(VIEWS_LOGS)
	@echo "views: writing $(notdir $@)"
	@$(1) > $(VIEWS_LOGS)/$(notdir $@).log 2>&1 || \
	    { grep -h 'VIEWS FAIL\|ERROR\|Error' $(VIEWS_LOGS)/$(notdir $@).log || tail -5 $(VIEWS_LOGS)/$(notdir $@).log; \
	      rm -f $@.new; exit 1; }
	@mv $@.new $@
endef

# A read-back leaves its stamp only when its tool prints a pass
define views_check
	@mkdir -p $(VIEWS_LOGS)
	@if $(1) > $(@:.pass=.log) 2>&1 && grep '^VIEWS PASS' $(@:.pass=.log) > $@.new; then \
	    mv $@.new $@; cat $@; \
	else \
	    rm -f $@ $@.new; \
	    grep -h 'VIEWS FAIL\|ERROR\|Error' $(@:.pass=.log) || tail -5 $(@:.pass=.log); \
	    echo "views: read-back $(notdir $(@:.pass=)) failed, log in $(@:.pass=.log)"; exit 1; \
	fi
endef

# --------------------------------------------------------------------------
# Database, layout, netlist and pin order
# --------------------------------------------------------------------------

$(VIEWS_OUT)/geoduck_res.odb: $(VIEWS_DB)
	@mkdir -p $(VIEWS_OUT)
	cp $< $@.new && mv $@.new $@

$(VIEWS_OUT)/geoduck_res.gds: $(VIEWS_RESULTS)/6_final.gds
	@mkdir -p $(VIEWS_OUT)
	cp $< $@.new && mv $@.new $@

$(VIEWS_OUT)/geoduck_res.v: $(VIEWS_RESULTS)/6_final.v
	@mkdir -p $(VIEWS_OUT)
	cp $< $@.new && mv $@.new $@

$(VIEWS_OUT)/pin_order.txt: $(VIEWS_PIN_ORDER)
	@mkdir -p $(VIEWS_OUT)
	cp $< $@.new && mv $@.new $@

# --------------------------------------------------------------------------
# Abstract, parasitics, timing models, constraints
# --------------------------------------------------------------------------

$(VIEWS_OUT)/geoduck_res.lef: $(VIEWS_DB) $(VIEWS_SCRIPTS)/abstract.tcl
	$(call views_write,VIEWS_DB=$< VIEWS_LEF=$@.new $(VIEWS_OPENROAD) $(VIEWS_SCRIPTS)/abstract.tcl)

# The platform's extraction rules hold one density model, so the slow and
# the fast corner share one extraction
$(VIEWS_OUT)/geoduck_res_slow.spef: $(VIEWS_DB) $(VIEWS_SCRIPTS)/parasitics.tcl
	$(call views_write,VIEWS_DB=$< VIEWS_SPEF=$@.new VIEWS_RCX_RULES=$(VIEWS_RCX_RULES) \
	    $(VIEWS_OPENROAD) $(VIEWS_SCRIPTS)/parasitics.tcl)

$(VIEWS_OUT)/geoduck_res_fast.spef: $(VIEWS_OUT)/geoduck_res_slow.spef
	cp $< $@.new && mv $@.new $@

# One corner a session, see timing_model.tcl
$(VIEWS_OUT)/geoduck_res_%.lib: $(VIEWS_DB) $(VIEWS_OUT)/geoduck_res_%.spef \
                                $(VIEWS_SCRIPTS)/timing_model.tcl $(VIEWS_FUNC_SDC)
	$(call views_write,VIEWS_CORNER=$* VIEWS_LIBS="$(VIEWS_LIBS_$*)" VIEWS_DB=$< VIEWS_FUNC_SDC=$(VIEWS_FUNC_SDC) \
	    VIEWS_SPEF=$(VIEWS_OUT)/geoduck_res_$*.spef VIEWS_LIBERTY=$@.new \
	    $(VIEWS_OPENROAD) $(VIEWS_SCRIPTS)/timing_model.tcl)

$(VIEWS_OUT)/geoduck_res_%.sdc: $(VIEWS_DB) $(foreach corner,$(VIEWS_CORNERS),$(VIEWS_OUT)/geoduck_res_$(corner).spef) \
                                $(VIEWS_SCRIPTS)/constraints.tcl constraints/%.sdc $(VIEWS_FUNC_SDC)
	$(call views_write,VIEWS_MODE=$* VIEWS_FUNC_SDC=$(VIEWS_FUNC_SDC) VIEWS_SLOW_LIBS="$(VIEWS_LIBS_slow)" VIEWS_FAST_LIBS="$(VIEWS_LIBS_fast)" \
	    VIEWS_DB=$< VIEWS_SLOW_SPEF=$(VIEWS_OUT)/geoduck_res_slow.spef \
	    VIEWS_FAST_SPEF=$(VIEWS_OUT)/geoduck_res_fast.spef VIEWS_SDC=$@.new \
	    $(VIEWS_OPENROAD) $(VIEWS_SCRIPTS)/constraints.tcl)

# --------------------------------------------------------------------------
# Read-back by each view's consumer
# --------------------------------------------------------------------------

$(VIEWS_LOGS)/odb.pass: $(VIEWS_OUT)/geoduck_res.odb $(VIEWS_SCRIPTS)/read_db.tcl
	$(call views_check,VIEWS_DB=$< $(VIEWS_OPENROAD) $(VIEWS_SCRIPTS)/read_db.tcl)

$(VIEWS_LOGS)/lef.pass: $(VIEWS_OUT)/geoduck_res.lef $(VIEWS_OUT)/pin_order.txt $(VIEWS_SCRIPTS)/read_lef.tcl
	$(call views_check,VIEWS_TECH_LEF=$(VIEWS_TECH_LEF) VIEWS_LEF=$< VIEWS_PIN_ORDER=$(VIEWS_OUT)/pin_order.txt \
	    $(VIEWS_OPENROAD) $(VIEWS_SCRIPTS)/read_lef.tcl)

$(VIEWS_LOGS)/gds.pass: $(VIEWS_OUT)/geoduck_res.gds $(VIEWS_OUT)/geoduck_res.lef $(VIEWS_SCRIPTS)/read_gds.py
	$(call views_check,$(VIEWS_PYTHON) $(VIEWS_SCRIPTS)/read_gds.py $< $(VIEWS_OUT)/geoduck_res.lef)

# The fast model is compared with the slow one, whose figures come first
$(VIEWS_LOGS)/liberty_slow.pass: $(VIEWS_OUT)/geoduck_res_slow.lib $(VIEWS_OUT)/pin_order.txt \
                                 $(VIEWS_SCRIPTS)/read_liberty.tcl
	$(call views_check,VIEWS_CORNER=slow VIEWS_LIBERTY=$< VIEWS_PIN_ORDER=$(VIEWS_OUT)/pin_order.txt \
	    VIEWS_FIGURES=$(VIEWS_LOGS)/liberty_slow.figures $(VIEWS_STA) $(VIEWS_SCRIPTS)/read_liberty.tcl)

$(VIEWS_LOGS)/liberty_fast.pass: $(VIEWS_OUT)/geoduck_res_fast.lib $(VIEWS_LOGS)/liberty_slow.pass
	$(call views_check,VIEWS_CORNER=fast VIEWS_LIBERTY=$< VIEWS_PIN_ORDER=$(VIEWS_OUT)/pin_order.txt \
	    VIEWS_FIGURES=$(VIEWS_LOGS)/liberty_fast.figures VIEWS_SLOWER=$(VIEWS_LOGS)/liberty_slow.figures \
	    $(VIEWS_STA) $(VIEWS_SCRIPTS)/read_liberty.tcl)

$(VIEWS_LOGS)/spef_%.pass: $(VIEWS_OUT)/geoduck_res_%.spef $(VIEWS_OUT)/geoduck_res.v \
                           $(VIEWS_OUT)/geoduck_res_func.sdc $(VIEWS_SCRIPTS)/read_parasitics.tcl
	$(call views_check,VIEWS_CORNER=$* VIEWS_LIBS="$(VIEWS_LIBS_$*)" VIEWS_NETLIST=$(VIEWS_OUT)/geoduck_res.v \
	    VIEWS_SDC=$(VIEWS_OUT)/geoduck_res_func.sdc VIEWS_SPEF=$< \
	    $(VIEWS_STA) $(VIEWS_SCRIPTS)/read_parasitics.tcl)

# Only the functional mode holds the coefficient outputs to their budget.
# A budget given on make's command line reaches every recipe's
# environment, so the other modes clear it.
$(VIEWS_LOGS)/sdc_%.pass: VIEWS_MODE_CHECK = VIEWS_COEFFICIENT_DELAY=
$(VIEWS_LOGS)/sdc_func.pass: VIEWS_MODE_CHECK = VIEWS_COEFFICIENT_DELAY=$(VIEWS_COEFFICIENT_DELAY)
$(VIEWS_LOGS)/sdc_%.pass: $(VIEWS_OUT)/geoduck_res_%.sdc $(VIEWS_OUT)/geoduck_res.v $(VIEWS_OUT)/pin_order.txt \
                          $(VIEWS_SCRIPTS)/read_constraints.tcl
	$(call views_check,VIEWS_MODE=$* $(VIEWS_MODE_CHECK) VIEWS_LIBS="$(VIEWS_LIBS_slow)" \
	    VIEWS_NETLIST=$(VIEWS_OUT)/geoduck_res.v VIEWS_SDC=$< VIEWS_PIN_ORDER=$(VIEWS_OUT)/pin_order.txt \
	    $(VIEWS_STA) $(VIEWS_SCRIPTS)/read_constraints.tcl)

# --------------------------------------------------------------------------
# Index of the views
# --------------------------------------------------------------------------

$(VIEWS_OUT)/README.txt: $(addprefix $(VIEWS_OUT)/,$(VIEWS_FILES)) $(foreach check,$(VIEWS_CHECKS),$(VIEWS_LOGS)/$(check).pass)
	@{ echo "Hand-off views of geoduck_res from $(VIEWS_RESULTS)"; \
	   echo; \
	   echo "The timing models are estimates, because the SRAM timing inside rests on"; \
	   echo "typical-only fakeram views, which sign-off derates by 10%. The models were"; \
	   echo "written in the func mode ($(VIEWS_FUNC_SDC)) without port drivers, one corner a session, and"; \
	   echo "carry no derate. One extraction serves both corners, since the platform's"; \
	   echo "rules hold one density model."; \
	   echo; \
	   cd $(VIEWS_OUT) && ls -l $(VIEWS_FILES) | awk '{printf "%-24s %12d bytes\n", $$NF, $$5}'; \
	   echo; \
	   cat $(foreach check,$(VIEWS_CHECKS),$(VIEWS_LOGS)/$(check).pass); } > $@.new
	@mv $@.new $@
	@cat $@
