THREADS ?= 6

GATESYN ?= gatesyn
LAYPNR ?= /usr/local/bin/laypnr
POPPY ?= poppy
EQCHECK ?= eqcheck

GATESYN_VERSION := 0.19.0
LAYPNR_VERSION := 0.25.0
POPPY_VERSION := 2026-12-14
EQCHECK_VERSION := 0.14.0

# synthesis, driven by the SYNTH_* variables that the caller exports
SYNTHESIZE = $(GATESYN) --run-record $(basename $@).record.json $(TOOLS_DIR)/synth.tcl

# place and route, through the stock flow's make file
PLACE_AND_ROUTE = LAYOUT_TOOL_SETTINGS=$(TOOLS_DIR)/layout_settings.tcl LAYOUT_TOOL_ROUTE_FINISH=$(TOOLS_DIR)/route_finish.tcl \
  $(MAKE) -f $(FLOW_HOME)/Makefile OPENROAD_EXE=$(LAYPNR) NUM_CORES=$(THREADS)

# a layout step of our own, outside the stock flow
LAYOUT_SCRIPT = $(LAYPNR) -threads $(THREADS) -no_init -exit

# the timing ECO's repair options and finishing pass of the layout tool
ECO_TOOL_SETTINGS = $(TOOLS_DIR)/eco_settings.tcl
ECO_ROUTE_FINISH = $(TOOLS_DIR)/eco_route_finish.tcl
