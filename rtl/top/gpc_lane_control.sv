// Lane clock and reset sequencer
module gpc_lane_control (
  input  logic clk,
  input  logic rst_n,
  input  logic request,
  output logic clock_enable,
  output logic lane_rst_n,
  output logic ready,
  output logic keep
);

  localparam int HoldCycles = 8;
  localparam int OpenCycles = 2;
  localparam int WarmCycles = 16;

  typedef enum logic [2:0] {
    Hold,
    Open,
    Warm,
    Run,
    Close
  } state_t;

  state_t     state;
  logic [3:0] count;

  // Step through stop and restart, finishing each sequence before following the request again
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= Hold;
      count <= 4'd0;
      clock_enable <= 1'b0;
      lane_rst_n <= 1'b0;
      ready <= 1'b0;
    end else begin
      case (state)
        Hold: begin
          if (count != 4'(HoldCycles - 1)) begin
            count <= count + 4'd1;
          end else if (request) begin
            state <= Open;
            count <= 4'd0;
            clock_enable <= 1'b1;
          end
        end
        Open: begin
          if (count != 4'(OpenCycles - 1)) begin
            count <= count + 4'd1;
          end else begin
            state <= Warm;
            count <= 4'd0;
            lane_rst_n <= 1'b1;
          end
        end
        Warm: begin
          if (count != 4'(WarmCycles - 1)) begin
            count <= count + 4'd1;
          end else begin
            state <= Run;
            ready <= 1'b1;
          end
        end
        Run: begin
          if (!request) begin
            state <= Close;
            clock_enable <= 1'b0;
            ready <= 1'b0;
          end
        end
        default: begin
          state <= Hold;
          count <= 4'd0;
          lane_rst_n <= 1'b0;
        end
      endcase
    end
  end

  // Isolate the lane from the cycle its request falls
  assign keep = ready & request;

endmodule
