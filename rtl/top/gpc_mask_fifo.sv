// Mask stream crossing FIFO from clk_msk to clk_px
module gpc_mask_fifo (
  input  logic        clk_msk,
  input  logic        msk_rst_n,
  input  logic        clk_px,
  input  logic        px_rst_n,

  input  logic [31:0] msk_data,
  input  logic        msk_last,
  input  logic        msk_valid,
  output logic        msk_ready,

  output logic        available,
  input  logic        pop,
  output logic        word_valid,
  output logic [31:0] word_data,
  output logic        word_last
);

  localparam int Depth = 16;

  function automatic logic [4:0] binary_to_gray(input logic [4:0] value);
    binary_to_gray = value ^ (value >> 1);
  endfunction

  function automatic logic [4:0] gray_to_binary(input logic [4:0] value);
    for (int i = 4; i >= 0; i--) begin
      gray_to_binary[i] = ^(value >> i);
    end
  endfunction

  // Capture the mask port
  logic [31:0] data_in;
  logic        last_in;
  logic        valid_in;
  logic        offered;

  always_ff @(posedge clk_msk) begin
    data_in <= msk_data;
    last_in <= msk_last;
  end

  always_ff @(posedge clk_msk or negedge msk_rst_n) begin
    if (!msk_rst_n) begin
      valid_in <= 1'b0;
      offered <= 1'b0;
    end else begin
      valid_in <= msk_valid;
      offered <= msk_ready;
    end
  end

  // Synchronize the px release and the read pointer into clk_msk
  logic       px_released;
  logic [4:0] read_gray;
  logic [4:0] read_gray_sync;

  gpc_sync u_px_released (
    .clk      (clk_msk),
    .rst_n    (msk_rst_n),
    .async_in (px_rst_n),
    .sync_out (px_released)
  );

  for (genvar i = 0; i < 5; i++) begin : gen_read_sync
    gpc_sync u_sync (
      .clk      (clk_msk),
      .rst_n    (msk_rst_n),
      .async_in (read_gray[i]),
      .sync_out (read_gray_sync[i])
    );
  end

  // Write the taken word
  logic        push;
  logic [4:0]  write_pointer;
  logic [4:0]  write_gray;
  logic [32:0] storage [Depth];

  assign push = valid_in & offered;

  always_ff @(posedge clk_msk) begin
    if (push) begin
      storage[write_pointer[3:0]] <= {last_in, data_in};
    end
  end

  // Offer the port only with room for the words still in flight
  logic [4:0] used;
  logic [5:0] committed;

  assign used = write_pointer - gray_to_binary(read_gray_sync);
  assign committed = {1'b0, used} + {5'd0, push} + {5'd0, msk_ready};

  always_ff @(posedge clk_msk or negedge msk_rst_n) begin
    if (!msk_rst_n) begin
      write_pointer <= 5'd0;
      write_gray <= 5'd0;
      msk_ready <= 1'b0;
    end else begin
      write_pointer <= write_pointer + {4'd0, push};
      write_gray <= binary_to_gray(write_pointer + {4'd0, push});
      msk_ready <= px_released & (committed < 6'(Depth));
    end
  end

  // Synchronize the write pointer into clk_px
  logic [4:0] write_gray_sync;
  logic [4:0] read_pointer;

  for (genvar i = 0; i < 5; i++) begin : gen_write_sync
    gpc_sync u_sync (
      .clk      (clk_px),
      .rst_n    (px_rst_n),
      .async_in (write_gray[i]),
      .sync_out (write_gray_sync[i])
    );
  end

  assign available = read_pointer != gray_to_binary(write_gray_sync);

  // Read the oldest word into clk_px
  always_ff @(posedge clk_px) begin
    if (pop) begin
      {word_last, word_data} <= storage[read_pointer[3:0]];
    end
  end

  always_ff @(posedge clk_px or negedge px_rst_n) begin
    if (!px_rst_n) begin
      read_pointer <= 5'd0;
      read_gray <= 5'd0;
      word_valid <= 1'b0;
    end else begin
      read_pointer <= read_pointer + {4'd0, pop};
      read_gray <= binary_to_gray(read_pointer + {4'd0, pop});
      word_valid <= pop;
    end
  end

endmodule
