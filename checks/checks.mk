# include from the repository root: make -f checks/checks.mk own-checks
ROOT ?= $(CURDIR)
TOOLS_DIR ?= $(ROOT)/tools
include $(TOOLS_DIR)/checks.mk

export FLOW_HOME ?= /opt/orfs/flow
BUILD ?= $(ROOT)/build
include $(ROOT)/flow/content.mk
CHECKS := $(ROOT)/checks
CHECK_DIR := $(BUILD)/checks
VERDICT := $(CHECKS)/verdict.sh

# final layouts of both levels, as sign-off reads them
BANK_DEF ?= $(BUILD)/flow_bank/final/tywyn_bank.def
TOP_DEF ?= $(BUILD)/flow_top/final/tywyn_l1.def
BANK_LEF ?= $(BUILD)/flow_bank/views/tywyn_bank.lef

.PHONY: own-checks check-utilization check-channels check-slvt check-spares check-clock-tree \
  check-flat-timing check-clock-slew check-scan-shift check-four-state check-tests

OWN_CHECKS := check-utilization check-channels check-slvt check-spares check-clock-tree \
  check-flat-timing check-clock-slew check-scan-shift check-four-state

# every check runs, and the aggregate fails if any of them did
own-checks:
	@failed=; for check in $(OWN_CHECKS); do \
	  echo "== $$check"; \
	  $(MAKE) --no-print-directory -f $(CHECKS)/checks.mk $$check || failed="$$failed $$check"; \
	done; \
	if [ -n "$$failed" ]; then echo "FAIL own checks:$$failed"; exit 1; fi; \
	echo "PASS own checks"

# the same checks on the B0 layouts, each level's timing with its B0 sign-off extraction
B0_RTL ?= $(BUILD)/eco/rtl_b0/rtl
B0_CHECKS = BANK_DEF=$(BUILD)/b0/flow_bank/final/tywyn_bank.def TOP_DEF=$(BUILD)/b0/flow_top/final/tywyn_l1.def \
  BANK_LEF=$(BUILD)/b0/flow_bank/views/tywyn_bank.lef BANK_VIEWS=$(BUILD)/b0/flow_bank/views CHECK_DIR=$(BUILD)/checks_b0 \
  SIGNOFF_BANK_SPEF=$(BUILD)/signoff/tywyn_bank_b0/parasitics/SS.spef SIGNOFF_TOP_SPEF=$(BUILD)/signoff/tywyn_l1_b0/parasitics/SS.spef \
  LEVEL_REPORTS="$(BUILD)/signoff/tywyn_bank_b0/report.json $(BUILD)/signoff/tywyn_l1_b0/report.json" \
  FOUR_STATE_RTL="$(B0_RTL)/tywyn_pkg.sv $(filter-out $(B0_RTL)/tywyn_pkg.sv,$(sort $(wildcard $(B0_RTL)/*.sv))) \
  $(sort $(wildcard $(ROOT)/tb/models/*.sv))"
.PHONY: own-checks-b0
own-checks-b0:
	@$(MAKE) --no-print-directory -f $(CHECKS)/checks.mk own-checks $(B0_CHECKS)

# bank utilization
UTILIZATION_TARGET ?= 62
UTILIZATION_BAND ?= 1
check-utilization:
	@CHECK_NAME=tywyn_bank CHECK_DEF=$(BANK_DEF) UTILIZATION_TARGET=$(UTILIZATION_TARGET) UTILIZATION_BAND=$(UTILIZATION_BAND) \
	$(VERDICT) $(CHECK_DIR)/utilization.log $(LAYOUT_CHECK) $(CHECKS)/utilization.tcl

# plain channels inside a bank and between the bank columns
CHANNEL_LIMIT_UM ?= 12
check-channels:
	@status=0; \
	CHECK_NAME=tywyn_bank CHECK_DEF=$(BANK_DEF) CHANNEL_LIMIT_UM=$(CHANNEL_LIMIT_UM) \
	$(VERDICT) $(CHECK_DIR)/channels_bank.log $(LAYOUT_CHECK) $(CHECKS)/channels.tcl || status=1; \
	CHECK_NAME=tywyn_l1 CHECK_DEF=$(TOP_DEF) CHECK_LEFS=$(BANK_LEF) CHANNEL_LIMIT_UM=$(CHANNEL_LIMIT_UM) \
	$(VERDICT) $(CHECK_DIR)/channels_top.log $(LAYOUT_CHECK) $(CHECKS)/channels.tcl || status=1; \
	exit $$status

# SLVT share of the standard cells at each level
SLVT_LIMIT ?= 28
check-slvt:
	@status=0; \
	$(VERDICT) $(CHECK_DIR)/slvt_bank.log python3 $(CHECKS)/slvt.py tywyn_bank $(BANK_DEF) $(SLVT_LIMIT) || status=1; \
	$(VERDICT) $(CHECK_DIR)/slvt_top.log python3 $(CHECKS)/slvt.py tywyn_l1 $(TOP_DEF) $(SLVT_LIMIT) $(BANK_LEF) || status=1; \
	exit $$status

# spares at each level, and the stage-M cluster of the bank
SPARE_SHARE ?= 2
SPARE_NAMES ?= ^spare_
STAGE_M_CLUSTER ?= SL:*u_lock_buffer*:25:20
check-spares:
	@status=0; \
	$(VERDICT) $(CHECK_DIR)/spares_bank.log python3 $(CHECKS)/spares.py tywyn_bank $(BANK_DEF) \
	  $(SPARE_SHARE) '$(SPARE_NAMES)' '$(STAGE_M_CLUSTER)' || status=1; \
	$(VERDICT) $(CHECK_DIR)/spares_top.log python3 $(CHECKS)/spares.py tywyn_l1 $(TOP_DEF) \
	  $(SPARE_SHARE) '$(SPARE_NAMES)' - $(BANK_LEF) || status=1; \
	exit $$status

# four-state simulation of the top RTL through each reset
FOUR_STATE_RTL ?= $(ROOT)/rtl/tywyn_pkg.sv $(filter-out $(ROOT)/rtl/tywyn_pkg.sv,$(sort $(wildcard $(ROOT)/rtl/*.sv))) \
  $(sort $(wildcard $(ROOT)/tb/models/*.sv))
check-four-state:
	@$(VERDICT) $(CHECK_DIR)/four_state.log $(FOUR_STATE_SIM) $(FOUR_STATE_RTL) $(CHECKS)/four_state_tb.sv \
	  --top four_state_tb --seed 1

# final netlist and parasitics of each level, written from its final DEF
BANK_FINAL := $(CHECK_DIR)/tywyn_bank/final.v
BANK_FINAL_SPEF := $(CHECK_DIR)/tywyn_bank/final.spef
TOP_FINAL := $(CHECK_DIR)/tywyn_l1/final.v
TOP_FINAL_SPEF := $(CHECK_DIR)/tywyn_l1/final.spef

$(BANK_FINAL): $(call content,$(notdir $(CHECK_DIR))-final-bank,$(BANK_DEF))
	@mkdir -p $(dir $@)
	@CHECK_NAME=tywyn_bank CHECK_DEF=$(BANK_DEF) CHECK_NETLIST=$@ CHECK_SPEF=$(BANK_FINAL_SPEF) \
	$(VERDICT) $(dir $@)export.log $(LAYOUT_CHECK) $(CHECKS)/export.tcl || (rm -f $@; false)

$(TOP_FINAL): $(call content,$(notdir $(CHECK_DIR))-final-top,$(TOP_DEF) $(BANK_LEF))
	@mkdir -p $(dir $@)
	@CHECK_NAME=tywyn_l1 CHECK_DEF=$(TOP_DEF) CHECK_LEFS=$(BANK_LEF) CHECK_NETLIST=$@ CHECK_SPEF=$(TOP_FINAL_SPEF) \
	$(VERDICT) $(dir $@)export.log $(LAYOUT_CHECK) $(CHECKS)/export.tcl || (rm -f $@; false)

# The timing checks read sign-off's extraction of each level, which must
# belong to the DEF checked. The export's own extraction guesses the layer
# and via resistance that the LEF leaves out, and times the top's long wires
# and clock trunk slower than sign-off does (124.6 ps on one link path).
SIGNOFF_BANK_SPEF ?= $(BUILD)/signoff/tywyn_bank/parasitics/SS.spef
SIGNOFF_TOP_SPEF ?= $(BUILD)/signoff/tywyn_l1/parasitics/SS.spef
signoff_extraction = $(if $(2),test -s $(1) && grep -q "$$(sha256sum < $(2) | cut -d' ' -f1)" $(dir $(1))../report.json || \
  { echo "FAIL $(1) is not sign-off's extraction of $(2)"; exit 1; })
.PHONY: extraction-bank extraction-top
extraction-bank:
	@$(call signoff_extraction,$(SIGNOFF_BANK_SPEF),$(BANK_DEF))
extraction-top:
	@$(call signoff_extraction,$(SIGNOFF_TOP_SPEF),$(TOP_DEF))

# each two-level check runs both parts, so that a missing top still shows the bank's figure
both_parts = status=0; for part in $(1); do \
  $(MAKE) --no-print-directory -f $(CHECKS)/checks.mk $$part || status=1; done; exit $$status

# clock tree at SS: the bank alone, then both levels flat from the top's clk pin
INSERTION_LIMIT ?= 646
SKEW_LIMIT ?= 120
BANK_SKEW_LIMIT ?= 60
CLOCK_GATE_CELLS ?= ICG*
CLOCK_LIMITS = INSERTION_LIMIT=$(INSERTION_LIMIT) SKEW_LIMIT=$(SKEW_LIMIT) BANK_SKEW_LIMIT=$(BANK_SKEW_LIMIT) \
  CLOCK_GATE_CELLS='$(CLOCK_GATE_CELLS)' CLOCK_PORT=clk CLOCK_NAME=clk FLAT_CORNERS=SS
BANK_FUNC_SDC ?= $(ROOT)/constraints/tywyn_bank/func.sdc
TOP_SDC_DIR ?= $(ROOT)/constraints/tywyn_l1
.PHONY: check-clock-tree-bank check-clock-tree-flat
check-clock-tree:
	@$(call both_parts,check-clock-tree-bank check-clock-tree-flat)

check-clock-tree-bank: $(BANK_FINAL) extraction-bank
	@CHECK_NAME=tywyn_bank $(CLOCK_LIMITS) FLAT_TOP=tywyn_bank FLAT_NETLISTS="$(BANK_FINAL)" \
	FLAT_SPEFS="$(SIGNOFF_BANK_SPEF)" CLOCK_SDC=$(BANK_FUNC_SDC) \
	$(VERDICT) $(CHECK_DIR)/clock_tree_bank.log $(LAYOUT_CHECK) $(CHECKS)/clock_tree.tcl

check-clock-tree-flat: $(BANK_FINAL) $(TOP_FINAL) extraction-bank extraction-top
	@CHECK_NAME=tywyn_l1 $(CLOCK_LIMITS) FLAT_TOP=tywyn_l1 FLAT_NETLISTS="$(BANK_FINAL) $(TOP_FINAL)" \
	FLAT_SPEFS="$(SIGNOFF_TOP_SPEF) $(SIGNOFF_BANK_SPEF)" CLOCK_SDC=$(TOP_SDC_DIR)/func.sdc \
	$(VERDICT) $(CHECK_DIR)/clock_tree_flat.log $(LAYOUT_CHECK) $(CHECKS)/clock_tree.tcl

# flat setup and hold in every mode at SS and FF, one session a mode
FLAT_MODES ?= func shift capture
LEVEL_REPORTS ?= $(BUILD)/signoff/tywyn_bank/report.json $(BUILD)/signoff/tywyn_l1/report.json
check-flat-timing: $(BANK_FINAL) $(TOP_FINAL) extraction-bank extraction-top
	@status=0; for mode in $(FLAT_MODES); do \
	  CHECK_NAME=tywyn_l1 FLAT_MODE=$$mode FLAT_SDC=$(TOP_SDC_DIR)/$$mode.sdc FLAT_CORNERS="SS FF" \
	  FLAT_TOP=tywyn_l1 FLAT_NETLISTS="$(BANK_FINAL) $(TOP_FINAL)" FLAT_SPEFS="$(SIGNOFF_TOP_SPEF) $(SIGNOFF_BANK_SPEF)" \
	  LEVEL_REPORTS="$(LEVEL_REPORTS)" \
	  $(VERDICT) $(CHECK_DIR)/flat_timing_$$mode.log $(LAYOUT_CHECK) $(CHECKS)/flat_timing.tcl || status=1; \
	done; exit $$status

# slew on the clock trees, where the SDC limits it, at each corner and mode
BANK_SDC_DIR ?= $(ROOT)/constraints/tywyn_bank
BANK_VIEWS ?= $(BUILD)/flow_bank/views
CLOCK_END_CELLS ?= fakeram* tywyn_bank
SLEW_CORNERS ?= SS TT FF
SLEW_SETTINGS = FLAT_CORNERS="$(SLEW_CORNERS)" CLOCK_GATE_CELLS='$(CLOCK_GATE_CELLS)' CLOCK_END_CELLS='$(CLOCK_END_CELLS)'
.PHONY: check-clock-slew-bank check-clock-slew-top
check-clock-slew:
	@$(call both_parts,check-clock-slew-bank check-clock-slew-top)

# The layout is exported only in case a limit is found. Without one the
# script answers N/A before it reads any layout.
check-clock-slew-bank:
	@$(MAKE) --no-print-directory -f $(CHECKS)/checks.mk $(BANK_FINAL) > /dev/null 2>&1; \
	status=0; for mode in $(FLAT_MODES); do \
	  CHECK_NAME=tywyn_bank FLAT_MODE=$$mode FLAT_SDC=$(BANK_SDC_DIR)/$$mode.sdc SLEW_SDC_FILES="$(wildcard $(BANK_SDC_DIR)/*.sdc)" \
	  FLAT_TOP=tywyn_bank FLAT_NETLISTS="$(BANK_FINAL)" FLAT_SPEFS="$(BANK_FINAL_SPEF)" $(SLEW_SETTINGS) \
	  $(VERDICT) $(CHECK_DIR)/clock_slew_bank_$$mode.log $(LAYOUT_CHECK) $(CHECKS)/clock_slew.tcl || status=1; \
	done; exit $$status

check-clock-slew-top:
	@$(MAKE) --no-print-directory -f $(CHECKS)/checks.mk $(TOP_FINAL) > /dev/null 2>&1; \
	status=0; for mode in $(FLAT_MODES); do \
	  CHECK_NAME=tywyn_l1 FLAT_MODE=$$mode FLAT_SDC=$(TOP_SDC_DIR)/$$mode.sdc SLEW_SDC_FILES="$(wildcard $(TOP_SDC_DIR)/*.sdc)" \
	  FLAT_TOP=tywyn_l1 FLAT_NETLISTS="$(TOP_FINAL)" FLAT_SPEFS="$(TOP_FINAL_SPEF)" FLAT_BANK_VIEWS=$(BANK_VIEWS) $(SLEW_SETTINGS) \
	  $(VERDICT) $(CHECK_DIR)/clock_slew_top_$$mode.log $(LAYOUT_CHECK) $(CHECKS)/clock_slew.tcl || status=1; \
	done; exit $$status

# scan shift through every chain of the routed netlists, with the kit's cell models
KIT_CELL_MODELS := $(sort $(wildcard $(FLOW_HOME)/platforms/asap7/verilog/stdcell/asap7sc7p5t_*_RVT_TT_*.v))
CELL_MODELS := $(CHECK_DIR)/cells/asap7_cells.v
SRAM_MODELS ?= $(ROOT)/tb/models/fakeram_256x128.sv $(ROOT)/tb/models/fakeram7_64x28.sv
SCAN_CHECKED_BITS := 256

# the kit models RVT alone, and the other flavours have the same function
$(CELL_MODELS): $(KIT_CELL_MODELS)
	@mkdir -p $(dir $@)
	@for vt in R L SL; do sed "s/_ASAP7_75t_R\b/_ASAP7_75t_$$vt/g" $(KIT_CELL_MODELS); done > $@

scan_run = counts=$$(python3 $(CHECKS)/scan_flops.py $(1) $(2)) || { echo "FAIL $(1): netlist unread"; exit 1; }; \
  set -- $$counts; flops=$$1; others=$$2; \
  if [ $$others -ne 0 ]; then echo "FAIL $(1): $$others flops or latches without scan, on no chain"; exit 1; fi; \
  $(VERDICT) $(3) $(GATE_SIM) $(CELL_MODELS) $(SRAM_MODELS) $(2) $(CHECKS)/scan_shift_tb.sv $(4) \
  --top scan_shift_tb +scan_flops=$$flops +max_cycles=$$((flops + $(SCAN_CHECKED_BITS) + 16))

.PHONY: check-scan-shift-bank check-scan-shift-top
check-scan-shift:
	@$(call both_parts,check-scan-shift-bank check-scan-shift-top)

check-scan-shift-bank: $(CELL_MODELS) $(BANK_FINAL)
	@$(call scan_run,tywyn_bank,$(BANK_FINAL),$(CHECK_DIR)/scan_shift_bank.log,)

check-scan-shift-top: $(CELL_MODELS) $(BANK_FINAL) $(TOP_FINAL)
	@$(call scan_run,tywyn_l1,$(BANK_FINAL) $(TOP_FINAL),$(CHECK_DIR)/scan_shift_top.log,-DTOP)

# Layer XOR of the A0 and B0 GDS of each level, which may differ only on metal
# and via layers. B0 is streamed by the same flow into build/b0, whose tree
# is that of build/ (build/b0/flow_bank/final and build/b0/flow_top/final).
PYTHON_EXE ?= python3
ASAP7_PDK ?= /opt/pdk/asap7
GDS_LAYER_MAP ?= $(ASAP7_PDK)/cdslib/asap7_TechLib_10/asap7_TechLib.layermap
A0_BANK_GDS ?= $(BUILD)/flow_bank/final/tywyn_bank.gds
B0_BANK_GDS ?= $(BUILD)/b0/flow_bank/final/tywyn_bank.gds
A0_TOP_GDS ?= $(BUILD)/flow_top/final/tywyn_l1.gds
B0_TOP_GDS ?= $(BUILD)/b0/flow_top/final/tywyn_l1.gds
GDS_XOR = $(PYTHON_EXE) $(CHECKS)/gds_xor.py
.PHONY: check-gds-xor check-gds-xor-bank check-gds-xor-top check-gds-xor-tests
check-gds-xor:
	@$(call both_parts,check-gds-xor-bank check-gds-xor-top)

check-gds-xor-bank:
	@$(VERDICT) $(CHECK_DIR)/gds_xor_bank.log $(GDS_XOR) '$(A0_BANK_GDS)' '$(B0_BANK_GDS)' tywyn_bank \
	  '$(GDS_LAYER_MAP)' $(CHECK_DIR)/gds_xor_bank.txt --threads $(CHECK_THREADS)

check-gds-xor-top:
	@$(VERDICT) $(CHECK_DIR)/gds_xor_top.log $(GDS_XOR) '$(A0_TOP_GDS)' '$(B0_TOP_GDS)' tywyn_l1 \
	  '$(GDS_LAYER_MAP)' $(CHECK_DIR)/gds_xor_top.txt --threads $(CHECK_THREADS)

# each check on its bad input, which it must fail with the expected message
TEST_INPUTS := $(ROOT)/tests/cases/checks
TEST_OUT := $(CHECK_DIR)/tests
NO_LAYOUT := BANK_DEF= TOP_DEF= BANK_LEF= CHECK_DIR=$(TEST_OUT)
FLAT_TEST := $(NO_LAYOUT) BANK_FINAL=$(TEST_INPUTS)/flat/bank.v BANK_FINAL_SPEF=$(TEST_INPUTS)/flat/tywyn_bank.spef \
  TOP_FINAL=$(TEST_INPUTS)/flat/top.v TOP_FINAL_SPEF=$(TEST_INPUTS)/flat/tywyn_l1.spef FLAT_MODES=func \
  SIGNOFF_TOP_SPEF=$(TEST_INPUTS)/flat/tywyn_l1.spef SIGNOFF_BANK_SPEF=$(TEST_INPUTS)/flat/tywyn_bank.spef
expect_fail = if $(MAKE) --no-print-directory -f $(CHECKS)/checks.mk $(2) > $(TEST_OUT)/$(1).out 2>&1; then \
    echo "FAIL test $(1): the check passed on its bad input"; failed=$$((failed + 1)); \
  elif grep -q -- '$(3)' $(TEST_OUT)/$(1).out; then \
    echo "PASS test $(1): $$(grep -m1 -- '$(3)' $(TEST_OUT)/$(1).out)"; passed=$$((passed + 1)); \
  else \
    echo "FAIL test $(1): the check failed, but not with '$(3)'"; tail -5 $(TEST_OUT)/$(1).out; failed=$$((failed + 1)); \
  fi;

check-tests: $(CELL_MODELS)
	@mkdir -p $(TEST_OUT); passed=0; failed=0; \
	$(call expect_fail,utilization,check-utilization $(NO_LAYOUT) BANK_DEF=$(TEST_INPUTS)/layout/overfull.def,^FAIL tywyn_bank: utilization) \
	$(call expect_fail,utilization_low,check-utilization $(NO_LAYOUT) BANK_DEF=$(TEST_INPUTS)/layout/underfull.def,^FAIL tywyn_bank: utilization) \
	$(call expect_fail,channels,check-channels $(NO_LAYOUT) BANK_DEF=$(TEST_INPUTS)/layout/wide_channel.def,^FAIL tywyn_bank: .* plain) \
	$(call expect_fail,slvt,check-slvt $(NO_LAYOUT) BANK_DEF=$(TEST_INPUTS)/layout/slvt_heavy.def,^FAIL tywyn_bank: SLVT) \
	$(call expect_fail,spares,check-spares $(NO_LAYOUT) BANK_DEF=$(TEST_INPUTS)/layout/few_spares.def,^FAIL tywyn_bank: stage-M cluster) \
	$(call expect_fail,clock-tree,check-clock-tree-flat $(FLAT_TEST) TOP_SDC_DIR=$(TEST_INPUTS)/flat,^FAIL tywyn_l1: skew across) \
	$(call expect_fail,flat-timing,check-flat-timing $(FLAT_TEST) TOP_SDC_DIR=$(TEST_INPUTS)/flat,^FAIL tywyn_l1: flat func setup) \
	$(call expect_fail,extraction,extraction-bank $(NO_LAYOUT) BANK_DEF=$(TEST_INPUTS)/layout/overfull.def \
	  SIGNOFF_BANK_SPEF=$(TEST_INPUTS)/flat/tywyn_bank.spef,is not sign-off's extraction) \
	$(call expect_fail,clock-slew,check-clock-slew-bank $(FLAT_TEST) BANK_SDC_DIR=$(TEST_INPUTS)/flat,^FAIL tywyn_bank: clock-tree slew) \
	$(call expect_fail,scan-shift,check-scan-shift-bank $(NO_LAYOUT) BANK_FINAL=$(TEST_INPUTS)/scan_shift/broken_chain.v,^FAIL scan chain 1) \
	$(call expect_fail,four-state,check-four-state CHECK_DIR=$(TEST_OUT) \
	  FOUR_STATE_RTL="$(ROOT)/rtl/tywyn_pkg.sv $(TEST_INPUTS)/four_state/unknown_stop.sv",^FAIL four-state) \
	if $(call scan_run,tywyn_bank,$(TEST_INPUTS)/scan_shift/good_chain.v,$(TEST_OUT)/scan_good.log,) > /dev/null; then \
	  echo "PASS test scan-shift control: the two short chains shift"; passed=$$((passed + 1)); \
	else echo "FAIL test scan-shift control: good chains did not shift"; failed=$$((failed + 1)); fi; \
	$(gds_xor_tests) \
	echo "$$passed passed, $$failed failed"; [ $$failed -eq 0 ]

# The XOR must fail on a copy of the bank's GDS with one standard cell moved
# by a site, and pass on a copy with one M4 shape added, naming that layer.
GDS_TEST_SOURCE ?= $(A0_BANK_GDS)
GDS_TEST_DIR := $(TEST_OUT)/gds
GDS_TEST = check-gds-xor-bank CHECK_DIR=$(TEST_OUT) A0_BANK_GDS='$(GDS_TEST_SOURCE)'
gds_xor_tests = mkdir -p $(GDS_TEST_DIR); \
  for change in moved-cell metal-shape; do rm -f $(GDS_TEST_DIR)/$$change.gds; \
    $(PYTHON_EXE) $(CHECKS)/gds_variant.py '$(GDS_TEST_SOURCE)' $(GDS_TEST_DIR)/$$change.gds tywyn_bank $$change \
      > $(GDS_TEST_DIR)/$$change.log 2>&1; \
  done; \
  $(call expect_fail,gds-xor,$(GDS_TEST) B0_BANK_GDS=$(GDS_TEST_DIR)/moved-cell.gds,^FAIL tywyn_bank: device layer) \
  if $(MAKE) --no-print-directory -f $(CHECKS)/checks.mk $(GDS_TEST) B0_BANK_GDS=$(GDS_TEST_DIR)/metal-shape.gds \
      > $(TEST_OUT)/gds-xor-control.out 2>&1 && grep -q '^PASS tywyn_bank: .* 1 metal and 0 via' $(TEST_OUT)/gds-xor-control.out; then \
    echo "PASS test gds-xor control: $$(grep -m1 '^PASS' $(TEST_OUT)/gds-xor-control.out)"; passed=$$((passed + 1)); \
  else echo "FAIL test gds-xor control: the copy with one more M4 shape did not pass with one metal layer"; \
    tail -5 $(TEST_OUT)/gds-xor-control.out; failed=$$((failed + 1)); fi;

check-gds-xor-tests:
	@mkdir -p $(TEST_OUT); passed=0; failed=0; \
	$(gds_xor_tests) \
	echo "$$passed passed, $$failed failed"; [ $$failed -eq 0 ]
