// Attenuation map loader
module gpc_mask_loader (
  input  logic        clk,
  input  logic        rst_n,

  input  logic        available,
  output logic        pop,
  input  logic        word_valid,
  input  logic [31:0] word_data,
  input  logic        word_last,

  input  logic [3:0]  keep,
  input  logic        starting,

  output logic        write_valid,
  output logic [1:0]  write_lane,
  output logic [8:0]  write_address,
  output logic [63:0] write_data,

  output logic [3:0]  map_front,
  output logic [3:0]  map_valid,
  output logic        map_waiting,
  output logic        map_error_event
);

  localparam logic [10:0] FinalWord = 11'd2047;

  logic [10:0] word_count;
  logic [31:0] low_half;
  logic [3:0]  missed;
  logic [3:0]  waiting;
  logic [3:0]  keep_before;

  // Pop at most every other cycle, so that a lane sees a write at most every four
  assign pop = available & ~map_waiting & ~word_valid;
  assign map_waiting = |waiting;

  // Classify the word
  logic [1:0] lane;
  logic       final_word;
  logic       map_end;
  logic       map_error;

  assign lane = word_count[10:9];
  assign final_word = word_count == FinalWord;
  assign map_end = word_valid & (word_last | final_word);
  assign map_error = word_valid & (word_last ^ final_word);

  // Miss a lane that stops during the map or is not ready for its word
  logic       in_progress;
  logic [3:0] lane_word;
  logic [3:0] missed_now;

  assign in_progress = word_valid | (word_count != 11'd0);
  assign lane_word = {4{word_valid}} & (4'b0001 << lane);
  assign missed_now = missed | ({4{in_progress}} & keep_before & ~keep) | (lane_word & ~keep);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      word_count <= 11'd0;
      missed <= 4'd0;
      keep_before <= 4'd0;
    end else begin
      keep_before <= keep;
      if (map_end) begin
        word_count <= 11'd0;
        missed <= 4'd0;
      end else begin
        word_count <= word_count + {10'd0, word_valid};
        missed <= missed_now;
      end
    end
  end

  // Pair the words into map words for the back half
  always_ff @(posedge clk) begin
    if (word_valid && !word_count[0]) begin
      low_half <= word_data;
    end
    if (word_valid && word_count[0]) begin
      write_lane <= lane;
      write_address <= {~map_front[lane], word_count[8:1]};
      write_data <= {word_data, low_half};
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_valid <= 1'b0;
    end else begin
      write_valid <= word_valid & word_count[0] & keep[lane] & ~missed_now[lane];
    end
  end

  // Track the waiting and valid maps, swapping at a successful field start
  // A map can only end while none is waiting, so its end never meets a swap.
  logic [3:0] swap;

  assign swap = {4{starting}} & waiting & keep;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      waiting <= 4'd0;
      map_front <= 4'd0;
      map_valid <= 4'd0;
    end else begin
      map_front <= map_front ^ swap;
      map_valid <= (map_valid | swap) & keep;
      if (map_end && !map_error) begin
        waiting <= ~missed_now & keep;
      end else if (starting) begin
        waiting <= 4'd0;
      end else begin
        waiting <= waiting & keep;
      end
    end
  end

  // Hold the error event for two cycles so that clk_cfg sees it
  logic map_error_before;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      map_error_before <= 1'b0;
      map_error_event <= 1'b0;
    end else begin
      map_error_before <= map_error;
      map_error_event <= map_error | map_error_before;
    end
  end

endmodule
