# Rules that depend on $(call content,NAME,FILES) run again when the names or
# the content of FILES change, not when only their dates do: a checkout laid
# anew beside an old build/ then redoes only the stages whose inputs changed.
# The stamp is computed when make reads the rules, so a file that an earlier
# step of the same make invocation writes is read as it was before that step.
CONTENT_DIR ?= $(BUILD)/content
content = $(shell $(ROOT)/flow/content.sh $(CONTENT_DIR)/$(1) $(2))
