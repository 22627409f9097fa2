# Wire parasitics for the top's estimates (LAYER_PARASITICS_FILE)
#
# The platform's values, with the signal layers' capacitance per micron fitted to extraction. On top-route-12
# (the clean run of cc7d003), a least-squares fit of each net's capacitance against its global routing guides'
# length per layer gave, in fF/um, against the estimate's own fit on the same nets:
#
#   layer    estimate  extracted
#   Metal2    0.137     0.110
#   Metal3    0.171     0.208
#   Metal4    0.155     0.142
#   Metal5    0.076     0.211
#
# so long nets, which global routing puts on Metal5, were estimated at about two thirds of their extracted
# capacitance (nets over 30 fF: 1.37 times the estimate in all), and the read-data paths read setup -0.477 ns at
# global routing against -2.273 ns extracted. scripts/layer_rc_fit.py makes the fit (see there); each layer's
# capacitance here is the platform's, scaled by extracted over estimated.
source $::env(PLATFORM_DIR)/setRC.tcl
set_layer_rc -layer Metal2 -resistance 2.53519E-03 -capacitance 1.356E-04
set_layer_rc -layer Metal3 -resistance 1.54329E-03 -capacitance 2.230E-04
set_layer_rc -layer Metal4 -resistance 6.31424E-04 -capacitance 1.522E-04
set_layer_rc -layer Metal5 -resistance 6.84051E-04 -capacitance 2.385E-04
# Before global routing, the signal wire's value is the extracted capacitance weighted by the long nets'
# guide length on each layer (Metal2 to Metal5: 96, 272, 142 and 205 mm in the fit's sample)
set_wire_rc -signal -resistance 2.07259E-03 -capacitance 1.83E-04
