// Warp lane
module gpc_lane #(
  parameter int SAMPLES = 6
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

  logic        lane_rst_n;
  logic        enable;
  logic        stall;

  logic        field_start_q;
  logic [1:0]  band;
  logic [17:0] horizon;
  logic [15:0] k_y;
  logic [15:0] y_offset;
  logic [15:0] k_x;
  logic [17:0] x_center;
  logic        front;
  logic        field_blank;

  logic        setup_start;
  logic [10:0] setup_row;
  logic        setup_rows_ready;
  logic        setup_done;
  logic        row_blank;
  logic [6:0]  top_row;
  logic        top_present;
  logic        bottom_present;
  logic [3:0]  row_fy;
  logic [9:0]  row_scale;
  logic [10:0] start_fraction;
  logic [9:0]  start_word;
  logic [SAMPLES-1:0][8:0] delta;

  logic        load_start;
  logic [1:0]  load_slot;
  logic [6:0]  load_row;
  logic        load_busy;
  logic        cache_read_enable;
  logic [7:0]  cache_read_address;
  logic [31:0] cache_read_data;

  logic        fill_start;
  logic [1:0]  fill_slot_top;
  logic [1:0]  fill_slot_bottom;
  logic        next_empty;
  logic        next_full;
  logic        next_ready;
  logic        consume;
  logic        swap;
  logic        pop;
  logic [43:0] pixels_top;
  logic [43:0] pixels_bottom;

  logic [SAMPLES-1:0][7:0] position;
  logic [SAMPLES-1:0][7:0] sample_top;
  logic [SAMPLES-1:0][7:0] sample_bottom;
  logic [3:0]  coverage;
  logic [7:0]  intensity;

  logic        scan_valid;
  logic        scan_blank;
  logic [12:2] valid_stage;
  logic [11:2] blank_stage;
  logic [3:0]  fy_stage [3:1];

  logic        word_valid;
  logic [63:0] word_data;
  logic [19:0] word_tag;
  logic        word_last;
  logic        word_take;

  // Synchronize the lane reset
  gpc_reset_sync u_reset_sync (
    .clk        (clk_px),
    .rst_n      (rst_n),
    .test_mode  (test_mode),
    .sync_rst_n (lane_rst_n)
  );

  // Leave the scan chains to the flow, which stitches them
  assign scan_out = 4'd0;

  // Register the field inputs
  always_ff @(posedge clk_px or negedge lane_rst_n) begin
    if (!lane_rst_n) begin
      field_start_q <= 1'b0;
      band          <= 2'd0;
      horizon       <= 18'd0;
      k_y           <= 16'd0;
      y_offset      <= 16'd0;
      k_x           <= 16'd0;
      x_center      <= 18'd0;
      front         <= 1'b0;
      field_blank   <= 1'b1;
    end else begin
      field_start_q <= field_start;
      band          <= map_band;
      horizon       <= map_horizon;
      k_y           <= map_k_y;
      y_offset      <= map_y_offset;
      k_x           <= map_k_x;
      x_center      <= map_x_center;
      front         <= map_front;
      field_blank   <= map_blank;
    end
  end

  // Hold the whole mirror pipeline while the transposer cannot hand off
  assign enable = !stall;

  gpc_lane_row_control u_row_control (
    .clk              (clk_px),
    .rst_n            (lane_rst_n),
    .restart          (field_start_q),
    .band             (band),
    .setup_start      (setup_start),
    .setup_row        (setup_row),
    .setup_rows_ready (setup_rows_ready),
    .setup_done       (setup_done),
    .top_row          (top_row),
    .top_present      (top_present),
    .bottom_present   (bottom_present),
    .load_start       (load_start),
    .load_slot        (load_slot),
    .load_row         (load_row),
    .load_busy        (load_busy),
    .fill_start       (fill_start),
    .fill_slot_top    (fill_slot_top),
    .fill_slot_bottom (fill_slot_bottom),
    .next_empty       (next_empty),
    .next_full        (next_full),
    .next_ready       (next_ready),
    .consume          (consume)
  );

  gpc_lane_row_setup #(
    .SAMPLES (SAMPLES)
  ) u_row_setup (
    .clk            (clk_px),
    .rst_n          (lane_rst_n),
    .abort          (field_start_q),
    .start          (setup_start),
    .row            (setup_row),
    .field_blank    (field_blank),
    .horizon        (horizon),
    .k_y            (k_y),
    .y_offset       (y_offset),
    .k_x            (k_x),
    .x_center       (x_center),
    .rows_ready     (setup_rows_ready),
    .done           (setup_done),
    .blank          (row_blank),
    .top_row        (top_row),
    .top_present    (top_present),
    .bottom_present (bottom_present),
    .fy             (row_fy),
    .scale          (row_scale),
    .start_fraction (start_fraction),
    .start_word     (start_word),
    .delta          (delta)
  );

  gpc_lane_line_cache u_line_cache (
    .clk          (clk_px),
    .rst_n        (lane_rst_n),
    .band         (band),
    .load_start   (load_start),
    .load_slot    (load_slot),
    .load_row     (load_row),
    .load_busy    (load_busy),
    .fetch_valid  (fetch_valid),
    .fetch_row    (fetch_row),
    .fetch_word   (fetch_word),
    .rd_valid     (rd_valid),
    .rd_data      (rd_data),
    .read_enable  (cache_read_enable),
    .read_address (cache_read_address),
    .read_data    (cache_read_data)
  );

  gpc_lane_window u_window (
    .clk              (clk_px),
    .rst_n            (lane_rst_n),
    .restart          (field_start_q),
    .fill_start       (fill_start),
    .fill_word        (start_word),
    .fill_slot_top    (fill_slot_top),
    .fill_slot_bottom (fill_slot_bottom),
    .fill_zero_top    (!top_present),
    .fill_zero_bottom (!bottom_present),
    .next_empty       (next_empty),
    .next_full        (next_full),
    .swap             (swap),
    .pop              (pop),
    .read_enable      (cache_read_enable),
    .read_address     (cache_read_address),
    .read_data        (cache_read_data),
    .pixels_top       (pixels_top),
    .pixels_bottom    (pixels_bottom)
  );

  gpc_lane_scan #(
    .SAMPLES (SAMPLES)
  ) u_scan (
    .clk           (clk_px),
    .rst_n         (lane_rst_n),
    .restart       (field_start_q),
    .enable        (enable),
    .next_ready    (next_ready),
    .next_blank    (row_blank),
    .next_fy       (row_fy),
    .next_scale    (row_scale),
    .next_fraction (start_fraction),
    .next_delta    (delta),
    .consume       (consume),
    .swap          (swap),
    .pop           (pop),
    .valid         (scan_valid),
    .blank         (scan_blank),
    .fy            (fy_stage[1]),
    .position      (position)
  );

  // Carry each mirror's flags beside its data
  always_ff @(posedge clk_px or negedge lane_rst_n) begin
    if (!lane_rst_n) begin
      valid_stage <= '0;
    end else if (field_start_q) begin
      valid_stage <= '0;
    end else if (enable) begin
      valid_stage <= {valid_stage[11:2], scan_valid};
    end
  end

  always_ff @(posedge clk_px) begin
    if (enable) begin
      blank_stage <= {blank_stage[10:2], scan_blank};
      fy_stage[2] <= fy_stage[1];
      fy_stage[3] <= fy_stage[2];
    end
  end

  // Sample every mirror SAMPLES times in parallel
  for (genvar j = 0; j < SAMPLES; j++) begin : g_sampler
    gpc_lane_sampler u_sampler (
      .clk           (clk_px),
      .enable        (enable),
      .position      (position[j]),
      .pixels_top    (pixels_top),
      .pixels_bottom (pixels_bottom),
      .top           (sample_top[j]),
      .bottom        (sample_bottom[j])
    );
  end

  gpc_lane_coverage #(
    .SAMPLES (SAMPLES)
  ) u_coverage (
    .clk      (clk_px),
    .enable   (enable),
    .top      (sample_top),
    .bottom   (sample_bottom),
    .fy       (fy_stage[3]),
    .coverage (coverage)
  );

  gpc_lane_attenuation u_attenuation (
    .clk          (clk_px),
    .rst_n        (lane_rst_n),
    .restart      (field_start_q),
    .enable       (enable),
    .map_front    (front),
    .mask_valid   (mask_valid),
    .mask_address (mask_address),
    .mask_data    (mask_data),
    .valid        (valid_stage[10]),
    .blank        (blank_stage[11]),
    .coverage     (coverage),
    .intensity    (intensity)
  );

  gpc_lane_transposer u_transposer (
    .clk        (clk_px),
    .rst_n      (lane_rst_n),
    .restart    (field_start_q),
    .enable     (enable),
    .band       (band),
    .valid      (valid_stage[12]),
    .intensity  (intensity),
    .stall      (stall),
    .word_valid (word_valid),
    .word_data  (word_data),
    .word_tag   (word_tag),
    .word_last  (word_last),
    .word_take  (word_take)
  );

  gpc_lane_output u_output (
    .clk        (clk_px),
    .rst_n      (lane_rst_n),
    .restart    (field_start_q),
    .word_valid (word_valid),
    .word_data  (word_data),
    .word_tag   (word_tag),
    .word_last  (word_last),
    .word_take  (word_take),
    .out_valid  (out_valid),
    .out_data   (out_data),
    .out_tag    (out_tag),
    .out_credit (out_credit),
    .out_done   (out_done)
  );

endmodule
