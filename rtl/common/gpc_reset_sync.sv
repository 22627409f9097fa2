// Reset synchronizer, asynchronous assert and synchronous release
module gpc_reset_sync (
  input  logic clk,
  input  logic rst_n,
  input  logic test_mode,
  output logic sync_rst_n
);

  logic stage1;
  logic stage2;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage1 <= 1'b0;
      stage2 <= 1'b0;
    end else begin
      stage1 <= 1'b1;
      stage2 <= stage1;
    end
  end

  // Bypass in test mode so that the reset pin drives every flop directly
  gpc_reset_mux u_bypass (
    .functional_rst_n (stage2),
    .test_rst_n       (rst_n),
    .test_mode        (test_mode),
    .rst_n            (sync_rst_n)
  );

endmodule
