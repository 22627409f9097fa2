# Top constraints for the flow

# Time the test controls as well, so that the scan enable and test mode trees get buffered and repaired
set ::test_controls_free 1
source $::env(TOP_FUNC_SDC)
