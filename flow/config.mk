# Fairview-BCR flow settings

# Design
export DESIGN_NAME = bcr
export DESIGN_NICKNAME = bcr
export PLATFORM = ihp-sg13g2

BCR_ROOT := $(abspath $(dir $(DESIGN_CONFIG))..)
export BCR_ROOT
export WORK_HOME ?= $(BCR_ROOT)/build/flow
export BCR_RTL ?= $(BCR_ROOT)/rtl
export VERILOG_FILES ?= $(sort $(wildcard $(BCR_RTL)/*.sv))
export SDC_FILE = $(BCR_ROOT)/constraints/bcr_func.sdc
export BCR_SDC = $(SDC_FILE)
export NUM_CORES ?= 8

# Leave scan_en free in every stage, so that repair sees shift paths
export BCR_SCAN_FREE = 1

# Kit SRAMs and corners
SRAM_DIR = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
SRAMS = RM_IHPSG13_1P_1024x64_c2_bm_bist RM_IHPSG13_1P_256x64_c2_bm_bist
CELL_LIB_DIR = $(FLOW_HOME)/platforms/ihp-sg13g2/lib
export ADDITIONAL_LEFS = $(foreach sram,$(SRAMS),$(SRAM_DIR)/lef/$(sram).lef)
export ADDITIONAL_GDS = $(foreach sram,$(SRAMS),$(SRAM_DIR)/gds/$(sram).gds)
export CORNERS = slow fast
export SLOW_LIB_FILES = $(CELL_LIB_DIR)/sg13g2_stdcell_slow_1p08V_125C.lib \
                        $(foreach sram,$(SRAMS),$(SRAM_DIR)/lib/$(sram)_slow_1p08V_125C.lib)
export FAST_LIB_FILES = $(CELL_LIB_DIR)/sg13g2_stdcell_fast_1p32V_m40C.lib \
                        $(foreach sram,$(SRAMS),$(SRAM_DIR)/lib/$(sram)_fast_1p32V_m55C.lib)
export LIB_FILES = $(SLOW_LIB_FILES)

# Synthesis
export SYNTH_HIERARCHICAL = 1
export SYNTH_HDL_FRONTEND = slang
export ABC_AREA = 1
export ABC_CLOCK_PERIOD_IN_PS = 10000

# Floorplan
# The outline, scan flops and shared ties are made by the floorplan script,
# so the stock tie repair is off and ABC's buffers go before the area is counted.
export PRE_FLOORPLAN_TCL = $(BCR_ROOT)/flow/floorplan.tcl
export BCR_UTILIZATION = 52
export BCR_ASPECT = 1.5
export REMOVE_ABC_BUFFERS = 1
export SKIP_REPAIR_TIE_FANOUT = 1
export MAKE_TRACKS = $(BCR_ROOT)/flow/tracks.tcl
export FASTROUTE_TCL = $(BCR_ROOT)/flow/fastroute.tcl
export FOOTPRINT_TCL = $(BCR_ROOT)/flow/pins.tcl
export LOAD_ADDITIONAL_FILES = 0

# Macros, rows and grid
export MACRO_PLACEMENT_TCL = $(BCR_ROOT)/flow/macro_place.tcl
export BCR_HALO = 10
export MACRO_PLACE_HALO = $(BCR_HALO) $(BCR_HALO)
export TAPCELL_TCL = $(BCR_ROOT)/flow/tapcell.tcl
export PDN_TCL = $(BCR_ROOT)/flow/pdn.tcl

# Placement
export PLACE_DENSITY = 0.60
export PRE_RESIZE_TCL = $(BCR_ROOT)/flow/pre_resize.tcl

# Clock gate copies and their leaf buffers
# A copy clocks up to eight registers within 120 um through one leaf buffer beside
# it. sg13g2_slgcp_1 driving eight registers itself gave 242 ps of clock-pin slew at
# typical, over the 150 ps limit, and driving three leaf buffers across 250 um it
# put the latest register over 3.0 ns on the extraction. An empty BCR_LEAF_BUFFER
# leaves the leaf buffers out.
export BCR_GATE_SINKS = 8
export BCR_GATE_SPAN = 120
export BCR_LEAF_SINKS = 8
export BCR_LEAF_SPAN = 120
export BCR_LEAF_BUFFER = sg13g2_buf_4

# Turn off the routability pass, which reads the macro rows as overflow and only
# spreads cells
export GPL_ROUTABILITY_DRIVEN = 0

# Spare cells and scan chains after global placement
# Spares (flow/spares.tsv) at the arbiter's slices, beside u_apb and on a grid;
# a grid group stays clear of the macros' halos by BCR_SPARE_CLEARANCE um.
export POST_GLOBAL_PLACE_TCL = $(BCR_ROOT)/flow/global_place_hook.tcl
export BCR_SPARE_PITCH = 250
export BCR_SPARE_LINK = 60
export BCR_SPARE_REACH = 40
export BCR_SPARE_CLEARANCE = 5

# Supply and repair margins
export POST_DETAIL_PLACE_TCL = $(BCR_ROOT)/flow/detail_place.tcl
export BCR_CHAINS = 8
export SETUP_SLACK_MARGIN = 0.05
export HOLD_SLACK_MARGIN = 0.03

# Routing
export MIN_ROUTING_LAYER = Metal2
export MAX_ROUTING_LAYER = Metal5

# Clock tree, routing and finishing
include $(BCR_ROOT)/flow/route.mk
