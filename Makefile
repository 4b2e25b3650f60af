# =============================================================================
# Makefile : DIVOT-CXS synthesis and layout to GDS
# =============================================================================

SHELL       := /bin/bash
THREADS     ?= 8

# ---------------------------------------------------------------- design
# The released block builds in build/. A derivative, named by DERIVATIVE,
# takes its design description from designs/, its grade, layout settings and
# sign-off configuration from flow/DERIVATIVE.mk, and builds in build/DERIVATIVE.
DERIVATIVE  ?=
ifeq ($(DERIVATIVE),)
DESIGN_JSON := design.json
BUILD       := build
else
DESIGN_JSON := designs/$(DERIVATIVE).json
BUILD       := build/$(DERIVATIVE)
include flow/$(DERIVATIVE).mk
endif
design_key   = $(shell python3 -c 'import json,sys; d = json.load(open(sys.argv[1])); print($(1))' $(DESIGN_JSON))
DESIGN_TOP     := $(call design_key,d["top"])
RTL_FILES      := $(call design_key," ".join(d["files"]))
DESIGN_DEFINES := $(call design_key," ".join(k + "=" + str(d["defines"][k]) for k in (d.get("defines") or {})))
FLOW_BUILD     := $(BUILD)
LIMITS         ?= signoff/$(DESIGN_TOP).limits.toml

# ---------------------------------------------------------------- platform
FLOW_HOME    ?= /opt/orfs/flow
PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7
SIGNOFF_DIR  ?= /opt/signoff
PYTHON_EXE   ?= python3
LIB_DIR      := $(PLATFORM_DIR)/lib/NLDM
LEF_DIR      := $(PLATFORM_DIR)/lef
MACROS       := fakeram_256x128 fakeram7_256x32 fakeregfile_128x64

# LVT first, so that it gives the units and the flops, then SLVT for the
# paths that need it. The memories' typical views come last.
cell_libs     = $(LIB_DIR)/asap7sc7p5t_AO_$(1)_$(2)_nldm_211120.lib.gz \
                $(LIB_DIR)/asap7sc7p5t_INVBUF_$(1)_$(2)_nldm_220122.lib.gz \
                $(LIB_DIR)/asap7sc7p5t_OA_$(1)_$(2)_nldm_211120.lib.gz \
                $(LIB_DIR)/asap7sc7p5t_SIMPLE_$(1)_$(2)_nldm_211120.lib.gz \
                $(LIB_DIR)/asap7sc7p5t_SEQ_$(1)_$(2)_nldm_220123.lib
CELL_LIBS      := $(call cell_libs,LVT,SS) $(call cell_libs,SLVT,SS)
FAST_CELL_LIBS := $(call cell_libs,LVT,FF) $(call cell_libs,SLVT,FF)
MACRO_LIBS   := $(MACROS:%=$(LIB_DIR)/%.lib)
TECH_LEF     := $(LEF_DIR)/asap7_tech_1x_201209.lef
CELL_LEFS    := $(LEF_DIR)/asap7sc7p5t_28_L_1x_220121a.lef $(LEF_DIR)/asap7sc7p5t_28_SL_1x_220121a.lef
MACRO_LEFS   := $(MACROS:%=$(LEF_DIR)/%.lef)
SET_RC       := $(PLATFORM_DIR)/setRC.tcl

# The layout is closed at the 1.0 GHz grade's period, which the 0.9 GHz
# grade's constraints then also meet on the same database
SDC          ?= constraints/func_1ghz.sdc
SHIFT_SDC    ?= constraints/shift_1ghz.sdc
# The views' check times the ports at the layout grade's period and bound,
# read from its constraints so that they are written in one place only
sdc_value     = $(shell sed -n 's/^set $(1) *\([0-9][0-9]*\) *$$/\1/p' $(SDC))
CLK_PERIOD   := $(call sdc_value,clk_period)
CORE_BOUND   := $(call sdc_value,core_bound)
ifeq ($(and $(CLK_PERIOD),$(CORE_BOUND)),)
$(error $(SDC) sets no clk_period or core_bound in ps)
endif
SDC_FILES    := constraints/func.sdc constraints/func_1ghz.sdc constraints/func_body.sdc \
                constraints/shift.sdc constraints/shift_1ghz.sdc constraints/shift_body.sdc constraints/environment.sdc

SYN_DIR      := $(BUILD)/syn
NETLIST      := $(SYN_DIR)/$(DESIGN_TOP).v

export DESIGN_JSON DESIGN_TOP RTL_FILES DESIGN_DEFINES FLOW_BUILD FLOW_SETTINGS LIMITS THREADS PLATFORM_DIR CELL_LIBS FAST_CELL_LIBS MACRO_LIBS TECH_LEF CELL_LEFS MACRO_LEFS SET_RC
export SDC SHIFT_SDC SYN_DIR NETLIST

include tools/tools.mk

# ---------------------------------------------------------------- targets
# SIGNOFF_CONFIGS is set with the sign-off targets below
.PHONY: all unit cases-check release-rate random-seeds model release derivative signoff-runs scan-shift-final xcheck-rtl metrics synth floorplan place cts route final gds final-image picture eco ir ir-cases shares-cases clock-cases check check-cases flow-cases route-cases early equivalence own-checks signoff flow image congestion clean FORCE
all: flow

synth:     $(BUILD)/syn/$(DESIGN_TOP).v
floorplan: $(BUILD)/fp/4_scan.odb
place:     $(BUILD)/place/6_stitch.odb
cts:       $(BUILD)/cts/7_cts.odb
route:     $(BUILD)/route/8_route.odb
final:     $(BUILD)/final/$(DESIGN_TOP).def $(BUILD)/final/$(DESIGN_TOP).gds $(BUILD)/final/clock_report.txt $(BUILD)/final/shares.pass
ir:        $(BUILD)/final/ir.log
gds:       $(BUILD)/final/$(DESIGN_TOP).gds
final-image: $(BUILD)/final/layout.png
picture:   $(BUILD)/final/picture.png
eco:       $(BUILD)/route/9_eco.odb
check:     $(BUILD)/place/check.pass
early:     $(BUILD)/signoff_early/pass
equivalence: $(BUILD)/equivalence/pass
flow:      place check
image:     $(BUILD)/place/layout.png
congestion: $(BUILD)/place/congestion.log
metrics:   $(BUILD)/place/metrics.log

# ---------------------------------------------------------------- content stamps
# A stage runs again only when the content of its inputs changes. Each stamp
# holds the hashes of the stage's inputs and settings, and is rewritten, and
# so made newer, only when they differ from the last run.
define stamp
	@mkdir -p $(@D)
	@sha256sum $(1) > $@.new && echo '$(2)' >> $@.new
	@cmp -s $@.new $@ && rm -f $@.new || mv $@.new $@
endef

FLOW_COMMON := flow/common.tcl flow/settings.tcl $(FLOW_SETTINGS) $(SDC_FILES) tools/tools.mk $(PNR_HOOKS)

# ---------------------------------------------------------------- synthesis
$(BUILD)/syn/inputs.sha256: FORCE
	$(call stamp,$(RTL_FILES) $(SDC_FILES) $(SYNTH_SCRIPT) tools/tools.mk $(DESIGN_JSON),$(DESIGN_TOP) $(SYNTH_SETTINGS))

$(BUILD)/syn/$(DESIGN_TOP).v: $(BUILD)/syn/inputs.sha256
	rm -rf $(BUILD)/syn/stages
	$(call run_synth,$(BUILD)/syn/synth.log)

# ---------------------------------------------------------------- floorplan, taps, grid, scan swap
$(BUILD)/fp/1_floorplan.sha256: FORCE | $(BUILD)/syn/$(DESIGN_TOP).v
	$(call stamp,$(BUILD)/syn/$(DESIGN_TOP).v flow/floorplan.tcl $(FLOW_COMMON))

$(BUILD)/fp/1_floorplan.odb: $(BUILD)/fp/1_floorplan.sha256
	$(call run_pnr,flow/floorplan.tcl,$(BUILD)/fp/1_floorplan.log)

$(BUILD)/fp/%.sha256: FORCE
	$(call stamp,$(STAGE_INPUT) flow/$(STAGE_SCRIPT).tcl $(FLOW_COMMON))

$(BUILD)/fp/2_tapcell.sha256: STAGE_INPUT = $(BUILD)/fp/1_floorplan.odb
$(BUILD)/fp/2_tapcell.sha256: STAGE_SCRIPT = tapcell
$(BUILD)/fp/3_pdn.sha256:     STAGE_INPUT = $(BUILD)/fp/2_tapcell.odb
$(BUILD)/fp/3_pdn.sha256:     STAGE_SCRIPT = pdn
$(BUILD)/fp/4_scan.sha256:    STAGE_INPUT = $(BUILD)/fp/3_pdn.odb
$(BUILD)/fp/4_scan.sha256:    STAGE_SCRIPT = scan_swap

$(BUILD)/fp/2_tapcell.sha256: | $(BUILD)/fp/1_floorplan.odb
$(BUILD)/fp/3_pdn.sha256:     | $(BUILD)/fp/2_tapcell.odb
$(BUILD)/fp/4_scan.sha256:    | $(BUILD)/fp/3_pdn.odb

$(BUILD)/fp/2_tapcell.odb: $(BUILD)/fp/2_tapcell.sha256
	$(call run_pnr,flow/tapcell.tcl,$(BUILD)/fp/2_tapcell.log)
$(BUILD)/fp/3_pdn.odb: $(BUILD)/fp/3_pdn.sha256
	$(call run_pnr,flow/pdn.tcl,$(BUILD)/fp/3_pdn.log)
$(BUILD)/fp/4_scan.odb: $(BUILD)/fp/4_scan.sha256
	$(call run_pnr,flow/scan_swap.tcl,$(BUILD)/fp/4_scan.log)

# ---------------------------------------------------------------- placement and stitching
$(BUILD)/place/5_place.sha256: FORCE | $(BUILD)/fp/4_scan.odb
	$(call stamp,$(BUILD)/fp/4_scan.odb flow/place.tcl flow/bank_guides.tcl flow/violations.tcl $(FLOW_COMMON))
$(BUILD)/place/5_place.odb: $(BUILD)/place/5_place.sha256
	$(call run_pnr,flow/place.tcl,$(BUILD)/place/5_place.log)
	grep -E '^(wns|tns|worst slack)' $(BUILD)/place/5_place.log

$(BUILD)/place/6_stitch.sha256: FORCE | $(BUILD)/place/5_place.odb
	$(call stamp,$(BUILD)/place/5_place.odb flow/scan_stitch.tcl $(FLOW_COMMON))
$(BUILD)/place/6_stitch.odb: $(BUILD)/place/6_stitch.sha256
	$(call run_pnr,flow/scan_stitch.tcl,$(BUILD)/place/6_stitch.log)
	grep -E '^(wns|tns)' $(BUILD)/place/6_stitch.log

# ---------------------------------------------------------------- clock tree, routing and finish
$(BUILD)/cts/7_cts.sha256: FORCE | $(BUILD)/place/6_stitch.odb
	$(call stamp,$(BUILD)/place/6_stitch.odb flow/cts.tcl flow/violations.tcl $(FLOW_COMMON))
$(BUILD)/cts/7_cts.odb: $(BUILD)/cts/7_cts.sha256
	$(call run_pnr,flow/cts.tcl,$(BUILD)/cts/7_cts.log)
	grep -E '^(wns|tns)|^cts:' $(BUILD)/cts/7_cts.log

$(BUILD)/route/8_route.sha256: FORCE | $(BUILD)/cts/7_cts.odb
	$(call stamp,$(BUILD)/cts/7_cts.odb flow/route.tcl flow/violations.tcl $(FLOW_COMMON))
$(BUILD)/route/8_route.odb: $(BUILD)/route/8_route.sha256
	$(call run_pnr,flow/route.tcl,$(BUILD)/route/8_route.log)
	grep -E '^(wns|tns)|^route:' $(BUILD)/route/8_route.log

# The hand-off files and the signed database come from the ECO stage on the
# routed design, which always runs
FINAL_INPUT := $(BUILD)/route/9_eco.odb

$(BUILD)/final/inputs.sha256: FORCE | $(FINAL_INPUT)
	$(call stamp,$(FINAL_INPUT) flow/final.tcl flow/violations.tcl $(FLOW_COMMON),$(FINAL_INPUT))
$(BUILD)/final/$(DESIGN_TOP).def: $(BUILD)/final/inputs.sha256
	FINAL_FROM=$(FINAL_INPUT) $(call run_pnr,flow/final.tcl,$(BUILD)/final/final.log)
	grep -E '^(wns|tns)|^hold cells:' $(BUILD)/final/final.log

# The merge keeps the memories' LEF views, since the platform has no layout
# for them
GDS_CELLS := $(PLATFORM_DIR)/gds/asap7sc7p5t_28_L_220121a.gds $(PLATFORM_DIR)/gds/asap7sc7p5t_28_SL_220121a.gds
$(BUILD)/final/$(DESIGN_TOP).gds: $(BUILD)/final/$(DESIGN_TOP).def flow/gds.py
	GDS_TECH=$(PLATFORM_DIR)/KLayout/asap7.lyt GDS_DEF=$< GDS_OUT=$@ \
	    GDS_LEFS='$(TECH_LEF) $(CELL_LEFS) $(MACRO_LEFS)' GDS_CELLS='$(GDS_CELLS)' GDS_ALLOW_EMPTY='fake.*' \
	    $(PYTHON_EXE) flow/gds.py > $(BUILD)/final/gds.log 2>&1 || { tail -20 $(BUILD)/final/gds.log; exit 1; }
	tail -1 $(BUILD)/final/gds.log

$(BUILD)/final/layout.png: $(BUILD)/final/$(DESIGN_TOP).def flow/image.tcl
	QT_QPA_PLATFORM=offscreen IMAGE_DEF=$< IMAGE_PNG=$@ IMAGE_RESOLUTION=0.5 \
	    openroad -no_init -exit flow/image.tcl > $(BUILD)/final/image.log 2>&1

# Clock arrival by flop group and memory pin, and the hold and SLVT shares,
# on the routed design
$(BUILD)/final/clock_report.txt: $(BUILD)/final/$(DESIGN_TOP).def scripts/clock_report.tcl flow/settings.tcl
	CLOCK_DB=$(BUILD)/final/$(DESIGN_TOP).odb CLOCK_CORNER=ss CLOCK_REPORT=$@.ss \
	    $(call run_pnr,scripts/clock_report.tcl,$(BUILD)/final/clock_report_ss.log)
	CLOCK_DB=$(BUILD)/final/$(DESIGN_TOP).odb CLOCK_CORNER=ff CLOCK_REPORT=$@.ff \
	    $(call run_pnr,scripts/clock_report.tcl,$(BUILD)/final/clock_report_ff.log)
	cat $@.ss $@.ff > $@
	grep -E "^(clk|ring_clk) at" $@

$(BUILD)/final/shares.pass: $(BUILD)/final/$(DESIGN_TOP).def scripts/cell_shares.tcl
	rm -f $@
	SHARES_DB=$(BUILD)/final/$(DESIGN_TOP).odb SHARES_HOLD_LIST=$(BUILD)/final/hold_cells.txt \
	    $(call run_pnr,scripts/cell_shares.tcl,$(BUILD)/final/shares.log)
	grep '^shares:' $(BUILD)/final/shares.log
	touch $@

$(BUILD)/final/ir.log: $(BUILD)/final/$(DESIGN_TOP).def scripts/ir_estimate.tcl flow/settings.tcl
	IR_DB=$(BUILD)/final/$(DESIGN_TOP).odb $(call run_pnr,scripts/ir_estimate.tcl,$@.new)
	mv $@.new $@
	grep '^ir:' $@

ir-cases: $(BUILD)/final/$(DESIGN_TOP).def
	@if IR_DB=$(BUILD)/final/$(DESIGN_TOP).odb FLOW_CASE=tests/cases/ir_macro_power.tcl \
	    $(PNR_RUN) scripts/ir_estimate.tcl > $(BUILD)/final/ir_macro_power.log 2>&1; then \
	    echo "ir_macro_power: the drop estimate passed a bad input"; exit 1; \
	fi
	@grep -m1 '^ir: .*FAIL' $(BUILD)/final/ir_macro_power.log || { echo "ir_macro_power: no failure found"; tail -5 $(BUILD)/final/ir_macro_power.log; exit 1; }

# The clock report must fail on a tree of weak buffers
clock-cases: $(BUILD)/final/$(DESIGN_TOP).def
	@if CLOCK_DB=$(BUILD)/final/$(DESIGN_TOP).odb CLOCK_CORNER=ss CLOCK_REPORT=$(BUILD)/final/clock_weak_tree.txt \
	    FLOW_CASE=tests/cases/clock_weak_tree.tcl $(PNR_RUN) scripts/clock_report.tcl > $(BUILD)/final/clock_weak_tree.log 2>&1; then \
	    echo "clock_weak_tree: the clock report passed a bad input"; exit 1; \
	fi
	@grep -m1 '^clock report: clk at .*FAIL' $(BUILD)/final/clock_weak_tree.log || { echo "clock_weak_tree: no failure found"; tail -5 $(BUILD)/final/clock_weak_tree.log; exit 1; }

# Each case spoils the inputs of the share check, which must fail on it
shares-cases: $(BUILD)/final/$(DESIGN_TOP).def
	@for case in tests/cases/shares_*.tcl tests/cases/shares_*.txt; do \
	    name=$$(basename $$case); \
	    list=$(BUILD)/final/hold_cells.txt; extra=; \
	    case $$case in *.txt) list=$$case ;; *) extra="SHARES_CASE=$$case" ;; esac; \
	    if env SHARES_DB=$(BUILD)/final/$(DESIGN_TOP).odb SHARES_HOLD_LIST=$$list $$extra \
	        $(PNR_RUN) scripts/cell_shares.tcl > $(BUILD)/final/$$name.log 2>&1; then \
	        echo "$$name: the share check passed a bad input"; exit 1; \
	    fi; \
	    grep -m1 -E 'shares: .*(FAIL|not in the design)' $(BUILD)/final/$$name.log || { echo "$$name: no failure found"; tail -5 $(BUILD)/final/$$name.log; exit 1; }; \
	done

# The picture of the README, drawn from the final DEF and the cell sizes
$(BUILD)/final/picture.png: $(BUILD)/final/$(DESIGN_TOP).def flow/picture.py
	PICTURE_DEF=$< PICTURE_PNG=$@ PICTURE_NAME=$(or $(DERIVATIVE),$(DESIGN_TOP)) $(PYTHON_EXE) flow/picture.py > $(BUILD)/final/picture.log 2>&1 || { tail -20 $(BUILD)/final/picture.log; exit 1; }

# Last repair on the routed design at the sign-off corners
$(BUILD)/route/9_eco.sha256: FORCE | $(BUILD)/route/8_route.odb
	$(call stamp,$(BUILD)/route/8_route.odb flow/eco.tcl flow/violations.tcl $(FLOW_COMMON))
$(BUILD)/route/9_eco.odb: $(BUILD)/route/9_eco.sha256
	$(call run_pnr,flow/eco.tcl,$(BUILD)/route/9_eco.log)
	grep -E '^eco:|^(wns|tns)' $(BUILD)/route/9_eco.log

# ---------------------------------------------------------------- checks
$(BUILD)/place/check.sha256: FORCE | $(BUILD)/place/6_stitch.odb
	$(call stamp,$(BUILD)/place/6_stitch.odb scripts/check_floorplan.tcl flow/settings.tcl $(FLOW_SETTINGS) $(LIMITS))
$(BUILD)/place/check.pass: $(BUILD)/place/check.sha256
	rm -f $@
	CHECK_DB=$(BUILD)/place/6_stitch.odb $(call run_pnr,scripts/check_floorplan.tcl,$(BUILD)/place/check.log)
	tail -3 $(BUILD)/place/check.log
	touch $@

# Each case damages a copy of the placed design, and the check must fail on it
check-cases: $(BUILD)/place/6_stitch.odb
	@for case in tests/cases/floorplan_*.tcl; do \
	    name=$$(basename $$case .tcl); \
	    if CHECK_DB=$(BUILD)/place/6_stitch.odb CHECK_CASE=$$case \
	        $(PNR_RUN) scripts/check_floorplan.tcl > $(BUILD)/place/$$name.log 2>&1; then \
	        echo "$$name: the check passed a bad design"; exit 1; \
	    fi; \
	    grep -m1 '^check:.*FAIL' $(BUILD)/place/$$name.log || { echo "$$name: no failure found"; tail -5 $(BUILD)/place/$$name.log; exit 1; }; \
	done

# Each case gives a stage a bad input in a folder of its own, and the stage
# must stop with the expected message
define flow_case
	@rm -rf $(BUILD)/cases/$(1) && mkdir -p $(BUILD)/cases/$(1)/fp
	@cp $(BUILD)/fp/2_tapcell.odb $(BUILD)/fp/4_scan.odb $(BUILD)/cases/$(1)/fp/
	@if FLOW_BUILD=$(BUILD)/cases/$(1) $(3) $(PNR_RUN) flow/$(2).tcl > $(BUILD)/cases/$(1).log 2>&1; then \
	    echo "$(1): the flow passed a bad input"; exit 1; \
	fi
	@grep -m1 -E '$(4)' $(BUILD)/cases/$(1).log || { echo "$(1): stopped for another reason"; tail -5 $(BUILD)/cases/$(1).log; exit 1; }
endef

flow-cases: $(BUILD)/fp/4_scan.odb
	$(call flow_case,unmatched_port,floorplan,SDC=tests/cases/flow_unmatched_port.sdc,constraints: .*not found)
	$(call flow_case,unclocked_register,floorplan,SDC=tests/cases/flow_unclocked_register.sdc,constraints: unconstrained)
	$(call flow_case,macro_overlap,place,FLOW_CASE=tests/cases/flow_macro_overlap.tcl,macros: .* overlaps)
	$(call flow_case,open_supply,place,FLOW_CASE=tests/cases/flow_open_supply.tcl,supplies: )
	$(call flow_case,strap_offset,pdn,FLOW_CASE=tests/cases/flow_strap_offset.tcl,pdn: .*PDN-0252)

# Each case gives a stage of the routed flow a bad input in a folder of its
# own: the stage must stop with the expected message and save no database
define stage_case
	@rm -rf $(BUILD)/cases/$(1) && mkdir -p $(BUILD)/cases/$(1)/$(dir $(3))
	@cp $(BUILD)/$(3) $(BUILD)/cases/$(1)/$(3)
	@if FLOW_BUILD=$(BUILD)/cases/$(1) FLOW_CASE=tests/cases/$(1).tcl FINAL_FROM=$(BUILD)/cases/$(1)/$(3) \
	    $(PNR_RUN) flow/$(2).tcl > $(BUILD)/cases/$(1).log 2>&1; then \
	    echo "$(1): the $(2) stage passed a bad input"; exit 1; \
	fi
	@grep -m1 -E '$(4)' $(BUILD)/cases/$(1).log || { echo "$(1): stopped for another reason"; tail -5 $(BUILD)/cases/$(1).log; exit 1; }
	@test ! -e $(BUILD)/cases/$(1)/$(5) || { echo "$(1): the $(2) stage saved $(5)"; exit 1; }
endef

# Without further passes the derivative's first detailed route leaves
# violations, and the routing stage must stop on them; so must the ECO stage
# when its reroute leaves any, or when its router's report is missing or
# cannot be read. The other cases stop the stages on overflow after a global
# route, on an antenna count and on slew and load violators.
route-cases: $(BUILD)/cts/7_cts.odb $(BUILD)/route/9_eco.odb
	$(call stage_case,route_no_further_pass,route,cts/7_cts.odb,route: [0-9]+ violations left after 0 further passes,route/8_route.odb)
	$(call stage_case,route_antenna_count,route,cts/7_cts.odb,route: 2 nets break antenna rules,route/8_route.odb)
	$(call stage_case,eco_left_violation,eco,route/8_route.odb,eco: [0-9]+ violations left after 0 further passes,route/9_eco.odb)
	$(call stage_case,eco_overflow,eco,route/8_route.odb,eco: the global route leaves overflow,route/9_eco.odb)
	$(call stage_case,eco_missing_report,eco,route/8_route.odb,eco: no report .*drc_eco.rpt,route/9_eco.odb)
	$(call stage_case,eco_unreadable_report,eco,route/8_route.odb,eco: .*drc_eco.rpt holds no violation that the stage can read,route/9_eco.odb)
	$(call stage_case,final_weak_driver,final,route/9_eco.odb,final: slew.* violators left,final/$(DESIGN_TOP).def)

# Both speed grades judge the placed design early, each in a folder of its own
$(BUILD)/signoff_early/pass: $(BUILD)/place/6_stitch.odb
	rm -f $@
	@mkdir -p $(@D)
	for config in $(SIGNOFF_CONFIGS); do \
	    name=$$(basename $$config .toml); \
	    signoff run $$config -j $(THREADS) --early $(BUILD)/place/6_stitch.def --out $(BUILD)/signoff_early/$$name \
	        > $(BUILD)/signoff_early/$$name.log 2>&1 || { tail -30 $(BUILD)/signoff_early/$$name.log; exit 1; }; \
	    tail -1 $(BUILD)/signoff_early/$$name.log; \
	done
	touch $@

$(BUILD)/equivalence/pass: $(BUILD)/place/6_stitch.odb
	$(call run_equivalence,$(BUILD)/equivalence,$(BUILD)/place/$(DESIGN_TOP).v,$(BUILD)/syn/stages)
	touch $@

# ---------------------------------------------------------------- unit testbenches
unit:
	scripts/unit_tests.sh

# ---------------------------------------------------------------- testbench seeds
# The workload case at testbench seeds 1 to 40, six and eight banks, ARB[0] at
# 1 and at 0, each figure at least 2.000; the random cases at seeds 1 to 41
release-rate:
	tests/run_seeds.sh rate

random-seeds:
	tests/run_seeds.sh random

# ---------------------------------------------------------------- case files
# The committed cases of both bank counts against the generator, then a copy
# with one changed word, which the check must refuse
cases-check:
	tests/check_cases.sh
	rm -rf build/cases_bad
	cp -r tests/cases build/cases_bad
	sed -i '100s/[0-9a-f]/f/' build/cases_bad/b8/collide.events.hex
	! cmp -s tests/cases/b8/collide.events.hex build/cases_bad/b8/collide.events.hex
	@if tests/check_cases.sh build/cases_bad > build/cases_bad.log 2>&1; then \
	    echo "cases-check: the check passed a changed case file"; exit 1; fi
	grep -m1 'collide.events.hex differs' build/cases_bad.log

# ---------------------------------------------------------------- sign-off
# Rebuilds whatever is stale, runs the project's own checks on the signed
# database and then the whole sign-off of each speed grade, one after the
# other: the specification's 0.9 GHz (divot_cxs.toml) and 1.0 GHz
# (divot_cxs_1ghz.toml), on the one layout closed at 1.0 GHz. Run it alone:
# at 8 cores a whole run filled 48 GB and 10 GB of swap, and at 4 cores it
# still needed up to 17 GB of swap beside 48 GB, since the sign-off's own
# process grows to about 39 GB beside its proofs (run record "Release 1.1").
# The core count is held to 4, and the machine needs swap space (README).
SIGNOFF_CONFIGS ?= signoff/$(DESIGN_TOP).toml signoff/$(DESIGN_TOP)_1ghz.toml
# The function checks (bench, coverage, mutants) do not depend on the clock,
# and CI runs them with the specification's configuration
SIGNOFF_CONFIG  := $(firstword $(SIGNOFF_CONFIGS))
SIGNOFF_FLAGS  ?=
SIGNOFF_CORES  ?= 4

own-checks: final check views scan-shift-final xcheck-rtl
	@echo "own checks: utilization and floorplan, clock report, hold and SLVT shares, views, scan shift, four-state reset PASS"

scan-shift-final: final
	python3 scripts/scan_shift.py --netlist $(BUILD)/final/$(DESIGN_TOP).v

xcheck-rtl:
	scripts/xcheck.sh --strict

# The memory of the machine is sampled every 5 s while each whole run goes,
# into build/signoff_NAME.mem, whose last line gives the peaks
signoff: own-checks
	$(MAKE) --no-print-directory signoff-runs

signoff-runs:
	@for config in $(SIGNOFF_CONFIGS); do \
	    name=$$(basename $$config .toml); \
	    echo "signoff run $$config -j $(SIGNOFF_CORES) $(SIGNOFF_FLAGS) --out $(BUILD)/signoff/$$name"; \
	    signoff run $$config -j $(SIGNOFF_CORES) $(SIGNOFF_FLAGS) --out $(BUILD)/signoff/$$name > $(BUILD)/signoff_$$name.log 2>&1 & \
	    run=$$!; \
	    scripts/memory_sample.sh $(BUILD)/signoff_$$name.mem $$run 5 > /dev/null & \
	    sampler=$$!; \
	    wait $$run || { tail -60 $(BUILD)/signoff_$$name.log; exit 1; }; \
	    wait $$sampler || { echo "signoff: no memory samples of $$name"; exit 1; }; \
	    tail -45 $(BUILD)/signoff_$$name.log; \
	    tail -1 $(BUILD)/signoff_$$name.mem; \
	done

# The release: both whole runs under the release bars, where nothing may be open.
# RELEASE_FLAGS=--record also writes their figures to runs/signoff.csv.
RELEASE_FLAGS ?=
release:
	$(MAKE) --no-print-directory signoff SIGNOFF_FLAGS='--release $(RELEASE_FLAGS)'

# ---------------------------------------------------------------- derivative
# The eight-bank derivative from a clean checkout to GDS, ECO included, in
# build/divot_cxs_b8, then its own checks and its whole sign-off at 0.9 GHz
# with the machine's memory sampled. SIGNOFF_FLAGS=--record or --release
# pass on to the sign-off run.
# Every own check runs, and a failing one is reported at the end and fails the
# target, but does not hold back the sign-off run.
derivative:
	@status=0; \
	$(MAKE) --no-print-directory -k own-checks DERIVATIVE=divot_cxs_b8 || status=$$?; \
	$(MAKE) --no-print-directory signoff-runs DERIVATIVE=divot_cxs_b8 || exit 1; \
	if [ $$status -ne 0 ]; then echo "derivative: an own check FAILED, see above; the sign-off ran"; exit $$status; fi

# ---------------------------------------------------------------- protocol models
# The two message and pipeline models of the specification (outside CI)
model:
	$(MAKE) -C model model

# ---------------------------------------------------------------- congestion and picture
$(BUILD)/place/congestion.log: $(BUILD)/place/6_stitch.odb flow/congestion.tcl
	$(call run_pnr,flow/congestion.tcl,$@.new)
	mv $@.new $@
	$(call show_congestion,$@)

# Distance from each bank's logic to its memories' pins, and power, on the
# placed design: the figures by which bank guides are judged
$(BUILD)/place/metrics.log: $(BUILD)/place/6_stitch.odb scripts/guide_metrics.tcl
	METRICS_DB=$(BUILD)/place/6_stitch.odb $(call run_pnr,scripts/guide_metrics.tcl,$@.new)
	mv $@.new $@
	grep -E '^metrics:|^Total' $@

$(BUILD)/place/layout.png: $(BUILD)/place/6_stitch.odb flow/image.tcl
	QT_QPA_PLATFORM=offscreen IMAGE_DEF=$(BUILD)/place/6_stitch.def IMAGE_PNG=$@ \
	    openroad -no_init -exit flow/image.tcl > $(BUILD)/place/image.log 2>&1

clean:
	rm -rf $(BUILD)/syn $(BUILD)/fp $(BUILD)/place $(BUILD)/cts $(BUILD)/route $(BUILD)/final $(BUILD)/equivalence $(BUILD)/signoff_early

include views.mk
