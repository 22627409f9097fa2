# Repairs after global routing

# Repair slew and capacitance again, with margin, on the nets that hold repair lengthened. Repeaters on the
# long nets over the SRAM columns land on the macros and move up to a macro's width to the nearest rows,
# so they legalize with a wider reach than the placer's default.
global_route -start_incremental
estimate_parasitics -global_routing
repair_design -slew_margin 20 -cap_margin 20 -match_cell_footprint -verbose
detailed_placement -max_displacement {2000 300}
global_route -end_incremental
global_connect

# Repair antennas, leaving 30% of the ratio as margin, since detailed routing lengthens some of the wires that
# global routing estimates
repair_antennas -iterations 5 -ratio_margin 30
check_placement -verbose
global_connect
check_antennas -report_file $::env(REPORTS_DIR)/grt_antennas.log
