# Repairs after global routing

# Repair slew and capacitance again, with margin, on the nets that hold repair lengthened. Sign-off's slow corner
# carries 12% more capacitance than these estimates, and put a hold buffer's long net to an SRAM address pin
# 5 ps over the slew limit.
global_route -start_incremental
estimate_parasitics -global_routing
repair_design -slew_margin 20 -cap_margin 20 -match_cell_footprint -verbose

# A diode beside each SRAM input, the clocks now included, joined again where repair rewired the pin
source [file join [file dirname [info script]] .. common pin_diodes.tcl]
set made [pin_diodes::place [pin_diodes::macro_inputs [pin_diodes::blocks RM_IHPSG13*]] pin_diode]
global_connect
puts "pin diodes: $made more antenna diodes beside the SRAMs' inputs"
detailed_placement
global_route -end_incremental
global_connect

# Repair antennas, leaving 30% of the ratio as margin, since detailed routing lengthens some of the wires that
# global routing estimates
repair_antennas -iterations 5 -ratio_margin 30
check_placement -verbose
global_connect
check_antennas -report_file $::env(REPORTS_DIR)/grt_antennas.log
