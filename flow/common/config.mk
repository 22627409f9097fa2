# Flow settings of both levels

COMMON_FLOW := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))

export PLATFORM = ihp-sg13g2
export SYNTH_HDL_FRONTEND = slang

# SRAM views, for the macros named in the first argument
SRAM_VIEWS = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
sram_lefs = $(foreach macro,$(1),$(SRAM_VIEWS)/lef/$(macro).lef)
sram_gds = $(foreach macro,$(1),$(SRAM_VIEWS)/gds/$(macro).gds)
sram_typ_libs = $(foreach macro,$(1),$(SRAM_VIEWS)/lib/$(macro)_typ_1p20V_25C.lib)
sram_slow_libs = $(foreach macro,$(1),$(SRAM_VIEWS)/lib/$(macro)_slow_1p08V_125C.lib)
sram_fast_libs = $(foreach macro,$(1),$(SRAM_VIEWS)/lib/$(macro)_fast_1p32V_m55C.lib)

# Corners
export ADDITIONAL_LIBS = $(ADDITIONAL_TYP_LIBS)
export CORNERS = slow fast

# Synthesis
# Give ABC the clk_px period itself, since the flow's SDC only sources the functional one
export ABC_CLOCK_PERIOD_IN_PS = 8372
export ABC_AREA = 1
export REMOVE_ABC_BUFFERS = 1

# Signal routing
# The specification keeps signals at Metal5 and below, with TopMetal1 and TopMetal2 for supply only.
export MIN_ROUTING_LAYER = Metal2
export MAX_ROUTING_LAYER = Metal5

# Extraction as at sign-off: each cut layer's resistance in ohms, which the extraction rules do not hold, and
# each corner's capacitance scale
export EXTRACTION_VIA_RESISTANCE = Cont 22.0 Via1 20.0 Via2 20.0 Via3 20.0 Via4 20.0 TopVia1 4.0 TopVia2 2.2
export EXTRACTION_CAP_SCALE = slow 1.12 typ 1.0 fast 0.88

# Clock tree
# The kit's fanout limit of 8 binds the clock nets too
export CTS_CLUSTER_SIZE = 8

# Fill after detailed routing, with plain filler cells, since decap cells break Metal1 spacing next to some
# cells. Filling ahead of routing left no room for the diodes of the router's own antenna repair.
export FILL_CELLS = sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1
