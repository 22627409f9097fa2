# Lane synthesis with clock gates
yosys -import

# Wrap the stock script's flop mapping so that clockgate gates each enabled register bank just ahead of it.
# The gates' test enable is tied low here and joined to scan_en with the scan flops after the floorplan.
rename dfflibmap stock_dfflibmap
proc dfflibmap {args} {
  clockgate -pos sg13g2_slgcp_1 GATE:CLK:GCLK -tie_lo SCE -min_net_size $::env(CLOCK_GATE_MIN_FLOPS)
  stock_dfflibmap {*}$args
}

source $::env(SCRIPTS_DIR)/synth.tcl
