# Compositor top, functional mode

# Clocks
create_clock -name clk_px -period 8.372 [get_ports clk_px]
# clk_cfg is its own clock at half the rate with rising edges on clk_px's, so paths between the two are single-cycle paths
create_clock -name clk_cfg -period 16.744 -waveform {0 8.372} [get_ports clk_cfg]
create_clock -name clk_imu -period 62.5 [get_ports clk_imu]
create_clock -name clk_msk -period 20.0 [get_ports clk_msk]

set_clock_uncertainty -setup 0.25 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]

# Test controls, held unless the flow asks for their trees to be timed and buffered too
if {![info exists ::test_controls_free]} {
  # Functional mode: test clock muxes pass the functional clocks and reset bypasses are off
  set_case_analysis 0 [get_ports test_mode]
  # Functional mode: scan flops take their functional data
  set_case_analysis 0 [get_ports scan_en]
} else {
  # Flow only: hold the test clock muxes on the functional clocks, so clk_px does not clock the other domains
  set_case_analysis 0 [get_pins -hierarchical *clock_mux*/S]
  # Both test controls are static in every timed mode, so the flow buffers their trees without a budget
  set_input_delay 0.0 -clock clk_px [get_ports {test_mode scan_en}]
}

# Drivers, loads and on-chip variation
# A timing view leaves the driver out, since the chip's own driver is timed at the chip level
if {![info exists ::timing_view]} {
  set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
}
set_load 0.020 [all_outputs]

set_timing_derate -early -cell_delay -net_delay 0.95
set_timing_derate -late -cell_delay -net_delay 1.05

source /opt/signoff/sdc.tcl

# AXI4-Lite on clk_cfg, west edge
set outside [at_mean_arrival clk_cfg]
set axi_inputs [get_ports -filter "direction == input" s_axi_*]
set axi_outputs [get_ports -filter "direction == output" s_axi_*]
set_input_delay {*}$outside -max 7.5 $axi_inputs
set_input_delay {*}$outside -min 0.0 $axi_inputs
set_output_delay {*}$outside -max 7.5 $axi_outputs
set_output_delay {*}$outside -min 0.0 $axi_outputs

# Pitch input on clk_imu, west edge
set outside [at_mean_arrival clk_imu]
set imu_inputs [get_ports -filter "direction == input" imu_*]
set imu_outputs [get_ports -filter "direction == output" imu_*]
set_input_delay {*}$outside -max 25.0 $imu_inputs
set_input_delay {*}$outside -min 0.0 $imu_inputs
set_output_delay {*}$outside -max 25.0 $imu_outputs
set_output_delay {*}$outside -min 0.0 $imu_outputs

# Mask stream on clk_msk, west edge
set outside [at_mean_arrival clk_msk]
set msk_inputs [get_ports -filter "direction == input" msk_*]
set msk_outputs [get_ports -filter "direction == output" msk_*]
set_input_delay {*}$outside -max 8.0 $msk_inputs
set_input_delay {*}$outside -min 0.0 $msk_inputs
set_output_delay {*}$outside -max 8.0 $msk_outputs
set_output_delay {*}$outside -min 0.0 $msk_outputs

# Bit-plane output and field start on clk_px, east edge
set outside [at_mean_arrival clk_px]
set bp_inputs [get_ports -filter "direction == input" bp_*]
set bp_outputs [get_ports -filter "direction == output" bp_*]
set_input_delay {*}$outside -max 4.2 $bp_inputs
set_input_delay {*}$outside -min 0.0 $bp_inputs
set_output_delay {*}$outside -max 4.2 $bp_outputs
set_output_delay {*}$outside -min 0.0 $bp_outputs
set_output_delay {*}$outside -max 3.3 [get_ports field_start]
set_output_delay {*}$outside -min 0.0 [get_ports field_start]

# Scan ports on clk_px, west edge
set_input_delay {*}$outside -max 4.2 [get_ports scan_in*]
set_input_delay {*}$outside -min 0.0 [get_ports scan_in*]
set_output_delay {*}$outside -max 4.2 [get_ports scan_out*]
set_output_delay {*}$outside -min 0.0 [get_ports scan_out*]
# With scan_en held low every scan flop loads D, never SCD, but the cells' SCD checks carry no condition on SCE, so
# the timer would still time the lanes' chains against the top's scan ports, whose budget here is later than the
# lanes' own. scripts/scan_enable_check.py fails any layout in which a scan flop's enable does not come from
# scan_en, so these paths carry nothing in this mode. The top's own chains keep the port budget.
set_false_path -from [get_ports scan_in*] -through [get_pins u_lane*/scan_in*]
# The lanes' scan outputs carry nothing in this mode either, for the same reason.
set_false_path -through [get_pins u_lane*/scan_out*] -to [get_ports scan_out*]

# Chip reset
# rst_n asserts asynchronously and is released through a synchronizer in each domain, so only its delay is bounded.
set_max_delay 8.0 -ignore_clock_latency -from [get_ports rst_n]
# rst_n has no hold relation to any clock, since each domain's synchronizer releases it.
set_false_path -hold -from [get_ports rst_n]

# Pitch crossing, clk_imu and clk_px
# The request toggle enters a two-flop synchronizer, and the held sample is read only after the toggle has passed it.
set_max_delay 8.0 -ignore_clock_latency -from [get_clocks clk_imu] -to [get_clocks clk_px]
# Asynchronous clocks: the request toggle and the held sample have no hold relation to clk_px.
set_false_path -hold -from [get_clocks clk_imu] -to [get_clocks clk_px]
# The acknowledge toggle and the px reset release enter two-flop synchronizers in clk_imu.
set_max_delay 8.0 -ignore_clock_latency -from [get_clocks clk_px] -to [get_clocks clk_imu]
# Asynchronous clocks: the acknowledge toggle and the px reset release have no hold relation to clk_imu.
set_false_path -hold -from [get_clocks clk_px] -to [get_clocks clk_imu]

# Mask crossing, clk_msk and clk_px
# The Gray write pointer enters two-flop synchronizers, and a FIFO word is read only after its pointer has passed them.
set_max_delay 8.0 -ignore_clock_latency -from [get_clocks clk_msk] -to [get_clocks clk_px]
# Asynchronous clocks: the Gray write pointer and the FIFO words have no hold relation to clk_px.
set_false_path -hold -from [get_clocks clk_msk] -to [get_clocks clk_px]
# The Gray read pointer and the px reset release enter two-flop synchronizers in clk_msk.
set_max_delay 8.0 -ignore_clock_latency -from [get_clocks clk_px] -to [get_clocks clk_msk]
# Asynchronous clocks: the Gray read pointer and the px reset release have no hold relation to clk_msk.
set_false_path -hold -from [get_clocks clk_px] -to [get_clocks clk_msk]

# Rasterizer merge, within clk_px
# word_bank loads at the edge after a read is issued and holds until the next read; port_data loads the merged
# word at the edge after its write is issued. The rasterizer's assertion no_pending_write fails any run in which
# a write is issued less than two cycles after a read, so a path from word_bank to port_data always has two
# cycles. Its hold check stays at the launch edge.
set_multicycle_path 2 -setup -from [get_cells u_rasterizer.word_bank*] -to [get_cells u_rasterizer.port_data*]
# The hold check of the two-cycle merge path above stays on the edge that launched it.
set_multicycle_path 1 -hold -from [get_cells u_rasterizer.word_bank*] -to [get_cells u_rasterizer.port_data*]

# Scan chain hops between asynchronous clocks
# With scan_en held low a scan flop loads D and never SCD, so the lockup latches that pass a chain from the clk_imu
# flops to the clk_msk flops and from the clk_msk flops to the clk_cfg flops carry nothing in this mode. They are
# bounded like the other crossings. The latches exist only once the chains are stitched.
set lockups [get_cells -quiet scan_lockup_*]
if {[llength $lockups]} {
  set_max_delay 8.0 -ignore_clock_latency -from $lockups -to [get_clocks {clk_msk clk_cfg}]
  # Asynchronous clocks: the lockup latches have no hold relation to the next branch in this mode.
  set_false_path -hold -from $lockups -to [get_clocks {clk_msk clk_cfg}]
}
