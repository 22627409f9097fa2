# Lane constraints for the flow

# Time the test controls as well, so that the scan enable and the reset bypass get buffered and repaired
set ::test_controls_free 1
source $::env(LANE_FUNC_SDC)

# Repair removal from rst_n too, which the shift mode times as a clk_px input
unset_path_exceptions -hold -from [get_ports rst_n]

# Widen the hold margin at the SRAMs' clock pins. Their hold time is 0.35 ns at the fast corner and their clock
# has a branch of its own, and the routed lane read up to 0.17 ns less hold slack there than the estimates that
# the repair works on.
set sram_clock_pins {}
foreach pin [all_registers -clock_pins] {
  if {[string match RM_IHPSG13_* [get_property [get_cells -of_objects $pin] ref_name]]} {
    lappend sram_clock_pins $pin
  }
}
set_clock_uncertainty -hold 0.30 $sram_clock_pins
