// Warp lane
module gpc_lane #(
  parameter int SAMPLES = 4
) (
  input  logic        clk_px,
  input  logic        rst_n,
  input  logic        test_mode,
  input  logic        scan_en,
  input  logic [3:0]  scan_in,
  output logic [3:0]  scan_out,

  input  logic        field_start,
  input  logic [1:0]  map_band,
  input  logic [17:0] map_horizon,
  input  logic [15:0] map_k_y,
  input  logic [15:0] map_y_offset,
  input  logic [15:0] map_k_x,
  input  logic [17:0] map_x_center,
  input  logic        map_front,
  input  logic        map_blank,

  input  logic        mask_valid,
  input  logic [8:0]  mask_address,
  input  logic [63:0] mask_data,

  output logic        fetch_valid,
  output logic [6:0]  fetch_row,
  output logic [4:0]  fetch_word,
  input  logic        rd_valid,
  input  logic [63:0] rd_data,

  output logic        out_valid,
  output logic [63:0] out_data,
  output logic [19:0] out_tag,
  input  logic        out_credit,
  output logic        out_done
);

  // Body written by the lane RTL task

endmodule
