# include from the repository root: make -f flow/handoff.mk handoff
# The hand-off set of each level: GDS, LEF, Liberty at three corners,
# netlist, SPEF and the SDC of every mode, copied from the final layouts.
ROOT ?= $(CURDIR)
include $(ROOT)/flow/bank.mk

TOP_DIR := $(BUILD)/flow_top
TOP_RESULTS := $(TOP_DIR)/results/asap7/tywyn_l1/base
HANDOFF_DIR := $(BUILD)/handoff
TOP_VIEW_DIR := $(TOP_DIR)/views

# the top's timing views, one corner a session, each with the banks' view of that corner
TOP_VIEW = TOP_STAGE_DB=$(TOP_RESULTS)/6_final.odb TOP_SPEF=$(TOP_RESULTS)/6_final.spef \
  TOP_VIEW_SDC=$(ROOT)/constraints/tywyn_l1/func.sdc TOP_VIEW_BANK_LEF=$(BANK_DIR)/views/tywyn_bank.lef \
  TOP_VIEW_DIR=$(TOP_VIEW_DIR)
.PHONY: top-views handoff
top-views:
	mkdir -p $(TOP_VIEW_DIR)
	$(TOP_VIEW) TOP_VIEW_CORNER=slow TOP_VIEW_LIBERTY="$(SS_LIBERTY) $(CLOCK_GATE_LIBERTY) $(MACRO_LIBERTY) $(BANK_DIR)/views/tywyn_bank_slow.lib" \
	$(LAYOUT_SCRIPT) -log $(TOP_VIEW_DIR)/slow.log $(ROOT)/flow/top/views.tcl > /dev/null
	$(TOP_VIEW) TOP_VIEW_CORNER=typ TOP_VIEW_LIBERTY="$(TT_LIBERTY) $(BANK_DIR)/views/tywyn_bank_typ.lib" \
	$(LAYOUT_SCRIPT) -log $(TOP_VIEW_DIR)/typ.log $(ROOT)/flow/top/views.tcl > /dev/null
	$(TOP_VIEW) TOP_VIEW_CORNER=fast TOP_VIEW_LIBERTY="$(FF_LIBERTY) $(BANK_DIR)/views/tywyn_bank_fast.lib" \
	$(LAYOUT_SCRIPT) -log $(TOP_VIEW_DIR)/fast.log $(ROOT)/flow/top/views.tcl > /dev/null
	for view in tywyn_l1.lef tywyn_l1_slow.lib tywyn_l1_typ.lib tywyn_l1_fast.lib; do \
	  test -s $(TOP_VIEW_DIR)/$$view || { echo "missing view $$view"; exit 1; }; done

# every file must exist, or the target fails
handoff: top-views
	rm -rf $(HANDOFF_DIR)
	mkdir -p $(HANDOFF_DIR)/tywyn_bank $(HANDOFF_DIR)/tywyn_l1
	cp $(BANK_DIR)/final/tywyn_bank.gds $(BANK_DIR)/final/tywyn_bank.v $(BANK_DIR)/final/tywyn_bank.spef \
	  $(BANK_DIR)/views/tywyn_bank.lef $(BANK_DIR)/views/tywyn_bank_slow.lib $(BANK_DIR)/views/tywyn_bank_typ.lib \
	  $(BANK_DIR)/views/tywyn_bank_fast.lib $(ROOT)/constraints/tywyn_bank/*.sdc $(HANDOFF_DIR)/tywyn_bank/
	cp $(TOP_DIR)/final/tywyn_l1.gds $(TOP_DIR)/final/tywyn_l1.v $(TOP_RESULTS)/6_final.spef \
	  $(TOP_VIEW_DIR)/tywyn_l1.lef $(TOP_VIEW_DIR)/tywyn_l1_slow.lib $(TOP_VIEW_DIR)/tywyn_l1_typ.lib \
	  $(TOP_VIEW_DIR)/tywyn_l1_fast.lib $(ROOT)/constraints/tywyn_l1/*.sdc $(HANDOFF_DIR)/tywyn_l1/
	mv $(HANDOFF_DIR)/tywyn_l1/6_final.spef $(HANDOFF_DIR)/tywyn_l1/tywyn_l1.spef
	ls -la $(HANDOFF_DIR)/*
