# include from the repository root: make -f tools/equivalence.mk TARGET
ROOT ?= $(CURDIR)
SHELL := /bin/bash
include $(ROOT)/flow/bank.mk

# eqcheck refuses a path through a symbolic link and inputs in its working
# folder, so it runs in the real build folder with each level one folder below
EQUIVALENCE_DIR := $(shell mkdir -p $(BUILD)/equivalence && realpath $(BUILD)/equivalence)
EQUIVALENCE_THREADS ?= 3
EQUIVALENCE_WALL ?= 300
EQUIVALENCE_LIBERTY = $(SS_LIBERTY) $(CLOCK_GATE_LIBERTY) $(MACRO_LIBERTY)

# netlists under proof
BANK_SYNTH_CANDIDATE ?= $(BANK_NETLIST)
TOP_SYNTH_CANDIDATE ?= $(TOP_NETLIST)
BANK_FINAL_NETLIST ?= $(BUILD)/flow_bank/final/tywyn_bank.v
TOP_FINAL_NETLIST ?= $(BUILD)/flow_top/final/tywyn_l1.v

# a layout database in place of the final netlist: make equivalence-final BANK_FINAL_DB=...odb
BANK_FINAL_DB ?=
TOP_FINAL_DB ?=

# the levels
tywyn_bank_RTL = $(BANK_RTL)
tywyn_bank_NETLIST = $(BANK_NETLIST)
tywyn_bank_SYNTH_TARGET = bank-synth
tywyn_bank_SYNTH_CANDIDATE = $(BANK_SYNTH_CANDIDATE)
tywyn_bank_FINAL_NETLIST = $(BANK_FINAL_NETLIST)
tywyn_bank_FINAL_DB = $(BANK_FINAL_DB)
tywyn_bank_BLACKBOX =
tywyn_bank_CLOCKS = clk

tywyn_l1_RTL = $(TOP_RTL)
tywyn_l1_NETLIST = $(TOP_NETLIST)
tywyn_l1_SYNTH_TARGET = top-synth
tywyn_l1_SYNTH_CANDIDATE = $(TOP_SYNTH_CANDIDATE)
tywyn_l1_FINAL_NETLIST = $(TOP_FINAL_NETLIST)
tywyn_l1_FINAL_DB = $(TOP_FINAL_DB)
tywyn_l1_BLACKBOX = tywyn_bank
tywyn_l1_CLOCKS = clk hclk

# the bad copy of the fault target: a gate before this bank register
FAULT_REGISTER ?= u_pipe.req_ready$$_SDFF_PP0_

comma := ,
empty :=
space := $(empty) $(empty)
quoted_list = $(subst $(space),$(comma)$(space),$(foreach item,$(1),'$(item)'))

# Synthesis again with its stages kept as hints. The hints are not believed,
# so a proof stays sound if they come from another netlist, but it can then
# stay open.
define stages
rm -rf $(EQUIVALENCE_DIR)/$(1)/stages $(EQUIVALENCE_DIR)/$(1)/rerun
mkdir -p $(EQUIVALENCE_DIR)/$(1)
SYNTH_STAGES=$(EQUIVALENCE_DIR)/$(1)/stages $(MAKE) --no-print-directory -f $(ROOT)/flow/bank.mk $($(1)_SYNTH_TARGET) \
  BUILD=$(EQUIVALENCE_DIR)/$(1)/rerun THREADS=$(EQUIVALENCE_THREADS) \
  SYNTHESIZE='$$(GATESYN) --run-record $$(basename $$@).record.json $(TOOLS_DIR)/equivalence/stages.tcl' \
  > $(EQUIVALENCE_DIR)/$(1)/stages.log 2>&1 || (tail -30 $(EQUIVALENCE_DIR)/$(1)/stages.log; false)
@cmp -s $(EQUIVALENCE_DIR)/$(1)/rerun/synth/$(1)/synth.v $($(1)_NETLIST) || \
  echo "$(1): the hints come from a netlist other than $($(1)_NETLIST)"
endef

# reference from the RTL, optionally without some outputs
define reference
@$(GATESYN) ref --top $(1) $(addprefix --blackbox ,$($(1)_BLACKBOX)) $(addprefix --lib ,$(EQUIVALENCE_LIBERTY)) \
  $(addprefix --remove-port ,$(3)) --threads $(EQUIVALENCE_THREADS) --findings $(EQUIVALENCE_DIR)/$(1)/$(2).findings \
  -o $(EQUIVALENCE_DIR)/$(1)/$(2).v $($(1)_RTL) > $(EQUIVALENCE_DIR)/$(1)/$(2).log 2>&1 || \
  (cat $(EQUIVALENCE_DIR)/$(1)/$(2).log; false)
endef

# Job of one proof: level, reference, candidate, extra keys. The control
# rule is off at the top, since it has two clocks, so glitches and crossings
# are left to the crossing checks.
define job
input_paths:
  - ['$(1)/$(2).v', '$(1)/$(2).v.boxes']
  - ['$(1)/$(3).v', '$(1)/$(2).v.boxes']
verilog_design1_top: '$(1)'
verilog_design2_top: '$(1)'
liberty_files: [$(call quoted_list,$(EQUIVALENCE_LIBERTY))]
mode: replace
golden_x: free
coarse_cells: true
clock: [$(call quoted_list,$($(1)_CLOCKS))]
$(if $(word 2,$($(1)_CLOCKS)),control_rule: off)
$(4)
hints: ['$(1)/stages']
threads: $(EQUIVALENCE_THREADS)
budget_wall_s: $(EQUIVALENCE_WALL)
log_file: $(1).$(3).log
report_json: $(1).$(3).json
endef

# Only exit 0 passes, unless the fifth argument judges the exit status. The
# outer time-out is a guard for a search that overruns its own budget.
define prove
$(file >$(EQUIVALENCE_DIR)/$(1).$(3).yaml,$(call job,$(1),$(2),$(3),$(4)))
@cd $(EQUIVALENCE_DIR) && start=$$SECONDS; \
timeout $$(($(EQUIVALENCE_WALL) + 120)) $(EQCHECK) --config $(1).$(3).yaml > $(1).$(3).out 2>&1; \
status=$$?; \
grep -h "Verdict:" $(1).$(3).out | sed 's/^.*\] //'; \
echo "$(1) $(3): exit $$status after $$((SECONDS - start)) s"; \
$(or $(5),exit $$status)
endef

.DEFAULT_GOAL := equivalence-synth
.SECONDEXPANSION:
.PHONY: equivalence-synth equivalence-final equivalence-fault
equivalence-synth: equivalence-synth-tywyn_bank equivalence-synth-tywyn_l1
equivalence-final: equivalence-final-tywyn_bank equivalence-final-tywyn_l1

# synthesized netlist against the RTL
equivalence-synth-%: $$($$*_NETLIST)
	$(call stages,$*)
	$(call reference,$*,reference)
	cp $($*_SYNTH_CANDIDATE) $(EQUIVALENCE_DIR)/$*/synth.v
	$(call prove,$*,reference,synth,)

# Last layout netlist against the RTL. The chains are stitched and their
# outputs carry flop values, so scan_out leaves both sides and scan_en is
# held low, which also keeps the scan data off the flops and clock gates.
equivalence-final-%:
	@test -f $(or $($*_FINAL_DB),$($*_FINAL_NETLIST)) || \
	  { echo "$*: no layout netlist or database at $(or $($*_FINAL_DB),$($*_FINAL_NETLIST))"; exit 1; }
	$(call stages,$*)
	$(call reference,$*,reference_noscan,scan_out)
	$(if $($*_FINAL_DB),cp $($*_FINAL_DB) $(EQUIVALENCE_DIR)/$*/layout.odb && \
	  EQUIVALENCE_DB=$(EQUIVALENCE_DIR)/$*/layout.odb EQUIVALENCE_NETLIST=$(EQUIVALENCE_DIR)/$*/layout.v \
	  $(LAYPNR) -threads $(EQUIVALENCE_THREADS) -no_init -exit -log $(EQUIVALENCE_DIR)/$*/layout.log \
	  $(TOOLS_DIR)/equivalence/write_netlist.tcl > /dev/null,cp $($*_FINAL_NETLIST) $(EQUIVALENCE_DIR)/$*/layout.v)
	python3 $(TOOLS_DIR)/equivalence/drop_ports.py $(EQUIVALENCE_DIR)/$*/layout.v $(EQUIVALENCE_DIR)/$*/final.v $* scan_out
	$(call prove,$*,reference_noscan,final,constants: {scan_en: 0})

# the synthesized bank with one gate changed must fail
equivalence-fault: $(BANK_NETLIST)
	$(call stages,tywyn_bank)
	$(call reference,tywyn_bank,reference)
	python3 $(ROOT)/tests/cases/equivalence/bad_gate.py $(BANK_NETLIST) $(EQUIVALENCE_DIR)/tywyn_bank/bad.v '$(FAULT_REGISTER)'
	$(call prove,tywyn_bank,reference,bad,,$(fault_judged))

# a time-out or an open proof is no evidence that the fault was seen
fault_judged = if [ $$status -eq 1 ]; then echo "PASS the proof fails on the bad copy"; \
  else echo "FAIL the proof did not find the bad gate"; exit 1; fi
