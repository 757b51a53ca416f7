# B0 changes: make eco-rtl, eco-bench, eco-mutants, eco-trial-bank, eco-trial-top, eco-proof-bank,
# b0-bank, b0-bank-synth, b0-bank-timing, b0-top, b0-top-synth, b0-top-timing
ROOT ?= $(CURDIR)
TOOLS_DIR ?= $(ROOT)/tools
include $(TOOLS_DIR)/tools.mk

export FLOW_HOME ?= /opt/orfs/flow
BUILD ?= $(ROOT)/build
include $(ROOT)/flow/content.mk
ECO_DIR ?= $(BUILD)/eco
ECO_FLOW := $(ROOT)/flow/eco
ECO_THREADS ?= 2
ECO_LIB := $(FLOW_HOME)/platforms/asap7/lib/NLDM

# slow corner views of every Vt in the layouts, macros last
ECO_SS_LIBERTY = $(foreach vt,L SL,$(ECO_LIB)/asap7sc7p5t_SEQ_$(vt)VT_SS_nldm_220123.lib \
  $(ECO_LIB)/asap7sc7p5t_INVBUF_$(vt)VT_SS_nldm_220122.lib.gz \
  $(ECO_LIB)/asap7sc7p5t_SIMPLE_$(vt)VT_SS_nldm_211120.lib.gz \
  $(ECO_LIB)/asap7sc7p5t_AO_$(vt)VT_SS_nldm_211120.lib.gz \
  $(ECO_LIB)/asap7sc7p5t_OA_$(vt)VT_SS_nldm_211120.lib.gz) \
  $(ECO_LIB)/asap7sc7p5t_SEQ_RVT_SS_nldm_220123.lib
ECO_MACRO_LIBERTY = $(ECO_LIB)/fakeram_256x128.lib $(ECO_LIB)/fakeram7_64x28.lib
ECO_FUNCTIONS = --liberty '$(ECO_LIB)/asap7sc7p5t_*_SS_*'

# RTL copies with each patch, and both together
ECO_CHANGES := forwarding refusal_bit
.PHONY: eco-rtl eco-bench eco-trial-bank eco-trial-top
ECO_DESIGNS := $(ECO_DIR)/designs/tywyn_bank_b0.json $(ECO_DIR)/designs/tywyn_l1_b0.json
eco-rtl: $(foreach change,$(ECO_CHANGES) b0,$(ECO_DIR)/rtl_$(change)/rtl/.patched) $(ECO_DESIGNS)

# the B0 designs that sign-off reads: the bank with the forward alone, the
# top with both changes
ECO_RELATIVE := $(patsubst $(ROOT)/%,%,$(ECO_DIR))
$(ECO_DIR)/designs/tywyn_bank_b0.json: $(call content,b0-bank-design,$(ROOT)/designs/tywyn_bank.json $(ECO_FLOW)/b0_design.py)
	mkdir -p $(dir $@)
	python3 $(ECO_FLOW)/b0_design.py $(ROOT)/designs/tywyn_bank.json $(ECO_RELATIVE)/rtl_forwarding $@ +forwarding=1
$(ECO_DIR)/designs/tywyn_l1_b0.json: $(call content,b0-top-design,$(ROOT)/designs/tywyn_l1.json $(ECO_FLOW)/b0_design.py)
	mkdir -p $(dir $@)
	python3 $(ECO_FLOW)/b0_design.py $(ROOT)/designs/tywyn_l1.json $(ECO_RELATIVE)/rtl_b0 $@ +revision=1

$(ECO_DIR)/rtl_%/rtl/.patched: $(call content,b0-rtl,$(sort $(wildcard $(ROOT)/rtl/*.sv $(ROOT)/eco/*.patch)))
	rm -rf $(ECO_DIR)/rtl_$* && mkdir -p $(ECO_DIR)/rtl_$*
	cp -r $(ROOT)/rtl $(ECO_DIR)/rtl_$*/rtl
	ln -s $(ROOT)/tb $(ECO_DIR)/rtl_$*/tb
	for patch in $(if $(filter b0,$*),$(ECO_CHANGES),$*); do \
	  patch -s -p1 -d $(ECO_DIR)/rtl_$* < $(ROOT)/eco/b0_$$patch.patch || exit 1; \
	done
	touch $@

# The testbench of each patched copy, every run expecting the changes of that copy. The
# directed B0 cases stand in the locks run (forwarding) and the ahb run (refusal bit), so
# each of these runs must also fail when it expects the other revision of its change, on
# rtl/ and on every copy, or the cases cannot tell the revisions apart.
ECO_EXPECT := forwarding:+forwarding=1 refusal_bit:+refusal_bit=1 b0:+revision=1
ECO_CASE_RUNS := forwarding:test=locks refusal_bit:test=ahb
ECO_A0_BENCH := $(ROOT)/build/tb/obj/Vtywyn_tb

eco-bench: eco-rtl
	$(MAKE) --no-print-directory -f tb/tb.mk bench-build BENCH_JOBS=$(ECO_THREADS)
	@failed=; \
	for copy in $(ECO_EXPECT); do \
	  change=$${copy%%:*}; expect=$${copy#*:}; \
	  echo "== $$change, $$expect"; \
	  (cd $(ECO_DIR)/rtl_$$change && $(MAKE) --no-print-directory -f tb/tb.mk bench BENCH_DIR=$(ECO_DIR)/rtl_$$change/bench \
	    BENCH_JOBS=$(ECO_THREADS) BENCH_ARGS="$$expect") || failed="$$failed $$change"; \
	done; \
	echo "== each change's runs expecting the other revision"; \
	mkdir -p $(ECO_DIR)/cross; \
	for copy in a0 $(ECO_CHANGES) b0; do \
	  for check in $(ECO_CASE_RUNS); do \
	    change=$${check%%:*}; run=$${check#*:}; \
	    case $$copy in \
	      a0) bench=$(ECO_A0_BENCH); args="+$$change=1";; \
	      b0) bench=$(ECO_DIR)/rtl_b0/bench/obj/Vtywyn_tb; args="+revision=1 +$$change=0";; \
	      $$change) bench=$(ECO_DIR)/rtl_$$copy/bench/obj/Vtywyn_tb; args="+$$change=0";; \
	      *) continue;; \
	    esac; \
	    log=$(ECO_DIR)/cross/$$copy.$$change.log; \
	    $$bench +$$(echo $$run | sed 's/,/ +/g') $$args +period_ns=0.851 > $$log 2>&1; \
	    if grep -v '^- ' $$log | tail -1 | grep -qx 'BENCH PASS'; then \
	      verdict="PASSES, so its cases miss the change"; failed="$$failed $$copy/$$change"; \
	    else \
	      verdict="fails, $$(grep -c 'BENCH ERROR' $$log) errors"; \
	    fi; \
	    printf '%-12s %-10s %-28s %s\n' $$copy $$run "$$args" "$$verdict"; \
	  done; \
	done; \
	if [ -n "$$failed" ]; then echo "eco-bench failed:$$failed"; exit 1; fi

# hand mutants of the patched lines, all in one copy of rtl_b0, each switched on by a plusarg
.PHONY: eco-mutants
eco-mutants: $(ECO_DIR)/rtl_b0/rtl/.patched
	python3 $(ECO_FLOW)/mutants.py $(ECO_DIR)/rtl_b0 $(ECO_DIR)/mutants --jobs $(ECO_THREADS)

# bank: the newest stage of the A0 layout, or ECO_BANK_DB
ECO_BANK_RESULTS := $(ROOT)/build/flow_bank/results/asap7/tywyn_bank/base
ECO_BANK_DB ?= $(firstword $(wildcard $(addprefix $(ECO_BANK_RESULTS)/,6_final.odb 5_route.odb 4_cts.odb)))
ECO_BANK_STAGE = $(basename $(notdir $(ECO_BANK_DB)))
ECO_BANK_ROUTED = $(if $(filter 5_1_% 5_2_%,$(ECO_BANK_STAGE)),global,$(if $(filter 5_% 6_%,$(ECO_BANK_STAGE)),1,0))
ECO_BANK_PARASITICS ?= $(if $(filter 1,$(ECO_BANK_ROUTED)),extract,$(if $(filter global,$(ECO_BANK_ROUTED)),global_route,placement))

# the bank's routing layers and capacities, for the incremental routes
ECO_BANK_ROUTE_SETUP = MIN_ROUTING_LAYER=M2 MIN_CLK_ROUTING_LAYER=M3 MAX_ROUTING_LAYER=M5 BANK_REPAIR_ARGS= \
  ECO_ROUTE_SETUP=$(ROOT)/flow/bank/fastroute.tcl
ECO_BANK_GROUPS = lock_buffer {u_lock_buffer*} grant_table {u_pipe.table_* u_pipe.gnt_*} \
  tag_write_buffer {u_tags.g_buffer* u_tags.buffer_valid*} tag_macros {u_tags.g_way*}
ECO_BANK := $(ECO_DIR)/bank

eco-trial-bank eco-trial-top eco-bench: THREADS = $(ECO_THREADS)

define eco_timing
	@ECO_LIBERTY="$(1)" ECO_DB=$(2).odb ECO_SDC=$(3) ECO_CLOCK_BUILT=$(4) ECO_PARASITICS=$(5) ECO_GROUPS="$(6)" \
	$(LAYOUT_SCRIPT) -log $(2).timing.log $(ECO_FLOW)/timing.tcl > /dev/null
	@grep -A2 '^summary' $(2).timing.log | tail -2
	@grep -A7 '^group' $(2).timing.log | grep 'group\|MET\|VIOLATED' | head -12
endef

eco-trial-bank:
	test -n "$(ECO_BANK_DB)" || (echo "no bank database"; false)
	mkdir -p $(ECO_BANK)
	cp $(ECO_BANK_DB) $(ECO_BANK)/a0.odb
	ECO_DB=$(ECO_BANK)/a0.odb ECO_NETLIST=$(ECO_BANK)/a0.v $(LAYOUT_SCRIPT) -log $(ECO_BANK)/netlist.log \
	  $(ECO_FLOW)/write_netlist.tcl > /dev/null
	test -s $(B0_BANK_REFERENCE) || { echo "no forwarding netlist $(B0_BANK_REFERENCE): make -f flow/eco.mk b0-bank-synth"; exit 1; }
	python3 $(ECO_FLOW)/find_nets.py bank $(ECO_BANK)/a0.v $(ECO_BANK)/found.tcl $(ECO_FUNCTIONS) > $(ECO_BANK)/found.log
	python3 $(ECO_FLOW)/find_lock_loads.py $(ECO_BANK)/a0.v $(B0_BANK_REFERENCE) $(ECO_BANK)/found.tcl $(ECO_FUNCTIONS) \
	  >> $(ECO_BANK)/found.log 2>&1
	$(ECO_BANK_ROUTE_SETUP) ECO_INPUT_DB=$(ECO_BANK)/a0.odb ECO_FOUND=$(ECO_BANK)/found.tcl ECO_OUTPUT=$(ECO_BANK)/b0 ECO_ROUTE=$(ECO_BANK_ROUTED) \
	  $(LAYOUT_SCRIPT) -log $(ECO_BANK)/eco.log $(ECO_FLOW)/bank_forwarding.tcl > /dev/null
	grep 'ECO-' $(ECO_BANK)/eco.log
	tail -8 $(ECO_BANK)/b0.gates.txt
	@echo "A0, $(ECO_BANK_STAGE)"
	$(call eco_timing,$(ECO_SS_LIBERTY) $(ECO_MACRO_LIBERTY),$(ECO_BANK)/a0,$(ROOT)/constraints/tywyn_bank/func.sdc,1,$(ECO_BANK_PARASITICS),$(ECO_BANK_GROUPS))
	@echo "B0, $(ECO_BANK_STAGE) after the ECO"
	$(call eco_timing,$(ECO_SS_LIBERTY) $(ECO_MACRO_LIBERTY),$(ECO_BANK)/b0,$(ROOT)/constraints/tywyn_bank/func.sdc,1,$(ECO_BANK_PARASITICS),$(ECO_BANK_GROUPS))

# top: the newest stage of the A0 layout, or ECO_TOP_DB, read with the bank's views
ECO_TOP_RESULTS := $(ROOT)/build/flow_top/results/asap7/tywyn_l1/base
ECO_TOP_DB ?= $(firstword $(wildcard $(addprefix $(ECO_TOP_RESULTS)/,6_final.odb 5_route.odb 4_cts.odb 3_place.odb)))
ECO_TOP_STAGE = $(basename $(notdir $(ECO_TOP_DB)))
ECO_TOP_ROUTED = $(if $(filter 5_% 6_%,$(ECO_TOP_STAGE)),1,0)
ECO_TOP_CLOCK_BUILT = $(if $(filter 3_% 2_%,$(ECO_TOP_STAGE)),0,1)
ECO_TOP_PARASITICS ?= $(if $(filter 1,$(ECO_TOP_ROUTED)),extract,placement)
ECO_BANK_VIEWS ?= $(ROOT)/build/snap/bank_views/tywyn_bank_slow.lib
ECO_TOP_GROUPS = register_file {u_ahb_regs.u_reg_file.error* u_ahb_regs.u_reg_file.read_data*} \
  spare_flops {spare_rf_* spare_ahb*}
ECO_TOP := $(ECO_DIR)/top

eco-trial-top:
	test -n "$(ECO_TOP_DB)" || (echo "no top database"; false)
	mkdir -p $(ECO_TOP)
	cp $(ECO_TOP_DB) $(ECO_TOP)/a0.odb
	ECO_DB=$(ECO_TOP)/a0.odb ECO_NETLIST=$(ECO_TOP)/a0.v $(LAYOUT_SCRIPT) -log $(ECO_TOP)/netlist.log \
	  $(ECO_FLOW)/write_netlist.tcl > /dev/null
	python3 $(ECO_FLOW)/find_nets.py top $(ECO_TOP)/a0.v $(ECO_TOP)/found.tcl $(ECO_FUNCTIONS) > $(ECO_TOP)/found.log
	ECO_INPUT_DB=$(ECO_TOP)/a0.odb ECO_FOUND=$(ECO_TOP)/found.tcl ECO_OUTPUT=$(ECO_TOP)/b0 ECO_ROUTE=$(ECO_TOP_ROUTED) \
	  $(LAYOUT_SCRIPT) -log $(ECO_TOP)/eco.log $(ECO_FLOW)/top_refusal.tcl > /dev/null
	grep 'ECO-' $(ECO_TOP)/eco.log
	tail -8 $(ECO_TOP)/b0.gates.txt
	@echo "A0, $(ECO_TOP_STAGE)"
	$(call eco_timing,$(ECO_SS_LIBERTY) $(ECO_BANK_VIEWS),$(ECO_TOP)/a0,$(ROOT)/constraints/tywyn_l1/func.sdc,$(ECO_TOP_CLOCK_BUILT),$(ECO_TOP_PARASITICS),$(ECO_TOP_GROUPS))
	@echo "B0, $(ECO_TOP_STAGE) after the ECO"
	$(call eco_timing,$(ECO_SS_LIBERTY) $(ECO_BANK_VIEWS),$(ECO_TOP)/b0,$(ROOT)/constraints/tywyn_l1/func.sdc,$(ECO_TOP_CLOCK_BUILT),$(ECO_TOP_PARASITICS),$(ECO_TOP_GROUPS))

# proof of the bank after the ECO against the patched RTL, by the equivalence
# targets of the tools, with hints from a synthesis of the patched RTL: the
# B0 stage's database, else the trial's
ECO_BANK_RTL = $(addprefix $(ECO_DIR)/rtl_forwarding/rtl/,tywyn_pkg.sv clock_gate.sv sync_cell.sv sram_data.sv \
  sram_tag.sv) $(wildcard $(ECO_DIR)/rtl_forwarding/rtl/bank_*.sv) $(ECO_DIR)/rtl_forwarding/rtl/tywyn_bank.sv
ECO_PROOF_DB ?= $(firstword $(wildcard $(B0_BANK_RESULTS)/6_final.odb) $(ECO_BANK)/b0.odb)
.PHONY: eco-proof-bank
eco-proof-bank: $(ECO_DIR)/rtl_forwarding/rtl/.patched
	$(MAKE) --no-print-directory -f $(ROOT)/tools/equivalence.mk equivalence-final-tywyn_bank ROOT=$(ROOT) \
	  BUILD=$(ECO_DIR)/proof BANK_RTL="$(ECO_BANK_RTL)" BANK_FINAL_DB=$(ECO_PROOF_DB) \
	  EQUIVALENCE_THREADS=$(ECO_THREADS) EQUIVALENCE_WALL=600

# proof of the B0 top against the RTL with both patches, the banks black boxes
ECO_TOP_RTL = $(ECO_DIR)/rtl_b0/rtl/tywyn_pkg.sv $(filter-out $(ECO_DIR)/rtl_b0/rtl/tywyn_pkg.sv,$(wildcard $(ECO_DIR)/rtl_b0/rtl/*.sv))
.PHONY: eco-proof-top
eco-proof-top: $(ECO_DIR)/rtl_b0/rtl/.patched
	test -s $(B0_TOP_RESULTS)/6_final.odb || { echo "no B0 top, run b0-top"; exit 1; }
	$(MAKE) --no-print-directory -f $(ROOT)/tools/equivalence.mk equivalence-final-tywyn_l1 ROOT=$(ROOT) \
	  BUILD=$(ECO_DIR)/proof TOP_RTL="$(ECO_TOP_RTL)" TOP_FINAL_DB=$(B0_TOP_RESULTS)/6_final.odb \
	  EQUIVALENCE_THREADS=$(ECO_THREADS) EQUIVALENCE_WALL=1200

# B0 bank: the forwarding ECO on the final A0 bank database, with incremental
# global and detailed routes of the touched nets alone, the stock flow's GDS
# rule of a flow variant of its own, and the bank's views
B0_BANK_A0 := $(ROOT)/build/flow_bank/results/asap7/tywyn_bank
B0_BANK_DB ?= $(firstword $(wildcard $(B0_BANK_A0)/eco/6_final.odb) $(B0_BANK_A0)/base/6_final.odb)
B0_DIR ?= $(ROOT)/build/b0
# the forwarding RTL's synthesized netlist, against which find_lock_loads.py
# chooses the lock-bit loads that the forward masks
B0_BANK_REFERENCE = $(ROOT)/build/b0/synth/tywyn_bank/synth.v
B0_BANK_DIR ?= $(B0_DIR)/flow_bank
B0_BANK_VARIANT = b0
B0_BANK_RESULTS = $(B0_BANK_DIR)/results/asap7/tywyn_bank/$(B0_BANK_VARIANT)
B0_THREADS ?= 4
B0_BANK_LAYOUT = $(PLACE_AND_ROUTE) DESIGN_CONFIG=$(ROOT)/flow/bank/config.mk WORK_HOME=$(B0_BANK_DIR) \
  FLOW_VARIANT=$(B0_BANK_VARIANT)
B0_BANK_ECO = ECO_INPUT_DB=$(B0_BANK_DB) ECO_FOUND=$(B0_BANK_DIR)/found.tcl ECO_OUTPUT=$(B0_BANK_RESULTS)/6_final \
  ECO_ROUTE=1 ECO_ROUTE_SETUP=$(ROOT)/flow/bank/fastroute.tcl ECO_ROUTE_FINISH=$(ECO_ROUTE_FINISH) \
  ECO_RCX_RULES=$(FLOW_HOME)/platforms/asap7/rcx_patterns.rules

.PHONY: b0-bank b0-bank-timing
b0-bank b0-bank-timing: THREADS = $(B0_THREADS)
b0-bank:
	test -s $(B0_BANK_DB) || { echo "no A0 bank database $(B0_BANK_DB)"; exit 1; }
	test -s $(basename $(B0_BANK_DB)).sdc || { echo "no constraints beside $(B0_BANK_DB)"; exit 1; }
	rm -rf $(B0_BANK_DIR)
	mkdir -p $(B0_BANK_RESULTS) $(B0_BANK_DIR)/final
	ECO_DB=$(B0_BANK_DB) ECO_NETLIST=$(B0_BANK_DIR)/a0.v $(LAYOUT_SCRIPT) -log $(B0_BANK_DIR)/a0_netlist.log \
	  $(ECO_FLOW)/write_netlist.tcl > /dev/null
	test -s $(B0_BANK_REFERENCE) || { echo "no forwarding netlist $(B0_BANK_REFERENCE): make -f flow/eco.mk b0-bank-synth"; exit 1; }
	python3 $(ECO_FLOW)/find_nets.py bank $(B0_BANK_DIR)/a0.v $(B0_BANK_DIR)/found.tcl $(ECO_FUNCTIONS) \
	  > $(B0_BANK_DIR)/found.log 2>&1 || { cat $(B0_BANK_DIR)/found.log; exit 1; }
	python3 $(ECO_FLOW)/find_lock_loads.py $(B0_BANK_DIR)/a0.v $(B0_BANK_REFERENCE) $(B0_BANK_DIR)/found.tcl \
	  $(ECO_FUNCTIONS) >> $(B0_BANK_DIR)/found.log 2>&1 || { cat $(B0_BANK_DIR)/found.log; exit 1; }
	$(B0_BANK_LAYOUT) run RUN_SCRIPT=$(ECO_FLOW)/bank_forwarding.tcl RUN_LOG_NAME_STEM=7_b0_forwarding $(B0_BANK_ECO) \
	  > $(B0_BANK_DIR)/eco.log 2>&1 || { tail -30 $(B0_BANK_DIR)/eco.log; exit 1; }
	! grep -q '^\[ERROR' $(B0_BANK_DIR)/eco.log
	grep 'ECO-' $(B0_BANK_DIR)/eco.log
	tail -6 $(B0_BANK_RESULTS)/6_final.gates.txt
	for kind in odb def v spef; do test -s $(B0_BANK_RESULTS)/6_final.$$kind || { echo "no 6_final.$$kind"; exit 1; }; done
	cp $(basename $(B0_BANK_DB)).sdc $(B0_BANK_RESULTS)/6_final.sdc
	$(B0_BANK_LAYOUT) do-gds > $(B0_BANK_DIR)/gds.log 2>&1 || { tail -30 $(B0_BANK_DIR)/gds.log; exit 1; }
	for kind in def gds v spef; do \
	  cp $(B0_BANK_RESULTS)/6_final.$$kind $(B0_BANK_DIR)/final/tywyn_bank.$$kind || exit 1; done
	$(MAKE) --no-print-directory -f $(ROOT)/flow/bank.mk bank-abstract ROOT=$(ROOT) BANK_DIR=$(B0_BANK_DIR) \
	  BANK_RESULTS=$(B0_BANK_RESULTS) VIEW_RESULTS=$(B0_BANK_RESULTS) VIEW_STAGE=6_final

# The B0 bank's views again, from sign-off's extraction of the B0 bank, which
# its whole run leaves. The B0 stage's own extraction put the forward's path
# into the tag macros 13.6 ps later than sign-off's, and that view failed the
# B0 top's minimum period at each bank's clock pin.
B0_BANK_SIGNOFF ?= $(ROOT)/build/signoff/tywyn_bank_b0
.PHONY: b0-bank-views
b0-bank-views:
	test -s $(B0_BANK_SIGNOFF)/parasitics/SS.spef || { echo "no sign-off extraction of the B0 bank"; exit 1; }
	grep -q "$$(sha256sum < $(B0_BANK_DIR)/final/tywyn_bank.def | cut -d' ' -f1)" $(B0_BANK_SIGNOFF)/report.json || \
	  { echo "sign-off's last B0 bank run did not read $(B0_BANK_DIR)/final/tywyn_bank.def"; exit 1; }
	$(MAKE) --no-print-directory -f $(ROOT)/flow/bank.mk bank-abstract ROOT=$(ROOT) BANK_DIR=$(B0_BANK_DIR) \
	  BANK_RESULTS=$(B0_BANK_RESULTS) VIEW_RESULTS=$(B0_BANK_RESULTS) VIEW_STAGE=6_final \
	  VIEW_SPEF=$(B0_BANK_SIGNOFF)/parasitics/SS.spef \
	  VIEW_SPEF_SOURCE="sign-off's extraction (parasitics/SS.spef of the B0 bank's run)"

# the forwarding RTL synthesized as A0 was, for sign-off's equivalence of B0
.PHONY: b0-bank-synth
b0-bank-synth: $(ECO_DIR)/rtl_forwarding/rtl/.patched
	$(MAKE) --no-print-directory -f $(ROOT)/flow/bank.mk bank-synth ROOT=$(ROOT) BUILD=$(ROOT)/build/b0 \
	  BANK_RTL="$(ECO_BANK_RTL)"

# the top's RTL with both patches synthesized as A0's was, for sign-off's
# equivalence of B0
.PHONY: b0-top-synth
b0-top-synth: $(ECO_DIR)/rtl_b0/rtl/.patched
	$(MAKE) --no-print-directory -f $(ROOT)/flow/bank.mk top-synth ROOT=$(ROOT) BUILD=$(ROOT)/build/b0 \
	  TOP_RTL="$(ECO_TOP_RTL)"

# setup and hold at SS and FF in every mode: A0 with sign-off's parasitics of
# its last run, B0 with the extraction of its ECO
B0_BANK_A0_SIGNOFF ?= $(ROOT)/build/signoff/tywyn_bank
b0_libraries = $(foreach library,$(1),$(firstword $(wildcard $(B0_BANK_A0_SIGNOFF)/liberty$(library)) $(library)))
B0_BANK_TIMING = ECO_CORNERS="SS FF" ECO_MODES="func shift capture" ECO_SDC_DIR=$(ROOT)/constraints/tywyn_bank \
  ECO_GROUPS="$(ECO_BANK_GROUPS) register_t {u_pipe.t_*}" \
  ECO_LIBERTY_SS="$(call b0_libraries,$(ECO_SS_LIBERTY) $(ECO_MACRO_LIBERTY))" \
  ECO_LIBERTY_FF="$(call b0_libraries,$(subst _SS_,_FF_,$(ECO_SS_LIBERTY)) $(ECO_MACRO_LIBERTY))"

b0-bank-timing:
	ECO_DB=$(B0_BANK_DB) ECO_SPEF=$(B0_BANK_A0_SIGNOFF)/parasitics/CORNER.spef $(B0_BANK_TIMING) \
	  $(LAYOUT_SCRIPT) -log $(B0_BANK_DIR)/timing_a0.log $(ECO_FLOW)/scenes.tcl > /dev/null
	ECO_DB=$(B0_BANK_RESULTS)/6_final.odb ECO_SPEF=$(B0_BANK_RESULTS)/6_final.spef $(B0_BANK_TIMING) \
	  $(LAYOUT_SCRIPT) -log $(B0_BANK_DIR)/timing_b0.log $(ECO_FLOW)/scenes.tcl > /dev/null
	for revision in a0 b0; do echo "$$revision"; grep -A6 '^scene ' $(B0_BANK_DIR)/timing_$$revision.log; \
	  grep -A5 '^group ' $(B0_BANK_DIR)/timing_$$revision.log; done

# B0 top: the refusal bit on the final A0 top, rerouted where it changed,
# with the GDS of the B0 bank merged in as the A0 top's final GDS has its own
B0_TOP_DIR ?= $(B0_DIR)/flow_top
B0_BANK ?= $(B0_BANK_DIR)
B0_A0_RESULTS := $(ROOT)/build/flow_top/results/asap7/tywyn_l1
B0_TOP_INPUT ?= $(firstword $(wildcard $(addprefix $(B0_A0_RESULTS)/,base_eco3/6_final.odb base_eco2/6_final.odb base_eco/6_final.odb)) \
  $(B0_A0_RESULTS)/base/6_final.odb)
B0_TOP_RESULTS = $(B0_TOP_DIR)/results/asap7/tywyn_l1/b0
B0_BANK_FILES = $(B0_BANK)/final/tywyn_bank.gds $(addprefix $(B0_BANK)/views/tywyn_bank,.lef _slow.lib _typ.lib _fast.lib)
B0_TOP_LAYOUT = $(PLACE_AND_ROUTE) DESIGN_CONFIG=$(ROOT)/flow/top/config.mk WORK_HOME=$(B0_TOP_DIR) FLOW_VARIANT=b0 \
  TOP_TOOL_SETTINGS=$(TOOLS_DIR)/top_settings.tcl TOP_LONG_NETS=$(TOOLS_DIR)/top_long_nets.tcl \
  BANK_VIEWS=$(B0_BANK)/views BANK_GDS=$(B0_BANK)/final/tywyn_bank.gds
B0_START = $(B0_TOP_DIR)/a0/tywyn_l1

.PHONY: b0-top b0-top-timing
b0-top: THREADS = 3
b0-top:
	test -s $(B0_TOP_INPUT) || { echo "no A0 top database $(B0_TOP_INPUT)"; exit 1; }
	for file in $(B0_BANK_FILES) $(basename $(B0_TOP_INPUT)).def $(basename $(B0_TOP_INPUT)).sdc; do \
	  test -s $$file || { echo "missing $$file"; exit 1; }; done
	rm -rf $(B0_TOP_DIR)
	mkdir -p $(B0_TOP_DIR)/a0 $(B0_TOP_DIR)/final $(B0_TOP_RESULTS)
	cp $(basename $(B0_TOP_INPUT)).def $(B0_START).def
	ECO_DB=$(B0_TOP_INPUT) ECO_NETLIST=$(B0_START).v $(LAYOUT_SCRIPT) -log $(B0_TOP_DIR)/a0/netlist.log \
	  $(ECO_FLOW)/write_netlist.tcl > /dev/null
	python3 $(ECO_FLOW)/find_nets.py top $(B0_START).v $(B0_TOP_DIR)/found.tcl $(ECO_FUNCTIONS) > $(B0_TOP_DIR)/found.log
	$(B0_TOP_LAYOUT) run RUN_SCRIPT=$(ECO_FLOW)/top_refusal.tcl RUN_LOG_NAME_STEM=7_b0_refusal \
	  ECO_INPUT_DB=$(B0_TOP_INPUT) ECO_FOUND=$(B0_TOP_DIR)/found.tcl ECO_OUTPUT=$(B0_TOP_RESULTS)/6_final \
	  ECO_ROUTE=1 ECO_ROUTE_FINISH=$(ECO_ROUTE_FINISH) > $(B0_TOP_DIR)/eco.log 2>&1 || (tail -30 $(B0_TOP_DIR)/eco.log; false)
	grep 'ECO-' $(B0_TOP_DIR)/eco.log
	grep -q 'ECO-0008' $(B0_TOP_DIR)/eco.log && test -s $(B0_TOP_RESULTS)/6_final.def
	cp $(basename $(B0_TOP_INPUT)).sdc $(B0_TOP_RESULTS)/6_final.sdc
	$(B0_TOP_LAYOUT) do-gds > $(B0_TOP_DIR)/gds.log 2>&1 || (tail -30 $(B0_TOP_DIR)/gds.log; false)
	for kind in def gds v; do cp $(B0_TOP_RESULTS)/6_final.$$kind $(B0_TOP_DIR)/final/tywyn_l1.$$kind || exit 1; done
	tail -12 $(B0_TOP_RESULTS)/6_final.gates.txt

# Setup and hold at SS and FF in every mode, before and after, worst paths
# through the touched nets. Each side reads sign-off's parasitics of its
# layout where a sign-off run of that DEF left them, else an extraction of
# its own.
B0_TOP_A0_SIGNOFF ?= $(ROOT)/build/signoff/tywyn_l1
B0_TOP_SIGNOFF ?= $(ROOT)/build/signoff/tywyn_l1_b0
B0_LIB_DIR = $(FLOW_HOME)/platforms/asap7/lib/NLDM
B0_SS_LIBERTY = $(foreach vt,L SL R,$(foreach kind,AO_$(vt)VT_SS_nldm_211120.lib.gz INVBUF_$(vt)VT_SS_nldm_220122.lib.gz \
  OA_$(vt)VT_SS_nldm_211120.lib.gz SIMPLE_$(vt)VT_SS_nldm_211120.lib.gz SEQ_$(vt)VT_SS_nldm_220123.lib,$(B0_LIB_DIR)/asap7sc7p5t_$(kind)))
b0_parasitics = $(shell test -s $(1)/parasitics/SS.spef && test -s $(1)/parasitics/FF.spef && \
  test -s $(1)/report.json && grep -q "$$(sha256sum < $(2) | cut -d' ' -f1)" $(1)/report.json && echo $(1)/parasitics)
B0_TOP_TIMING = ECO_CORNERS="SS FF" ECO_MODES="func shift capture" ECO_SDC_DIR=$(ROOT)/constraints/tywyn_l1 \
  ECO_LIBERTY_SS="$(B0_SS_LIBERTY) $(B0_BANK)/views/tywyn_bank_slow.lib" \
  ECO_LIBERTY_FF="$(subst _SS_,_FF_,$(B0_SS_LIBERTY)) $(B0_BANK)/views/tywyn_bank_fast.lib" \
  ECO_TOUCHED=$(B0_TOP_RESULTS)/6_final.touched.txt

b0-top-timing: THREADS = 1
b0-top-timing:
	test -s $(B0_TOP_RESULTS)/6_final.touched.txt || { echo "no B0 top, run b0-top"; exit 1; }
	mkdir -p $(B0_TOP_DIR)/timing
	$(B0_TOP_TIMING) ECO_DB=$(B0_TOP_INPUT) ECO_SPEF_DIR=$(call b0_parasitics,$(B0_TOP_A0_SIGNOFF),$(B0_START).def) \
	  ECO_REPORT=$(B0_TOP_DIR)/timing/a0.txt $(LAYOUT_SCRIPT) -log $(B0_TOP_DIR)/timing/a0.log $(ECO_FLOW)/top_timing.tcl > /dev/null & \
	$(B0_TOP_TIMING) ECO_DB=$(B0_TOP_RESULTS)/6_final.odb ECO_SPEF_DIR=$(call b0_parasitics,$(B0_TOP_SIGNOFF),$(B0_TOP_DIR)/final/tywyn_l1.def) \
	  ECO_REPORT=$(B0_TOP_DIR)/timing/b0.txt $(LAYOUT_SCRIPT) -log $(B0_TOP_DIR)/timing/b0.log $(ECO_FLOW)/top_timing.tcl > /dev/null; \
	status=$$?; wait $$! || status=1; test $$status = 0
	grep '^parasitics' $(B0_TOP_DIR)/timing/a0.log $(B0_TOP_DIR)/timing/b0.log
	paste -d'|' $(B0_TOP_DIR)/timing/a0.txt $(B0_TOP_DIR)/timing/b0.txt | \
	  awk -F'|' 'NR == 1 {print "A0:", $$1; next} {split($$2, after, " +"); printf "%s   B0 %10s %10s  %s\n", $$1, after[3], after[4], after[5]}'
