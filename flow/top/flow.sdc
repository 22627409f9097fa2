# Top constraints for the flow

# Time the test controls as well, so that the scan enable and test mode trees get buffered and repaired
set ::test_controls_free 1
source $::env(TOP_FUNC_SDC)

# Flow only: the test controls change only while the clocks are stopped or in shift, which sign-off's shift
# mode times at 40 ns; here their trees are buffered and repaired for hold, but not for a functional period
set_false_path -setup -from [get_ports {scan_en test_mode}]
