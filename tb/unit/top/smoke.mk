# smoke test of the top, from the repository root:
#   make -f tb/unit/top/smoke.mk smoke            two-state, stand-in bank and real bank
#   make -f tb/unit/top/smoke.mk smoke-four-state four-state, both banks
ROOT ?= $(CURDIR)
TOOLS_DIR ?= $(ROOT)/tools
CHECK_THREADS ?= 3
include $(TOOLS_DIR)/checks.mk

BUILD ?= $(ROOT)/build
SMOKE_DIR := $(BUILD)/top_rtl/smoke
HERE := $(ROOT)/tb/unit/top

TOP_SOURCES := $(addprefix $(ROOT)/,rtl/tywyn_pkg.sv tb/models/icg_cell.sv rtl/clock_gate.sv \
  rtl/sync_cell.sv rtl/rr_matrix_arbiter.sv rtl/core_port.sv rtl/req_xbar.sv rtl/rsp_xbar.sv \
  rtl/register_slice.sv rtl/merge_slice.sv rtl/fill_evict_merge.sv rtl/reg_file.sv \
  rtl/ahb_regs.sv rtl/reset_sync.sv rtl/tywyn_l1.sv)
BANK_SOURCES := $(addprefix $(ROOT)/,tb/models/fakeram_256x128.sv tb/models/fakeram7_64x28.sv \
  rtl/sram_data.sv rtl/sram_tag.sv) $(sort $(wildcard $(ROOT)/rtl/bank_*.sv)) $(ROOT)/rtl/tywyn_bank.sv
STUB_SOURCES := $(TOP_SOURCES) $(HERE)/bank_stub.sv $(HERE)/tb_top.sv
REAL_SOURCES := $(TOP_SOURCES) $(BANK_SOURCES) $(HERE)/tb_top.sv

VERILATOR ?= verilator
VERILATOR_OPTIONS := --binary --timing -j $(CHECK_THREADS) --timescale 1ps/1ps -Wno-fatal -Wno-lint -Wno-style --top-module tb_top

# a run passes on its BENCH PASS line, with no error before it
PASSED = grep -q '^BENCH PASS' $(1) && ! grep -qE '^(ERROR|BENCH FAIL)' $(1) || { grep -E '^(ERROR|BENCH)' $(1); false; }

# every call runs again, and a failed run keeps its log
.PHONY: smoke smoke-four-state $(SMOKE_DIR)/stub/run.log $(SMOKE_DIR)/real/run.log \
  $(SMOKE_DIR)/random/run.log $(SMOKE_DIR)/stub/four_state.log $(SMOKE_DIR)/random/four_state.log \
  $(SMOKE_DIR)/real/four_state.log
smoke: $(SMOKE_DIR)/stub/run.log $(SMOKE_DIR)/random/run.log $(SMOKE_DIR)/real/run.log
smoke-four-state: $(SMOKE_DIR)/stub/four_state.log $(SMOKE_DIR)/random/four_state.log $(SMOKE_DIR)/real/four_state.log

$(SMOKE_DIR)/stub/run.log: $(STUB_SOURCES)
	mkdir -p $(dir $@)
	$(VERILATOR) $(VERILATOR_OPTIONS) -Mdir $(dir $@) -o tb_top $(STUB_SOURCES) > $(dir $@)build.log 2>&1
	timeout 120 $(dir $@)tb_top > $@ 2>&1 || true
	@$(call PASSED,$@)

# random traffic reuses the stand-in build
$(SMOKE_DIR)/random/run.log: $(SMOKE_DIR)/stub/run.log
	mkdir -p $(dir $@)
	timeout 120 $(SMOKE_DIR)/stub/tb_top +random_ready > $@ 2>&1 || true
	@$(call PASSED,$@)

$(SMOKE_DIR)/real/run.log: $(REAL_SOURCES)
	mkdir -p $(dir $@)
	$(VERILATOR) $(VERILATOR_OPTIONS) -Mdir $(dir $@) -o tb_top $(REAL_SOURCES) > $(dir $@)build.log 2>&1
	timeout 120 $(dir $@)tb_top +real_bank > $@ 2>&1 || true
	@$(call PASSED,$@)

$(SMOKE_DIR)/stub/four_state.log: $(STUB_SOURCES)
	mkdir -p $(dir $@)
	timeout 300 $(FOUR_STATE_SIM) --timescale 1ps/1ps --top tb_top $(STUB_SOURCES) > $@ 2>&1 || true
	@$(call PASSED,$@)

$(SMOKE_DIR)/random/four_state.log: $(STUB_SOURCES)
	mkdir -p $(dir $@)
	timeout 300 $(FOUR_STATE_SIM) --timescale 1ps/1ps --top tb_top $(STUB_SOURCES) +random_ready > $@ 2>&1 || true
	@$(call PASSED,$@)

$(SMOKE_DIR)/real/four_state.log: $(REAL_SOURCES)
	mkdir -p $(dir $@)
	timeout 300 $(FOUR_STATE_SIM) --timescale 1ps/1ps --top tb_top $(REAL_SOURCES) +real_bank > $@ 2>&1 || true
	@$(call PASSED,$@)
