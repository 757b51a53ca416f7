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
# the 38 um west column, and the two bank rows leave a 50 um channel
# (186 rows, 50.22 um). The column pitch is the bank width plus at least
# 6 um, rounded up to 0.432 um so that every bank sits on the sites and on
# the M5 tracks. With the 147.096 x 136.08 um bank the pitch is 153.36 um
# and the gaps 6.264 um, and the core is 38.016 + 3 x 153.36 + 147.096 =
# 645.192 um by 2 x 136.08 + 50.22 = 322.38 um. The die adds 0.432 um in x
# and 0.54 um in y on each side, so that the supply straps, which end at
# the core edge, keep clear of the pins on the die edge.
export TOP_WEST_WIDTH = 38.016
export TOP_CHANNEL_HEIGHT = 50.22
BANK_SIZE := $(shell awk '$$1 == "SIZE" {print $$2, $$4; exit}' $(BANK_LEF))
export TOP_BANK_PITCH := $(shell echo $(BANK_SIZE) | awk '{p = 0.432 * int(($$1 + 6.0) / 0.432 + 0.999); printf "%.3f", p}')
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
export PRE_RESIZE_TCL = $(TOP_ROOT)/flow/top/long_nets.tcl
export POST_GLOBAL_PLACE_TCL = $(TOP_ROOT)/flow/top/place_post.tcl
export POST_DETAIL_PLACE_TCL = $(TOP_ROOT)/flow/top/place_repair.tcl
export PLACE_DENSITY = 0.55

# Placement repair and the clock tree's hold buffers, most of them on the
# scan chains, add a quarter to the instances counted at global placement
# (70,400 to 87,800), so the spares take 3% of that count to keep about
# 2.4% after the clock tree.
export TOP_SPARE_SHARE = 0.03
export TOP_REGISTER_FILE = *u_ahb_regs.u_reg_file.error*

# clock tree
# Port budgets count from the built tree, so the constraints are read again
# after it and timing is repaired there.
export POST_CTS_TCL = $(TOP_ROOT)/flow/top/cts_post.tcl
export SKIP_CTS_REPAIR_TIMING = 1
export CTS_BUF_LIST = BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L
export HOLD_SLACK_MARGIN = 10
export SETUP_SLACK_MARGIN = 0

# routing
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7
