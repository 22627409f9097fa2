# Compositor top (gpc_top) on IHP SG13G2

export DESIGN_NAME = gpc_top
export DESIGN_NICKNAME = gpc_top
# Threads of every stage, the same in every run; the floorplan, placement and tree gave the same databases at 2
# and 12 threads, and global routing differed only in the numbering of its diodes' access points
export NUM_CORES = 12

TOP_FLOW := $(abspath $(dir $(DESIGN_CONFIG)))
REPO := $(abspath $(TOP_FLOW)/../..)
include $(TOP_FLOW)/../common/config.mk
RASTER_SRAM := RM_IHPSG13_1P_512x64_c2_bm_bist

# Views of the hardened lane, written by the lane flow
LANE_VIEWS ?= $(REPO)/build/gpc_lane/views

# Sources and constraints
# The lane is a black box here: synthesis takes its ports from the lane's Liberty view.
export VERILOG_FILES ?= $(sort $(wildcard $(REPO)/rtl/common/*.sv)) $(sort $(wildcard $(REPO)/rtl/top/*.sv))
export TOP_FUNC_SDC = $(REPO)/constraints/gpc_top.func.sdc
export SDC_FILE = $(TOP_FLOW)/flow.sdc

# Macros and corners
export ADDITIONAL_LEFS = $(call sram_lefs,$(RASTER_SRAM)) $(LANE_VIEWS)/gpc_lane.lef
export ADDITIONAL_GDS = $(call sram_gds,$(RASTER_SRAM)) $(LANE_VIEWS)/gpc_lane.gds
export ADDITIONAL_TYP_LIBS = $(call sram_typ_libs,$(RASTER_SRAM)) $(LANE_VIEWS)/gpc_lane_typ.lib
export ADDITIONAL_SLOW_LIBS = $(call sram_slow_libs,$(RASTER_SRAM)) $(LANE_VIEWS)/gpc_lane_slow.lib
export ADDITIONAL_FAST_LIBS = $(call sram_fast_libs,$(RASTER_SRAM)) $(LANE_VIEWS)/gpc_lane_fast.lib

# Floorplan
# The core is two lanes and a 29.76 um channel wide (the requirement allows 30 um, on the 0.48 um site),
# and two lanes and the 990 um spine high.
# The die adds a margin of a few rows, which gives 3745 x 2359 um, 1.59:1.
export DIE_AREA = 0 0 3744.96 2358.72
export CORE_AREA = 10.08 11.34 3734.88 2347.38
export LANE_CHANNEL = 29.76
export SRAM_BAND = 90.0
export SPINE_EDGE_GAP = 15.0
export SPINE_END_ESCAPE = 60.0
# The middle SRAM pair stands beside this side column, this far from it
export MIDDLE_PAIR_SIDE ?= east
export MIDDLE_PAIR_CHANNEL = 90.0
export BAND_BUFFER = sg13g2_buf_4
# The global router's cell, 15 Metal2 pitches, to which the SRAMs' pin edges are aligned
export GLOBAL_ROUTE_GCELL = 7.2
export LANE_PIN_CLEARANCE = 20.0
export MACRO_PLACE_HALO = 10 5
export MAKE_TRACKS = $(COMMON_FLOW)/tracks.tcl
export FASTROUTE_TCL = $(TOP_FLOW)/fastroute.tcl
export POST_FLOORPLAN_TCL = $(TOP_FLOW)/scan.tcl
export IO_CONSTRAINTS = $(TOP_FLOW)/pins.tcl
export MACRO_PLACEMENT_TCL = $(TOP_FLOW)/macros.tcl
export TAPCELL_TCL = $(TOP_FLOW)/rows.tcl
export PDN_TCL = $(TOP_FLOW)/pdn.tcl

# Estimates: the platform's wire parasitics with the signal layers' capacitance fitted to the extraction of a
# routed top (Metal5's is nearly three times the platform's)
export LAYER_PARASITICS_FILE = $(TOP_FLOW)/layer_rc.tcl

# Reports
# The stage reports time every clock pair, and clk_msk against clk_cfg has no common period; the hooks print
# what each stage needs
export SKIP_REPORT_METRICS = 1

# Placement
# The hub packs most of the logic round the middle SRAM pair, and a density of 0.6 overflowed its routing there.
# At 0.55 the repairs after global placement filled 62% and 76% of the area at two spots below the middle pair,
# where detailed routing ended with 524 violations (top-route-13). The target is now below the hub's uniform
# density, so the placer spreads the logic evenly at that density (0.48): global routing had no overflow and
# detailed routing ended at 56 violations (top-route-15).
export PLACE_DENSITY = 0.45
# Buffers that land over an SRAM column move beyond its end, where the nearest free row is
export DETAIL_PLACEMENT_REACH = 500 400
export DETAIL_PLACEMENT_ARGS = -max_displacement {$(DETAIL_PLACEMENT_REACH)}
export POST_RESIZE_TCL = $(COMMON_FLOW)/repair_place.tcl
# Slew and capacitance are repaired to 25% under their limits at every stage. Long nets that met the limits by a
# little on estimates were over them after routing: 138 capacitance pins in top-route-15's sign-off run (output
# buffers to the east pins at 330 to 365 fF against 300), and the SRAM read data into the merge ran through
# single-drive cells at 250 fF each.
export CAP_MARGIN = 25
export SLEW_MARGIN = 25
export TNS_END_PERCENT = 100

# Buffers of the SRAM bands' nets, and the scan chains of the top's own flops, once the cells have their places.
# Timing repair removes no buffer, so that each band keeps its own.
export POST_GLOBAL_PLACE_TCL = $(TOP_FLOW)/post_global_place.tcl
export SKIP_BUFFER_REMOVAL = 1

# Clock tree
# The project's own trunk runs clk_px from the west pin to the hub in buffers 450 um apart; the tree builder
# then builds only the top's tree and the three test clock muxes' trees, and the hook after it balances each
# to the lanes' mean flop arrival.
export LANE_CLOCK_REPORT ?= $(REPO)/build/gpc_lane/clock_report_final.txt
export TOP_FLOW_SDC = $(TOP_FLOW)/flow.sdc
export CLOCK_TRUNK_STEP = 450
export CLOCK_TRUNK_BUFFER = sg13g2_buf_16
export CTS_BUF_DISTANCE = 200
export PRE_CTS_TCL = $(TOP_FLOW)/clock_trunk.tcl
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(TOP_FLOW)/post_cts.tcl
# A flop that the tree builder hung on a branch net moves to a leaf net of its tree within this reach, in um
export BRANCH_FLOP_REACH = 200
export SETUP_SLACK_MARGIN = 0.05
export HOLD_SLACK_MARGIN = 0.10

# Global routing
# Most of the probe's overflow lies in cells over the SRAMs, which have no capacity on their blocked layers,
# next to the SRAMs' pins: global routing goes on past it, and detailed routing judges
export GLOBAL_ROUTE_ARGS = -allow_congestion -congestion_iterations 15 -verbose
export PRE_GLOBAL_ROUTE_TCL = $(TOP_FLOW)/pre_global_route.tcl
# Slew and timing repair after global routing, with the legalizer's reach widened for repeaters that land over
# the SRAM columns. Antennas are repaired after it, in POST_GLOBAL_ROUTE_TCL, with a margin under the rule
# that the stock repair does not give. The stock repair after detailed routing is off: the ECO repairs what
# detailed routing leaves, once its own rerouting is done.
export SKIP_ANTENNA_REPAIR = 1
export SKIP_ANTENNA_REPAIR_POST_DRT = 1
export POST_GLOBAL_ROUTE_TCL = $(TOP_FLOW)/post_global_route.tcl

# Detailed routing runs to its end (the router's own limit of 64 iterations), without a cap. An earlier cap at
# iteration 5 stood in for top-route-9's and -15's stalls, where the router's first iteration on guide tiles kept
# one thread busy for over 10 minutes; those stalls came from the routing crowded at the die centre, which the
# floorplan has since cleared. On top-route-18's global routing the uncapped router reached 0 violations after
# its eleventh iteration in 31 minutes at 12 threads (top-route-18-dr; 3 left after the fifth), no iteration
# after the fifth took over 2 minutes, and the ECO stage took that routing to setup +0.030 ns and hold +0.030 ns
# in sign-off's timing (top-route-18f).

# ECO on the routed layout before fill, on extracted parasitics: clock buffers over the fanout limit split,
# slew and capacitance repaired, hold repaired in shift and functional mode with a margin, and the touched
# nets routed again
export PRE_FILLCELL_TCL = $(TOP_FLOW)/eco.tcl
export ECO_HOLD_MARGIN = 0.05
# The ECO's detailed routings run to their end (flow/top/eco.tcl): the caps of 3 and 8 iterations that stood in
# for top-route-15's stalls left up to 117 violations after a pass, and without them each of the ECO's twelve
# routings on top-route-18-dr's routing ended at 0 violations in 2 to 9 iterations (top-route-21p)
export ECO_CLOCK_FANOUT = $(CTS_CLUSTER_SIZE)
# Top flops clocked this much before the top's clk_px mean get delay cells at their clock pins
export ECO_EARLY_CLOCK = 0.3
# Raster SRAMs, lanes and the clk_cfg, clk_imu and clk_msk flops clocked this much after that mean get smaller delay
# cells in front of their clock pins (a lane counts as its pin plus its own mean insertion), and those three
# domains this much before it larger or new ones
export ECO_LATE_CLOCK = 0.1
# The clk_cfg flops are brought this much before the top's clk_px mean, since the clk_cfg paths into clk_px carry
# both trees' OCV and the paths into clk_cfg have over 1 ns to spare
export ECO_CFG_CLOCK_LEAD = 0.25
# The top's clk_px flops are brought within this much of the latest of them (late arrivals at slow, with OCV),
# which leaves room in the flat skew limit for the SRAMs and lanes around the mean
export ECO_SKEW_WINDOW = 0.55
# Raster SRAMs clocked this much before that mean get larger or new delay cells: an early SRAM clock gives its read,
# the longest path, more time, and the window for the flat clk_px skew leaves room for this much before the mean
export ECO_EARLY_SRAM_CLOCK = 0.2
# Lanes clocked this much before that mean get larger or new delay cells: an early lane clock gives the paths from
# the lanes into the output merge more time, and the lanes' inputs have over 4 ns to spare
export ECO_EARLY_LANE_CLOCK = 0.2
# Repair passes on extracted parasitics, each on the extraction of the one before and each followed by an antenna
# round where its routing broke the rule, until one changes nothing and leaves no antenna
export ECO_REPAIR_PASSES = 6
# Clock gates over the antenna rule get this buffer beside them instead of diodes, where it is set. It is not:
# in top-route-18 the first antenna round buffered four delay-cell inputs on one 1.1 mm clock net, whose wires
# then had to be routed anew, and detailed routing stopped on that net in its iteration 3 (DRT-0206, the driver's
# pin not reached). Diodes leave the net's wires in place, and the slower edge that they give the SRAMs behind
# them is the next pass's to take back, now that the SRAM clock trim works in both directions.
export ECO_CLOCK_ANTENNA_BUFFER =
# The ECO's electrical step puts this buffer beside a driver over a limit that it cannot size, such as an SRAM
# output, to take the driver's loads
export ECO_DRIVER_BUFFER = sg13g2_buf_8
# Rounds of the electrical step, each on the extraction of the one before
export ECO_ELECTRICAL_ROUNDS = 3
# A short that comes back when its nets are routed again is kept out of its layer this far around its marker, and
# twice as far in each further round
export ECO_SHORT_KEEP_OUT = 0.6
export ECO_SHORT_ROUNDS = 4
