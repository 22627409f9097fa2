# Hand-off timing view of one level, one corner a session

set corner $::env(HANDOFF_CORNER)
set views $::env(HANDOFF_VIEWS)
set design $::env(DESIGN_NAME)

# Load one corner only, since a session with several gives every view the slow clock-to-output
foreach library $::env([string toupper $corner]_LIB_FILES) {
  read_liberty $library
}
read_db $::env(HANDOFF_DATABASE)
read_spef $views/${design}_$corner.spef

# Read the functional constraints with the built tree and without the lane's drivers, and leave the derates to
# the chip. The lane's test controls stay free, so that its view holds the scan and reset bypass arcs, as the
# lane's own views do.
set ::timing_view 1
set ::clock_tree_built 1
if {$design eq "gpc_lane"} {
  set ::test_controls_free 1
}
read_sdc $::env(HANDOFF_FUNC_SDC)
unset_timing_derate
set_propagated_clock [all_clocks]
set_clock_latency -source 0 [all_clocks]

# Write the timing view
write_timing_model -library_name ${design}_$corner -cell_name $design $views/${design}_$corner.lib
puts "handoff: wrote ${design}_$corner.lib"
