# =============================================================================
# Makefile : ring node and register file unit test build
# =============================================================================

ROOT    := $(abspath ../../..)
RTL_DIR ?= $(ROOT)/rtl
BUILD   ?= $(ROOT)/build/xbar/obj_ring

RTL := $(RTL_DIR)/cxs_pkg.sv \
       $(RTL_DIR)/cxs_sync.sv \
       $(RTL_DIR)/cxs_reset_sync.sv \
       $(RTL_DIR)/cxs_ring_reset_state.sv \
       $(RTL_DIR)/cxs_ring_node.sv \
       $(RTL_DIR)/cxs_registers.sv \
       tb_ring.sv

.PHONY: run clean

run: $(BUILD)/Vtb_ring
	$(BUILD)/Vtb_ring

$(BUILD)/Vtb_ring: $(RTL) tb_ring.cpp
	mkdir -p $(BUILD)
	verilator --cc --exe --build -j 4 -Wno-fatal -Wno-UNUSEDPARAM --top-module tb_ring \
	  -Mdir $(BUILD) -o Vtb_ring $(RTL) tb_ring.cpp

clean:
	rm -rf $(BUILD)
