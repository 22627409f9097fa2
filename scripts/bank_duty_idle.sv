// Lane idle cycles in each field
module bank_duty_idle (
  input wire       clk_px,
  input wire       field_start,
  input wire [3:0] lane_done,
  input wire [3:0] lane_clock
);

  longint cycle = 0;
  longint field_begin = 0;
  int     field = 0;
  longint done_cycles [4];
  longint done_rise [4];
  logic   [3:0] done_before = '0;
  longint lane_edges [4];

  initial begin
    for (int k = 0; k < 4; k++) begin
      done_cycles[k] = 0;
      done_rise[k] = -1;
      lane_edges[k] = 0;
    end
  end

  // Print one line for the cycles from one field start to the next
  function automatic void report_field();
    $display("BANK_DUTY_FIELD %0d %0d %0d %0d %0d %0d %0d %0d %0d %0d %0d %0d %0d %0d %0d", field, field_begin,
             cycle - field_begin, done_cycles[0], done_cycles[1], done_cycles[2], done_cycles[3],
             done_rise[0], done_rise[1], done_rise[2], done_rise[3],
             lane_edges[0], lane_edges[1], lane_edges[2], lane_edges[3]);
    for (int k = 0; k < 4; k++) begin
      done_cycles[k] = 0;
      done_rise[k] = -1;
      lane_edges[k] = 0;
    end
  endfunction

  // Count clk_px cycles with each lane's done output high
  always @(posedge clk_px) begin
    if (field_start) begin
      report_field();
      field++;
      field_begin = cycle;
    end
    for (int k = 0; k < 4; k++) begin
      if (lane_done[k] && !done_before[k]) done_rise[k] = cycle - field_begin;
      if (lane_done[k]) done_cycles[k]++;
    end
    done_before = lane_done;
    cycle++;
  end

  // Count the edges of each lane's gated clock
  always @(posedge lane_clock[0]) lane_edges[0]++;
  always @(posedge lane_clock[1]) lane_edges[1]++;
  always @(posedge lane_clock[2]) lane_edges[2]++;
  always @(posedge lane_clock[3]) lane_edges[3]++;

  final report_field();

endmodule

bind gpc_top bank_duty_idle u_bank_duty_idle (
  .clk_px      (clk_px),
  .field_start (field_start),
  .lane_done   (lane_out_done),
  .lane_clock  (lane_clock)
);
