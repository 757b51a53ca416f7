# include from the repository root: make -f flow/bank.mk TARGET
ROOT ?= $(CURDIR)
TOOLS_DIR ?= $(ROOT)/tools

# The layout's results change with the thread count, so the bank's runs are
# pinned to one count, at which two of them fit beside each other.
THREADS = 3
include $(TOOLS_DIR)/tools.mk

export FLOW_HOME ?= /opt/orfs/flow
BUILD ?= $(ROOT)/build
include $(ROOT)/flow/content.mk
SYNTH_DIR := $(BUILD)/synth
BANK_DIR := $(BUILD)/flow_bank
LIB_DIR := $(FLOW_HOME)/platforms/asap7/lib/NLDM

# Vt flavours: the first gives flops and clock buffers
BANK_VT ?= L SL

# slow corner views, macros last
SS_LIBERTY = $(foreach vt,$(BANK_VT),$(LIB_DIR)/asap7sc7p5t_SEQ_$(vt)VT_SS_nldm_220123.lib \
  $(LIB_DIR)/asap7sc7p5t_INVBUF_$(vt)VT_SS_nldm_220122.lib.gz \
  $(LIB_DIR)/asap7sc7p5t_SIMPLE_$(vt)VT_SS_nldm_211120.lib.gz \
  $(LIB_DIR)/asap7sc7p5t_AO_$(vt)VT_SS_nldm_211120.lib.gz \
  $(LIB_DIR)/asap7sc7p5t_OA_$(vt)VT_SS_nldm_211120.lib.gz)
CLOCK_GATE_LIBERTY = $(LIB_DIR)/asap7sc7p5t_SEQ_RVT_SS_nldm_220123.lib
MACRO_LIBERTY = $(LIB_DIR)/fakeram_256x128.lib $(LIB_DIR)/fakeram7_64x28.lib

# DFFHQx4 has no scan twin, the rest are the platform's own bars, and the
# RVT library is read only for the clock gate that the wrapper instantiates
SYNTH_DONT_USE_CELLS = DFFHQx4_ASAP7_75t_* *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* *_ASAP7_75t_R

# layout frees the scan flops once the swap has put them in, so that repair can size them
LAYOUT_DONT_USE_CELLS = DFFHQx4_ASAP7_75t_* *x1p*_ASAP7* *xp*_ASAP7* SDFL* ICG* *_ASAP7_75t_R

# RTL of the bank
BANK_RTL ?= $(addprefix $(ROOT)/rtl/,tywyn_pkg.sv clock_gate.sv sync_cell.sv sram_data.sv sram_tag.sv) \
  $(wildcard $(ROOT)/rtl/bank_*.sv) $(ROOT)/rtl/tywyn_bank.sv
TOP_RTL ?= $(ROOT)/rtl/tywyn_pkg.sv $(filter-out $(ROOT)/rtl/tywyn_pkg.sv,$(wildcard $(ROOT)/rtl/*.sv))

BANK_NETLIST := $(SYNTH_DIR)/tywyn_bank/synth.v
TOP_NETLIST := $(SYNTH_DIR)/tywyn_l1/synth.v

# registers of the stage-M lock logic, for the spares and the timing reports
BANK_STAGE_M ?= *u_lock_buffer*

.PHONY: bank-synth top-synth
bank-synth: $(BANK_NETLIST)
top-synth: $(TOP_NETLIST)

$(BANK_NETLIST): $(call content,bank-synth,$(BANK_RTL) $(ROOT)/constraints/tywyn_bank/func.sdc \
  $(ROOT)/constraints/tywyn_bank/bank.sdc $(TOOLS_DIR)/synth.tcl)
	mkdir -p $(dir $@)
	SYNTH_TOP=tywyn_bank SYNTH_OUTPUT=$@ SYNTH_RTL="$(BANK_RTL)" SYNTH_INCLUDE=$(ROOT)/rtl SYNTH_RESET=rst_n \
	SYNTH_LIBERTY="$(SS_LIBERTY) $(CLOCK_GATE_LIBERTY) $(MACRO_LIBERTY)" SYNTH_DONT_USE="$(SYNTH_DONT_USE_CELLS)" \
	SYNTH_SDC=$(ROOT)/constraints/tywyn_bank/func.sdc SYNTH_THREADS=$(THREADS) \
	$(SYNTHESIZE) > $(basename $@).log 2>&1 || (tail -30 $(basename $@).log; false)
	tail -5 $(basename $@).log

# the top with every bank as a black box, for the top's own flow
TOP_SDC ?= $(ROOT)/constraints/tywyn_l1/func.sdc
$(TOP_NETLIST): $(call content,top-synth,$(TOP_RTL) $(TOP_SDC) $(TOOLS_DIR)/synth.tcl)
	mkdir -p $(dir $@)
	SYNTH_TOP=tywyn_l1 SYNTH_OUTPUT=$@ SYNTH_RTL="$(TOP_RTL)" SYNTH_INCLUDE=$(ROOT)/rtl SYNTH_BLACKBOX=tywyn_bank \
	SYNTH_LIBERTY="$(SS_LIBERTY) $(CLOCK_GATE_LIBERTY) $(MACRO_LIBERTY)" SYNTH_DONT_USE="$(SYNTH_DONT_USE_CELLS)" \
	SYNTH_SDC=$(TOP_SDC) SYNTH_THREADS=$(THREADS) \
	$(SYNTHESIZE) > $(basename $@).log 2>&1 || (tail -30 $(basename $@).log; false)
	tail -5 $(basename $@).log

FF_LIBERTY = $(subst _SS_,_FF_,$(SS_LIBERTY) $(CLOCK_GATE_LIBERTY)) $(MACRO_LIBERTY)

# layout through the stock flow, from our own netlist
BANK_RESULTS := $(BANK_DIR)/results/asap7/tywyn_bank/base
BANK_LAYOUT = $(PLACE_AND_ROUTE) DESIGN_CONFIG=$(ROOT)/flow/bank/config.mk WORK_HOME=$(BANK_DIR) \
  SYNTH_NETLIST_FILES=$(BANK_NETLIST) BANK_STAGE_M="$(BANK_STAGE_M)" \
  DONT_USE_CELLS="$(LAYOUT_DONT_USE_CELLS)" \
  -o $(BANK_RESULTS)/1_2_yosys.v -o $(BANK_RESULTS)/1_2_yosys.sdc

.PHONY: bank-netlist bank-floorplan bank-place bank-cts bank-grt bank-route bank-final bank-abstract bank-check \
  bank-check-faults bank-timing bank-figures
# The stock flow follows the dates of its own results alone, so a change of
# the bank's scripts, settings or constraints clears them and the layout
# starts again from the floorplan; a new netlist it finds by its date.
BANK_LAYOUT_INPUTS := $(sort $(wildcard $(ROOT)/flow/bank/*.tcl $(ROOT)/flow/bank/*.mk $(ROOT)/constraints/tywyn_bank/*.sdc)) \
  $(ROOT)/flow/eco/find_nets.py $(ROOT)/flow/vt_recover.tcl $(ROOT)/flow/port_buffers.tcl $(wildcard $(TOOLS_DIR)/layout_settings.tcl $(TOOLS_DIR)/route_finish.tcl)
$(BANK_DIR)/layout.inputs: $(call content,bank-layout,$(BANK_LAYOUT_INPUTS))
	rm -rf $(BANK_DIR)/results $(BANK_DIR)/logs $(BANK_DIR)/objects $(BANK_DIR)/reports
	mkdir -p $(BANK_DIR)
	cp $< $@

bank-netlist: $(BANK_NETLIST) $(BANK_DIR)/layout.inputs
	mkdir -p $(BANK_RESULTS)
	cp -p $(BANK_NETLIST) $(BANK_RESULTS)/1_2_yosys.v
	echo "source $(ROOT)/constraints/tywyn_bank/flow.sdc" > $(BANK_RESULTS)/1_2_yosys.sdc

bank-floorplan: bank-netlist
	$(BANK_LAYOUT) floorplan

bank-place: bank-netlist
	$(BANK_LAYOUT) place
	BANK_STAGE_DB=$(BANK_RESULTS)/3_place.odb BANK_STAGE_DEF=$(BANK_DIR)/tywyn_bank_placed.def \
	$(LAYOUT_SCRIPT) -log $(BANK_DIR)/write_placed_def.log $(ROOT)/flow/bank/write_def.tcl

bank-cts: bank-netlist
	$(BANK_LAYOUT) cts

bank-grt: bank-netlist
	$(BANK_LAYOUT) grt

bank-route: bank-netlist
	$(BANK_LAYOUT) route

bank-final: bank-netlist
	$(BANK_LAYOUT) finish
	rm -rf $(BANK_ECO_RESULTS) $(BANK_DIR)/final/*.routed.*
	mkdir -p $(BANK_DIR)/final
	cp $(BANK_RESULTS)/6_final.def $(BANK_DIR)/final/tywyn_bank.def
	cp $(BANK_RESULTS)/6_final.gds $(BANK_DIR)/final/tywyn_bank.gds
	cp $(BANK_RESULTS)/6_final.v $(BANK_DIR)/final/tywyn_bank.v
	cp $(BANK_RESULTS)/6_final.spef $(BANK_DIR)/final/tywyn_bank.spef

# Timing ECO on the routed bank, timed with the parasitics of sign-off's
# last run (signoff run ... --only parasitics,slack). It is a flow variant of
# its own, so that the stock flow's GDS rule streams its DEF, and the routed
# files stay in final/ as tywyn_bank.routed.*. The ECO starts from the routed
# database each time, so the parasitics must be those of the routed layout,
# which the digest of its DEF in sign-off's report shows.
BANK_ECO_VARIANT = eco
BANK_ECO_RESULTS = $(BANK_DIR)/results/asap7/tywyn_bank/$(BANK_ECO_VARIANT)
BANK_ECO_INPUT ?= $(BANK_RESULTS)/6_final.odb
BANK_SIGNOFF ?= $(BUILD)/signoff/tywyn_bank
# The bank keeps 10 ps of hold, as its flow does, since hold inside a block
# reads 4 to 6 ps worse in the top's flat timing than in the block's own.
BANK_ECO_HOLD_MARGIN ?= 10
BANK_ECO_DELAY_CELLS ?= HB1xp67_ASAP7_75t_L BUFx2_ASAP7_75t_L

# Sign-off's own copies of the flop libraries are taken where it wrote them.
# They drop the clock gates' enable conditions, so that registers behind a
# gate whose enable is held high (shift mode) are timed as sign-off times them.
signoff_libraries = $(foreach library,$(1),$(firstword $(wildcard $(BANK_SIGNOFF)/liberty$(library)) $(library)))
BANK_ECO_SETTINGS = ECO_INPUT_DB=$(BANK_ECO_INPUT) ECO_PARASITICS=$(BANK_SIGNOFF)/parasitics \
  ECO_CORNERS="SS TT FF" ECO_MODES="func shift capture" ECO_SDC_DIR=$(ROOT)/constraints/tywyn_bank \
  ECO_LIBERTY_SS="$(call signoff_libraries,$(SS_LIBERTY) $(CLOCK_GATE_LIBERTY) $(MACRO_LIBERTY))" \
  ECO_LIBERTY_TT="$(call signoff_libraries,$(TT_LIBERTY))" ECO_LIBERTY_FF="$(call signoff_libraries,$(FF_LIBERTY))" \
  ECO_HOLD_MARGIN=$(BANK_ECO_HOLD_MARGIN) ECO_SETUP_MARGIN=0 ECO_DELAY_CELLS="$(BANK_ECO_DELAY_CELLS)" \
  ECO_DELAY_CELLS_PER_END=4 ECO_TOOL_SETTINGS=$(ECO_TOOL_SETTINGS) ECO_ROUTE_FINISH=$(ECO_ROUTE_FINISH)

.PHONY: bank-eco
bank-eco:
	test -s $(BANK_ECO_INPUT) || (echo "no routed bank database $(BANK_ECO_INPUT)"; false)
	for corner in SS TT FF; do \
	  test -s $(BANK_SIGNOFF)/parasitics/$$corner.spef || { echo "no sign-off parasitics $$corner.spef"; exit 1; }; done
	routed=$(BANK_DIR)/final/tywyn_bank.routed.def; test -e $$routed || routed=$(BANK_DIR)/final/tywyn_bank.def; \
	  grep -q "$$(sha256sum < $$routed | cut -d' ' -f1)" $(BANK_SIGNOFF)/report.json || \
	  { echo "sign-off's last run did not read the routed layout $$routed"; exit 1; }
	rm -rf $(BANK_ECO_RESULTS)
	mkdir -p $(BANK_ECO_RESULTS)
	$(BANK_LAYOUT) FLOW_VARIANT=$(BANK_ECO_VARIANT) run RUN_SCRIPT=$(ROOT)/flow/eco_timing.tcl \
	  RUN_LOG_NAME_STEM=7_eco_timing $(BANK_ECO_SETTINGS) > $(BANK_DIR)/eco_timing.log 2>&1 || \
	  (tail -30 $(BANK_DIR)/eco_timing.log; false)
	grep 'ECO-' $(BANK_DIR)/eco_timing.log
	test -s $(BANK_ECO_RESULTS)/6_final.spef
	cp $(BANK_RESULTS)/6_final.sdc $(BANK_ECO_RESULTS)/6_final.sdc
	$(BANK_LAYOUT) FLOW_VARIANT=$(BANK_ECO_VARIANT) do-gds > $(BANK_DIR)/eco_gds.log 2>&1 || \
	  (tail -30 $(BANK_DIR)/eco_gds.log; false)
	for kind in def gds v spef; do \
	  test -e $(BANK_DIR)/final/tywyn_bank.routed.$$kind || \
	    mv $(BANK_DIR)/final/tywyn_bank.$$kind $(BANK_DIR)/final/tywyn_bank.routed.$$kind || exit 1; \
	  cp $(BANK_ECO_RESULTS)/6_final.$$kind $(BANK_DIR)/final/tywyn_bank.$$kind || exit 1; \
	done
	$(MAKE) --no-print-directory -f $(ROOT)/flow/bank.mk bank-abstract

# timing of a stage at both corners: make -f flow/bank.mk bank-timing STAGE=3_place
STAGE ?= 3_place
REPORT_SDC ?= $(ROOT)/constraints/tywyn_bank/func.sdc
bank-timing:
	BANK_STAGE_DB=$(BANK_RESULTS)/$(STAGE).odb BANK_REPORT_SDC=$(REPORT_SDC) BANK_STAGE_M="$(BANK_STAGE_M)" \
	BANK_CLOCK_BUILT=$(if $(filter 3_% 2_%,$(STAGE)),0,1) BANK_GLOBAL_ROUTE=$(if $(EXTRACT),2,$(if $(filter 5_% 6_%,$(STAGE)),1,0)) \
	BANK_SLOW_LIBERTY="$(SS_LIBERTY) $(CLOCK_GATE_LIBERTY) $(MACRO_LIBERTY)" BANK_FAST_LIBERTY="$(FF_LIBERTY)" \
	$(LAYOUT_SCRIPT) -log $(BANK_DIR)/timing_$(STAGE).log $(if $(REPORT_SCRIPT),$(REPORT_SCRIPT),$(ROOT)/flow/bank/report.tcl) > /dev/null
	grep -A2 "^corner\|^tns\|^worst" $(BANK_DIR)/timing_$(STAGE).log | head -20

# cell figures of a stage: make -f flow/bank.mk bank-figures STAGE=6_final
bank-figures:
	BANK_STAGE_DB=$(BANK_RESULTS)/$(STAGE).odb BANK_STAGE_M="$(BANK_STAGE_M)" \
	$(LAYOUT_SCRIPT) -log $(BANK_DIR)/figures_$(STAGE).log $(ROOT)/flow/bank/summary.tcl > /dev/null
	grep -v "^\[\|^read\|generated-by" $(BANK_DIR)/figures_$(STAGE).log

# floorplan and scan targets of the placed bank, or of another DEF
CHECK_DEF ?= $(BANK_DIR)/tywyn_bank_placed.def
bank-check:
	mkdir -p $(BANK_DIR)
	BANK_CHECK_DEF=$(CHECK_DEF) BANK_CHECK_CONFIG=$(ROOT)/flow/bank/config.mk CHECK_PENDING=$(ROOT)/signoff/pending \
	$(LAYOUT_SCRIPT) -log $(BANK_DIR)/check_floorplan.log $(ROOT)/flow/check_floorplan.tcl > /dev/null || \
	(grep "^FAIL\|^PASS\|^OPEN\|failed$$" $(BANK_DIR)/check_floorplan.log; false)
	grep "^FAIL\|^PASS\|^OPEN\|failed$$" $(BANK_DIR)/check_floorplan.log

# abstract and timing views for the top, from the final layout or else from the clock tree
# Each corner is written in a session of its own into a scratch folder, and
# the set is moved into place only when it is complete, since the top's flow
# reads the folder at any time. A routed set is marked by the file ROUTED.
# The views follow the timing ECO where it has run.
VIEW_RESULTS ?= $(if $(wildcard $(BANK_ECO_RESULTS)/6_final.odb),$(BANK_ECO_RESULTS),$(BANK_RESULTS))
VIEW_STAGE ?= $(if $(wildcard $(VIEW_RESULTS)/6_final.odb),6_final,4_cts)
VIEW_DIR := $(BANK_DIR)/views
VIEW_SCRATCH := $(BANK_DIR)/views.new
VIEW_SPEF = $(if $(filter 6_final,$(VIEW_STAGE)),$(VIEW_RESULTS)/6_final.spef)
VIEW_SPEF_SOURCE ?= the layout's own extraction
TT_LIBERTY = $(subst _SS_,_TT_,$(SS_LIBERTY) $(CLOCK_GATE_LIBERTY)) $(MACRO_LIBERTY)
BANK_VIEW = BANK_STAGE_DB=$(VIEW_RESULTS)/$(VIEW_STAGE).odb BANK_VIEW_SDC=$(ROOT)/constraints/tywyn_bank/func.sdc \
  BANK_VIEW_DIR=$(VIEW_SCRATCH) $(if $(VIEW_SPEF),BANK_SPEF=$(VIEW_SPEF))
bank-abstract: $(if $(wildcard $(BANK_RESULTS)/6_final.odb),,bank-cts)
	rm -rf $(VIEW_SCRATCH)
	mkdir -p $(VIEW_SCRATCH) $(VIEW_DIR)
	$(BANK_VIEW) BANK_VIEW_CORNER=slow BANK_VIEW_LIBERTY="$(SS_LIBERTY) $(CLOCK_GATE_LIBERTY) $(MACRO_LIBERTY)" \
	$(LAYOUT_SCRIPT) -log $(VIEW_SCRATCH)/slow.log $(ROOT)/flow/bank/views.tcl > /dev/null
	$(BANK_VIEW) BANK_VIEW_CORNER=typ BANK_VIEW_LIBERTY="$(TT_LIBERTY)" \
	$(LAYOUT_SCRIPT) -log $(VIEW_SCRATCH)/typ.log $(ROOT)/flow/bank/views.tcl > /dev/null
	$(BANK_VIEW) BANK_VIEW_CORNER=fast BANK_VIEW_LIBERTY="$(FF_LIBERTY)" \
	$(LAYOUT_SCRIPT) -log $(VIEW_SCRATCH)/fast.log $(ROOT)/flow/bank/views.tcl > /dev/null
	echo "$(VIEW_STAGE) $(notdir $(VIEW_RESULTS))" > $(VIEW_SCRATCH)/stage.txt
	echo "$(if $(VIEW_SPEF),$(VIEW_SPEF_SOURCE),placement estimates)" > $(VIEW_SCRATCH)/extraction.txt
	for view in tywyn_bank.lef tywyn_bank_slow.lib tywyn_bank_typ.lib tywyn_bank_fast.lib; do \
	  test -s $(VIEW_SCRATCH)/$$view || { echo "missing view $$view"; exit 1; }; done
	rm -f $(VIEW_DIR)/ROUTED
	mv -f $(VIEW_SCRATCH)/* $(VIEW_DIR)/
	rmdir $(VIEW_SCRATCH)
	$(if $(filter 6_final,$(VIEW_STAGE)),(date -u; awk '$$1 == "SIZE" {print "die", $$2, "x", $$4, "um"; exit}' \
	  $(VIEW_DIR)/tywyn_bank.lef; grep -m1 "^core" $(VIEW_DIR)/slow.log) > $(VIEW_DIR)/ROUTED)
	ls -la $(VIEW_DIR)

# the check must fail on a bad placed bank
bank-check-faults:
	bash $(ROOT)/tests/cases/floorplan/faults.sh $(BANK_DIR)/tywyn_bank_placed.def
