# Lane timing and layout views, one corner a session

source $::env(SCRIPTS_DIR)/util.tcl
set corner $::env(VIEW_CORNER)
set views $::env(VIEW_DIR)

# Load one corner only, since a session with several gives every view the slow clock-to-output
foreach library $::env([string toupper $corner]_LIB_FILES) {
  read_liberty $library
}
read_db $::env(RESULTS_DIR)/$::env(VIEW_DATABASE)
source $::env(PLATFORM_DIR)/setRC.tcl

# Read the functional constraints without drivers, and with the test controls free so that the view holds the
# scan and reset bypass arcs too. Leave the derates to the top, which applies its own to the lane's arcs.
set ::timing_view 1
set ::test_controls_free 1
read_sdc $::env(LANE_FUNC_SDC)
unset_timing_derate

# Take parasitics from the extracted layout where there is one, else from placement
set spef [file rootname $::env(RESULTS_DIR)/$::env(VIEW_DATABASE)].spef
if {[file exists $spef]} {
  read_spef $spef
  set_propagated_clock [all_clocks]
} else {
  estimate_parasitics -placement
}
set_clock_latency -source 0 [all_clocks]

# Write the views
write_timing_model -library_name gpc_lane_$corner -cell_name gpc_lane $views/gpc_lane_$corner.lib
puts "views: wrote $views/gpc_lane_$corner.lib"
if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $views/gpc_lane.lef
  puts "views: wrote $views/gpc_lane.lef"
}
