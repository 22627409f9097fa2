# Repairs after global routing

# Repair antennas, leaving 30% of the ratio as margin, since detailed routing lengthens some of the wires that
# global routing estimates. Slew and capacitance are not repaired again here: on global routing parasitics the
# repair put about 90 repeaters where the placer could not legalize them (DPL-0036), so the placement
# repair is the last.
repair_antennas -iterations 5 -ratio_margin 30
check_placement -verbose
global_connect
check_antennas -report_file $::env(REPORTS_DIR)/grt_antennas.log
