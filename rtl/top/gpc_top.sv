// Compositor top
module gpc_top (
  input  logic        clk_px,
  input  logic        clk_cfg,
  input  logic        clk_imu,
  input  logic        clk_msk,
  input  logic        rst_n,
  input  logic        test_mode,
  input  logic        scan_en,
  input  logic [23:0] scan_in,
  output logic [23:0] scan_out,

  input  logic [11:0] s_axi_awaddr,
  input  logic        s_axi_awvalid,
  output logic        s_axi_awready,
  input  logic [31:0] s_axi_wdata,
  input  logic [3:0]  s_axi_wstrb,
  input  logic        s_axi_wvalid,
  output logic        s_axi_wready,
  output logic [1:0]  s_axi_bresp,
  output logic        s_axi_bvalid,
  input  logic        s_axi_bready,
  input  logic [11:0] s_axi_araddr,
  input  logic        s_axi_arvalid,
  output logic        s_axi_arready,
  output logic [31:0] s_axi_rdata,
  output logic [1:0]  s_axi_rresp,
  output logic        s_axi_rvalid,
  input  logic        s_axi_rready,

  input  logic [15:0] imu_pitch,
  input  logic        imu_valid,
  output logic        imu_ready,

  input  logic [31:0] msk_data,
  input  logic        msk_last,
  input  logic        msk_valid,
  output logic        msk_ready,

  output logic [63:0] bp_data,
  output logic [19:0] bp_tag,
  output logic        bp_valid,
  input  logic        bp_ready,

  output logic        field_start
);

  // Select clk_px for every domain in test mode
  logic cfg_clock;
  logic imu_clock;
  logic msk_clock;

  gpc_clock_mux u_cfg_clock_mux (
    .functional_clk (clk_cfg),
    .test_clk       (clk_px),
    .test_mode      (test_mode),
    .clk            (cfg_clock)
  );

  gpc_clock_mux u_imu_clock_mux (
    .functional_clk (clk_imu),
    .test_clk       (clk_px),
    .test_mode      (test_mode),
    .clk            (imu_clock)
  );

  gpc_clock_mux u_msk_clock_mux (
    .functional_clk (clk_msk),
    .test_clk       (clk_px),
    .test_mode      (test_mode),
    .clk            (msk_clock)
  );

  // Synchronize the reset release in each domain
  logic px_rst_n;
  logic cfg_rst_n;
  logic imu_rst_n;
  logic msk_rst_n;

  gpc_reset_sync u_px_reset_sync (
    .clk        (clk_px),
    .rst_n      (rst_n),
    .test_mode  (test_mode),
    .sync_rst_n (px_rst_n)
  );

  gpc_reset_sync u_cfg_reset_sync (
    .clk        (cfg_clock),
    .rst_n      (rst_n),
    .test_mode  (test_mode),
    .sync_rst_n (cfg_rst_n)
  );

  gpc_reset_sync u_imu_reset_sync (
    .clk        (imu_clock),
    .rst_n      (rst_n),
    .test_mode  (test_mode),
    .sync_rst_n (imu_rst_n)
  );

  gpc_reset_sync u_msk_reset_sync (
    .clk        (msk_clock),
    .rst_n      (rst_n),
    .test_mode  (test_mode),
    .sync_rst_n (msk_rst_n)
  );

  // Mark the px domain out of reset for clk_cfg
  logic px_alive;

  always_ff @(posedge clk_px or negedge px_rst_n) begin
    if (!px_rst_n) begin
      px_alive <= 1'b0;
    end else begin
      px_alive <= 1'b1;
    end
  end

  // Registers
  logic         commit_taken;
  logic         overrun_event;
  logic         map_error_event;
  logic         raster_valid;
  logic         map_waiting;
  logic [3:0]   joined;
  logic [3:0]   map_valid;
  logic [3:0]   lane_ready;
  logic [15:0]  pitch;
  logic [31:0]  field_count;
  logic         commit_pending;
  logic [3:0]   lane_run;
  logic [3:0]   lane_reset;
  logic [19:0]  field_length;
  logic [15:0]  horizon;
  logic [15:0]  pitch_gain;
  logic [15:0]  k_y;
  logic [15:0]  y_offset;
  logic [15:0]  k_x;
  logic [17:0]  x_center;
  logic [591:0] shadow_descriptors;

  gpc_cfg_registers u_cfg_registers (
    .clk                (cfg_clock),
    .rst_n              (cfg_rst_n),
    .s_axi_awaddr       (s_axi_awaddr),
    .s_axi_awvalid      (s_axi_awvalid),
    .s_axi_awready      (s_axi_awready),
    .s_axi_wdata        (s_axi_wdata),
    .s_axi_wstrb        (s_axi_wstrb),
    .s_axi_wvalid       (s_axi_wvalid),
    .s_axi_wready       (s_axi_wready),
    .s_axi_bresp        (s_axi_bresp),
    .s_axi_bvalid       (s_axi_bvalid),
    .s_axi_bready       (s_axi_bready),
    .s_axi_araddr       (s_axi_araddr),
    .s_axi_arvalid      (s_axi_arvalid),
    .s_axi_arready      (s_axi_arready),
    .s_axi_rdata        (s_axi_rdata),
    .s_axi_rresp        (s_axi_rresp),
    .s_axi_rvalid       (s_axi_rvalid),
    .s_axi_rready       (s_axi_rready),
    .px_alive           (px_alive),
    .commit_taken       (commit_taken),
    .overrun_event      (overrun_event),
    .map_error_event    (map_error_event),
    .raster_valid       (raster_valid),
    .map_waiting        (map_waiting),
    .lane_joined        (joined),
    .map_valid          (map_valid),
    .lane_ready         (lane_ready),
    .pitch              (pitch),
    .field_count        (field_count),
    .commit_pending     (commit_pending),
    .lane_run           (lane_run),
    .lane_reset         (lane_reset),
    .field_length       (field_length),
    .horizon            (horizon),
    .pitch_gain         (pitch_gain),
    .k_y                (k_y),
    .y_offset           (y_offset),
    .k_x                (k_x),
    .x_center           (x_center),
    .shadow_descriptors (shadow_descriptors)
  );

  // Pitch crossing
  logic [15:0] newest_pitch;

  gpc_pitch_crossing u_pitch_crossing (
    .clk_imu      (imu_clock),
    .imu_rst_n    (imu_rst_n),
    .clk_px       (clk_px),
    .px_rst_n     (px_rst_n),
    .imu_pitch    (imu_pitch),
    .imu_valid    (imu_valid),
    .imu_ready    (imu_ready),
    .newest_pitch (newest_pitch)
  );

  // Mask crossing and loader
  logic        mask_available;
  logic        mask_pop;
  logic        mask_word_valid;
  logic [31:0] mask_word_data;
  logic        mask_word_last;
  logic [3:0]  keep;
  logic        starting;
  logic        mask_write_valid;
  logic [1:0]  mask_write_lane;
  logic [8:0]  mask_write_address;
  logic [63:0] mask_write_data;
  logic [3:0]  map_front;

  gpc_mask_fifo u_mask_fifo (
    .clk_msk    (msk_clock),
    .msk_rst_n  (msk_rst_n),
    .clk_px     (clk_px),
    .px_rst_n   (px_rst_n),
    .msk_data   (msk_data),
    .msk_last   (msk_last),
    .msk_valid  (msk_valid),
    .msk_ready  (msk_ready),
    .available  (mask_available),
    .pop        (mask_pop),
    .word_valid (mask_word_valid),
    .word_data  (mask_word_data),
    .word_last  (mask_word_last)
  );

  gpc_mask_loader u_mask_loader (
    .clk             (clk_px),
    .rst_n           (px_rst_n),
    .available       (mask_available),
    .pop             (mask_pop),
    .word_valid      (mask_word_valid),
    .word_data       (mask_word_data),
    .word_last       (mask_word_last),
    .keep            (keep),
    .starting        (starting),
    .write_valid     (mask_write_valid),
    .write_lane      (mask_write_lane),
    .write_address   (mask_write_address),
    .write_data      (mask_write_data),
    .map_front       (map_front),
    .map_valid       (map_valid),
    .map_waiting     (map_waiting),
    .map_error_event (map_error_event)
  );

  // Field control and row mapping
  logic         raster_done;
  logic [3:0]   lane_done;
  logic         merge_empty;
  logic         raster_start;
  logic         front_select;
  logic         lane_go;
  logic [591:0] active_descriptors;
  logic [17:0]  map_horizon;
  logic [15:0]  map_k_y;
  logic [15:0]  map_y_offset;
  logic [15:0]  map_k_x;
  logic [17:0]  map_x_center;

  gpc_field_control u_field_control (
    .clk                (clk_px),
    .rst_n              (px_rst_n),
    .field_length       (field_length),
    .commit_pending     (commit_pending),
    .shadow_descriptors (shadow_descriptors),
    .horizon            (horizon),
    .pitch_gain         (pitch_gain),
    .k_y                (k_y),
    .y_offset           (y_offset),
    .k_x                (k_x),
    .x_center           (x_center),
    .newest_pitch       (newest_pitch),
    .raster_done        (raster_done),
    .lane_done          (lane_done),
    .merge_empty        (merge_empty),
    .keep               (keep),
    .starting           (starting),
    .field_start        (field_start),
    .raster_start       (raster_start),
    .front_select       (front_select),
    .raster_valid       (raster_valid),
    .joined             (joined),
    .lane_go            (lane_go),
    .active_descriptors (active_descriptors),
    .pitch              (pitch),
    .field_count        (field_count),
    .overrun_event      (overrun_event),
    .commit_taken       (commit_taken),
    .map_horizon        (map_horizon),
    .map_k_y            (map_k_y),
    .map_y_offset       (map_y_offset),
    .map_k_x            (map_k_x),
    .map_x_center       (map_x_center)
  );

  // Rasterizer and raster buffer
  logic [4:0]   raster_enable;
  logic [4:0]   raster_write;
  logic [44:0]  raster_address;
  logic [319:0] raster_write_data;
  logic [319:0] raster_read_data;
  logic [4:0]   fetch_enable;
  logic [44:0]  fetch_address;
  logic [319:0] fetch_read_data;

  gpc_rasterizer u_rasterizer (
    .clk             (clk_px),
    .rst_n           (px_rst_n),
    .start           (raster_start),
    .descriptors     (active_descriptors),
    .done            (raster_done),
    .bank_enable     (raster_enable),
    .bank_write      (raster_write),
    .bank_address    (raster_address),
    .bank_write_data (raster_write_data),
    .bank_read_data  (raster_read_data)
  );

  gpc_raster_buffer u_raster_buffer (
    .clk               (clk_px),
    .rst_n             (px_rst_n),
    .front_select      (front_select),
    .raster_enable     (raster_enable),
    .raster_write      (raster_write),
    .raster_address    (raster_address),
    .raster_write_data (raster_write_data),
    .raster_read_data  (raster_read_data),
    .fetch_enable      (fetch_enable),
    .fetch_address     (fetch_address),
    .fetch_read_data   (fetch_read_data)
  );

  // Lane port signals, lane side
  logic [3:0]       lane_clock;
  logic [3:0]       lane_rst_n;
  logic [3:0]       lane_field_start;
  logic [3:0][17:0] lane_map_horizon;
  logic [3:0][15:0] lane_map_k_y;
  logic [3:0][15:0] lane_map_y_offset;
  logic [3:0][15:0] lane_map_k_x;
  logic [3:0][17:0] lane_map_x_center;
  logic [3:0]       lane_map_front;
  logic [3:0]       lane_map_blank;
  logic [3:0]       lane_mask_valid;
  logic [3:0][8:0]  lane_mask_address;
  logic [3:0][63:0] lane_mask_data;
  logic [3:0]       lane_fetch_valid;
  logic [3:0][6:0]  lane_fetch_row;
  logic [3:0][4:0]  lane_fetch_word;
  logic [3:0]       lane_rd_valid;
  logic [3:0][63:0] lane_rd_data;
  logic [3:0]       lane_out_valid;
  logic [3:0][63:0] lane_out_data;
  logic [3:0][19:0] lane_out_tag;
  logic [3:0]       lane_out_credit;
  logic [3:0]       lane_out_done;

  // Lane port signals, hub side
  logic [3:0]       request_valid;
  logic [3:0][4:0]  request_bank;
  logic [3:0][8:0]  request_address;
  logic [3:0]       word_valid;
  logic [3:0][83:0] word;
  logic [3:0]       return_valid;
  logic [3:0][63:0] return_data;
  logic [3:0]       credit;

  // Control, clock, reset and hub registers of each lane
  for (genvar lane = 0; lane < 4; lane++) begin : gen_lane
    logic clock_enable;
    logic controller_rst_n;

    gpc_lane_control u_lane_control (
      .clk          (clk_px),
      .rst_n        (px_rst_n),
      .request      (lane_run[lane] & ~lane_reset[lane]),
      .clock_enable (clock_enable),
      .lane_rst_n   (controller_rst_n),
      .ready        (lane_ready[lane]),
      .keep         (keep[lane])
    );

    gpc_clock_gate u_clock_gate (
      .clk         (clk_px),
      .enable      (clock_enable),
      .test_enable (scan_en),
      .gated_clk   (lane_clock[lane])
    );

    gpc_reset_mux u_reset_mux (
      .functional_rst_n (controller_rst_n),
      .test_rst_n       (rst_n),
      .test_mode        (test_mode),
      .rst_n            (lane_rst_n[lane])
    );

    gpc_lane_port u_lane_port (
      .clk                (clk_px),
      .rst_n              (px_rst_n),
      .keep               (keep[lane]),
      .lane_fetch_valid   (lane_fetch_valid[lane]),
      .lane_fetch_row     (lane_fetch_row[lane]),
      .lane_fetch_word    (lane_fetch_word[lane]),
      .lane_out_valid     (lane_out_valid[lane]),
      .lane_out_data      (lane_out_data[lane]),
      .lane_out_tag       (lane_out_tag[lane]),
      .lane_out_done      (lane_out_done[lane]),
      .request_valid      (request_valid[lane]),
      .request_bank       (request_bank[lane]),
      .request_address    (request_address[lane]),
      .word_valid         (word_valid[lane]),
      .word               (word[lane]),
      .done               (lane_done[lane]),
      .start              (lane_go & joined[lane]),
      .horizon            (map_horizon),
      .k_y                (map_k_y),
      .y_offset           (map_y_offset),
      .k_x                (map_k_x),
      .x_center           (map_x_center),
      .front              (map_front[lane]),
      .blank              (~map_valid[lane]),
      .mask_write         (mask_write_valid & (mask_write_lane == 2'(lane))),
      .mask_write_address (mask_write_address),
      .mask_write_data    (mask_write_data),
      .return_valid       (return_valid[lane]),
      .return_data        (return_data[lane]),
      .credit             (credit[lane]),
      .lane_field_start   (lane_field_start[lane]),
      .lane_map_horizon   (lane_map_horizon[lane]),
      .lane_map_k_y       (lane_map_k_y[lane]),
      .lane_map_y_offset  (lane_map_y_offset[lane]),
      .lane_map_k_x       (lane_map_k_x[lane]),
      .lane_map_x_center  (lane_map_x_center[lane]),
      .lane_map_front     (lane_map_front[lane]),
      .lane_map_blank     (lane_map_blank[lane]),
      .lane_mask_valid    (lane_mask_valid[lane]),
      .lane_mask_address  (lane_mask_address[lane]),
      .lane_mask_data     (lane_mask_data[lane]),
      .lane_rd_valid      (lane_rd_valid[lane]),
      .lane_rd_data       (lane_rd_data[lane]),
      .lane_out_credit    (lane_out_credit[lane])
    );
  end

  // Fetch hub
  gpc_fetch_hub u_fetch_hub (
    .clk             (clk_px),
    .rst_n           (px_rst_n),
    .keep            (keep),
    .request_valid   (request_valid),
    .request_bank    (request_bank),
    .request_address (request_address),
    .fetch_enable    (fetch_enable),
    .fetch_address   (fetch_address),
    .fetch_read_data (fetch_read_data),
    .return_valid    (return_valid),
    .return_data     (return_data)
  );

  // Output merge
  gpc_output_merge u_output_merge (
    .clk        (clk_px),
    .rst_n      (px_rst_n),
    .keep       (keep),
    .word_valid (word_valid),
    .word       (word),
    .credit     (credit),
    .bp_data    (bp_data),
    .bp_tag     (bp_tag),
    .bp_valid   (bp_valid),
    .bp_ready   (bp_ready),
    .empty      (merge_empty)
  );

  // Warp lanes
  gpc_lane u_lane0 (
    .clk_px       (lane_clock[0]),
    .rst_n        (lane_rst_n[0]),
    .test_mode    (test_mode),
    .scan_en      (scan_en),
    .scan_in      (scan_in[3:0]),
    .scan_out     (scan_out[3:0]),
    .field_start  (lane_field_start[0]),
    .map_band     (2'd0),
    .map_horizon  (lane_map_horizon[0]),
    .map_k_y      (lane_map_k_y[0]),
    .map_y_offset (lane_map_y_offset[0]),
    .map_k_x      (lane_map_k_x[0]),
    .map_x_center (lane_map_x_center[0]),
    .map_front    (lane_map_front[0]),
    .map_blank    (lane_map_blank[0]),
    .mask_valid   (lane_mask_valid[0]),
    .mask_address (lane_mask_address[0]),
    .mask_data    (lane_mask_data[0]),
    .fetch_valid  (lane_fetch_valid[0]),
    .fetch_row    (lane_fetch_row[0]),
    .fetch_word   (lane_fetch_word[0]),
    .rd_valid     (lane_rd_valid[0]),
    .rd_data      (lane_rd_data[0]),
    .out_valid    (lane_out_valid[0]),
    .out_data     (lane_out_data[0]),
    .out_tag      (lane_out_tag[0]),
    .out_credit   (lane_out_credit[0]),
    .out_done     (lane_out_done[0])
  );

  gpc_lane u_lane1 (
    .clk_px       (lane_clock[1]),
    .rst_n        (lane_rst_n[1]),
    .test_mode    (test_mode),
    .scan_en      (scan_en),
    .scan_in      (scan_in[7:4]),
    .scan_out     (scan_out[7:4]),
    .field_start  (lane_field_start[1]),
    .map_band     (2'd1),
    .map_horizon  (lane_map_horizon[1]),
    .map_k_y      (lane_map_k_y[1]),
    .map_y_offset (lane_map_y_offset[1]),
    .map_k_x      (lane_map_k_x[1]),
    .map_x_center (lane_map_x_center[1]),
    .map_front    (lane_map_front[1]),
    .map_blank    (lane_map_blank[1]),
    .mask_valid   (lane_mask_valid[1]),
    .mask_address (lane_mask_address[1]),
    .mask_data    (lane_mask_data[1]),
    .fetch_valid  (lane_fetch_valid[1]),
    .fetch_row    (lane_fetch_row[1]),
    .fetch_word   (lane_fetch_word[1]),
    .rd_valid     (lane_rd_valid[1]),
    .rd_data      (lane_rd_data[1]),
    .out_valid    (lane_out_valid[1]),
    .out_data     (lane_out_data[1]),
    .out_tag      (lane_out_tag[1]),
    .out_credit   (lane_out_credit[1]),
    .out_done     (lane_out_done[1])
  );

  gpc_lane u_lane2 (
    .clk_px       (lane_clock[2]),
    .rst_n        (lane_rst_n[2]),
    .test_mode    (test_mode),
    .scan_en      (scan_en),
    .scan_in      (scan_in[11:8]),
    .scan_out     (scan_out[11:8]),
    .field_start  (lane_field_start[2]),
    .map_band     (2'd2),
    .map_horizon  (lane_map_horizon[2]),
    .map_k_y      (lane_map_k_y[2]),
    .map_y_offset (lane_map_y_offset[2]),
    .map_k_x      (lane_map_k_x[2]),
    .map_x_center (lane_map_x_center[2]),
    .map_front    (lane_map_front[2]),
    .map_blank    (lane_map_blank[2]),
    .mask_valid   (lane_mask_valid[2]),
    .mask_address (lane_mask_address[2]),
    .mask_data    (lane_mask_data[2]),
    .fetch_valid  (lane_fetch_valid[2]),
    .fetch_row    (lane_fetch_row[2]),
    .fetch_word   (lane_fetch_word[2]),
    .rd_valid     (lane_rd_valid[2]),
    .rd_data      (lane_rd_data[2]),
    .out_valid    (lane_out_valid[2]),
    .out_data     (lane_out_data[2]),
    .out_tag      (lane_out_tag[2]),
    .out_credit   (lane_out_credit[2]),
    .out_done     (lane_out_done[2])
  );

  gpc_lane u_lane3 (
    .clk_px       (lane_clock[3]),
    .rst_n        (lane_rst_n[3]),
    .test_mode    (test_mode),
    .scan_en      (scan_en),
    .scan_in      (scan_in[15:12]),
    .scan_out     (scan_out[15:12]),
    .field_start  (lane_field_start[3]),
    .map_band     (2'd3),
    .map_horizon  (lane_map_horizon[3]),
    .map_k_y      (lane_map_k_y[3]),
    .map_y_offset (lane_map_y_offset[3]),
    .map_k_x      (lane_map_k_x[3]),
    .map_x_center (lane_map_x_center[3]),
    .map_front    (lane_map_front[3]),
    .map_blank    (lane_map_blank[3]),
    .mask_valid   (lane_mask_valid[3]),
    .mask_address (lane_mask_address[3]),
    .mask_data    (lane_mask_data[3]),
    .fetch_valid  (lane_fetch_valid[3]),
    .fetch_row    (lane_fetch_row[3]),
    .fetch_word   (lane_fetch_word[3]),
    .rd_valid     (lane_rd_valid[3]),
    .rd_data      (lane_rd_data[3]),
    .out_valid    (lane_out_valid[3]),
    .out_data     (lane_out_data[3]),
    .out_tag      (lane_out_tag[3]),
    .out_credit   (lane_out_credit[3]),
    .out_done     (lane_out_done[3])
  );

  // Tie off the top's own chains, which scan insertion connects
  assign scan_out[23:16] = 8'd0;

endmodule
