// Bilinear sampler
module gpc_lane_sampler (
  input  logic        clk,
  input  logic        enable,
  input  logic [7:0]  position,
  input  logic [43:0] pixels_top,
  input  logic [43:0] pixels_bottom,
  output logic [7:0]  top,
  output logic [7:0]  bottom
);

  logic [3:0] column;
  logic [3:0] top_left;
  logic [3:0] top_right;
  logic [3:0] bottom_left;
  logic [3:0] bottom_right;
  logic [3:0] fx;

  // Pick pixel n of a window with a one-hot select
  function automatic logic [3:0] pixel_at(input logic [43:0] pixels, input logic [3:0] index);
    logic [3:0] value;
    value = 4'd0;
    for (int n = 0; n < 11; n++) begin
      if (index == 4'(n)) begin
        value = value | pixels[4 * n +: 4];
      end
    end
    pixel_at = value;
  endfunction

  // Interpolate two pixels as left plus the sum of (fx[k] ? right : left) << k
  function automatic logic [7:0] blend(input logic [3:0] left, input logic [3:0] right, input logic [3:0] weight);
    logic [7:0] sum;
    logic [7:0] carry;
    logic [7:0] term;
    logic [7:0] next_sum;
    sum   = {4'd0, left};
    carry = {4'd0, weight[0] ? right : left};
    for (int k = 1; k < 4; k++) begin
      term     = {4'd0, weight[k] ? right : left} << k;
      next_sum = sum ^ carry ^ term;
      carry    = ((sum & carry) | (sum & term) | (carry & term)) << 1;
      sum      = next_sum;
    end
    blend = sum + carry;
  endfunction

  assign column = position[7:4];

  // Select the four pixels around the sample
  always_ff @(posedge clk) begin
    if (enable) begin
      top_left     <= pixel_at(pixels_top, column);
      top_right    <= pixel_at(pixels_top, column + 4'd1);
      bottom_left  <= pixel_at(pixels_bottom, column);
      bottom_right <= pixel_at(pixels_bottom, column + 4'd1);
      fx           <= position[3:0];
    end
  end

  // Interpolate along each source row
  always_ff @(posedge clk) begin
    if (enable) begin
      top    <= blend(top_left, top_right, fx);
      bottom <= blend(bottom_left, bottom_right, fx);
    end
  end

endmodule
