# testbench of tywyn_l1, run from the project root: make -f tb/tb.mk bench

BENCH_DIR ?= build/tb
BENCH_JOBS ?= 2
VERILATOR ?= verilator
BENCH_PERIOD_NS ?= 0.851

RTL_FILES := rtl/tywyn_pkg.sv $(filter-out rtl/tywyn_pkg.sv,$(sort $(wildcard rtl/*.sv)))
MODEL_FILES := $(sort $(wildcard tb/models/*.sv))
BENCH_FILES := $(shell cat tb/bench.f)
BENCH_BIN := $(BENCH_DIR)/obj/Vtywyn_tb

# the run list, one entry a run
BENCH_RUNS := \
  test=workload \
  test=locks \
  test=data \
  test=link \
  test=ahb \
  test=reset,seed=1 \
  test=reset,seed=2 \
  test=random,seed=1 \
  test=random,seed=2 \
  test=random,seed=8 \
  test=random,seed=19 \
  test=random,seed=20

# plusargs added to every run, such as the B0 changes that the design has (+revision=1)
BENCH_ARGS ?=

plusargs = $(addprefix +,$(subst $(comma), ,$(1))) $(BENCH_ARGS) +period_ns=$(BENCH_PERIOD_NS)
comma := ,

.PHONY: bench bench-build bench-one bench-lint

bench-build: $(BENCH_BIN)

$(BENCH_BIN): $(RTL_FILES) $(MODEL_FILES) $(BENCH_FILES) tb/bench.f
	mkdir -p $(BENCH_DIR)
	$(VERILATOR) --binary --timing -Wno-fatal --timescale 1ns/1ps --top-module tywyn_tb \
	  -j $(BENCH_JOBS) --build-jobs $(BENCH_JOBS) -O2 --Mdir $(BENCH_DIR)/obj \
	  $(RTL_FILES) $(MODEL_FILES) $(BENCH_FILES) > $(BENCH_DIR)/build.log 2>&1 \
	  || (tail -40 $(BENCH_DIR)/build.log; exit 1)

bench-one: $(BENCH_BIN)
	$(BENCH_BIN) $(call plusargs,$(RUN)) > $(BENCH_DIR)/$(RUN).log 2>&1; \
	  tail -4 $(BENCH_DIR)/$(RUN).log; grep -v '^- ' $(BENCH_DIR)/$(RUN).log | tail -1 | grep -qx 'BENCH PASS'

bench: $(BENCH_BIN)
	@failed=0; start=$$(date +%s.%N); \
	for run in $(BENCH_RUNS); do \
	  t0=$$(date +%s.%N); \
	  $(BENCH_BIN) $$(echo $$run | sed 's/^/+/; s/,/ +/g') $(BENCH_ARGS) +period_ns=$(BENCH_PERIOD_NS) > $(BENCH_DIR)/$$run.log 2>&1; \
	  t1=$$(date +%s.%N); \
	  if grep -v '^- ' $(BENCH_DIR)/$$run.log | tail -1 | grep -qx 'BENCH PASS'; then verdict=pass; else verdict=FAIL; failed=1; fi; \
	  printf '%-22s %s %6.2f s  %s\n' $$run $$verdict $$(echo "$$t1 - $$t0" | bc) "$$(grep -h '^FIGURE' $(BENCH_DIR)/$$run.log | tr '\n' ' ')"; \
	done; \
	printf 'all runs %.2f s\n' $$(echo "$$(date +%s.%N) - $$start" | bc); \
	exit $$failed

bench-lint:
	$(VERILATOR) --lint-only --timing -Wall --timescale 1ns/1ps --top-module tywyn_tb \
	  $(RTL_FILES) $(MODEL_FILES) $(BENCH_FILES)
$(BENCH_BIN): tb/bench_bound.svh
