// Field timer and field start control
module gpc_field_control (
  input  logic         clk,
  input  logic         rst_n,

  input  logic [19:0]  field_length,
  input  logic         commit_pending,
  input  logic [591:0] shadow_descriptors,
  input  logic [15:0]  horizon,
  input  logic [15:0]  pitch_gain,
  input  logic [15:0]  k_y,
  input  logic [15:0]  y_offset,
  input  logic [15:0]  k_x,
  input  logic [17:0]  x_center,
  input  logic [15:0]  newest_pitch,

  input  logic         raster_done,
  input  logic [3:0]   lane_done,
  input  logic         merge_empty,
  input  logic [3:0]   keep,

  output logic         starting,
  output logic         field_start,
  output logic         raster_start,
  output logic         front_select,
  output logic         raster_valid,
  output logic [3:0]   joined,
  output logic         lane_go,
  output logic [591:0] active_descriptors,
  output logic [15:0]  pitch,
  output logic [31:0]  field_count,
  output logic         overrun_event,
  output logic         commit_taken,

  output logic [17:0]  map_horizon,
  output logic [15:0]  map_k_y,
  output logic [15:0]  map_y_offset,
  output logic [15:0]  map_k_x,
  output logic [17:0]  map_x_center
);

  // Count the field and attempt a start at its last cycle
  logic [19:0] field_timer;
  logic        attempt;

  assign attempt = field_timer >= field_length - 20'd1;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      field_timer <= 20'd0;
    end else if (attempt) begin
      field_timer <= 20'd0;
    end else begin
      field_timer <= field_timer + 20'd1;
    end
  end

  // Test the start conditions
  logic field_success;

  assign field_success = attempt & raster_done & (&(lane_done | ~joined)) & merge_empty;

  // Act on a successful attempt in the next cycle, so that its wide fanout starts from a flop
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      starting <= 1'b0;
      field_start <= 1'b0;
    end else begin
      starting <= field_success;
      field_start <= field_success;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      raster_start <= 1'b0;
      front_select <= 1'b0;
      raster_valid <= 1'b0;
      joined <= 4'd0;
      field_count <= 32'd0;
    end else begin
      raster_start <= starting;
      if (starting) begin
        front_select <= ~front_select;
        raster_valid <= 1'b1;
        joined <= keep;
        field_count <= field_count + 32'd1;
      end else begin
        joined <= joined & keep;
      end
    end
  end

  // Copy the committed shadow set, in the cycle that starts the rasterizer
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      active_descriptors <= 592'd0;
    end else if (starting && commit_pending) begin
      active_descriptors <= shadow_descriptors;
    end
  end

  // Latch the field's mapping constants
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      map_k_y <= 16'd0;
      map_y_offset <= 16'd0;
      map_k_x <= 16'd0;
      map_x_center <= 18'd0;
    end else if (starting) begin
      map_k_y <= k_y;
      map_y_offset <= y_offset;
      map_k_x <= k_x;
      map_x_center <= x_center;
    end
  end

  // Compute the horizon, then start the lanes once it is stable
  gpc_row_mapping u_row_mapping (
    .clk           (clk),
    .rst_n         (rst_n),
    .starting      (starting),
    .newest_pitch  (newest_pitch),
    .horizon       (horizon),
    .pitch_gain    (pitch_gain),
    .pitch         (pitch),
    .map_horizon   (map_horizon),
    .map_ready     (lane_go)
  );

  // Hold the overrun and commit events for two cycles so that clk_cfg sees them
  logic overrun;
  logic overrun_before;
  logic commit;
  logic commit_before;

  assign overrun = attempt & ~field_success;
  assign commit = starting & commit_pending;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      overrun_before <= 1'b0;
      overrun_event <= 1'b0;
      commit_before <= 1'b0;
      commit_taken <= 1'b0;
    end else begin
      overrun_before <= overrun;
      overrun_event <= overrun | overrun_before;
      commit_before <= commit;
      commit_taken <= commit | commit_before;
    end
  end

endmodule
