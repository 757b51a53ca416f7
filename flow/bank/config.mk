BANK_FLOW := $(dir $(lastword $(MAKEFILE_LIST)))
BANK_ROOT := $(abspath $(BANK_FLOW)/../..)
export BANK_FLOW

export DESIGN_NAME = tywyn_bank
export DESIGN_NICKNAME = tywyn_bank
export PLATFORM = asap7

# netlist and constraints
export SYNTH_NETLIST_FILES ?= $(BANK_ROOT)/build/synth/tywyn_bank/synth.v
export SDC_FILE = $(BANK_ROOT)/constraints/tywyn_bank/flow.sdc
export BANK_SDC = $(SDC_FILE)

# libraries: LVT gives flops and clock buffers, SLVT the late paths, and
# RVT only the clock gate that the wrapper instantiates
export ASAP7_USE_VT = LVT SLVT RVT
export CORNER = WC
export CORNERS = slow fast
export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeram_256x128.lef $(PLATFORM_DIR)/lef/fakeram7_64x28.lef
export ADDITIONAL_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeram_256x128.lib $(PLATFORM_DIR)/lib/NLDM/fakeram7_64x28.lib
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)

# floorplan
# No layer below M6 passes over the data macros, so every wire between the
# two logic columns crosses the bank above or below the macro row. The core
# is as wide as the top's bank column pitch allows and 147 um tall, which
# routes cleanly. A square core at the specification's 62% (129.6 x 133.92
# um) routed only with the data macros on one shared write bus and one read
# bus, and not reliably (run record "Bank at its outline"). The die leaves
# one site of margin for the supply and signal pins, and the utilization
# target is checked on the layout.
export BANK_UTILIZATION = 62
export DIE_AREA ?= 0 0 152.928 147.960
export CORE_AREA ?= 0.54 0.54 152.388 147.420
export BANK_DATA_TOP_GAP ?= 0
export MACRO_ROWS_HALO_X = 2.0
export MACRO_ROWS_HALO_Y = 2.0
export BANK_COLUMN_DENSITY = 20
export PRE_FLOORPLAN_TCL = $(BANK_FLOW)/floorplan_pre.tcl
export POST_FLOORPLAN_TCL = $(BANK_FLOW)/scan_swap.tcl
export POST_MACRO_PLACE_TCL = $(BANK_FLOW)/macros.tcl
export TAPCELL_TCL = $(BANK_FLOW)/tapcell.tcl
export PDN_TCL = $(BANK_FLOW)/pdn.tcl

# pins, all on the channel edge and placed at the floorplan, so that the
# stock pin placer is skipped
export FOOTPRINT_TCL = $(BANK_FLOW)/pins.tcl

# placement
export PLACE_DENSITY = 0.60
export POST_GLOBAL_PLACE_TCL = $(BANK_FLOW)/place_post.tcl
export POST_RESIZE_TCL = $(BANK_FLOW)/place_repair.tcl
export BANK_STAGE_M_VT = SL
# the B0 forward's finder, which places spares at its hook points
export BANK_B0_FINDER ?= $(BANK_ROOT)/flow/eco/find_nets.py
export BANK_B0_FINDER_LIBERTY ?= $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_*_SS_*
export BANK_SPARE_SHARE = 0.03
export BANK_SCAN_CHAINS = 2
export BANK_SYNC_FIRST_STAGE = *u_sync*stage_reg*0*

# clock tree from the pin at the middle of the channel edge; the tree
# builder hangs the SRAM clock pins on leaves of the register tree itself,
# and the SRAMs are then moved up the tree to be clocked ahead of the registers
export PRE_CTS_TCL = $(BANK_FLOW)/cts_pre.tcl
export POST_CTS_TCL = $(BANK_FLOW)/cts_post.tcl
export SKIP_CTS_REPAIR_TIMING = 1
export CTS_BUF_LIST = BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L
export BANK_SRAM_CLOCK_LEAD = 30
export BANK_SRAM_CLOCK_LEVEL = 4
export HOLD_SLACK_MARGIN = 10
export SETUP_SLACK_MARGIN = 0

# routing to M5
export MIN_ROUTING_LAYER = M2
export MIN_CLK_ROUTING_LAYER = M3
export MAX_ROUTING_LAYER = M5
export FASTROUTE_TCL = $(BANK_FLOW)/fastroute.tcl
export PRE_GLOBAL_ROUTE_TCL = $(BANK_FLOW)/grt_pre.tcl
export POST_GLOBAL_ROUTE_TCL = $(BANK_FLOW)/grt_post.tcl
export PORT_BUFFER_CELL = BUFx4_ASAP7_75t_L
export POST_DETAIL_ROUTE_TCL = $(BANK_FLOW)/route_post.tcl
export BANK_VT_MARGIN = 25
export BANK_ROUTED_REPAIR_ROUNDS = 6
export SKIP_REPORT_METRICS = 1
