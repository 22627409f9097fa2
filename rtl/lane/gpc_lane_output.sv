// Lane output port
module gpc_lane_output (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        restart,

  input  logic        word_valid,
  input  logic [63:0] word_data,
  input  logic [19:0] word_tag,
  input  logic        word_last,
  output logic        word_take,

  output logic        out_valid,
  output logic [63:0] out_data,
  output logic [19:0] out_tag,
  input  logic        out_credit,
  output logic        out_done
);

  localparam int CREDITS = 4;

  logic       out_credit_q;
  logic [2:0] outstanding;
  logic       out_last;

  // Send while fewer than four words wait for their credit
  assign word_take = word_valid && outstanding != 3'(CREDITS);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      out_credit_q <= 1'b0;
      outstanding  <= 3'd0;
      out_valid    <= 1'b0;
      out_data     <= 64'd0;
      out_tag      <= 20'd0;
      out_last     <= 1'b0;
      out_done     <= 1'b0;
    end else begin
      out_credit_q <= out_credit;
      outstanding  <= outstanding + 3'(word_take) - 3'(out_credit_q);
      out_valid    <= word_take;
      out_last     <= word_take && word_last;
      if (word_take) begin
        out_data <= word_data;
        out_tag  <= word_tag;
      end

      // Report the band finished from the cycle after its last word
      if (restart) begin
        out_done <= 1'b0;
      end else if (out_valid && out_last) begin
        out_done <= 1'b1;
      end
    end
  end

endmodule
