# Timing repair on the built tree

# Hold the tree to the kit's fanout limit, then balance its leaves on the slow corner's late arrivals
source [file join [file dirname [info script]] balance_leaves.tcl]
set_propagated_clock [all_clocks]
split_clock_fanout 8
balance_clock_leaves sg13g2_buf_1 6
detailed_placement
global_connect

# Read the constraints again, so that port delays count from the registers' mean clock arrival
set ::clock_tree_built 1
source $::env(LANE_FLOW_SDC)
estimate_parasitics -placement

# Repair setup and hold, scan paths included, and legalize the new cells
repair_timing_helper
detailed_placement
check_placement -verbose
global_connect

estimate_parasitics -placement
report_worst_slack -max
report_worst_slack -min
report_tns
