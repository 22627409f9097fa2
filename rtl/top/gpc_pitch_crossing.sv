// Pitch sample crossing from clk_imu to clk_px
module gpc_pitch_crossing (
  input  logic        clk_imu,
  input  logic        imu_rst_n,
  input  logic        clk_px,
  input  logic        px_rst_n,

  input  logic [15:0] imu_pitch,
  input  logic        imu_valid,
  output logic        imu_ready,

  output logic [15:0] newest_pitch
);

  // Capture the pitch port
  logic [15:0] pitch_in;
  logic        valid_in;
  logic        offered;

  always_ff @(posedge clk_imu) begin
    pitch_in <= imu_pitch;
  end

  always_ff @(posedge clk_imu or negedge imu_rst_n) begin
    if (!imu_rst_n) begin
      valid_in <= 1'b0;
      offered <= 1'b0;
    end else begin
      valid_in <= imu_valid;
      offered <= imu_ready;
    end
  end

  // Synchronize the px release and the acknowledge
  logic px_released;
  logic request_toggle;
  logic acknowledge_toggle;
  logic acknowledge_sync;

  gpc_sync u_px_released (
    .clk      (clk_imu),
    .rst_n    (imu_rst_n),
    .async_in (px_rst_n),
    .sync_out (px_released)
  );

  gpc_sync u_acknowledge (
    .clk      (clk_imu),
    .rst_n    (imu_rst_n),
    .async_in (acknowledge_toggle),
    .sync_out (acknowledge_sync)
  );

  // Hold the taken sample and toggle the request
  logic        take;
  logic        busy;
  logic [15:0] pitch_hold;

  assign take = valid_in & offered;
  assign busy = request_toggle ^ acknowledge_sync;

  always_ff @(posedge clk_imu) begin
    if (take) begin
      pitch_hold <= pitch_in;
    end
  end

  // Offer the port every other idle cycle, since a transfer is seen one cycle late
  always_ff @(posedge clk_imu or negedge imu_rst_n) begin
    if (!imu_rst_n) begin
      request_toggle <= 1'b0;
      imu_ready <= 1'b0;
    end else begin
      request_toggle <= request_toggle ^ take;
      imu_ready <= px_released & ~imu_ready & ~take & ~busy;
    end
  end

  // Take the sample into clk_px and acknowledge it
  logic request_sync;

  gpc_sync u_request (
    .clk      (clk_px),
    .rst_n    (px_rst_n),
    .async_in (request_toggle),
    .sync_out (request_sync)
  );

  always_ff @(posedge clk_px or negedge px_rst_n) begin
    if (!px_rst_n) begin
      acknowledge_toggle <= 1'b0;
      newest_pitch <= 16'd0;
    end else if (request_sync != acknowledge_toggle) begin
      acknowledge_toggle <= request_sync;
      newest_pitch <= pitch_hold;
    end
  end

endmodule
