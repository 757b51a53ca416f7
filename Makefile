# tywyn-l1: make ci is the test command
SHELL := /bin/bash
SIGNOFF ?= signoff
SUB := $(MAKE) --no-print-directory
LEVELS := tywyn_bank tywyn_l1

.PHONY: help ci signoff handoff function layout-ci bank-layout-ci top-layout-ci route-ci route-ci-bank route-ci-top early early-bank early-top floorplan-check floorplan-check-bank floorplan-check-top model bench picture clean

help:
	@echo "make ci         function checks, both levels placed, early sign-off and floorplan check"
	@echo "make signoff    every level to GDS, the whole sign-off run of each level and the own checks"
	@echo "make handoff    the hand-off views of both levels and revisions (REVISIONS=a0 before B0)"
	@echo "make model      the protocol models (outside CI)"
	@echo "make bench      the testbench in the simulator"
	@echo "make equivalence-synth  synthesized netlists of both levels against the RTL"
	@echo "make equivalence-final  last layout netlists of both levels against the RTL"
	@echo "make bank-eco, top-eco  timing ECO on a routed level, from sign-off's parasitics"

# flow stages of each level
bank-%:
	$(SUB) -f flow/bank.mk $@

top-%:
	$(SUB) -f flow/top.mk $@

model:
	$(SUB) -f model/model.mk model

bench:
	$(SUB) -f tb/tb.mk bench

# equivalence of both levels with the RTL
EQUIVALENCE_TARGETS := equivalence-synth equivalence-final equivalence-fault \
  $(foreach level,$(LEVELS),equivalence-synth-$(level) equivalence-final-$(level))
.PHONY: $(EQUIVALENCE_TARGETS)
$(EQUIVALENCE_TARGETS):
	$(SUB) -f tools/equivalence.mk $@

# Every level from its RTL to GDS, the whole sign-off run of each level, the
# hand-off views, the own checks and the equivalence proofs, for A0 and for B0
# (flow/signoff.sh, which lists its parts). The bank's timing ECO and the
# top's rounds read the parasitics of a sign-off run on the layout before
# them; the bank's writes the views that the top is laid out with. B0 is made
# from the final A0 databases of the same run. The banks' whole runs go beside
# the top's layout, and the tops' whole runs one at a time. Every part runs,
# and the target fails if any of them did; build/signoff_logs holds a log of
# each part.
signoff:
	SIGNOFF=$(SIGNOFF) MAKE=$(MAKE) flow/signoff.sh

# GDS, LEF, Liberty, netlist, SPEF and SDC of each level and revision in
# build/handoff/REVISION/LEVEL, with a manifest: make handoff [REVISIONS=a0]
handoff:
	$(SUB) -f flow/handoff.mk handoff

# lock, design, bench, coverage and mutants at every level
function:
	@for level in $(LEVELS); do \
	  $(SIGNOFF) run signoff/$$level.toml $(if $(CI_JOBS),-j $(CI_JOBS)) --only lock,design,bench,coverage,mutants --out build/signoff_ci/$$level.function || exit 1; \
	done

# full-size flow of every level through detailed routing and GDS; the top is
# laid out with the bank's routed views
layout-ci: bank-layout-ci top-layout-ci
bank-layout-ci:
	$(SUB) -f flow/bank.mk bank-place
	$(SUB) -f flow/bank.mk bank-final bank-abstract
top-layout-ci:
	$(SUB) -f flow/top.mk top-place
	$(SUB) -f flow/top.mk top-final

# The routed layouts fail on an illegal macro, an unconnected supply, an
# unrouted net or a router violation, an unconstrained endpoint, an exception
# that matches nothing, or negative slack, unless signoff/pending lists it.
# On the routed top the audit of constraints runs for most of an hour, so
# there they are judged by the early run on the placed top, whose netlist
# and SDC are the same. CI leaves out the timing ECO of make signoff, so the
# top is judged as tywyn_l1-routed, whose own pending rows list the hold
# misses that the ECO mends.
LAYOUT_CHECKS := placement,macros,grid,routing,slack
CI_JOBS ?= 4
route-ci: route-ci-bank route-ci-top
route-ci-bank:
	$(SIGNOFF) run signoff/tywyn_bank.toml -j $(CI_JOBS) --only $(LAYOUT_CHECKS),constrained,exceptions --out build/signoff_ci/tywyn_bank.layout
route-ci-top:
	$(SIGNOFF) run signoff/tywyn_l1-routed.toml -j $(CI_JOBS) --only $(LAYOUT_CHECKS) --out build/signoff_ci/tywyn_l1.layout

early: early-bank early-top
early-bank:
	$(SIGNOFF) run signoff/tywyn_bank.toml -j $(CI_JOBS) --early build/flow_bank/tywyn_bank_placed.def --out build/signoff_ci/tywyn_bank.early
early-top:
	$(SIGNOFF) run signoff/tywyn_l1.toml -j $(CI_JOBS) --early build/flow_top/tywyn_l1_placed.def --out build/signoff_ci/tywyn_l1.early

floorplan-check: floorplan-check-bank floorplan-check-top
floorplan-check-bank:
	$(SUB) -f flow/bank.mk bank-check bank-check-faults
floorplan-check-top:
	$(SUB) -f flow/top.mk top-check

# The checks of each level start as soon as the stage they read is built and
# run in the background beside the rest of the layout, each group in order
# with its own log. The stock flow cannot run its stages in parallel, so the
# layout itself stays in sequence. Every group runs, and the target fails if
# any of them did.
CI_LOG := build/ci
ci_group = { $(SUB) $(2) > $(CI_LOG)/$(1).log 2>&1; echo $$? > $(CI_LOG)/$(1).status; }
ci:
	@rm -rf $(CI_LOG) && mkdir -p $(CI_LOG)
	@$(call ci_group,function,function CI_JOBS=$(CI_JOBS)) & \
	$(SUB) -f flow/bank.mk bank-place || { wait; exit 1; }; \
	$(call ci_group,bank_placed,early-bank floorplan-check-bank) & \
	$(SUB) -f flow/bank.mk bank-final bank-abstract || { wait; exit 1; }; \
	$(call ci_group,bank_routed,route-ci-bank equivalence-final-tywyn_bank equivalence-fault) & \
	$(SUB) -f flow/top.mk top-place || { wait; exit 1; }; \
	$(call ci_group,top_placed,early-top floorplan-check-top) & \
	$(SUB) -f flow/top.mk top-final || { wait; exit 1; }; \
	$(call ci_group,top_routed,route-ci-top) & \
	$(call ci_group,top_equivalence,equivalence-final-tywyn_l1); \
	wait; failed=; \
	for group in function bank_placed bank_routed top_placed top_routed top_equivalence; do \
	  echo "== $$group"; cat $(CI_LOG)/$$group.log; \
	  test "$$(cat $(CI_LOG)/$$group.status 2>/dev/null)" = 0 || failed="$$failed $$group"; \
	done; \
	if [ -n "$$failed" ]; then echo "make ci failed:$$failed"; exit 1; fi; \
	echo "make ci passed"

clean:
	rm -rf build/*

# layout pictures for the run records: make picture DEF=... PNG=... [LEFS=...]
UM_PER_PIXEL ?= 0.4
picture:
	FLOW_HOME=$${FLOW_HOME:-/opt/orfs/flow} PICTURE_DEF=$(DEF) PICTURE_PNG=$(PNG) PICTURE_LEFS="$(LEFS)" \
	PICTURE_UM_PER_PIXEL=$(UM_PER_PIXEL) QT_QPA_PLATFORM=offscreen openroad -no_init -exit flow/picture.tcl > build/picture.log 2>&1

# B0 patches and trial ECOs: make eco-trial-bank ECO_BANK_DB=..., make eco-trial-top ECO_TOP_DB=...
include flow/eco.mk
