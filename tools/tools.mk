# =============================================================================
# tools.mk : DIVOT-CXS tool commands and options
# =============================================================================

# ---------------------------------------------------------------- synthesis
SYNTH            := gatesyn
SYNTH_SCRIPT     := tools/synth.tcl
SYNTH_DONT_USE   := *x1p*_ASAP7* *xp*_ASAP7* SDF* DFFHQx4* DFFLQ* DHL* DLL*
SYNTH_LEAK_PRICE := 0.04
SYNTH_SETTINGS    = $(SYNTH_DONT_USE) $(SYNTH_LEAK_PRICE) $(THREADS)

define run_synth
	DONT_USE='$(SYNTH_DONT_USE)' LEAK_PRICE=$(SYNTH_LEAK_PRICE) SIGNOFF_SDC_DIR=$(SIGNOFF_DIR) \
	    $(SYNTH) $(SYNTH_SCRIPT) > $(1) 2>&1 || { tail -20 $(1); exit 1; }
	grep -E 'FLOW-040|^cells|^area' $(1)
endef

# ---------------------------------------------------------------- layout
PNR              := laypnr
PNR_HOOKS        := tools/pnr_hooks.tcl
PNR_RUN           = FLOW_HOOKS='$(PNR_HOOKS)' $(PNR) -exit

define run_pnr
	$(PNR_RUN) $(1) > $(2) 2>&1 || { tail -30 $(2); exit 1; }
endef

define show_congestion
	grep -A12 'Final congestion report' $(1)
	grep -E 'GRT-9011|GRT-9041' $(1)
endef

# ---------------------------------------------------------------- equivalence
# The checker refuses inputs behind a symbolic link and inputs in its working
# folder, so it runs in the real build folder with its inputs one level down.
# The scan outputs exist only in the stitched netlist and are taken off both
# sides. scan_en is held at 0, so the chains are not compared.
EQCHECK          := eqcheck
EQCHECK_BUDGET_S := 1800

define run_equivalence
	rm -rf $(1) && mkdir -p $(1)/in
	$(SYNTH) ref --top $(DESIGN_TOP) --unit-per-file --threads $(THREADS) \
	    $(foreach lib,$(CELL_LIBS) $(MACRO_LIBS),--lib $(lib)) \
	    --remove-port scan_out --findings $(1)/in/findings.txt \
	    -o $(1)/in/ref.v $(RTL_FILES) > $(1)/ref.log 2>&1 || { tail -20 $(1)/ref.log; exit 1; }
	perl -0pe 's/,\s*scan_out\)/)/; s/output \[8:0\] scan_out;/wire [8:0] scan_out;/' $(2) > $(1)/in/net.v
	cp -r $(3) $(1)/in/stages
	{ echo "input_paths:"; \
	  echo "  - ['in/ref.v', 'in/ref.v.boxes']"; \
	  echo "  - ['in/net.v', 'in/ref.v.boxes']"; \
	  echo "verilog_design1_top: '$(DESIGN_TOP)'"; \
	  echo "verilog_design2_top: '$(DESIGN_TOP)'"; \
	  echo "liberty_files: [$(subst $(space),$(comma) ,$(strip $(foreach lib,$(CELL_LIBS) $(MACRO_LIBS),'$(lib)')))]"; \
	  echo "mode: replace"; \
	  echo "golden_x: free"; \
	  echo "coarse_cells: true"; \
	  echo "clock: ['clk', 'ring_clk']"; \
	  echo "control_rule: off"; \
	  echo "constants: {scan_en: 0}"; \
	  echo "hints: ['in/stages']"; \
	  echo "threads: $(THREADS)"; \
	  echo "budget_wall_s: $(EQCHECK_BUDGET_S)"; \
	  echo "report_json: eqcheck.json"; } > $(1)/job.yaml
	cd $$(realpath $(1)) && $(EQCHECK) --config job.yaml > eqcheck.log 2>&1 || { tail -30 eqcheck.log; exit 1; }
	grep -m1 'Verdict' $(1)/eqcheck.log
endef

space := $(subst ,, )
comma := ,
