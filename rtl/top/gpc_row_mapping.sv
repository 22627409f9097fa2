// Field horizon from the latched pitch
module gpc_row_mapping (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        starting,
  input  logic [15:0] newest_pitch,
  input  logic [15:0] horizon,
  input  logic [15:0] pitch_gain,
  output logic [15:0] pitch,
  output logic [17:0] map_horizon,
  output logic        map_ready
);

  localparam logic signed [20:0] HorizonMax = 21'sd131071;
  localparam logic signed [20:0] HorizonMin = -21'sd131072;

  logic signed [15:0] pitch_signed;
  logic signed [15:0] horizon_signed;
  logic signed [32:0] sum;
  logic signed [32:0] addend;
  logic [15:0]        multiplier;
  logic [3:0]         step;
  logic               multiplying;
  logic               multiplied;

  assign pitch_signed = newest_pitch;
  assign horizon_signed = horizon;

  // Latch the pitch, then add the pitch times one gain bit per cycle to the scaled horizon
  // The top gain bit has negative weight, so its partial product is subtracted.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pitch <= 16'd0;
      sum <= 33'sd0;
      addend <= 33'sd0;
      multiplier <= 16'd0;
      step <= 4'd0;
      multiplying <= 1'b0;
      multiplied <= 1'b0;
    end else begin
      multiplied <= multiplying & (step == 4'd15);
      if (starting) begin
        pitch <= newest_pitch;
        sum <= 33'(horizon_signed) <<< 12;
        addend <= 33'(pitch_signed);
        multiplier <= pitch_gain;
        step <= 4'd0;
        multiplying <= 1'b1;
      end else if (multiplying) begin
        if (multiplier[0]) begin
          sum <= (step == 4'd15) ? sum - addend : sum + addend;
        end
        addend <= addend <<< 1;
        multiplier <= multiplier >> 1;
        step <= step + 4'd1;
        multiplying <= step != 4'd15;
      end
    end
  end

  // Scale and saturate the horizon
  logic signed [20:0] scaled;

  assign scaled = sum[32:12];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      map_horizon <= 18'd0;
      map_ready <= 1'b0;
    end else begin
      map_ready <= multiplied;
      if (multiplied) begin
        if (scaled > HorizonMax) begin
          map_horizon <= 18'h1FFFF;
        end else if (scaled < HorizonMin) begin
          map_horizon <= 18'h20000;
        end else begin
          map_horizon <= scaled[17:0];
        end
      end
    end
  end

endmodule
