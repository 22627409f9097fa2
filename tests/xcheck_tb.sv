// Four-state reset check bench
`timescale 1ns/1ps

module xcheck_tb;

  // Clock and reset figures
  localparam real PX_PERIOD_NS = 8.372;
  localparam real IMU_PERIOD_NS = 62.5;
  localparam real MSK_PERIOD_NS = 20.0;
  localparam real IMU_FIRST_RISE_NS = 20.0;
  localparam real MSK_FIRST_RISE_NS = 7.0;
  localparam real RESET_NS = 125.0;

  // Run plan after the release
  localparam real IDLE_NS = 2000.0;
  localparam real RUN_NS = 6000.0;
  localparam int READ_WAIT_CYCLES = 64;
  localparam int REPORT_LIMIT = 20;
  localparam int PROGRESS_EDGES = 200;

  // Registers read back after the idle time, ID to FIELD_COUNT and the first and last descriptor words
  localparam int REGISTER_READS = 13;
  localparam int READS = REGISTER_READS + 2;
  localparam logic [11:0] DESC_FIRST = 12'h100;
  localparam logic [11:0] DESC_LAST = 12'h17C;

  logic        clk_px;
  logic        clk_cfg;
  logic        clk_imu;
  logic        clk_msk;
  logic        rst_n;
  logic        test_mode;
  logic        scan_en;
  logic [23:0] scan_in;
  logic [23:0] scan_out;

  logic [11:0] s_axi_awaddr;
  logic        s_axi_awvalid;
  logic        s_axi_awready;
  logic [31:0] s_axi_wdata;
  logic [3:0]  s_axi_wstrb;
  logic        s_axi_wvalid;
  logic        s_axi_wready;
  logic [1:0]  s_axi_bresp;
  logic        s_axi_bvalid;
  logic        s_axi_bready;
  logic [11:0] s_axi_araddr;
  logic        s_axi_arvalid;
  logic        s_axi_arready;
  logic [31:0] s_axi_rdata;
  logic [1:0]  s_axi_rresp;
  logic        s_axi_rvalid;
  logic        s_axi_rready;

  logic [15:0] imu_pitch;
  logic        imu_valid;
  logic        imu_ready;

  logic [31:0] msk_data;
  logic        msk_last;
  logic        msk_valid;
  logic        msk_ready;

  logic [63:0] bp_data;
  logic [19:0] bp_tag;
  logic        bp_valid;
  logic        bp_ready;

  logic        field_start;

  logic        released;
  int          edges;
  int          unknowns;
  int          reads_done;
  int          read_timeouts;

  gpc_top dut (
    .clk_px        (clk_px),
    .clk_cfg       (clk_cfg),
    .clk_imu       (clk_imu),
    .clk_msk       (clk_msk),
    .rst_n         (rst_n),
    .test_mode     (test_mode),
    .scan_en       (scan_en),
    .scan_in       (scan_in),
    .scan_out      (scan_out),
    .s_axi_awaddr  (s_axi_awaddr),
    .s_axi_awvalid (s_axi_awvalid),
    .s_axi_awready (s_axi_awready),
    .s_axi_wdata   (s_axi_wdata),
    .s_axi_wstrb   (s_axi_wstrb),
    .s_axi_wvalid  (s_axi_wvalid),
    .s_axi_wready  (s_axi_wready),
    .s_axi_bresp   (s_axi_bresp),
    .s_axi_bvalid  (s_axi_bvalid),
    .s_axi_bready  (s_axi_bready),
    .s_axi_araddr  (s_axi_araddr),
    .s_axi_arvalid (s_axi_arvalid),
    .s_axi_arready (s_axi_arready),
    .s_axi_rdata   (s_axi_rdata),
    .s_axi_rresp   (s_axi_rresp),
    .s_axi_rvalid  (s_axi_rvalid),
    .s_axi_rready  (s_axi_rready),
    .imu_pitch     (imu_pitch),
    .imu_valid     (imu_valid),
    .imu_ready     (imu_ready),
    .msk_data      (msk_data),
    .msk_last      (msk_last),
    .msk_valid     (msk_valid),
    .msk_ready     (msk_ready),
    .bp_data       (bp_data),
    .bp_tag        (bp_tag),
    .bp_valid      (bp_valid),
    .bp_ready      (bp_ready),
    .field_start   (field_start)
  );

  // Drive clk_px and clk_cfg from one process so that their rising edges stay aligned
  initial begin
    clk_px  = 1'b0;
    clk_cfg = 1'b0;
    forever begin
      #(PX_PERIOD_NS / 2.0);
      clk_px  = 1'b1;
      clk_cfg = ~clk_cfg;
      #(PX_PERIOD_NS / 2.0);
      clk_px = 1'b0;
    end
  end

  // Run the asynchronous clocks at their own phases
  initial begin
    clk_imu = 1'b0;
    #(IMU_FIRST_RISE_NS);
    forever begin
      clk_imu = 1'b1;
      #(IMU_PERIOD_NS / 2.0);
      clk_imu = 1'b0;
      #(IMU_PERIOD_NS / 2.0);
    end
  end

  initial begin
    clk_msk = 1'b0;
    #(MSK_FIRST_RISE_NS);
    forever begin
      clk_msk = 1'b1;
      #(MSK_PERIOD_NS / 2.0);
      clk_msk = 1'b0;
      #(MSK_PERIOD_NS / 2.0);
    end
  end

  // Return 1 when any bit is X or Z
  function automatic logic unknown(input logic [63:0] value);
    return (^value) === 1'bx;
  endfunction

  task automatic report(input string name, input logic [63:0] value);
    unknowns++;
    if (unknowns <= REPORT_LIMIT) begin
      $display("xcheck: %s is %0h at %0.3f ns, clk_px edge %0d after the reset release", name, value,
               $realtime, edges);
    end
  endtask

  task automatic check_control(input string name, input logic [63:0] value);
    if (unknown(value)) begin
      report(name, value);
    end
  endtask

  task automatic check_data(input string name, input logic valid, input logic [63:0] value);
    if (valid === 1'b1 && unknown(value)) begin
      report(name, value);
    end
  endtask

  // Check the outputs at every clk_px edge after the release
  always @(posedge clk_px) begin
    if (released) begin
      edges++;

      check_control("s_axi_awready", s_axi_awready);
      check_control("s_axi_wready", s_axi_wready);
      check_control("s_axi_bvalid", s_axi_bvalid);
      check_control("s_axi_arready", s_axi_arready);
      check_control("s_axi_rvalid", s_axi_rvalid);
      check_control("imu_ready", imu_ready);
      check_control("msk_ready", msk_ready);
      check_control("bp_valid", bp_valid);
      check_control("field_start", field_start);
      check_control("scan_out", scan_out);

      check_data("s_axi_bresp", s_axi_bvalid, s_axi_bresp);
      check_data("s_axi_rdata", s_axi_rvalid, s_axi_rdata);
      check_data("s_axi_rresp", s_axi_rvalid, s_axi_rresp);
      check_data("bp_data", bp_valid, bp_data);
      check_data("bp_tag", bp_valid, bp_tag);

      if (edges % PROGRESS_EDGES == 0) begin
        $display("xcheck: %0d clk_px edges checked at %0.3f ns, %0d unknown samples", edges,
                 $realtime, unknowns);
      end
    end
  end

  // Read one register and wait for its response, with a cycle limit on each step
  task automatic read_register(input logic [11:0] address);
    int waited;

    @(posedge clk_cfg);
    #1;
    s_axi_araddr  = address;
    s_axi_arvalid = 1'b1;

    waited = 0;
    do begin
      @(posedge clk_cfg);
      waited++;
    end while (s_axi_arready !== 1'b1 && waited < READ_WAIT_CYCLES);
    #1;
    s_axi_arvalid = 1'b0;
    s_axi_araddr  = 12'd0;

    while (s_axi_rvalid !== 1'b1 && waited < READ_WAIT_CYCLES) begin
      @(posedge clk_cfg);
      waited++;
    end

    if (waited >= READ_WAIT_CYCLES) begin
      read_timeouts++;
      $display("xcheck: read of 0x%h got no response within %0d clk_cfg cycles", address,
               READ_WAIT_CYCLES);
    end else begin
      reads_done++;
      $display("xcheck: read 0x%h returned %h, response %b", address, s_axi_rdata, s_axi_rresp);
    end
  endtask

  // Reset, idle, read the registers, then judge
  initial begin
    released      = 1'b0;
    edges         = 0;
    unknowns      = 0;
    reads_done    = 0;
    read_timeouts = 0;

    rst_n         = 1'b0;
    test_mode     = 1'b0;
    scan_en       = 1'b0;
    scan_in       = 24'd0;
    s_axi_awaddr  = 12'd0;
    s_axi_awvalid = 1'b0;
    s_axi_wdata   = 32'd0;
    s_axi_wstrb   = 4'd0;
    s_axi_wvalid  = 1'b0;
    s_axi_bready  = 1'b1;
    s_axi_araddr  = 12'd0;
    s_axi_arvalid = 1'b0;
    s_axi_rready  = 1'b1;
    imu_pitch     = 16'd0;
    imu_valid     = 1'b0;
    msk_data      = 32'd0;
    msk_last      = 1'b0;
    msk_valid     = 1'b0;
    bp_ready      = 1'b1;

    $display("xcheck: rst_n low for %0.3f ns, all inputs idle", RESET_NS);
    #(RESET_NS);
    rst_n    = 1'b1;
    released = 1'b1;
    $display("xcheck: reset released at %0.3f ns", $realtime);

    #(IDLE_NS);
    $display("xcheck: reading %0d registers at %0.3f ns", READS, $realtime);
    for (int i = 0; i < REGISTER_READS; i++) begin
      read_register(12'(4 * i));
    end
    read_register(DESC_FIRST);
    read_register(DESC_LAST);

    while ($realtime < RESET_NS + RUN_NS) begin
      @(posedge clk_px);
    end
    $display("xcheck: %0d clk_px edges checked in %0.3f ns after the release", edges,
             $realtime - RESET_NS);
    $display("xcheck: %0d unknown samples, %0d of %0d reads answered", unknowns, reads_done, READS);
    if (unknowns == 0 && read_timeouts == 0 && reads_done == READS && edges > 0) begin
      $display("xcheck: bench result PASS");
    end else begin
      $display("xcheck: bench result FAIL");
    end
    $finish;
  end

endmodule
