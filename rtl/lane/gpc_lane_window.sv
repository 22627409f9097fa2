// Source row windows
module gpc_lane_window (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        restart,

  input  logic        fill_start,
  input  logic [9:0]  fill_word,
  input  logic [1:0]  fill_slot_top,
  input  logic [1:0]  fill_slot_bottom,
  input  logic        fill_zero_top,
  input  logic        fill_zero_bottom,
  output logic        next_empty,
  output logic        next_full,

  input  logic        swap,
  input  logic        pop,

  output logic        read_enable,
  output logic [7:0]  read_address,
  input  logic [31:0] read_data,

  output logic [43:0] pixels_top,
  output logic [43:0] pixels_bottom
);

  // Serve the current row from windows 0 and 1 and fill 2 and 3 for the next.
  // Three words per window are enough only because the current windows win
  // every grant and a read lands three cycles after it: at a scale of 2.0 the
  // bottom window's new word arrives in the cycle that first selects from it.
  localparam int WINDOWS = 4;
  localparam int DEPTH = 3;
  localparam int ROW_WORDS = 40;

  logic [31:0] entry [WINDOWS][DEPTH];
  logic [1:0]  count [WINDOWS];
  logic [9:0]  pointer [WINDOWS];
  logic [1:0]  slot [WINDOWS];
  logic        zero [WINDOWS];
  logic        active [WINDOWS];

  logic        stage1_valid;
  logic [1:0]  stage1_window;
  logic        stage1_zero;
  logic        stage2_valid;
  logic [1:0]  stage2_window;
  logic        stage2_zero;

  logic [2:0]  in_flight [WINDOWS];
  logic [3:0]  want;
  logic        grant_valid;
  logic [1:0]  grant;
  logic        grant_zero;
  logic [31:0] arriving;
  logic        popped [WINDOWS];
  logic        written [WINDOWS];
  logic [1:0]  position [WINDOWS];

  // Count reads on their way to each window
  always_comb begin
    for (int w = 0; w < WINDOWS; w++) begin
      in_flight[w] = 3'(stage1_valid && stage1_window == 2'(w)) + 3'(stage2_valid && stage2_window == 2'(w));
      want[w]      = active[w] && (3'(count[w]) + in_flight[w] < 3'(DEPTH));
    end
  end

  // Find where an arriving word goes after this cycle's pop
  always_comb begin
    for (int w = 0; w < WINDOWS; w++) begin
      popped[w]   = pop && w < 2;
      written[w]  = stage2_valid && stage2_window == 2'(w);
      position[w] = count[w] - 2'(popped[w]);
    end
  end

  // Grant one read per cycle, current row first
  always_comb begin
    grant_valid = 1'b1;
    grant       = 2'd3;
    if (want[0]) begin
      grant = 2'd0;
    end else if (want[1]) begin
      grant = 2'd1;
    end else if (want[2]) begin
      grant = 2'd2;
    end else if (!want[3]) begin
      grant_valid = 1'b0;
    end
  end

  // Read words outside the raster or the row range as zero, without the SRAM
  assign grant_zero   = zero[grant] || pointer[grant][9] || pointer[grant] >= 10'(ROW_WORDS);
  assign read_enable  = grant_valid && !grant_zero;
  assign read_address = {slot[grant], pointer[grant][5:0]};
  assign arriving     = stage2_zero ? 32'd0 : read_data;

  // Track reads through the SRAM and its output register
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage1_valid  <= 1'b0;
      stage1_window <= 2'd0;
      stage1_zero   <= 1'b0;
      stage2_valid  <= 1'b0;
      stage2_window <= 2'd0;
      stage2_zero   <= 1'b0;
    end else if (restart) begin
      stage1_valid <= 1'b0;
      stage2_valid <= 1'b0;
    end else begin
      // Drop reads for the finished row at a swap
      stage1_valid  <= grant_valid && !(swap && !grant[1]);
      stage1_window <= grant;
      stage1_zero   <= grant_zero;
      stage2_valid  <= stage1_valid && !(swap && !stage1_window[1]);
      stage2_window <= stage1_window;
      stage2_zero   <= stage1_zero;
    end
  end

  // Update the window state
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int w = 0; w < WINDOWS; w++) begin
        count[w]   <= 2'd0;
        pointer[w] <= 10'd0;
        slot[w]    <= 2'd0;
        zero[w]    <= 1'b1;
        active[w]  <= 1'b0;
      end
    end else if (restart) begin
      for (int w = 0; w < WINDOWS; w++) begin
        count[w]  <= 2'd0;
        active[w] <= 1'b0;
      end
    end else if (swap) begin
      for (int w = 0; w < 2; w++) begin
        count[w]       <= count[w + 2];
        pointer[w]     <= pointer[w + 2];
        slot[w]        <= slot[w + 2];
        zero[w]        <= zero[w + 2];
        active[w]      <= 1'b1;
        count[w + 2]   <= 2'd0;
        active[w + 2]  <= 1'b0;
      end
    end else begin
      for (int w = 0; w < WINDOWS; w++) begin
        count[w] <= position[w] + 2'(written[w]);
        if (grant_valid && grant == 2'(w)) begin
          pointer[w] <= pointer[w] + 10'd1;
        end
      end
      if (fill_start) begin
        pointer[2] <= fill_word;
        pointer[3] <= fill_word;
        slot[2]    <= fill_slot_top;
        slot[3]    <= fill_slot_bottom;
        zero[2]    <= fill_zero_top;
        zero[3]    <= fill_zero_bottom;
        active[2]  <= 1'b1;
        active[3]  <= 1'b1;
      end
    end
  end

  // Shift the words of each window and append arriving ones
  always_ff @(posedge clk) begin
    if (swap) begin
      for (int w = 0; w < 2; w++) begin
        for (int e = 0; e < DEPTH; e++) begin
          entry[w][e] <= entry[w + 2][e];
        end
      end
    end else begin
      for (int w = 0; w < WINDOWS; w++) begin
        if (popped[w]) begin
          for (int e = 0; e < DEPTH - 1; e++) begin
            entry[w][e] <= entry[w][e + 1];
          end
        end
        if (written[w]) begin
          for (int e = 0; e < DEPTH; e++) begin
            if (position[w] == 2'(e)) begin
              entry[w][e] <= arriving;
            end
          end
        end
      end
    end
  end

  // Offer pixels 0 to 10 of each current window
  assign pixels_top    = {entry[0][1][11:0], entry[0][0]};
  assign pixels_bottom = {entry[1][1][11:0], entry[1][0]};

  assign next_empty = !active[2] && !active[3];
  assign next_full  = count[2] == 2'(DEPTH) && count[3] == 2'(DEPTH);

endmodule
