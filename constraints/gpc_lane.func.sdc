# Warp lane, functional mode

# Main clock, on the lane's own gated branch of clk_px
create_clock -name clk_px -period 8.372 [get_ports clk_px]
set_clock_uncertainty -setup 0.25 [get_clocks clk_px]
set_clock_uncertainty -hold 0.05 [get_clocks clk_px]

# Test controls, held unless the flow asks for them to be timed and buffered too
if {![info exists ::test_controls_free]} {
  # Functional mode: every flop takes its D input
  set_case_analysis 0 [get_ports scan_en]
  # Functional mode: the reset synchronizer drives the flops
  set_case_analysis 0 [get_ports test_mode]
}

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

# Map and field start, from the hub
set map_inputs [get_ports {field_start map_*}]
set_input_delay {*}$outside -max $port_budget $map_inputs
set_input_delay {*}$outside -min 0 $map_inputs

# Mask words, from the mask loader
set mask_inputs [get_ports {mask_valid mask_address* mask_data*}]
set_input_delay {*}$outside -max $port_budget $mask_inputs
set_input_delay {*}$outside -min 0 $mask_inputs

# Line fetch, requests out and read data in
set fetch_outputs [get_ports {fetch_valid fetch_row* fetch_word*}]
set_output_delay {*}$outside -max $port_budget $fetch_outputs
set_output_delay {*}$outside -min 0 $fetch_outputs
set read_inputs [get_ports {rd_valid rd_data*}]
set_input_delay {*}$outside -max $port_budget $read_inputs
set_input_delay {*}$outside -min 0 $read_inputs

# Bit-plane words to the output merge
set word_outputs [get_ports {out_valid out_data* out_tag* out_done}]
set_output_delay {*}$outside -max $port_budget $word_outputs
set_output_delay {*}$outside -min 0 $word_outputs
set_input_delay {*}$outside -max $port_budget [get_ports out_credit]
set_input_delay {*}$outside -min 0 [get_ports out_credit]

# Test ports
set test_inputs [get_ports {test_mode scan_en scan_in*}]
set_input_delay {*}$outside -max $port_budget $test_inputs
set_input_delay {*}$outside -min 0 $test_inputs
set_output_delay {*}$outside -max $port_budget [get_ports scan_out*]
set_output_delay {*}$outside -min 0 [get_ports scan_out*]

# Reset
set_input_delay {*}$outside -max $port_budget [get_ports rst_n]
set_input_delay {*}$outside -min 0 [get_ports rst_n]

# rst_n comes from the lane controller or, in test mode, from the chip reset, and asserts at any time.
# Bound its tree instead of timing it as a clk_px input, and leave its release to the synchronizer.
set_max_delay 8.0 -ignore_clock_latency -from [get_ports rst_n]
# rst_n has no hold relation to clk_px, for the same reason.
set_false_path -hold -from [get_ports rst_n]
