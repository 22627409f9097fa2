# Timing repair on the built tree

source [file join [file dirname [info script]] .. common clock_tree.tcl]
source [file join [file dirname [info script]] balance_leaves.tcl]

# Hold the tree to the kit's fanout limit, then balance its leaves on the slow corner's late arrivals
set_propagated_clock [all_clocks]
split_clock_fanout 8
balance_clock_leaves sg13g2_buf_1 6
detailed_placement
global_connect

# Time the ports from the registers' mean clock arrival
read_constraints_on_tree $::env(LANE_FLOW_SDC)

# Repair setup and hold, scan paths included, and legalize the new cells
repair_timing_helper
legalize_and_report
