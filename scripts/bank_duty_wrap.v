// Register probes for the duty count

// Attach a probe to every flop cell, keeping the cell as it is
(* techmap_celltype = "$dff" *)
module bank_duty_dff (CLK, D, Q);
  parameter WIDTH = 1;
  parameter CLK_POLARITY = 1'b1;
  parameter _TECHMAP_CELLNAME_ = "";
  input CLK;
  input [WIDTH-1:0] D;
  output [WIDTH-1:0] Q;

  \$dff #(.WIDTH(WIDTH), .CLK_POLARITY(CLK_POLARITY)) _TECHMAP_REPLACE_ (.CLK(CLK), .D(D), .Q(Q));

  bank_duty_counter #(.NAME(_TECHMAP_CELLNAME_), .WIDTH(WIDTH), .CLK_POLARITY(CLK_POLARITY), .HAS_ENABLE(0), .EN_POLARITY(1'b1))
    probe (.CLK(CLK), .EN(1'b1), .Q(Q));
endmodule

(* techmap_celltype = "$adff" *)
module bank_duty_adff (CLK, ARST, D, Q);
  parameter WIDTH = 1;
  parameter CLK_POLARITY = 1'b1;
  parameter ARST_POLARITY = 1'b1;
  parameter ARST_VALUE = 0;
  parameter _TECHMAP_CELLNAME_ = "";
  input CLK;
  input ARST;
  input [WIDTH-1:0] D;
  output [WIDTH-1:0] Q;

  \$adff #(.WIDTH(WIDTH), .CLK_POLARITY(CLK_POLARITY), .ARST_POLARITY(ARST_POLARITY), .ARST_VALUE(ARST_VALUE))
    _TECHMAP_REPLACE_ (.CLK(CLK), .ARST(ARST), .D(D), .Q(Q));

  bank_duty_counter #(.NAME(_TECHMAP_CELLNAME_), .WIDTH(WIDTH), .CLK_POLARITY(CLK_POLARITY), .HAS_ENABLE(0), .EN_POLARITY(1'b1))
    probe (.CLK(CLK), .EN(1'b1), .Q(Q));
endmodule

(* techmap_celltype = "$dffe" *)
module bank_duty_dffe (CLK, EN, D, Q);
  parameter WIDTH = 1;
  parameter CLK_POLARITY = 1'b1;
  parameter EN_POLARITY = 1'b1;
  parameter _TECHMAP_CELLNAME_ = "";
  input CLK;
  input EN;
  input [WIDTH-1:0] D;
  output [WIDTH-1:0] Q;

  \$dffe #(.WIDTH(WIDTH), .CLK_POLARITY(CLK_POLARITY), .EN_POLARITY(EN_POLARITY)) _TECHMAP_REPLACE_ (.CLK(CLK), .EN(EN), .D(D), .Q(Q));

  bank_duty_counter #(.NAME(_TECHMAP_CELLNAME_), .WIDTH(WIDTH), .CLK_POLARITY(CLK_POLARITY), .HAS_ENABLE(1), .EN_POLARITY(EN_POLARITY))
    probe (.CLK(CLK), .EN(EN), .Q(Q));
endmodule

(* techmap_celltype = "$adffe" *)
module bank_duty_adffe (CLK, ARST, EN, D, Q);
  parameter WIDTH = 1;
  parameter CLK_POLARITY = 1'b1;
  parameter ARST_POLARITY = 1'b1;
  parameter ARST_VALUE = 0;
  parameter EN_POLARITY = 1'b1;
  parameter _TECHMAP_CELLNAME_ = "";
  input CLK;
  input ARST;
  input EN;
  input [WIDTH-1:0] D;
  output [WIDTH-1:0] Q;

  \$adffe #(.WIDTH(WIDTH), .CLK_POLARITY(CLK_POLARITY), .ARST_POLARITY(ARST_POLARITY), .ARST_VALUE(ARST_VALUE),
            .EN_POLARITY(EN_POLARITY))
    _TECHMAP_REPLACE_ (.CLK(CLK), .ARST(ARST), .EN(EN), .D(D), .Q(Q));

  bank_duty_counter #(.NAME(_TECHMAP_CELLNAME_), .WIDTH(WIDTH), .CLK_POLARITY(CLK_POLARITY), .HAS_ENABLE(1), .EN_POLARITY(EN_POLARITY))
    probe (.CLK(CLK), .EN(EN), .Q(Q));
endmodule
