# Setup repair at placement

# Repair setup on placement parasitics, before detailed placement legalizes the new cells
estimate_parasitics -placement
repair_timing_helper -setup
report_worst_slack -max
report_tns

# Join the supply pins of the buffers that placement and repair added
global_connect
