# Warp lane, scan shift mode

# Shift clock on the clk_px pin
create_clock -name clk_px -period 40.0 [get_ports clk_px]
set_clock_uncertainty -setup 0.25 [get_clocks clk_px]
set_clock_uncertainty -hold 0.05 [get_clocks clk_px]

# Test controls
# Shift mode: every flop takes its scan input
set_case_analysis 1 [get_ports scan_en]
# Shift mode: rst_n bypasses the reset synchronizer
set_case_analysis 1 [get_ports test_mode]

# Drivers and loads, without the drivers in a timing view, where the top's own cells drive the pins
if {![info exists ::timing_view]} {
  set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
}
set_load 0.020 [all_outputs]

# Derates for on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# Port budgets, counted from the mean clk_px arrival at the registers. Every lane port is registered on both
# sides, and the hub's share of such a path, from its register to the lane's pin, takes about 1.3 ns of the 3.0.
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk_px]
set port_budget 3.0

# Functional ports, which still reach the SRAMs and the output registers
set data_inputs [get_ports {field_start map_* mask_* rd_* out_credit}]
set_input_delay {*}$outside -max $port_budget $data_inputs
set_input_delay {*}$outside -min 0 $data_inputs
set data_outputs [get_ports {fetch_* out_valid out_data* out_tag* out_done}]
set_output_delay {*}$outside -max $port_budget $data_outputs
set_output_delay {*}$outside -min 0 $data_outputs

# Test ports. The chains cross the top unregistered from and to its own scan ports, so the outside takes
# 15 ns of the 40 ns shift period.
set scan_budget 15.0
set_input_delay {*}$outside -max $port_budget [get_ports {test_mode scan_en}]
set_input_delay {*}$outside -min 0 [get_ports {test_mode scan_en}]
set_input_delay {*}$outside -max $scan_budget [get_ports scan_in*]
set_input_delay {*}$outside -min 0 [get_ports scan_in*]
set_output_delay {*}$outside -max $scan_budget [get_ports scan_out*]
set_output_delay {*}$outside -min 0 [get_ports scan_out*]

# Reset, which drives every flop directly through the bypass in this mode. The tester changes it
# between shift cycles, so it is timed as a clk_px input and its recovery and removal are checked.
set_input_delay {*}$outside -max $port_budget [get_ports rst_n]
set_input_delay {*}$outside -min 0 [get_ports rst_n]
