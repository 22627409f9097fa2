// Clock gate model for the power estimate
`timescale 1ns/1ps

module sg13g2_slgcp_1 (
  output logic GCLK,
  input  wire  CLK,
  input  wire  GATE,
  input  wire  SCE
);

  logic open;

  // Latch the enable while the clock is low, and gate the clock in the same process
  // The gated clock stays a variable of this process, so Verilator cannot trace the gate's output as the
  // expression CLK & open. On the gated top that expression made the bench's clock process an activity
  // source of its own, and Verilator 5.046 then placed its flag outside any function (V3Localize error).
  always @(CLK or GATE or SCE) begin
    if (!CLK) open = GATE | SCE;
    GCLK = CLK & open;
  end

endmodule
