// Mirror sequencer
module gpc_lane_scan #(
  parameter int SAMPLES = 4
) (
  input  logic                    clk,
  input  logic                    rst_n,
  input  logic                    restart,
  input  logic                    enable,

  input  logic                    next_ready,
  input  logic                    next_blank,
  input  logic [3:0]              next_fy,
  input  logic [9:0]              next_scale,
  input  logic [10:0]             next_fraction,
  input  logic [SAMPLES-1:0][8:0] next_delta,
  output logic                    consume,

  output logic                    swap,
  output logic                    pop,

  output logic                    valid,
  output logic                    blank,
  output logic [3:0]              fy,
  output logic [SAMPLES-1:0][7:0] position
);

  localparam int BAND_ROWS = 288;
  localparam int MIRRORS = 1152;

  logic [8:0]              rows_left;
  logic [10:0]             mirror;
  logic                    mirror_valid;
  logic                    mirror_first;
  logic                    mirror_pop;
  logic [10:0]             fraction;
  logic                    row_blank;
  logic [3:0]              row_fy;
  logic [9:0]              row_scale;
  logic [SAMPLES-1:0][8:0] row_delta;

  logic [11:0]             fraction_next;
  logic [11:0]             sample_fraction [SAMPLES];
  logic                    row_end;

  // Step the first sample by the scale, carrying into the next cache word
  assign fraction_next = {1'b0, fraction} + {2'b00, row_scale};
  assign row_end       = !mirror_valid || mirror == 11'(MIRRORS - 1);
  assign consume       = enable && row_end && next_ready && rows_left != 9'd0;

  // Place every sample relative to the first window word
  always_comb begin
    for (int j = 0; j < SAMPLES; j++) begin
      sample_fraction[j] = {1'b0, fraction} + {3'd0, row_delta[j]};
    end
  end

  // Move the windows as the mirror enters the pixel select stage
  assign swap = enable && mirror_valid && mirror_first;
  assign pop  = enable && mirror_valid && mirror_pop;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      rows_left    <= 9'd0;
      mirror       <= 11'd0;
      mirror_valid <= 1'b0;
      mirror_first <= 1'b0;
      mirror_pop   <= 1'b0;
      valid        <= 1'b0;
    end else if (restart) begin
      rows_left    <= 9'(BAND_ROWS);
      mirror_valid <= 1'b0;
      valid        <= 1'b0;
    end else if (enable) begin
      if (!row_end) begin
        mirror       <= mirror + 11'd1;
        mirror_first <= 1'b0;
        mirror_pop   <= fraction_next[11];
      end else if (consume) begin
        mirror       <= 11'd0;
        mirror_valid <= 1'b1;
        mirror_first <= 1'b1;
        mirror_pop   <= 1'b0;
        rows_left    <= rows_left - 9'd1;
      end else begin
        mirror_valid <= 1'b0;
      end
      valid <= mirror_valid;
    end
  end

  // Load the row parameters with the first mirror of a row
  always_ff @(posedge clk) begin
    if (enable) begin
      if (!row_end) begin
        fraction <= fraction_next[10:0];
      end else if (consume) begin
        fraction  <= next_fraction;
        row_blank <= next_blank;
        row_fy    <= next_fy;
        row_scale <= next_scale;
        row_delta <= next_delta;
      end

      for (int j = 0; j < SAMPLES; j++) begin
        position[j] <= sample_fraction[j][11:4];
      end
      blank <= row_blank;
      fy    <= row_fy;
    end
  end

endmodule
