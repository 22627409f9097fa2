// Output word queue of one lane
module gpc_merge_queue (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        keep,

  input  logic        word_valid,
  input  logic [83:0] word,

  input  logic        take,
  output logic        head_valid,
  output logic [83:0] head,
  output logic        empty
);

  localparam int Depth = 4;

  logic [83:0] entry [Depth];
  logic [1:0]  write_pointer;
  logic [1:0]  read_pointer;
  logic [2:0]  count;

  // Offer the oldest word of a kept lane
  assign empty = ~keep | (count == 3'd0);
  assign head_valid = ~empty;
  assign head = entry[read_pointer];

  // Store the lane's words, which its credits keep within the depth
  logic push;

  assign push = word_valid & keep;

  always_ff @(posedge clk) begin
    if (push) begin
      entry[write_pointer] <= word;
    end
  end

  // Discard every word once the lane is not kept
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_pointer <= 2'd0;
      read_pointer <= 2'd0;
      count <= 3'd0;
    end else if (!keep) begin
      write_pointer <= 2'd0;
      read_pointer <= 2'd0;
      count <= 3'd0;
    end else begin
      write_pointer <= write_pointer + 2'(push);
      read_pointer <= read_pointer + 2'(take);
      count <= count + 3'(push) - 3'(take);
    end
  end

endmodule
