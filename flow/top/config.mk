TOP_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../..)

export PLATFORM = asap7
export DESIGN_NAME = tywyn_l1
export DESIGN_NICKNAME = tywyn_l1

# netlist and bank views
TOP_NETLIST ?= $(TOP_ROOT)/build/synth/tywyn_l1/synth.v
BANK_VIEWS ?= $(TOP_ROOT)/build/flow_bank/views
BANK_LEF ?= $(BANK_VIEWS)/tywyn_bank.lef
BANK_LIB_SS ?= $(BANK_VIEWS)/tywyn_bank_slow.lib
BANK_LIB_FF ?= $(BANK_VIEWS)/tywyn_bank_fast.lib
export SYNTH_NETLIST_FILES = $(TOP_NETLIST)
export SDC_FILE = $(TOP_ROOT)/constraints/tywyn_l1/flow.sdc
export TOP_SDC = $(SDC_FILE)
export ADDITIONAL_LEFS = $(BANK_LEF)

# corners
# LVT gives flops and clock buffers, SLVT the late paths, and RVT only the
# clock gates that the wrapper instantiates.
export ASAP7_USE_VT = LVT SLVT RVT
export CORNER = WC
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(BANK_LIB_SS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(BANK_LIB_FF)

# floorplan
# The core is sized from the bank outline. Four bank columns stand east of
# the west column, and the two bank rows leave the channel between them.
# The column pitch is the bank width plus at least 6 um, rounded up to
# 0.432 um so that every bank sits on the sites and on the M5 tracks.
# The crossbar nets that cross the middle of the die do not fit a 50 um
# channel even with M6 over the banks (318,000 tracks of global-route
# overflow). The channel is 372 rows (100.44 um) tall, which also leaves
# room for the arbiters in its middle, and the west column takes the
# width that keeps the die at 2:1. With the 147.096 x 136.08 um bank the
# pitch is 153.36 um, the gaps 6.264 um and the west column 139.104 um,
# and the core is 139.104 + 3 x 153.36 + 147.096 = 746.28 um by 2 x 136.08
# + 100.44 = 372.6 um. The die adds 0.432 um in x and 0.54 um in y on each
# side, so that the supply straps, which end at the core edge, keep clear
# of the pins on the die edge.
export TOP_CHANNEL_HEIGHT ?= 100.44
BANK_SIZE := $(shell awk '$$1 == "SIZE" {print $$2, $$4; exit}' $(BANK_LEF))
export TOP_BANK_PITCH := $(shell echo $(BANK_SIZE) | awk '{p = 0.432 * int(($$1 + 6.0) / 0.432 + 0.999); printf "%.3f", p}')
export TOP_WEST_WIDTH ?= $(shell echo $(BANK_SIZE) | awk '{w = 2 * (2 * $$2 + $(TOP_CHANNEL_HEIGHT) + 1.08) - 0.864 - 3 * $(TOP_BANK_PITCH) - $$1; printf "%.3f", 0.432 * int(w / 0.432 + 0.5)}')
CORE_SIZE := $(shell echo $(BANK_SIZE) | awk '{printf "%.3f %.3f", $(TOP_WEST_WIDTH) + 3 * $(TOP_BANK_PITCH) + $$1, 2 * $$2 + $(TOP_CHANNEL_HEIGHT)}')
export CORE_AREA := $(shell echo $(CORE_SIZE) | awk '{printf "0.432 0.54 %.3f %.3f", $$1 + 0.432, $$2 + 0.54}')
export DIE_AREA := $(shell echo $(CORE_SIZE) | awk '{printf "0 0 %.3f %.3f", $$1 + 0.864, $$2 + 1.08}')
export FOOTPRINT_TCL = $(TOP_ROOT)/flow/top/pins.tcl
export MACRO_PLACEMENT_TCL = $(TOP_ROOT)/flow/top/banks.tcl

# Rows stop half a gap short of every bank edge, so no row and no tap
# cell is left in the gaps between bank columns.
export MACRO_ROWS_HALO_X := $(shell echo $(BANK_SIZE) | awk '{printf "%.3f", ($(TOP_BANK_PITCH) - $$1) / 2}')
export TOP_ROW_HALO = 1.08
export MACRO_ROWS_HALO_Y = $(TOP_ROW_HALO)
export PDN_TCL = $(TOP_ROOT)/flow/top/pdn.tcl

# scan
# Every flop becomes its scan twin after the floorplan. The chains and the
# scan enable are joined after global placement, together with the spares.
export POST_FLOORPLAN_TCL = $(TOP_ROOT)/flow/top/scan_swap.tcl
export TOP_SYNC_FIRST_STAGE = *sync.stage?0?*

# placement
export PRE_GLOBAL_PLACE_SKIP_IO_TCL = $(TOP_ROOT)/flow/top/regions.tcl
export PRE_FLOORPLAN_TCL = $(TOP_ROOT)/flow/top/dont_use.tcl
export POST_GLOBAL_PLACE_TCL = $(TOP_ROOT)/flow/top/place_post.tcl
export POST_DETAIL_PLACE_TCL = $(TOP_ROOT)/flow/top/place_repair.tcl
export PLACE_DENSITY = 0.55

# Placement repair, the clock tree, its hold buffers and the hold repair
# at global route take the 73,100 instances counted at global placement
# to about 126,000 with the taps, so the spares take 4% of that count to
# keep 2.6% at the end.
export TOP_SPARE_SHARE = 0.04
export TOP_REGISTER_FILE = *u_ahb_regs.u_reg_file.error*

# The registers of every crossbar arbiter stand in a strip along the
# middle of the channel (regions.tcl), 240 um long and 12 um tall in two
# halves. With the banks' clock-tree views the worst slack at placement
# was -203 ps with the arbiters by their own ports and banks in an 80 um
# channel, and -68 ps with the strip in this one. In the 80 um channel the
# logic round the strip overflowed (1,622 tracks at global route) and
# detailed routing did not close, and a 60 um box made a wall of vertical
# overflow at its edges.
export TOP_ARBITERS ?= middle
export TOP_ARBITER_WIDTH ?= 240
export TOP_ARBITER_HEIGHT ?= 12

# clock tree
# Port budgets count from the built tree, so the constraints are read again
# after it and timing is repaired there.
export PRE_CTS_TCL = $(TOP_ROOT)/flow/top/cts_pre.tcl
export POST_CTS_TCL = $(TOP_ROOT)/flow/top/cts_post.tcl
export SKIP_CTS_REPAIR_TIMING = 1
# The clock enters at the southwest corner, about 850 um from the farthest
# bank clock pin. With LVT buffers of x4 to x12 the bank pins were reached
# at 470 to 480 ps and the registers at up to 736 ps, over the 646 ps
# limit. SLVT buffers of x8 to x24 took the registers to 588 ps, for about
# 1,240 SLVT cells.
export CTS_BUF_LIST = BUFx8_ASAP7_75t_SL BUFx12_ASAP7_75t_SL BUFx16f_ASAP7_75t_SL BUFx24_ASAP7_75t_SL
# The trunk from the port to the bank columns is built by clock_trunk.tcl
# on double-wide M6 and M7. BUFx16f at steps of 240 um reached the taps
# 73 ps sooner than BUFx24 at 120 um, whose larger input loads the wire
# before it.
export TOP_TRUNK_BUFFER = BUFx16f_ASAP7_75t_SL
export TOP_TRUNK_STEP = 240
# the smallest buffer of the list, about 20 ps a step, brings early leaves
# to the latest
export TOP_TRUNK_TRIM_BUFFER = BUFx8_ASAP7_75t_SL
# Clock nets that drive no register route on M6 and M7. With M4 and M5 as
# well, global routing reached the bank clock pins 45 ps later.
export MIN_CLK_ROUTING_LAYER = M6
export TOP_CLOCK_LAYERS = $(MIN_CLK_ROUTING_LAYER)-$(MAX_ROUTING_LAYER)
# With a 10 ps margin six scan inputs of port 11's response register still
# missed hold by up to 14.7 ps at FF in the routed top's sign-off run,
# where a gated launch branch is 84 ps early against its capture leaf.
export HOLD_SLACK_MARGIN = 25
export SETUP_SLACK_MARGIN = 0

# routing
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7
export FASTROUTE_TCL = $(TOP_ROOT)/flow/top/fastroute.tcl
export PRE_GLOBAL_ROUTE_TCL = $(TOP_ROOT)/flow/top/fastroute.tcl
export POST_GLOBAL_ROUTE_TCL = $(TOP_ROOT)/flow/top/grt_post.tcl
# a buffer for each port that the repairs left meeting logic
export PORT_BUFFER_CELL = BUFx4_ASAP7_75t_L
export TOP_ADJUST_M2 ?= 0.15
export TOP_ADJUST_LOWER ?= 0.05
export TOP_ADJUST_UPPER ?= 0.05
# detailed routing ends after an hour, with the violations it has left
export DETAILED_ROUTE_ARGS = -verbose 1 -drc_report_iter_step 5 -droute_time_limit 3600
export PRE_DETAIL_ROUTE_TCL = $(TOP_ROOT)/flow/top/route_pre.tcl
export POST_DETAIL_ROUTE_TCL = $(TOP_ROOT)/flow/top/route_post.tcl
export SKIP_REPORT_METRICS = 1

# final
# The banks' GDS is merged once the bank is routed. Until then the bank
# stands in the GDS as an empty cell.
BANK_GDS ?= $(TOP_ROOT)/build/flow_bank/final/tywyn_bank.gds
export ADDITIONAL_GDS = $(wildcard $(BANK_GDS))
export GDS_ALLOW_EMPTY = $(if $(wildcard $(BANK_GDS)),fakeram.*,fakeram.*|tywyn_bank)
export PRE_FINAL_REPORT_TCL = $(TOP_ROOT)/flow/top/final_pre.tcl
