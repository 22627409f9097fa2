// Rasterizer edge function
module gpc_edge_function (
  input  logic               clk,
  input  logic               load,
  input  logic signed [19:0] load_value,
  input  logic signed [9:0]  load_dx,
  input  logic signed [9:0]  load_dy,
  input  logic               step,
  input  logic               wrap,
  output logic [7:0]         first_pass,
  output logic [7:0]         second_pass
);

  logic signed [19:0] value;
  logic signed [19:0] row_value;
  logic signed [19:0] second_value;
  logic signed [19:0] stepped;
  logic signed [9:0]  dx;
  logic signed [9:0]  dy;
  logic signed [11:0] dy3;
  logic signed [12:0] dy5;
  logic signed [12:0] dy7;
  logic signed [13:0] offset [8];

  // Step four pixels right, or back to the next row at a wrap
  always_comb begin
    if (wrap) begin
      stepped = row_value + (20'(dx) <<< 2);
    end else begin
      stepped = value - (20'(dy) <<< 4);
    end
  end

  // Hold the group's value and the row start
  always_ff @(posedge clk) begin
    if (load) begin
      value <= load_value;
      row_value <= load_value;
      dx <= load_dx;
      dy <= load_dy;
    end else if (step) begin
      value <= stepped;
      if (wrap) begin
        row_value <= stepped;
      end
    end
  end

  // Move to the second sample row, two quarter pixels down
  assign second_value = value + (20'(dx) <<< 1);

  // Offset each of the eight sample columns
  assign dy3 = 12'(dy) + (12'(dy) <<< 1);
  assign dy5 = 13'(dy) + (13'(dy) <<< 2);
  assign dy7 = (13'(dy) <<< 3) - 13'(dy);

  always_comb begin
    offset[0] = 14'sd0;
    offset[1] = 14'(dy) <<< 1;
    offset[2] = 14'(dy) <<< 2;
    offset[3] = 14'(dy3) <<< 1;
    offset[4] = 14'(dy) <<< 3;
    offset[5] = 14'(dy5) <<< 1;
    offset[6] = 14'(dy3) <<< 2;
    offset[7] = 14'(dy7) <<< 1;
  end

  // Test each sample against the edge
  always_comb begin
    for (int column = 0; column < 8; column++) begin
      first_pass[column] = value >= 20'(offset[column]);
      second_pass[column] = second_value >= 20'(offset[column]);
    end
  end

endmodule
