# Warp lane flow settings

export DESIGN_NAME = gpc_lane
export DESIGN_NICKNAME = gpc_lane
export NUM_CORES = 4

LANE_FLOW := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
LANE_REPO := $(abspath $(LANE_FLOW)/../..)
include $(LANE_FLOW)/../common/config.mk
LANE_MACROS = RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_2P_256x32_c2_bm_bist

# Sources and constraints
export VERILOG_FILES ?= $(sort $(wildcard $(LANE_REPO)/rtl/common/*.sv)) $(sort $(wildcard $(LANE_REPO)/rtl/lane/*.sv))
export LANE_FUNC_SDC = $(LANE_REPO)/constraints/gpc_lane.func.sdc
export LANE_FLOW_SDC = $(LANE_FLOW)/flow.sdc
export SDC_FILE = $(LANE_FLOW_SDC)

# Macro views, every corner
export ADDITIONAL_LEFS = $(call sram_lefs,$(LANE_MACROS))
export ADDITIONAL_GDS = $(call sram_gds,$(LANE_MACROS))
export ADDITIONAL_TYP_LIBS = $(call sram_typ_libs,$(LANE_MACROS))
export ADDITIONAL_SLOW_LIBS = $(call sram_slow_libs,$(LANE_MACROS))
export ADDITIONAL_FAST_LIBS = $(call sram_fast_libs,$(LANE_MACROS))

# Synthesis
export SYNTH_SCRIPT = $(LANE_FLOW)/synth.tcl
export CLOCK_GATE_MIN_FLOPS = 16

# Floorplan
# The core is sized so that the placed cells, grown by the tree and its repair, and the SRAMs fill 52% of it.
# Its shape keeps the die at 1.6:1 round the 990 um spine.
export DIE_AREA = 0 0 1847.52 672.84
export CORE_AREA = 4.80 3.78 1842.72 669.06
export LANE_UTILIZATION = 52
# The stock tree took 14% of the placed cell area in clock buffers and its hold repair another 6%
export LANE_TREE_GROWTH = 0.20
export MAKE_TRACKS = $(COMMON_FLOW)/tracks.tcl
export FASTROUTE_TCL = $(LANE_FLOW)/fastroute.tcl
export POST_FLOORPLAN_TCL = $(LANE_FLOW)/scan_replace.tcl

# Macros and their keep-outs
export MACRO_PLACEMENT_TCL = $(LANE_FLOW)/macro_place.tcl
export MACRO_PLACE_HALO = 12 12
# Two halos wide, so that the keep-outs of neighbouring SRAMs meet
export MACRO_CHANNEL = 24

# Power grid
export PDN_TCL = $(LANE_FLOW)/pdn.tcl

# Pins
export PRE_IO_PLACEMENT_TCL = $(LANE_FLOW)/pin_place.tcl
export IO_PLACER_V = Metal2 Metal4
export IO_PLACER_H = Metal3
export PLACE_PINS_ARGS = -min_distance 4 -min_distance_in_tracks

# Placement and repair
export PLACE_DENSITY = 0.60
export POST_RESIZE_TCL = $(COMMON_FLOW)/repair_place.tcl
export SETUP_SLACK_MARGIN = 0.05
# Sign-off times the fast corner with 12% less capacitance than the flow, and read 18 ps less hold slack at the
# lane's inputs than the 0.05 ns margin left
export HOLD_SLACK_MARGIN = 0.10
export TNS_END_PERCENT = 100

# Scan chains, stitched once the flops have their places, and antenna diodes at the inputs
export POST_GLOBAL_PLACE_TCL = $(LANE_FLOW)/post_global_place.tcl

# Clock tree
# Buffers 200 um apart took 0.24 ns off the insertion that 100 um gave, with the same skew
export CTS_BUF_DISTANCE = 200
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(LANE_FLOW)/post_cts.tcl

# Global routing
# The hook repairs antennas with a margin, in place of the stock pass, after a second slew repair
export SKIP_ANTENNA_REPAIR = 1
export POST_GLOBAL_ROUTE_TCL = $(LANE_FLOW)/post_global_route.tcl

# Clock buffers whose pins' slew at slow is over this are made stronger after routing, before fill
export PRE_FILLCELL_TCL = $(LANE_FLOW)/eco.tcl
export ECO_CLOCK_SLEW = 0.12
