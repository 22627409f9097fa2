# Hand-off views of the top, one corner a session

source $::env(SCRIPTS_DIR)/util.tcl
set corner $::env(VIEW_CORNER)
set views $::env(VIEW_DIR)

# Load one corner only, since a session with several gives every view the slow clock-to-output
foreach library $::env([string toupper $corner]_LIB_FILES) {
  read_liberty $library
}
read_db $::env(RESULTS_DIR)/6_final.odb
source $::env(PLATFORM_DIR)/setRC.tcl

# Read the functional constraints with the built tree and without drivers, and leave the derates to the chip
set ::timing_view 1
set ::clock_tree_built 1
read_sdc $::env(TOP_FUNC_SDC)
unset_timing_derate

# Extract at the corner's RC. The flow's rules are nominal, and the slow and fast corners take about 11% more
# and less.
set factor [dict get {slow 1.11 typ 1.0 fast 0.89} $corner]
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
adjust_rc -res_factor $factor -cc_factor $factor -gndc_factor $factor
write_spef $views/gpc_top_$corner.spef
read_spef $views/gpc_top_$corner.spef
set_propagated_clock [all_clocks]
set_clock_latency -source 0 [all_clocks]

# Write the timing view
write_timing_model -library_name gpc_top_$corner -cell_name gpc_top $views/gpc_top_$corner.lib
puts "handoff: wrote gpc_top_$corner.lib and gpc_top_$corner.spef"

# Write the abstract and the netlist once
if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $views/gpc_top.lef
  write_verilog $views/gpc_top.v
  puts "handoff: wrote gpc_top.lef and gpc_top.v"
}
