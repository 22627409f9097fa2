# Lane constraints for the flow

# Time the test controls as well, so that the scan enable and the reset bypass get buffered and repaired
set ::test_controls_free 1
source $::env(LANE_FUNC_SDC)
