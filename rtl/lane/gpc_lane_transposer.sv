// Bit-plane transposer
module gpc_lane_transposer (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        restart,
  input  logic        enable,
  input  logic [1:0]  band,

  input  logic        valid,
  input  logic [7:0]  intensity,
  output logic        stall,

  output logic        word_valid,
  output logic [63:0] word_data,
  output logic [19:0] word_tag,
  output logic        word_last,
  input  logic        word_take
);

  localparam int BAND_ROWS = 288;
  localparam int BLOCKS = 18;
  localparam int PLANES = 8;

  logic [63:0] fill [PLANES];
  logic [5:0]  fill_count;
  logic        fill_full;
  logic [10:0] fill_row;
  logic [8:0]  fill_rows_left;
  logic [4:0]  fill_block;

  logic [63:0] hold [PLANES];
  logic [2:0]  hold_plane;
  logic [10:0] hold_row;
  logic [4:0]  hold_block;
  logic        hold_last;
  logic        hand_off;

  // Stop the mirror pipeline while both buffers are full
  assign stall    = fill_full && word_valid;
  assign hand_off = fill_full && !word_valid;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fill_count     <= 6'd0;
      fill_full      <= 1'b0;
      fill_row       <= 11'd0;
      fill_rows_left <= 9'd0;
      fill_block     <= 5'd0;
      word_valid     <= 1'b0;
      hold_plane     <= 3'd0;
      hold_row       <= 11'd0;
      hold_block     <= 5'd0;
      hold_last      <= 1'b0;
    end else if (restart) begin
      fill_count     <= 6'd0;
      fill_full      <= 1'b0;
      fill_row       <= {band, 8'd0} + {3'd0, band, 5'd0};
      fill_rows_left <= 9'(BAND_ROWS);
      fill_block     <= 5'd0;
      word_valid     <= 1'b0;
    end else begin
      // Count mirrors into the fill buffer
      if (enable && valid) begin
        fill_count <= fill_count + 6'd1;
        if (fill_count == 6'd63) begin
          fill_full <= 1'b1;
        end
      end

      // Hand a full block over and step the tag to the next block
      if (hand_off) begin
        fill_full  <= 1'b0;
        word_valid <= 1'b1;
        hold_plane <= 3'd0;
        hold_row   <= fill_row;
        hold_block <= fill_block;
        hold_last  <= fill_rows_left == 9'd1 && fill_block == 5'(BLOCKS - 1);
        if (fill_block == 5'(BLOCKS - 1)) begin
          fill_block     <= 5'd0;
          fill_row       <= fill_row + 11'd1;
          fill_rows_left <= fill_rows_left - 9'd1;
        end else begin
          fill_block <= fill_block + 5'd1;
        end
      end

      // Send the planes in ascending order
      if (word_take) begin
        hold_plane <= hold_plane + 3'd1;
        if (hold_plane == 3'(PLANES - 1)) begin
          word_valid <= 1'b0;
        end
      end
    end
  end

  // Shift each plane bit in, so mirror i of the block ends at bit i
  always_ff @(posedge clk) begin
    if (enable && valid) begin
      for (int p = 0; p < PLANES; p++) begin
        fill[p] <= {intensity[p], fill[p][63:1]};
      end
    end
    if (hand_off) begin
      for (int p = 0; p < PLANES; p++) begin
        hold[p] <= fill[p];
      end
    end
  end

  assign word_data = hold[hold_plane];
  assign word_tag  = {hold_plane, hold_row, 1'b0, hold_block};
  assign word_last = hold_last && hold_plane == 3'(PLANES - 1);

endmodule
