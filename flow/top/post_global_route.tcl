# Antenna report after global routing

# Report antennas without repairing them. The repair inserted 563 diodes and 355 jumpers and then spent over
# 17 minutes rerouting round the overflow over the SRAMs, so the first routed top leaves antennas open.
check_antennas -report_file $::env(REPORTS_DIR)/grt_antennas.log
