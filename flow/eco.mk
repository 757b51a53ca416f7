# B0 change trials: make eco-rtl, eco-bench, eco-mutants, eco-trial-bank, eco-trial-top, eco-proof-bank
ROOT ?= $(CURDIR)
TOOLS_DIR ?= $(ROOT)/tools
include $(TOOLS_DIR)/tools.mk

export FLOW_HOME ?= /opt/orfs/flow
ECO_DIR ?= $(ROOT)/build/eco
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
eco-rtl: $(foreach change,$(ECO_CHANGES) b0,$(ECO_DIR)/rtl_$(change)/rtl/.patched)

$(ECO_DIR)/rtl_%/rtl/.patched: $(wildcard $(ROOT)/rtl/*.sv) $(wildcard $(ROOT)/eco/*.patch)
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
	python3 $(ECO_FLOW)/find_nets.py bank $(ECO_BANK)/a0.v $(ECO_BANK)/found.tcl $(ECO_FUNCTIONS) > $(ECO_BANK)/found.log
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
# targets of the tools, with hints from a synthesis of the patched RTL
ECO_BANK_RTL = $(addprefix $(ECO_DIR)/rtl_forwarding/rtl/,tywyn_pkg.sv clock_gate.sv sync_cell.sv sram_data.sv \
  sram_tag.sv) $(wildcard $(ECO_DIR)/rtl_forwarding/rtl/bank_*.sv) $(ECO_DIR)/rtl_forwarding/rtl/tywyn_bank.sv
.PHONY: eco-proof-bank
eco-proof-bank: $(ECO_DIR)/rtl_forwarding/rtl/.patched
	$(MAKE) --no-print-directory -f $(ROOT)/tools/equivalence.mk equivalence-final-tywyn_bank ROOT=$(ROOT) \
	  BUILD=$(ECO_DIR)/proof BANK_RTL="$(ECO_BANK_RTL)" BANK_FINAL_DB=$(ECO_BANK)/b0.odb \
	  EQUIVALENCE_THREADS=$(ECO_THREADS) EQUIVALENCE_WALL=600
