# =============================================================================
# Makefile : crossbar and egress unit test build
# =============================================================================

ROOT    := $(abspath ../../..)
RTL_DIR ?= $(ROOT)/rtl
BUILD   ?= $(ROOT)/build/xbar/obj_xbar

RTL := $(RTL_DIR)/cxs_pkg.sv \
       $(ROOT)/models/ICGx2_ASAP7_75t_L.sv \
       $(RTL_DIR)/cxs_clock_gate.sv \
       $(RTL_DIR)/cxs_crossbar.sv \
       $(RTL_DIR)/cxs_egress_lane.sv \
       $(RTL_DIR)/cxs_egress.sv \
       tb_xbar.sv

.PHONY: run clean

run: $(BUILD)/Vtb_xbar
	$(BUILD)/Vtb_xbar

$(BUILD)/Vtb_xbar: $(RTL) tb_xbar.cpp
	mkdir -p $(BUILD)
	verilator --cc --exe --build -j 4 -Wno-fatal -Wno-UNUSEDPARAM --top-module tb_xbar \
	  -Mdir $(BUILD) -o Vtb_xbar $(RTL) tb_xbar.cpp

clean:
	rm -rf $(BUILD)
