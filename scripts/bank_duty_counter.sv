// Register load and change counter
module bank_duty_counter #(
  parameter string NAME = "",
  parameter int    WIDTH = 1,
  parameter bit    CLK_POLARITY = 1'b1,
  parameter bit    HAS_ENABLE = 1'b0,
  parameter bit    EN_POLARITY = 1'b1
) (
  input wire             CLK,
  input wire             EN,
  input wire [WIDTH-1:0] Q
);

  longint           cycles = 0;
  longint           loads = 0;
  longint           changes = 0;
  longint           nonzero = 0;
  logic [WIDTH-1:0] last;

  // Count at the rising edge, where Q still holds its value from before the edge. The analysis
  // stops on any flop of the other polarity.
  always @(posedge CLK) begin
    if (EN == EN_POLARITY) loads++;
    if (cycles > 0 && Q != last) changes++;
    if (Q != '0) nonzero++;
    last = Q;
    cycles++;
  end

  final $display("BANK_DUTY %m %s %0d %0d %0d %0d %0d", NAME, WIDTH, cycles, loads, changes, nonzero);

endmodule
