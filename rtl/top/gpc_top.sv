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

  // Body written by the top RTL task

endmodule
