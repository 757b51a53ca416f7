# include from the repository root: make -f flow/handoff.mk handoff [REVISIONS=a0]
ROOT ?= $(CURDIR)
include $(ROOT)/flow/bank.mk

HANDOFF_DIR := $(BUILD)/handoff
HANDOFF_VIEWS := $(BUILD)/handoff_views
REVISIONS ?= a0 b0

# final layouts, bank views and sign-off runs of each revision
A0_BANK_DIR ?= $(BUILD)/flow_bank
A0_TOP_DIR ?= $(BUILD)/flow_top
A0_BANK_SIGNOFF ?= $(BUILD)/signoff/tywyn_bank
A0_TOP_SIGNOFF ?= $(BUILD)/signoff/tywyn_l1
B0_BUILD ?= $(BUILD)/b0
B0_BANK_DIR ?= $(B0_BUILD)/flow_bank
B0_TOP_DIR ?= $(B0_BUILD)/flow_top
B0_BANK_SIGNOFF ?= $(BUILD)/signoff/tywyn_bank_b0
B0_TOP_SIGNOFF ?= $(BUILD)/signoff/tywyn_l1_b0

# The top's timing views are written from the database whose 6_final.def
# equals final/tywyn_l1.def, or from A0_TOP_DB or B0_TOP_DB where given.
A0_TOP_DB ?=
B0_TOP_DB ?=

.PHONY: handoff handoff-revision handoff-inputs handoff-sources
handoff:
	@failed=; for revision in $(REVISIONS); do \
	  echo "== handoff $$revision"; \
	  $(MAKE) --no-print-directory -f $(ROOT)/flow/handoff.mk handoff-revision REVISION=$$revision ROOT=$(ROOT) || \
	    failed="$$failed $$revision"; \
	done; \
	if [ -n "$$failed" ]; then echo "make handoff failed:$$failed"; exit 1; fi

ifneq ($(REVISION),)
revision := $(if $(filter a0,$(REVISION)),A0,$(if $(filter b0,$(REVISION)),B0))
ifeq ($(revision),)
$(error REVISION is a0 or b0, not $(REVISION))
endif

SOURCE_BANK := $($(revision)_BANK_DIR)
SOURCE_TOP := $($(revision)_TOP_DIR)
SOURCE_BANK_SIGNOFF := $($(revision)_BANK_SIGNOFF)
SOURCE_TOP_SIGNOFF := $($(revision)_TOP_SIGNOFF)
SOURCE_TOP_DB := $($(revision)_TOP_DB)
OUT := $(HANDOFF_DIR)/$(REVISION)
VIEWS := $(HANDOFF_VIEWS)/$(REVISION)
CORNERS := slow typ fast
extraction = $(if $(filter slow,$(1)),SS,$(if $(filter typ,$(1)),TT,FF))
corner_liberty = $(if $(filter slow,$(1)),$(SS_LIBERTY) $(CLOCK_GATE_LIBERTY) $(MACRO_LIBERTY),$(if $(filter typ,$(1)),$(TT_LIBERTY),$(FF_LIBERTY)))

# the bank's views must be those of its routed layout, which views/ROUTED marks
BANK_INPUTS := $(addprefix $(SOURCE_BANK)/final/tywyn_bank.,def gds v) $(SOURCE_BANK)/views/tywyn_bank.lef \
  $(foreach corner,$(CORNERS),$(SOURCE_BANK)/views/tywyn_bank_$(corner).lib) $(SOURCE_BANK)/views/ROUTED \
  $(SOURCE_BANK)/views/extraction.txt \
  $(SOURCE_BANK_SIGNOFF)/report.json $(foreach corner,SS TT FF,$(SOURCE_BANK_SIGNOFF)/parasitics/$(corner).spef)
TOP_INPUTS := $(addprefix $(SOURCE_TOP)/final/tywyn_l1.,def gds v) \
  $(SOURCE_TOP_SIGNOFF)/report.json $(foreach corner,SS TT FF,$(SOURCE_TOP_SIGNOFF)/parasitics/$(corner).spef)

# a revision that fails keeps no set of an earlier run
handoff-inputs:
	rm -rf $(OUT)
	@missing=0; for file in $(BANK_INPUTS) $(TOP_INPUTS) $(SOURCE_TOP_DB); do \
	  test -s $$file || { echo "handoff $(REVISION): missing or empty $$file"; missing=1; }; done; \
	exit $$missing

# The stage that wrote each level's final files, and the sign-off runs, are
# found by content, since the folders are given by hand. Each sign-off run
# must have read the DEF that is handed off, or its parasitics belong to
# another layout, and the top's run must have read these bank views.
define find_stage
	mkdir -p $(VIEWS)
	stage=; for def in $(wildcard $(1)/results/asap7/$(2)/*/6_final.def); do \
	  cmp -s $$def $(1)/final/$(2).def && { stage=$$(dirname $$def); break; }; done; \
	if [ -n "$$stage" ]; then \
	  for kind in gds v; do cmp -s $$stage/6_final.$$kind $(1)/final/$(2).$$kind || \
	    { echo "handoff $(REVISION): $(1)/final/$(2).$$kind is not the $$kind of $$stage"; exit 1; }; done; \
	  echo "$$stage/6_final.odb" > $(VIEWS)/$(2).db.new; \
	  echo "layout stage 6_final of $${stage#$(1)/}" > $(VIEWS)/$(2).stage.new; \
	else \
	  echo > $(VIEWS)/$(2).db.new; \
	  echo "$(1)/final with no flow stage of the same DEF" > $(VIEWS)/$(2).stage.new; \
	fi
	cmp -s $(VIEWS)/$(2).db.new $(VIEWS)/$(2).db || mv $(VIEWS)/$(2).db.new $(VIEWS)/$(2).db
	mv $(VIEWS)/$(2).stage.new $(VIEWS)/$(2).stage
endef

define check_signoff
	grep -q "$$(sha256sum < $(2) | cut -d' ' -f1)" $(1)/report.json || \
	  { echo "handoff $(REVISION): the sign-off run in $(1) did not read $(2)"; exit 1; }
endef

define describe_run
	name=$$(sed -n 's/^ *"name": *"\(.*\)",/\1/p' $(1)/report.json | head -1); \
	verdict=$$(sed -n 's/^ *"verdict": *"\(.*\)",/\1/p' $(1)/report.json | head -1); \
	echo "$$name ($$(basename $$(readlink -f $(1))) $$verdict)" > $(VIEWS)/$(2).run
endef

handoff-sources: handoff-inputs
	$(call find_stage,$(SOURCE_BANK),tywyn_bank)
	$(call find_stage,$(SOURCE_TOP),tywyn_l1)
	$(call check_signoff,$(SOURCE_BANK_SIGNOFF),$(SOURCE_BANK)/final/tywyn_bank.def)
	$(call check_signoff,$(SOURCE_TOP_SIGNOFF),$(SOURCE_TOP)/final/tywyn_l1.def)
	$(call describe_run,$(SOURCE_BANK_SIGNOFF),tywyn_bank)
	$(call describe_run,$(SOURCE_TOP_SIGNOFF),tywyn_l1)
	for view in final/tywyn_bank.gds views/tywyn_bank.lef $(foreach corner,$(CORNERS),views/tywyn_bank_$(corner).lib); do \
	  grep -q "$$(sha256sum < $(SOURCE_BANK)/$$view | cut -d' ' -f1)" $(SOURCE_TOP_SIGNOFF)/report.json || \
	    { echo "handoff $(REVISION): the top's sign-off run in $(SOURCE_TOP_SIGNOFF) did not read $(SOURCE_BANK)/$$view"; exit 1; }; \
	done
	$(if $(SOURCE_TOP_DB),echo $(SOURCE_TOP_DB) > $(VIEWS)/tywyn_l1.db.new; \
	  cmp -s $(VIEWS)/tywyn_l1.db.new $(VIEWS)/tywyn_l1.db || mv $(VIEWS)/tywyn_l1.db.new $(VIEWS)/tywyn_l1.db)
	test -s "$$(cat $(VIEWS)/tywyn_l1.db)" || \
	  { echo "handoff $(REVISION): no database of $(SOURCE_TOP)/final/tywyn_l1.def; give $(revision)_TOP_DB"; exit 1; }

# the top's timing views, one corner a session, each with the bank's view
# and sign-off's extraction of that corner
TOP_VIEW_SDC := $(ROOT)/constraints/tywyn_l1/func.sdc
.SECONDEXPANSION:
$(VIEWS)/tywyn_l1_%.lib: $(VIEWS)/tywyn_l1.db $$(wildcard $(SOURCE_BANK)/views/tywyn_bank_$$*.lib \
  $(SOURCE_TOP_SIGNOFF)/parasitics/$$(call extraction,$$*).spef $(SOURCE_BANK)/views/tywyn_bank.lef) \
  $(wildcard $(ROOT)/constraints/tywyn_l1/*.sdc) $(ROOT)/flow/top/views.tcl
	rm -rf $(VIEWS)/$*.new
	TOP_STAGE_DB=$$(cat $(VIEWS)/tywyn_l1.db) TOP_SPEF=$(SOURCE_TOP_SIGNOFF)/parasitics/$(call extraction,$*).spef \
	TOP_VIEW_SDC=$(TOP_VIEW_SDC) TOP_VIEW_BANK_LEF=$(SOURCE_BANK)/views/tywyn_bank.lef TOP_VIEW_DIR=$(VIEWS)/$*.new \
	TOP_VIEW_CORNER=$* TOP_VIEW_LIBERTY="$(call corner_liberty,$*) $(SOURCE_BANK)/views/tywyn_bank_$*.lib" \
	$(LAYOUT_SCRIPT) -log $(VIEWS)/$*.log $(ROOT)/flow/top/views.tcl > /dev/null
	! grep '^\[ERROR' $(VIEWS)/$*.log
	test -s $(VIEWS)/$*.new/tywyn_l1_$*.lib
	$(if $(filter slow,$*),test -s $(VIEWS)/$*.new/tywyn_l1.lef && mv $(VIEWS)/$*.new/tywyn_l1.lef $(VIEWS)/)
	mv $(VIEWS)/$*.new/tywyn_l1_$*.lib $@
	rmdir $(VIEWS)/$*.new

$(VIEWS)/tywyn_l1.lef: $(VIEWS)/tywyn_l1_slow.lib
	test -s $@

# A make of its own follows the sources, so that it reads the database file
# as they left it.
TOP_VIEWS := $(VIEWS)/tywyn_l1.lef $(foreach corner,$(CORNERS),$(VIEWS)/tywyn_l1_$(corner).lib)
.PHONY: handoff-views
handoff-views: $(TOP_VIEWS)

# one line of the manifest a file: name, bytes, sha256 and what made it
define newline


endef

define deliver
	test -s $(1) || { echo "handoff $(REVISION): missing or empty $(1)"; exit 1; }
	cp $(1) $(2)
	printf '%s\t%s\t%s\t%s\n' $(notdir $(2)) $$(stat -L -c %s $(2)) $$(sha256sum < $(2) | cut -d' ' -f1) \
	  "$(3)" >> $(dir $(2))manifest.tsv
endef

# The modes are the SDC files that the level's sign-off configuration names,
# with the configuration that it includes, and a level without one fails. The
# other files are sourced by the modes, or serve the layout flow alone.
define deliver_constraints
	modes="$$(python3 $(ROOT)/flow/sdc_modes.py $(ROOT) signoff/$(1).toml)" || exit 1; \
	commit="$$(git -C $(ROOT) log -1 --format=%h -- constraints/$(1))"; \
	git -C $(ROOT) diff --quiet HEAD -- constraints/$(1) || commit="$$commit with changes in the work tree"; \
	for sdc in $(ROOT)/constraints/$(1)/*.sdc; do \
	  name=$$(basename $$sdc .sdc); \
	  mode="$$(echo "$$modes" | sed -n "s/^$$name //p" | head -1)"; \
	  if [ -n "$$mode" ]; then role="mode $$mode"; \
	  elif grep -q "$$name.sdc" $(ROOT)/constraints/$(1)/func.sdc; then role="sourced by every mode"; \
	  else role="the layout flow's own and not a mode"; fi; \
	  cp $$sdc $(OUT)/$(1)/; \
	  printf '%s\t%s\t%s\t%s\n' $$name.sdc $$(stat -c %s $$sdc) $$(sha256sum < $$sdc | cut -d' ' -f1) \
	    "constraints/$(1) at $$commit: $$role" >> $(OUT)/$(1)/manifest.tsv; \
	done
endef

bank_stage = $$(cat $(VIEWS)/tywyn_bank.stage)
top_stage = $$(cat $(VIEWS)/tywyn_l1.stage)
bank_run = sign-off run $$(cat $(VIEWS)/tywyn_bank.run)
top_run = sign-off run $$(cat $(VIEWS)/tywyn_l1.run)
bank_views = bank views of $$(awk '{print "stage " $$1 " of variant " $$2}' $(SOURCE_BANK)/views/stage.txt) read by the top's $(top_run)
top_session = top view session $(1) on $$(realpath -s --relative-to=$(BUILD) $$(cat $(VIEWS)/tywyn_l1.db))

# ASAP7 has one set of extraction rules, so sign-off's three parasitics
# files of a level are the same, and each is handed off under its corner.
handoff-revision: handoff-sources
	$(MAKE) --no-print-directory -f $(ROOT)/flow/handoff.mk handoff-views REVISION=$(REVISION) ROOT=$(ROOT)
	mkdir -p $(OUT)/tywyn_bank $(OUT)/tywyn_l1
	printf 'file\tbytes\tsha256\tmade by\n' | tee $(OUT)/tywyn_bank/manifest.tsv > $(OUT)/tywyn_l1/manifest.tsv
	$(call deliver,$(SOURCE_BANK)/final/tywyn_bank.gds,$(OUT)/tywyn_bank/tywyn_bank.gds,$(bank_stage))
	$(call deliver,$(SOURCE_BANK)/views/tywyn_bank.lef,$(OUT)/tywyn_bank/tywyn_bank.lef,$(bank_views))
	$(foreach corner,$(CORNERS),$(call deliver,$(SOURCE_BANK)/views/tywyn_bank_$(corner).lib,$(OUT)/tywyn_bank/tywyn_bank_$(corner).lib,$(bank_views) written with $$(cat $(SOURCE_BANK)/views/extraction.txt))$(newline))
	$(call deliver,$(SOURCE_BANK)/final/tywyn_bank.v,$(OUT)/tywyn_bank/tywyn_bank.v,$(bank_stage))
	$(foreach corner,SS TT FF,$(call deliver,$(SOURCE_BANK_SIGNOFF)/parasitics/$(corner).spef,$(OUT)/tywyn_bank/tywyn_bank_$(corner).spef,$(bank_run) extraction $(corner) of final/tywyn_bank.def)$(newline))
	$(call deliver_constraints,tywyn_bank)
	$(call deliver,$(SOURCE_TOP)/final/tywyn_l1.gds,$(OUT)/tywyn_l1/tywyn_l1.gds,$(top_stage) with the banks merged)
	$(call deliver,$(VIEWS)/tywyn_l1.lef,$(OUT)/tywyn_l1/tywyn_l1.lef,$(call top_session,slow))
	$(foreach corner,$(CORNERS),$(call deliver,$(VIEWS)/tywyn_l1_$(corner).lib,$(OUT)/tywyn_l1/tywyn_l1_$(corner).lib,$(call top_session,$(corner)) with tywyn_bank_$(corner).lib and extraction $(call extraction,$(corner)) of the $(top_run))$(newline))
	$(call deliver,$(SOURCE_TOP)/final/tywyn_l1.v,$(OUT)/tywyn_l1/tywyn_l1.v,$(top_stage))
	$(foreach corner,SS TT FF,$(call deliver,$(SOURCE_TOP_SIGNOFF)/parasitics/$(corner).spef,$(OUT)/tywyn_l1/tywyn_l1_$(corner).spef,$(top_run) extraction $(corner) of final/tywyn_l1.def)$(newline))
	$(call deliver_constraints,tywyn_l1)
	for level in tywyn_bank tywyn_l1; do \
	  test $$(($$(wc -l < $(OUT)/$$level/manifest.tsv) - 1)) -eq $$(($$(ls $(OUT)/$$level | wc -l) - 1)) || \
	    { echo "handoff $(REVISION): the manifest of $$level does not list every file"; exit 1; }; \
	  if find $(OUT)/$$level -type f -empty | grep .; then echo "handoff $(REVISION): empty files in $$level"; exit 1; fi; \
	done
	column -t -s "$$(printf '\t')" $(OUT)/tywyn_bank/manifest.tsv $(OUT)/tywyn_l1/manifest.tsv
endif
