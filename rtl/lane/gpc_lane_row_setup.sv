// Row setup engine
module gpc_lane_row_setup #(
  parameter int SAMPLES = 4
) (
  input  logic                    clk,
  input  logic                    rst_n,
  input  logic                    abort,
  input  logic                    start,
  input  logic [10:0]             row,
  input  logic                    field_blank,
  input  logic [17:0]             horizon,
  input  logic [15:0]             k_y,
  input  logic [15:0]             y_offset,
  input  logic [15:0]             k_x,
  input  logic [17:0]             x_center,
  output logic                    rows_ready,
  output logic                    done,
  output logic                    blank,
  output logic [6:0]              top_row,
  output logic                    top_present,
  output logic                    bottom_present,
  output logic [3:0]              fy,
  output logic [9:0]              scale,
  output logic [10:0]             start_fraction,
  output logic [9:0]              start_word,
  output logic [SAMPLES-1:0][8:0] delta
);

  // Sample positions in 1/256 of the mirror pitch
  // Place the samples in 1/256 of the mirror pitch, rounded to nearest
  function automatic int sample_position(input int index);
    int numerator;
    int magnitude;
    numerator = 256 * (2 * index + 1 - SAMPLES);
    magnitude = numerator < 0 ? 0 - numerator : numerator;
    magnitude = (2 * magnitude + 2 * SAMPLES) / (4 * SAMPLES);
    sample_position = numerator < 0 ? 0 - magnitude : magnitude;
  endfunction

  function automatic logic [7*SAMPLES-1:0] position_magnitudes();
    logic [7*SAMPLES-1:0] magnitudes;
    int position;
    for (int j = 0; j < SAMPLES; j++) begin
      position             = sample_position(j);
      magnitudes[7*j +: 7] = 7'(position < 0 ? 0 - position : position);
    end
    position_magnitudes = magnitudes;
  endfunction

  function automatic logic [SAMPLES-1:0] position_signs();
    logic [SAMPLES-1:0] signs;
    for (int j = 0; j < SAMPLES; j++) begin
      signs[j] = sample_position(j) < 0;
    end
    position_signs = signs;
  endfunction

  localparam logic [7*SAMPLES-1:0] MAGNITUDE = position_magnitudes();
  localparam logic [SAMPLES-1:0]      NEGATIVE  = position_signs();

  localparam int STEPS_RECIPROCAL = 29;
  localparam int STEPS_POSITION = 7;

  typedef enum logic [3:0] {
    IDLE,
    DENOMINATOR,
    DIVIDE,
    MULTIPLY_Y,
    SUM_Y,
    SOURCE_Y,
    MULTIPLY_X,
    SUM_X,
    CLAMP_X,
    NINE_SCALE,
    ORIGIN,
    MULTIPLY_POSITION,
    SUM_POSITION,
    OFFSET,
    FIRST_SAMPLE,
    DELTA
  } state_t;

  state_t      state;
  logic        phase;
  logic [4:0]  step;
  logic [2:0]  sample;

  logic [19:0] denominator;
  logic [18:0] remainder;
  logic [28:0] quotient;
  logic [17:0] csa_sum;
  logic [17:0] csa_carry;
  logic [12:0] product_low;
  logic [19:0] scratch;
  logic [19:0] origin;
  logic [19:0] offset_first;

  logic [9:0]  adder_low;
  logic        adder_low_carry;
  logic [9:0]  adder_a_high;
  logic [9:0]  adder_b_high;

  logic [19:0] operand_a;
  logic [19:0] operand_b;
  logic        operand_carry;
  logic [10:0] low_sum;
  logic [10:0] high_sum;
  logic [19:0] result;
  logic        result_carry;

  logic [19:0] dividend_shifted;
  logic        multiplier_bit;
  logic [17:0] multiplicand;
  logic [17:0] csa_next_sum;
  logic [17:0] csa_next_carry;
  logic [17:0] partial;
  logic [17:0] source_saturated;
  logic [9:0]  scale_clamped;
  logic        position_negative;
  logic        position_exact;
  logic [19:0] offset_magnitude;

  // Shift the next dividend bit in, which is 1 only for the first step of 2^28
  assign dividend_shifted = {remainder, step == 5'd0};

  // Select the multiplier bit and multiplicand of the carry-save multiply
  always_comb begin
    multiplier_bit = quotient[0];
    multiplicand   = {2'b00, k_y};
    if (state == MULTIPLY_X) begin
      multiplicand = {2'b00, k_x};
    end
    if (state == MULTIPLY_POSITION) begin
      multiplier_bit = MAGNITUDE[int'(step[2:0])];
      for (int j = 1; j < SAMPLES; j++) begin
        if (sample == 3'(j)) begin
          multiplier_bit = MAGNITUDE[7 * j + int'(step[2:0])];
        end
      end
      multiplicand = {8'd0, scale};
    end
  end

  // Add one partial product in carry-save form and shift right
  assign partial        = multiplier_bit ? multiplicand : 18'd0;
  assign csa_next_sum   = csa_sum ^ csa_carry ^ partial;
  assign csa_next_carry = (csa_sum & csa_carry) | (csa_sum & partial) | (csa_carry & partial);

  // Saturate the source row and the horizontal scale
  assign source_saturated = (scratch[19:5] != 15'd0) ? 18'h3FFFF : {scratch[4:0], product_low};
  assign scale_clamped    = (scratch != 20'd0 || product_low[12:9] != 4'd0) ? 10'd512 : {1'b0, product_low[8:0]};

  // Round a negative sample offset towards minus infinity
  always_comb begin
    position_negative = NEGATIVE[0];
    for (int j = 1; j < SAMPLES; j++) begin
      if (sample == 3'(j)) begin
        position_negative = NEGATIVE[j];
      end
    end
  end
  assign position_exact   = {scratch[0], product_low[12:6]} == 8'd0;
  assign offset_magnitude = {1'b0, scratch[19:1]};

  // Select the adder operands of each step
  always_comb begin
    operand_a     = 20'd0;
    operand_b     = 20'd0;
    operand_carry = 1'b0;
    case (state)
      DENOMINATOR: begin
        operand_a     = {5'd0, row, 4'd8};
        operand_b     = ~{{2{horizon[17]}}, horizon};
        operand_carry = 1'b1;
      end
      DIVIDE: begin
        operand_a     = dividend_shifted;
        operand_b     = ~denominator;
        operand_carry = 1'b1;
      end
      SUM_Y, SUM_X, SUM_POSITION: begin
        operand_a = {2'b00, csa_sum};
        operand_b = {2'b00, csa_carry};
      end
      SOURCE_Y: begin
        operand_a     = {2'b00, source_saturated};
        operand_b     = ~{{4{y_offset[15]}}, y_offset};
        operand_carry = 1'b1;
      end
      NINE_SCALE: begin
        operand_a = {7'd0, scale, 3'd0};
        operand_b = {10'd0, scale};
      end
      ORIGIN: begin
        operand_a     = {{2{x_center[17]}}, x_center};
        operand_b     = ~{scratch[13:0], 6'd0};
        operand_carry = 1'b1;
      end
      OFFSET: begin
        operand_a     = position_negative ? ~offset_magnitude : offset_magnitude;
        operand_carry = position_negative && position_exact;
      end
      FIRST_SAMPLE: begin
        operand_a = origin;
        operand_b = scratch;
      end
      DELTA: begin
        operand_a     = scratch;
        operand_b     = ~offset_first;
        operand_carry = 1'b1;
      end
      default: begin
      end
    endcase
  end

  // Add in two halves over two cycles to keep the carry chain short
  assign low_sum      = {1'b0, operand_a[9:0]} + {1'b0, operand_b[9:0]} + {10'd0, operand_carry};
  assign high_sum     = {1'b0, adder_a_high} + {1'b0, adder_b_high} + {10'd0, adder_low_carry};
  assign result       = {high_sum[9:0], adder_low};
  assign result_carry = high_sum[10];

  always_ff @(posedge clk) begin
    if (!phase) begin
      adder_low       <= low_sum[9:0];
      adder_low_carry <= low_sum[10];
      adder_a_high    <= operand_a[19:10];
      adder_b_high    <= operand_b[19:10];
    end
  end

  // Step through the row
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state          <= IDLE;
      phase          <= 1'b0;
      step           <= 5'd0;
      sample         <= 3'd0;
      rows_ready     <= 1'b0;
      done           <= 1'b0;
      blank          <= 1'b1;
      top_row        <= 7'd0;
      top_present    <= 1'b0;
      bottom_present <= 1'b0;
      fy             <= 4'd0;
      scale          <= 10'd0;
      start_fraction <= 11'd0;
      start_word     <= 10'd0;
      delta          <= '0;
    end else if (abort) begin
      state      <= IDLE;
      phase      <= 1'b0;
      rows_ready <= 1'b0;
      done       <= 1'b0;
    end else if (start) begin
      state      <= DENOMINATOR;
      phase      <= 1'b0;
      rows_ready <= 1'b0;
      done       <= 1'b0;
    end else begin
      case (state)
        DENOMINATOR: begin
          phase <= !phase;
          if (phase) begin
            step <= 5'd0;
            if (field_blank || result[19] || result == 20'd0) begin
              blank          <= 1'b1;
              top_present    <= 1'b0;
              bottom_present <= 1'b0;
              fy             <= 4'd0;
              scale          <= 10'd0;
              start_fraction <= 11'd0;
              start_word     <= 10'd0;
              delta          <= '0;
              rows_ready     <= 1'b1;
              done           <= 1'b1;
              state          <= IDLE;
            end else begin
              blank <= 1'b0;
              state <= DIVIDE;
            end
          end
        end

        DIVIDE: begin
          phase <= !phase;
          if (phase) begin
            step <= step + 5'd1;
            if (step == 5'(STEPS_RECIPROCAL - 1)) begin
              step  <= 5'd0;
              state <= MULTIPLY_Y;
            end
          end
        end

        MULTIPLY_Y, MULTIPLY_X: begin
          step <= step + 5'd1;
          if (step == 5'(STEPS_RECIPROCAL - 1)) begin
            step <= 5'd0;
            if (state == MULTIPLY_Y) begin
              state <= SUM_Y;
            end else begin
              state <= SUM_X;
            end
          end
        end

        SUM_Y: begin
          phase <= !phase;
          if (phase) begin
            state <= SOURCE_Y;
          end
        end

        SOURCE_Y: begin
          phase <= !phase;
          if (phase) begin
            top_row        <= result[10:4];
            top_present    <= result[19:11] == 9'd0;
            bottom_present <= (result[19:11] == 9'd0 && result[10:4] != 7'd127) || result[19:4] == 16'hFFFF;
            fy             <= result[3:0];
            rows_ready     <= 1'b1;
            state          <= MULTIPLY_X;
          end
        end

        SUM_X: begin
          phase <= !phase;
          if (phase) begin
            state <= CLAMP_X;
          end
        end

        CLAMP_X: begin
          scale <= scale_clamped;
          state <= NINE_SCALE;
        end

        NINE_SCALE: begin
          phase <= !phase;
          if (phase) begin
            state <= ORIGIN;
          end
        end

        ORIGIN: begin
          phase <= !phase;
          if (phase) begin
            sample <= 3'd0;
            step   <= 5'd0;
            state  <= MULTIPLY_POSITION;
          end
        end

        MULTIPLY_POSITION: begin
          step <= step + 5'd1;
          if (step == 5'(STEPS_POSITION - 1)) begin
            step  <= 5'd0;
            state <= SUM_POSITION;
          end
        end

        SUM_POSITION: begin
          phase <= !phase;
          if (phase) begin
            state <= OFFSET;
          end
        end

        OFFSET: begin
          phase <= !phase;
          if (phase) begin
            if (sample == 3'd0) begin
              state <= FIRST_SAMPLE;
            end else begin
              state <= DELTA;
            end
          end
        end

        FIRST_SAMPLE: begin
          phase <= !phase;
          if (phase) begin
            start_fraction <= result[10:0];
            start_word     <= {result[19], result[19:11]};
            delta[0]       <= 9'd0;
            sample         <= sample + 3'd1;
            state          <= MULTIPLY_POSITION;
          end
        end

        DELTA: begin
          phase <= !phase;
          if (phase) begin
            for (int j = 1; j < SAMPLES; j++) begin
              if (sample == 3'(j)) begin
                delta[j] <= result[8:0];
              end
            end
            sample <= sample + 3'd1;
            if (sample == 3'(SAMPLES - 1)) begin
              done  <= 1'b1;
              state <= IDLE;
            end else begin
              state <= MULTIPLY_POSITION;
            end
          end
        end

        default: begin
          phase <= 1'b0;
        end
      endcase
    end
  end

  // Hold the working registers of each step
  always_ff @(posedge clk) begin
    case (state)
      DENOMINATOR: begin
        remainder <= 19'd0;
        if (phase) begin
          denominator <= result;
        end
      end

      DIVIDE: begin
        if (phase) begin
          quotient <= {quotient[27:0], result_carry};
          if (result_carry) begin
            remainder <= result[18:0];
          end else begin
            remainder <= dividend_shifted[18:0];
          end
        end
      end

      MULTIPLY_Y, MULTIPLY_X, MULTIPLY_POSITION: begin
        csa_sum     <= {1'b0, csa_next_sum[17:1]};
        csa_carry   <= csa_next_carry;
        product_low <= {csa_next_sum[0], product_low[12:1]};
        if (state != MULTIPLY_POSITION) begin
          quotient <= {quotient[0], quotient[28:1]};
        end
      end

      SUM_Y, SUM_X, NINE_SCALE, SUM_POSITION: begin
        if (phase) begin
          scratch <= result;
        end
      end

      ORIGIN: begin
        if (phase) begin
          origin <= result;
        end
      end

      OFFSET: begin
        if (phase) begin
          scratch <= result;
          if (sample == 3'd0) begin
            offset_first <= result;
          end
        end
      end

      default: begin
      end
    endcase

    // Clear the carry-save accumulator between multiplies
    if (state != MULTIPLY_Y && state != MULTIPLY_X && state != MULTIPLY_POSITION) begin
      csa_sum   <= 18'd0;
      csa_carry <= 18'd0;
    end
  end

endmodule
