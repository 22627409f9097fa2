# Compositor top, scan shift mode

# Clocks
# The test muxes put clk_px on every domain, so clk_px at 25 MHz is the only clock.
create_clock -name clk_px -period 40.0 [get_ports clk_px]

set_clock_uncertainty -setup 0.25 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]

# Shift mode: test clock muxes select clk_px and reset synchronizers are bypassed
set_case_analysis 1 [get_ports test_mode]
# Shift mode: scan flops take their scan input and clock gates are held open
set_case_analysis 1 [get_ports scan_en]
# The functional clocks are held idle in shift, so the test muxes see only clk_px
set_case_analysis 0 [get_ports {clk_cfg clk_imu clk_msk}]

# Drivers, loads and on-chip variation
# A timing view leaves the driver out, since the chip's own driver is timed at the chip level
if {![info exists ::timing_view]} {
  set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
}
set_load 0.020 [all_outputs]

set_timing_derate -early -cell_delay -net_delay 0.95
set_timing_derate -late -cell_delay -net_delay 1.05

source /opt/signoff/sdc.tcl

# Scan ports and chip reset on clk_px
# The tester drives the chains and rst_n a quarter of the shift period after the clock, so recovery and removal are timed.
set outside [at_mean_arrival clk_px]
set tester_inputs [get_ports {scan_in* rst_n}]
set_input_delay {*}$outside -max 10.0 $tester_inputs
set_input_delay {*}$outside -min 0.0 $tester_inputs
set_output_delay {*}$outside -max 10.0 [get_ports scan_out*]
set_output_delay {*}$outside -min 0.0 [get_ports scan_out*]

# Functional ports on clk_px
# Their flops shift with the chains, so the functional ports get the tester's budget too.
set functional_inputs [get_ports -filter "direction == input" {s_axi_* imu_* msk_* bp_*}]
set functional_outputs [get_ports -filter "direction == output" {s_axi_* imu_* msk_* bp_* field_start}]
set_input_delay {*}$outside -max 10.0 $functional_inputs
set_input_delay {*}$outside -min 0.0 $functional_inputs
set_output_delay {*}$outside -max 10.0 $functional_outputs
set_output_delay {*}$outside -min 0.0 $functional_outputs
