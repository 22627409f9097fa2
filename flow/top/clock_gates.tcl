# Gated register banks of the top
#
# Each entry is a bank name, the flattened names of its registers (brackets are literal, * and ? match any
# text), and why the bank is gated. Top synthesis gives each bank one clock gate for each enable among its
# flops, and stops if a bank has no flop with an enable.
#
# Left ungated on purpose:
# - bp_valid, bp_data and bp_tag load on every cycle of the workload and sit at the late end of the clk_px skew.
# - The active descriptors: a gate would take the enable mux out of the shadow-to-active path and clock the
#   capture later, which breaks hold at the fast corner on up to 592 endpoints.
# - Every clk_cfg bank: a gate delays its flops against the rest of clk_cfg, which is balanced as one group
#   after its test clock mux and must keep the early end of the skew window.
# - The lane port registers in the hub load on every cycle with no enable, so no gate can stop them.

set ::clock_gate_banks {
  {merge_queue {u_output_merge.gen_lane[*].u_queue.entry[*]}
    "each lane's four queue words load only as the lane sends a word, about 2% of cycles on the workload"}
  {skid {u_output_merge.skid_word[*] u_output_merge.skid_lane[*]}
    "each skid word loads only as a word passes it on its way to the output stage"}
  {mapping {u_field_control.map_k_y u_field_control.map_y_offset u_field_control.map_k_x
      u_field_control.map_x_center u_field_control.u_row_mapping.map_horizon}
    "the field's mapping constants load once at each field start and hold for the field"}
  {mask_fifo {u_mask_fifo.storage[*]}
    "each of the sixteen mask FIFO words loads once in sixteen mask words, and only while a map streams"}
}
