// Mirror coverage from its samples
module gpc_lane_coverage #(
  parameter int SAMPLES = 4
) (
  input  logic                    clk,
  input  logic                    enable,
  input  logic [SAMPLES-1:0][7:0] top,
  input  logic [SAMPLES-1:0][7:0] bottom,
  input  logic [3:0]              fy,
  output logic [3:0]              coverage
);

  // Weigh each sample by round(4096 / SAMPLES)
  localparam logic [11:0] WEIGHT = 12'((8192 + SAMPLES) / (2 * SAMPLES));

  logic [10:0] top_sum;
  logic [10:0] top_carry;
  logic [10:0] bottom_sum;
  logic [10:0] bottom_carry;
  logic [3:0]  fy_sum;
  logic [10:0] top_total;
  logic [10:0] bottom_total;
  logic [3:0]  fy_total;
  logic [14:0] value_sum;
  logic [14:0] value_carry;
  logic [7:0]  value_low;
  logic        value_low_carry;
  logic [6:0]  value_sum_high;
  logic [6:0]  value_carry_high;
  logic [14:0] value;
  logic [24:0] weighted_sum;
  logic [24:0] weighted_carry;
  logic        weighted_low_carry;
  logic [12:0] weighted_sum_high;
  logic [12:0] weighted_carry_high;

  logic [10:0] top_sum_next;
  logic [10:0] top_carry_next;
  logic [10:0] bottom_sum_next;
  logic [10:0] bottom_carry_next;
  logic [14:0] value_sum_next;
  logic [14:0] value_carry_next;
  logic [8:0]  value_low_next;
  logic [24:0] weighted_sum_next;
  logic [24:0] weighted_carry_next;
  logic [12:0] weighted_low_next;
  logic [13:0] weighted_high_next;

  // Reduce the samples of each source row to two words
  always_comb begin
    top_sum_next      = 11'(top[0]);
    top_carry_next    = 11'(top[1]);
    bottom_sum_next   = 11'(bottom[0]);
    bottom_carry_next = 11'(bottom[1]);
    for (int j = 2; j < SAMPLES; j++) begin
      logic [10:0] top_term;
      logic [10:0] bottom_term;
      logic [10:0] top_partial;
      logic [10:0] bottom_partial;
      top_term          = 11'(top[j]);
      bottom_term       = 11'(bottom[j]);
      top_partial       = top_sum_next ^ top_carry_next ^ top_term;
      top_carry_next    = ((top_sum_next & top_carry_next) | (top_sum_next & top_term) | (top_carry_next & top_term)) << 1;
      top_sum_next      = top_partial;
      bottom_partial    = bottom_sum_next ^ bottom_carry_next ^ bottom_term;
      bottom_carry_next = ((bottom_sum_next & bottom_carry_next) | (bottom_sum_next & bottom_term) | (bottom_carry_next & bottom_term)) << 1;
      bottom_sum_next   = bottom_partial;
    end
  end

  // Blend the two rows as top plus the sum of (fy[k] ? bottom : top) << k
  always_comb begin
    value_sum_next   = 15'(top_total);
    value_carry_next = 15'(fy_total[0] ? bottom_total : top_total);
    for (int k = 1; k < 4; k++) begin
      logic [14:0] term;
      logic [14:0] partial;
      term             = 15'(fy_total[k] ? bottom_total : top_total) << k;
      partial          = value_sum_next ^ value_carry_next ^ term;
      value_carry_next = ((value_sum_next & value_carry_next) | (value_sum_next & term) | (value_carry_next & term)) << 1;
      value_sum_next   = partial;
    end
  end

  // Weigh the sum and add half of the last place
  always_comb begin
    weighted_sum_next   = 25'd1 << 19;
    weighted_carry_next = 25'd0;
    for (int b = 0; b < 12; b++) begin
      if (WEIGHT[b]) begin
        logic [24:0] term;
        logic [24:0] partial;
        term                = 25'(value) << b;
        partial             = weighted_sum_next ^ weighted_carry_next ^ term;
        weighted_carry_next = ((weighted_sum_next & weighted_carry_next) | (weighted_sum_next & term) | (weighted_carry_next & term)) << 1;
        weighted_sum_next   = partial;
      end
    end
  end

  assign value_low_next     = {1'b0, value_sum[7:0]} + {1'b0, value_carry[7:0]};
  assign weighted_low_next  = {1'b0, weighted_sum[11:0]} + {1'b0, weighted_carry[11:0]};
  assign weighted_high_next = {1'b0, weighted_sum_high} + {1'b0, weighted_carry_high} + {13'd0, weighted_low_carry};

  always_ff @(posedge clk) begin
    if (enable) begin
      // Sum the samples of each row
      top_sum      <= top_sum_next;
      top_carry    <= top_carry_next;
      bottom_sum   <= bottom_sum_next;
      bottom_carry <= bottom_carry_next;
      fy_sum       <= fy;
      top_total    <= top_sum + top_carry;
      bottom_total <= bottom_sum + bottom_carry;
      fy_total     <= fy_sum;

      // Blend the rows and resolve the carries in two halves
      value_sum        <= value_sum_next;
      value_carry      <= value_carry_next;
      value_low        <= value_low_next[7:0];
      value_low_carry  <= value_low_next[8];
      value_sum_high   <= value_sum[14:8];
      value_carry_high <= value_carry[14:8];
      value            <= {value_sum_high + value_carry_high + {6'd0, value_low_carry}, value_low};

      // Weigh, round and clamp to 15
      weighted_sum        <= weighted_sum_next;
      weighted_carry      <= weighted_carry_next;
      weighted_low_carry  <= weighted_low_next[12];
      weighted_sum_high   <= weighted_sum[24:12];
      weighted_carry_high <= weighted_carry[24:12];
      coverage            <= weighted_high_next[12] ? 4'd15 : weighted_high_next[11:8];
    end
  end

endmodule
