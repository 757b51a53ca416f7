MODEL_DIR := model
MODEL_BUILD := build/model
MODEL_CHECK := MODEL_BUILD=$(MODEL_BUILD) sh $(MODEL_DIR)/check.sh

LOCK_MODEL := $(MODEL_DIR)/lock_protocol.m
PIPE_MODEL := $(MODEL_DIR)/bank_pipeline.m
SET_SIZE := CORE_COUNT=2 WAY_COUNT=2 LOCK_LIMIT=1 READS=true RESIDENT=false

MODEL_RUNS := lock_contention lock_full_set lock_all_ways lock_late_release \
              pipeline_a0 pipeline_b0 pipeline_no_stall pipeline_no_stall_victim \
              pipeline_release_same pipeline_release_other

.PHONY: model $(addprefix model-,$(MODEL_RUNS))

model:
	@mkdir -p $(MODEL_BUILD)
	@rm -f $(MODEL_BUILD)/results.txt
	@$(MAKE) --no-print-directory -k -f $(MODEL_DIR)/model.mk $(addprefix model-,$(MODEL_RUNS)) || true
	@cat $(MODEL_BUILD)/results.txt
	@passed=$$(grep -c ': pass' $(MODEL_BUILD)/results.txt); \
	 expected=$$(grep -c ': expected counterexample' $(MODEL_BUILD)/results.txt); \
	 failed=$$(( $(words $(MODEL_RUNS)) - passed - expected )); \
	 echo "model: $$passed passed, $$expected expected counterexamples, $$failed failed"; \
	 test $$failed -eq 0

# run one configuration and keep its line for the summary
define model_run
	@$(MODEL_CHECK) $(1) $(2) $(3) $(4) > $(MODEL_BUILD)/$(1).result; \
	 status=$$?; cat $(MODEL_BUILD)/$(1).result >> $(MODEL_BUILD)/results.txt; exit $$status
endef

model-lock_contention:
	$(call model_run,lock_contention,$(LOCK_MODEL),pass,)

model-lock_full_set:
	$(call model_run,lock_full_set,$(LOCK_MODEL),pass,$(SET_SIZE))

model-lock_all_ways:
	$(call model_run,lock_all_ways,$(LOCK_MODEL),deadlock,$(SET_SIZE) LOCK_LIMIT=2 WRONG_REQUESTS=false)

model-lock_late_release:
	$(call model_run,lock_late_release,$(LOCK_MODEL),'at most one owner per line',LATE_RELEASE=true)

model-pipeline_a0:
	$(call model_run,pipeline_a0,$(PIPE_MODEL),pass,FORM=0)

model-pipeline_b0:
	$(call model_run,pipeline_b0,$(PIPE_MODEL),pass,FORM=1)

model-pipeline_no_stall:
	$(call model_run,pipeline_no_stall,$(PIPE_MODEL),'at most one owner per line',FORM=2 FULL_CHECKS=false)

model-pipeline_no_stall_victim:
	$(call model_run,pipeline_no_stall_victim,$(PIPE_MODEL),'held line stays resident and locked',FORM=2)

model-pipeline_release_same:
	$(call model_run,pipeline_release_same,$(PIPE_MODEL),'acquire outcome differs from the case table',FORM=2 ISOLATE_RELEASE=1)

model-pipeline_release_other:
	$(call model_run,pipeline_release_other,$(PIPE_MODEL),'acquire outcome differs from the case table',FORM=2 ISOLATE_RELEASE=2)
