# Top constraints for the flow

# Time the test controls as well, so that the scan enable and test mode trees get buffered and repaired
set ::test_controls_free 1
source $::env(TOP_FUNC_SDC)

# Flow only: the test controls change only while the clocks are stopped or in shift, which sign-off's shift
# mode times at 40 ns; here their trees are buffered and repaired for hold, but not for a functional period
set_false_path -setup -from [get_ports {scan_en test_mode}]

# Flow only: a transition limit of 1.0 ns, well under the kit's 2.5 ns, so that repair buffers long nets at every
# stage (to 0.75 ns with the slew margin). In top-route-16c's sign-off run the read data into the merge passed
# through a flop and a buffer driving 245 and 340 fF at 1.55 and 1.08 ns of slew, 3.4 ns for three cells, and
# missed setup by 0.566 ns; 2,928 input pins saw more than 1.0 ns at the slow corner.
set_max_transition 1.0 [current_design]
