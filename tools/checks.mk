# commands of the project's own checks
ifndef LAYOUT_SCRIPT
include $(TOOLS_DIR)/tools.mk
endif

CHECK_THREADS ?= 2

# layout and timing scripts, one session each
LAYOUT_CHECK = $(LAYPNR) -threads $(CHECK_THREADS) -no_init -exit

# four-state simulation of RTL and of netlists with the kit's cell models
FOUR_STATE_SIM = $(POPPY) sim --threads $(CHECK_THREADS) --build-threads $(CHECK_THREADS)
GATE_SIM = $(FOUR_STATE_SIM) -nospecify
