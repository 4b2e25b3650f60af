# =============================================================================
# views.mk : DIVOT-CXS hand-off views and their check
# =============================================================================

.PHONY: views views-cases

VIEWS_DIR     := $(BUILD)/final/views
VIEWS_WORK    := $(BUILD)/final/views_work
VIEWS_DB      := $(BUILD)/final/$(DESIGN_TOP).odb
VIEWS_GDS     := $(BUILD)/final/$(DESIGN_TOP).gds
VIEWS_CORNERS := ss ff tt
VIEWS_CHECKED := ss ff

VIEWS_LIBS_ss := $(CELL_LIBS)
VIEWS_LIBS_ff := $(FAST_CELL_LIBS)
VIEWS_LIBS_tt := $(call cell_libs,LVT,TT) $(call cell_libs,SLVT,TT)

VIEWS_FILES := $(addprefix $(VIEWS_DIR)/$(DESIGN_TOP),.gds .lef .v _func.sdc _shift.sdc) \
               $(foreach corner,$(VIEWS_CORNERS),$(VIEWS_DIR)/$(DESIGN_TOP)_$(corner).lib $(VIEWS_DIR)/$(DESIGN_TOP)_$(corner).spef) \
               $(VIEWS_CORNERS:%=$(VIEWS_DIR)/reports/ports_%.rpt)

views: $(VIEWS_FILES) $(VIEWS_CHECKED:%=$(VIEWS_WORK)/check_%.pass)

# ---------------------------------------------------------------- signed database
# The views come from the database that sign-off judges, which the final
# stage writes beside its DEF
$(VIEWS_DB): $(BUILD)/final/$(DESIGN_TOP).def
	@test -s $@ || { echo "views: $@ is missing"; exit 1; }

$(VIEWS_DIR)/$(DESIGN_TOP).gds: $(VIEWS_GDS)
	@mkdir -p $(@D)
	ln -sfn ../$(DESIGN_TOP).gds $@

# ---------------------------------------------------------------- abstract, netlist and constraints
$(VIEWS_DIR)/$(DESIGN_TOP).lef $(VIEWS_DIR)/$(DESIGN_TOP).v $(VIEWS_DIR)/$(DESIGN_TOP)_func.sdc $(VIEWS_DIR)/$(DESIGN_TOP)_shift.sdc &: \
        $(VIEWS_DB) $(VIEWS_DIR)/$(DESIGN_TOP)_ss.spef flow/views.tcl $(FLOW_COMMON)
	@mkdir -p $(VIEWS_WORK)
	VIEWS_DIR=$(VIEWS_DIR) VIEWS_DB=$(VIEWS_DB) VIEWS_SPEF=$(VIEWS_DIR)/$(DESIGN_TOP)_ss.spef SDC=$(SDC) \
	    $(call run_pnr,flow/views.tcl,$(VIEWS_WORK)/views.log)
	grep '^views:' $(VIEWS_WORK)/views.log

# ---------------------------------------------------------------- timing models and parasitics
# One session a corner
$(VIEWS_DIR)/$(DESIGN_TOP)_%.lib $(VIEWS_DIR)/$(DESIGN_TOP)_%.spef $(VIEWS_DIR)/reports/ports_%.rpt: \
        $(VIEWS_DB) flow/views_corner.tcl constraints/views.sdc $(FLOW_COMMON)
	@mkdir -p $(VIEWS_WORK)
	VIEWS_CORNER=$* VIEWS_DIR=$(VIEWS_DIR) VIEWS_DB=$(VIEWS_DB) SDC=constraints/views.sdc VIEWS_FUNC_SDC=$(SDC) CELL_LIBS='$(VIEWS_LIBS_$*)' \
	    $(call run_pnr,flow/views_corner.tcl,$(VIEWS_WORK)/corner_$*.log)
	grep '^views:' $(VIEWS_WORK)/corner_$*.log

# ---------------------------------------------------------------- check
# The LEF and the Liberty are read back, the block is placed alone in a die
# and its ports are timed against their budgets and the block's own slacks
$(VIEWS_WORK)/check_%.pass: $(VIEWS_DIR)/$(DESIGN_TOP).lef $(VIEWS_DIR)/$(DESIGN_TOP)_%.lib $(VIEWS_DIR)/reports/ports_%.rpt \
        scripts/check_views.tcl flow/settings.tcl
	rm -f $@
	VIEWS_CORNER=$* VIEWS_DIR=$(VIEWS_DIR) VIEWS_CHECK_DIR=$(VIEWS_WORK) VIEWS_CLK_PERIOD=$(CLK_PERIOD) VIEWS_CORE_BOUND=$(CORE_BOUND) CELL_LIBS='$(VIEWS_LIBS_$*)' \
	    $(call run_pnr,scripts/check_views.tcl,$(VIEWS_WORK)/check_$*.log)
	sed -n '/^Corner/,$$p' $(VIEWS_WORK)/check_$*.log
	grep -q '^views: every check passes' $(VIEWS_WORK)/check_$*.log
	touch $@

# Each case spoils a copy of one view, and the check must fail on it with
# the named message
define views_case
	@if VIEWS_CASE=tests/cases/views_$(1).tcl VIEWS_CORNER=ss VIEWS_DIR=$(VIEWS_DIR) VIEWS_CHECK_DIR=$(VIEWS_WORK)/$(1) \
	    CELL_LIBS='$(VIEWS_LIBS_ss)' $(PNR_RUN) scripts/check_views.tcl > $(VIEWS_WORK)/case_$(1).log 2>&1; then \
	    echo "views_$(1): the check passed a bad view"; exit 1; \
	fi
	@grep -m1 -E '$(2)' $(VIEWS_WORK)/case_$(1).log || { echo "views_$(1): stopped for another reason"; tail -5 $(VIEWS_WORK)/case_$(1).log; exit 1; }
endef

views-cases: $(VIEWS_DIR)/$(DESIGN_TOP).lef $(VIEWS_DIR)/$(DESIGN_TOP)_ss.lib $(VIEWS_DIR)/reports/ports_ss.rpt
	@mkdir -p $(VIEWS_WORK)
	$(call views_case,removed_arc,^views: arcs FAIL .*s_desc_tvalid has no setup arc)
	$(call views_case,moved_pin,^views: pins FAIL .*comp0_valid at)
