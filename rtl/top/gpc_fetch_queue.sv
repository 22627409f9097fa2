// Fetch request queue of one lane
module gpc_fetch_queue (
  input  logic       clk,
  input  logic       rst_n,
  input  logic       keep,

  input  logic       request_valid,
  input  logic [4:0] request_bank,
  input  logic [8:0] request_address,

  input  logic       grant,
  output logic       candidate_valid,
  output logic [4:0] candidate_bank,
  output logic [8:0] candidate_address
);

  localparam int Depth = 4;

  logic [4:0] entry_bank [Depth];
  logic [8:0] entry_address [Depth];
  logic [2:0] count;

  // Offer the oldest request
  logic queued;

  assign queued = count != 3'd0;
  assign candidate_valid = keep & (queued | request_valid);
  assign candidate_bank = queued ? entry_bank[0] : request_bank;
  assign candidate_address = queued ? entry_address[0] : request_address;

  // Queue the new request unless it was granted at once
  logic       pop;
  logic       push;
  logic [2:0] fill;

  assign pop = grant & queued;
  assign push = request_valid & (queued | ~grant);
  assign fill = count - {2'd0, pop};

  always_ff @(posedge clk) begin
    if (pop) begin
      for (int i = 0; i < Depth - 1; i++) begin
        entry_bank[i] <= entry_bank[i + 1];
        entry_address[i] <= entry_address[i + 1];
      end
    end
    if (push) begin
      entry_bank[fill[1:0]] <= request_bank;
      entry_address[fill[1:0]] <= request_address;
    end
  end

  // Flush the queue once the lane is not kept
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      count <= 3'd0;
    end else if (!keep) begin
      count <= 3'd0;
    end else begin
      count <= fill + {2'd0, push};
    end
  end

endmodule
