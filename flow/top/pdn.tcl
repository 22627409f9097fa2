# Power grid of the top

source [file join [file dirname [info script]] .. common supply.tcl]
connect_supplies

# Spine grid: Metal1 rails, TopMetal1 straps, and TopMetal2 straps across the whole die
# TopMetal2 straps are 10 um wide and 40 um apart, well over the 5 um that TM2.bR asks of lines wider than 5 um.
define_pdn_grid -name core -voltage_domains CORE -pins TopMetal2
add_rails_and_straps core
add_pdn_stripe -grid core -layer TopMetal2 -width 10.0 -pitch 100.8 -offset 20.0 -extend_to_boundary
add_pdn_connect -grid core -layers {Metal1 TopMetal1}
add_pdn_connect -grid core -layers {TopMetal1 TopMetal2}

# SRAM grid: Metal5 straps across the macros' upright Metal4 supply pins, up to TopMetal1
# Metal5 is the only signal layer across the SRAM columns. Straps 30.24 um apart, with their via arrays
# onto every Metal4 pin, doubled the global route probe's overflow over the macros, so they stand three to
# a macro.
# The grid generator builds no core stack that reaches into this halo. The first rail beyond an SRAM edge lies
# 5.22 um out, and its stack's TopMetal1 pad reaches to 4.59 um and its Metal5 pad to 4.91 um, so a 5 um halo
# left that rail without a feed along the whole SRAM and trimmed the straps above the side columns short of it.
# At 4 um every such rail is fed at the strap pitch; the rows still end 5 um from the SRAM (rows.tcl).
define_pdn_grid -macro -name sram -cells RM_IHPSG13_1P_512x64_c2_bm_bist -halo {4 4}
add_pdn_stripe -grid sram -layer Metal5 -width 2.2 -pitch 60.48 -offset 5.04
add_pdn_connect -grid sram -layers {Metal4 Metal5}
add_pdn_connect -grid sram -layers {Metal5 TopMetal1}

# Lane grid: TopMetal2 straps onto each lane's TopMetal1 supply pins
define_pdn_grid -macro -name lane -cells gpc_lane
add_pdn_connect -grid lane -layers {TopMetal1 TopMetal2}
