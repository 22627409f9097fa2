# Gated register banks of the top
#
# Each entry is a bank name, the flattened names of its registers (brackets are literal, * and ? match any
# text), and why the bank is gated. Top synthesis gives each bank one clock gate for each enable among its
# flops, and stops if a bank has no flop with an enable. The banks are the clk_px and clk_msk banks of 8 or more
# flops on one enable that load in under half of the workload's cycles (the power record of release 1.2).
#
# Left ungated on purpose:
# - bp_valid, bp_data and bp_tag load on every cycle of the workload and sit at the late end of the clk_px skew.
# - The raster SRAM read data registers load every cycle, beside the SRAM pins, and also sit at the late end.
# - The active descriptors: a gate takes the enable mux out of the shadow-to-active path, and that path holds at
#   the fast corner by 0.030 ns in release 1.2, so up to 592 endpoints would need hold repair.
# - Every clk_cfg bank: a gate delays its flops against the rest of clk_cfg, which is balanced as one group
#   after its test clock mux and holds the early end of the skew window.
# - The pitch crossing's sample (16 flops), whose enable also loads a synchronizer's toggle.

set ::clock_gate_banks {
  {merge_queue {u_output_merge.gen_lane[*].u_queue.entry[*]}
    "each lane's four queue words load only as the lane sends a word, under 2% of cycles"}
  {skid {u_output_merge.skid_word[*] u_output_merge.skid_lane[*]}
    "each skid word loads only as a word passes it on its way to the output stage, under 4% of cycles"}
  {lane_port {gen_lane[*].u_lane_port.word gen_lane[*].u_lane_port.request_bank gen_lane[*].u_lane_port.request_address
      gen_lane[*].u_lane_port.lane_mask_address gen_lane[*].u_lane_port.lane_mask_data
      gen_lane[*].u_lane_port.lane_rd_data gen_lane[*].u_lane_port.lane_map_*}
    "each lane's port data registers load only with their strobe, at most 6.1% of cycles"}
  {fetch_queue {u_fetch_hub.gen_lane[*].u_queue.entry_address[*] u_fetch_hub.gen_lane[*].u_queue.entry_bank[*]}
    "each lane's queued fetch requests load only when a request loses arbitration"}
  {mapping {u_field_control.map_k_y u_field_control.map_y_offset u_field_control.map_k_x
      u_field_control.map_x_center u_field_control.field_count u_field_control.u_row_mapping.*}
    "the field's count and mapping load only at a field start and while the mapping is computed"}
  {mask_loader {u_mask_loader.write_data u_mask_loader.low_half u_mask_loader.write_address
      u_mask_loader.write_lane u_mask_fifo.word_data u_mask_fifo.word_last}
    "the map word assembly loads once per mask word, under 1% of cycles"}
  {rasterizer {u_rasterizer.u_setup.* u_rasterizer.g_edge[*].u_edge.* u_rasterizer.port_data
      u_rasterizer.port_address}
    "the setup and edge function registers load per primitive and row, and the port data per raster write"}
  {mask_fifo {u_mask_fifo.storage[*]}
    "each of the sixteen mask FIFO words loads once in sixteen mask words, and only while a map streams"}
}
