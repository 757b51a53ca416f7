# include from the repository root: make -f flow/top.mk TARGET
ROOT ?= $(CURDIR)
TOOLS_DIR ?= $(ROOT)/tools
# the layout was made with three threads, and results change with the count
THREADS = 3
include $(TOOLS_DIR)/tools.mk

export FLOW_HOME ?= /opt/orfs/flow
BUILD ?= $(ROOT)/build
include $(ROOT)/flow/content.mk
TOP_DIR ?= $(BUILD)/flow_top
TOP_VARIANT ?= base
TOP_RESULTS := $(TOP_DIR)/results/asap7/tywyn_l1/$(TOP_VARIANT)
TOP_NETLIST ?= $(BUILD)/synth/tywyn_l1/synth.v
BANK_VIEWS ?= $(BUILD)/flow_bank/views

# same bars as synthesis: the platform's own, DFFHQx4 (no scan twin) and
# RVT, which serves only the instantiated clock gates. The scan flops are
# free once the swap has put them in, so that repair can size them.
TOP_DONT_USE = DFFHQx4_ASAP7_75t_* *x1p*_ASAP7* *xp*_ASAP7* SDFL* ICG* *_ASAP7_75t_R

TOP_LAYOUT = $(PLACE_AND_ROUTE) DESIGN_CONFIG=$(ROOT)/flow/top/config.mk WORK_HOME=$(TOP_DIR) \
  TOP_TOOL_SETTINGS=$(TOOLS_DIR)/top_settings.tcl TOP_LONG_NETS=$(TOOLS_DIR)/top_long_nets.tcl \
  FLOW_VARIANT=$(TOP_VARIANT) TOP_NETLIST=$(TOP_NETLIST) BANK_VIEWS=$(BANK_VIEWS) \
  DONT_USE_CELLS="$(TOP_DONT_USE)" \
  -o $(TOP_RESULTS)/1_2_yosys.v -o $(TOP_RESULTS)/1_2_yosys.sdc

.PHONY: top-timing top-synth top-netlist top-floorplan top-place top-cts top-route top-placed-def top-congestion top-check top-early top-final top-layout top-eco
top-synth:
	$(MAKE) -f $(ROOT)/flow/bank.mk top-synth THREADS=$(THREADS)

# The stock flow starts from our netlist, and its copy of the SDC reads the
# committed one, so that the common constraints are found beside it. A new
# netlist, new constraints or new bank views start the layout afresh.
TOP_CONSTRAINTS = $(wildcard $(ROOT)/constraints/tywyn_l1/*.sdc)
$(TOP_RESULTS)/1_2_yosys.v: $(call content,top-layout,$(TOP_NETLIST) $(TOP_CONSTRAINTS) $(wildcard $(BANK_VIEWS)/tywyn_bank*))
	rm -rf $(TOP_RESULTS)
	mkdir -p $(TOP_RESULTS)
	cp $(TOP_NETLIST) $@
	echo "source $(ROOT)/constraints/tywyn_l1/flow.sdc" > $(TOP_RESULTS)/1_2_yosys.sdc

top-netlist: top-synth $(TOP_RESULTS)/1_2_yosys.v

# The stock flow does not follow our hook scripts, so these stages always
# run again from the floorplan.
top-floorplan: top-netlist
	$(TOP_LAYOUT) clean_floorplan
	$(TOP_LAYOUT) floorplan

top-place: top-netlist
	$(TOP_LAYOUT) clean_floorplan clean_place
	$(TOP_LAYOUT) place
	$(MAKE) -f $(ROOT)/flow/top.mk top-placed-def

top-cts: top-netlist
	$(TOP_LAYOUT) cts

top-route: top-netlist
	$(TOP_LAYOUT) route

# fill, the final report and the GDS with the banks merged in, copied to
# the names that sign-off reads
top-final: top-netlist
	$(TOP_LAYOUT) finish
	rm -rf $(TOP_DIR)/results/asap7/tywyn_l1/$(TOP_VARIANT)_eco* $(TOP_DIR)/final/*.routed.*
	mkdir -p $(TOP_DIR)/final
	cp $(TOP_RESULTS)/6_final.def $(TOP_DIR)/final/tywyn_l1.def
	cp $(TOP_RESULTS)/6_final.gds $(TOP_DIR)/final/tywyn_l1.gds
	cp $(TOP_RESULTS)/6_final.v $(TOP_DIR)/final/tywyn_l1.v

# netlist to GDS
top-layout: top-place top-cts top-route top-final

# Timing ECO on the routed top, timed with the parasitics of sign-off's last
# run, as the bank's (flow/bank.mk, bank-eco). The banks are timed by their
# views of each corner.
# The ECO times the nets that it adds on its own estimates, which read hold at
# FF 11.8 to 16.9 ps better than sign-off's extraction of the same nets, the
# more the more cells it adds. A second round, on sign-off's extraction of the
# first round's layout, mends what those estimates missed.
TOP_ECO_ROUND ?= 1
eco_variant = $(TOP_VARIANT)_eco$(if $(filter-out 1,$(1)),$(1))
TOP_ECO_VARIANT = $(call eco_variant,$(TOP_ECO_ROUND))
TOP_ECO_RESULTS = $(TOP_DIR)/results/asap7/tywyn_l1/$(TOP_ECO_VARIANT)
TOP_ECO_INPUT ?= $(if $(filter 1,$(TOP_ECO_ROUND)),$(TOP_RESULTS)/6_final.odb,$(TOP_DIR)/results/asap7/tywyn_l1/$(call \
  eco_variant,$(shell expr $(TOP_ECO_ROUND) - 1))/6_final.odb)
TOP_ECO_READ = $(TOP_DIR)/final/tywyn_l1.$(if $(and $(filter 1,$(TOP_ECO_ROUND)),$(wildcard $(TOP_DIR)/final/tywyn_l1.routed.def)),routed.)def
TOP_SIGNOFF ?= $(BUILD)/signoff/tywyn_l1
TOP_ECO_HOLD_MARGIN ?= 15
TOP_ECO_CORNERS ?= SS TT FF
TOP_ECO_DELAY_CELLS ?= HB1xp67_ASAP7_75t_L BUFx2_ASAP7_75t_L
TOP_ECO_SLEW_MARGIN ?= 10
top_signoff_libraries = $(foreach library,$(1),$(firstword $(wildcard $(TOP_SIGNOFF)/liberty$(library)) $(library)))
TOP_ECO_SETTINGS = ECO_INPUT_DB=$(TOP_ECO_INPUT) ECO_PARASITICS=$(TOP_SIGNOFF)/parasitics \
  ECO_CORNERS="$(TOP_ECO_CORNERS)" ECO_MODES="func shift capture" ECO_SDC_DIR=$(ROOT)/constraints/tywyn_l1 \
  ECO_LIBERTY_SS="$(call top_signoff_libraries,$(TOP_SS_LIBERTY)) $(BANK_VIEWS)/tywyn_bank_slow.lib" \
  ECO_LIBERTY_TT="$(call top_signoff_libraries,$(subst _SS_,_TT_,$(TOP_SS_LIBERTY))) $(BANK_VIEWS)/tywyn_bank_typ.lib" \
  ECO_LIBERTY_FF="$(call top_signoff_libraries,$(subst _SS_,_FF_,$(TOP_SS_LIBERTY))) $(BANK_VIEWS)/tywyn_bank_fast.lib" \
  ECO_HOLD_MARGIN=$(TOP_ECO_HOLD_MARGIN) ECO_SETUP_MARGIN=0 ECO_DELAY_CELLS="$(TOP_ECO_DELAY_CELLS)" \
  ECO_DELAY_CELLS_PER_END=4 ECO_SLEW_REPORTS="$(wildcard $(TOP_SIGNOFF)/timing/*/*/max_slew.rpt)" \
  ECO_SLEW_MARGIN=$(TOP_ECO_SLEW_MARGIN) ECO_SLEW_BUFFER=BUFx6f ECO_SLEW_INVERTER=INVx6 \
  ECO_TOOL_SETTINGS=$(ECO_TOOL_SETTINGS) ECO_ROUTE_FINISH=$(ECO_ROUTE_FINISH)

# The timing of the routed top as the ECO reads it, changing nothing:
# make -f flow/top.mk top-eco-read [TOP_ECO_ROUND=N] [TOP_ECO_CORNERS=FF]
.PHONY: top-eco top-eco-read
top-eco-read:
	$(TOP_LAYOUT) FLOW_VARIANT=$(TOP_ECO_VARIANT)_read run RUN_SCRIPT=$(ROOT)/flow/eco_timing.tcl \
	  RUN_LOG_NAME_STEM=7_eco_read $(TOP_ECO_SETTINGS) ECO_READ_ONLY=1 > $(TOP_DIR)/eco_read.log 2>&1 || \
	  (tail -30 $(TOP_DIR)/eco_read.log; false)
	grep 'ECO-' $(TOP_DIR)/eco_read.log

top-eco:
	test -s $(TOP_ECO_INPUT) || (echo "no routed top database $(TOP_ECO_INPUT)"; false)
	for corner in SS TT FF; do \
	  test -s $(TOP_SIGNOFF)/parasitics/$$corner.spef || { echo "no sign-off parasitics $$corner.spef"; exit 1; }; \
	  for mode in func shift capture; do test -s $(TOP_SIGNOFF)/timing/$$mode/$$corner/max_slew.rpt || \
	    { echo "no sign-off slew reading timing/$$mode/$$corner/max_slew.rpt"; exit 1; }; done; done
	grep -q "$$(sha256sum < $(TOP_ECO_READ) | cut -d' ' -f1)" $(TOP_SIGNOFF)/report.json || \
	  { echo "sign-off's last run did not read the layout $(TOP_ECO_READ) of ECO round $(TOP_ECO_ROUND)"; exit 1; }
	rm -rf $(TOP_ECO_RESULTS)
	mkdir -p $(TOP_ECO_RESULTS)
	$(TOP_LAYOUT) FLOW_VARIANT=$(TOP_ECO_VARIANT) run RUN_SCRIPT=$(ROOT)/flow/eco_timing.tcl \
	  RUN_LOG_NAME_STEM=7_eco_timing $(TOP_ECO_SETTINGS) > $(TOP_DIR)/eco_timing.log 2>&1 || \
	  (tail -30 $(TOP_DIR)/eco_timing.log; false)
	grep 'ECO-' $(TOP_DIR)/eco_timing.log
	test -s $(TOP_ECO_RESULTS)/6_final.spef
	cp $(TOP_RESULTS)/6_final.sdc $(TOP_ECO_RESULTS)/6_final.sdc
	$(TOP_LAYOUT) FLOW_VARIANT=$(TOP_ECO_VARIANT) do-gds > $(TOP_DIR)/eco_gds.log 2>&1 || \
	  (tail -30 $(TOP_DIR)/eco_gds.log; false)
	for kind in def gds v spef; do \
	  if [ -e $(TOP_DIR)/final/tywyn_l1.$$kind ] && [ ! -e $(TOP_DIR)/final/tywyn_l1.routed.$$kind ]; then \
	    mv $(TOP_DIR)/final/tywyn_l1.$$kind $(TOP_DIR)/final/tywyn_l1.routed.$$kind || exit 1; fi; \
	  cp $(TOP_ECO_RESULTS)/6_final.$$kind $(TOP_DIR)/final/tywyn_l1.$$kind || exit 1; \
	done

top-placed-def:
	TOP_STAGE_DB=$(TOP_RESULTS)/3_place.odb TOP_STAGE_DEF=$(TOP_DIR)/tywyn_l1_placed.def \
	$(LAYOUT_SCRIPT) -log $(TOP_DIR)/write_placed_def.log $(ROOT)/flow/top/write_def.tcl

# first global route of the placed top and the load at the middle cut
TOP_SETTING = $(shell sed -n 's/^export $(1) ?= //p' $(ROOT)/flow/top/config.mk)
TOP_CHANNEL_HEIGHT ?= $(call TOP_SETTING,TOP_CHANNEL_HEIGHT)
TOP_ROUTE_SETTINGS = MIN_ROUTING_LAYER=M2 MIN_CLK_ROUTING_LAYER=M4 MAX_ROUTING_LAYER=M7 \
  $(foreach name,TOP_ADJUST_M2 TOP_ADJUST_LOWER TOP_ADJUST_UPPER,$(name)=$(call TOP_SETTING,$(name)))
top-congestion:
	TOP_STAGE_DB=$(TOP_RESULTS)/3_place.odb TOP_CONGESTION_REPORT=$(TOP_DIR)/congestion.rpt TOP_LONG_NETS=$(TOOLS_DIR)/top_long_nets.tcl \
	TOP_CHANNEL_HEIGHT=$(TOP_CHANNEL_HEIGHT) $(TOP_ROUTE_SETTINGS) $(LAYOUT_SCRIPT) -log $(TOP_DIR)/cut_report.log $(ROOT)/flow/top/cut_report.tcl > /dev/null
	grep -A8 "^middle cut" $(TOP_DIR)/cut_report.log

# floorplan targets of the placed top, or of another DEF
CHECK_DEF ?= $(TOP_DIR)/tywyn_l1_placed.def
top-check:
	TOP_CHECK_DEF=$(CHECK_DEF) TOP_CHECK_BANK_LEF=$(BANK_VIEWS)/tywyn_bank.lef TOP_CHECK_CONFIG=$(ROOT)/flow/top/config.mk \
	$(LAYOUT_SCRIPT) -log $(TOP_DIR)/check_floorplan.log $(ROOT)/flow/top/check.tcl > /dev/null || \
	(grep "^FAIL\|^PASS\|^INFO\|failed$$" $(TOP_DIR)/check_floorplan.log; false)
	grep "^FAIL\|^PASS\|^INFO\|failed$$" $(TOP_DIR)/check_floorplan.log

# timing, clock and cell figures of a stage at both corners:
# make -f flow/top.mk top-timing STAGE=5_route PARASITICS=global
STAGE ?= 4_cts
PARASITICS ?= placement
REPORT_SDC ?= $(ROOT)/constraints/tywyn_l1/func.sdc
TOP_LIB_DIR = $(FLOW_HOME)/platforms/asap7/lib/NLDM
TOP_SS_LIBERTY = $(foreach vt,L SL R,$(foreach kind,AO_$(vt)VT_SS_nldm_211120.lib.gz INVBUF_$(vt)VT_SS_nldm_220122.lib.gz \
  OA_$(vt)VT_SS_nldm_211120.lib.gz SIMPLE_$(vt)VT_SS_nldm_211120.lib.gz SEQ_$(vt)VT_SS_nldm_220123.lib,$(TOP_LIB_DIR)/asap7sc7p5t_$(kind)))
top-timing:
	TOP_STAGE_DB=$(TOP_RESULTS)/$(STAGE).odb TOP_REPORT_SDC=$(REPORT_SDC) TOP_PARASITICS=$(PARASITICS) \
	TOP_SLOW_LIBERTY="$(TOP_SS_LIBERTY) $(BANK_VIEWS)/tywyn_bank_slow.lib" \
	TOP_FAST_LIBERTY="$(subst _SS_,_FF_,$(TOP_SS_LIBERTY)) $(BANK_VIEWS)/tywyn_bank_fast.lib" \
	$(LAYOUT_SCRIPT) -log $(TOP_DIR)/timing_$(STAGE)_$(PARASITICS).log $(ROOT)/flow/top/report.tcl > /dev/null
	grep -A1 "^summary\|^worst\|^tns\|^cells\|^Clock\|Latency\|Skew" $(TOP_DIR)/timing_$(STAGE)_$(PARASITICS).log | head -40

# constraints and taps of the placed top
top-early:
	signoff run signoff/tywyn_l1.toml --early $(TOP_DIR)/tywyn_l1_placed.def --out $(BUILD)/signoff_early/tywyn_l1
