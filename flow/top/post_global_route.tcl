# Antenna repair after global routing

# Repair antennas on the global routes, with a margin of 30% under the rule so that detailed routing, which
# strays from the guides, keeps under it. With global routing free of overflow the repair of top-place-9's
# routes took under a minute: 615 jumpers and 360 diodes in its first round, none left over after five. Its
# diodes are legalized at the stage's reach (DETAIL_PLACEMENT_REACH), since at the stock reach 14 of them
# found no row beside an SRAM column (DPL-0036).
#
# The repair's jumpers and diodes moved the worst hold slack of top-place-9's routes from +0.08 ns to
# -0.022 ns at the fast corner (s_axi_wdata[11], whose capture clock came later). Hold is not repaired again
# here: parasitics estimated from the global routes after the repair stop with EST-0104, so the ECO on the
# routed layout repairs it on extracted parasitics.
source [file join [file dirname [info script]] displacement.tcl]

# A diode beside each input of the SRAMs and the lanes, the clocks now included, and beside each gate that a
# lane drives, the repair's buffers included
source [file join [file dirname [info script]] block_diodes.tcl]
global_route -start_incremental
top_pin_diodes
detailed_placement
check_placement -verbose
global_route -end_incremental
check_antennas -report_file $::env(REPORTS_DIR)/grt_antennas_before_repair.log
repair_antennas -iterations 5 -ratio_margin 30 -allow_congestion
check_placement -verbose
check_antennas -report_file $::env(REPORTS_DIR)/grt_antennas.log
