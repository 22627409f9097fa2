// Source row fetch and line cache
module gpc_lane_line_cache (
  input  logic        clk,
  input  logic        rst_n,
  input  logic [1:0]  band,

  input  logic        load_start,
  input  logic [1:0]  load_slot,
  input  logic [6:0]  load_row,
  output logic        load_busy,

  output logic        fetch_valid,
  output logic [6:0]  fetch_row,
  output logic [4:0]  fetch_word,
  input  logic        rd_valid,
  input  logic [63:0] rd_data,

  input  logic        read_enable,
  input  logic [7:0]  read_address,
  output logic [31:0] read_data
);

  localparam int ROW_WORDS = 20;
  localparam int MAX_OUTSTANDING = 4;
  localparam int BUFFER_DEPTH = 3;

  logic [1:0]  slot;
  logic [6:0]  source_row;
  logic [4:0]  issued;
  logic [4:0]  request_word;
  logic        request_gap;
  logic [2:0]  outstanding;
  logic        issue;

  logic        rd_valid_q;
  logic [63:0] rd_data_q;

  logic [63:0] buffer [BUFFER_DEPTH];
  logic [1:0]  buffer_write;
  logic [1:0]  buffer_read;
  logic [1:0]  buffer_count;
  logic [4:0]  write_word;
  logic        write_half;
  logic        write_enable;
  logic [7:0]  write_address;
  logic [31:0] write_data;
  logic        word_written;

  // Issue one request every other cycle with at most four words in flight
  assign issue = load_busy
              && issued != 5'(ROW_WORDS)
              && !request_gap
              && outstanding != 3'(MAX_OUTSTANDING);

  // Write the oldest buffered word in two halves, low half first
  assign write_enable  = buffer_count != 2'd0;
  assign write_address = {slot, write_word, write_half};
  assign write_data    = write_half ? buffer[buffer_read][63:32] : buffer[buffer_read][31:0];
  assign word_written  = write_enable && write_half;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      load_busy    <= 1'b0;
      slot         <= 2'd0;
      source_row   <= 7'd0;
      issued       <= 5'd0;
      request_word <= 5'd0;
      request_gap  <= 1'b0;
      outstanding  <= 3'd0;
      fetch_valid  <= 1'b0;
      fetch_row    <= 7'd0;
      fetch_word   <= 5'd0;
      rd_valid_q   <= 1'b0;
      buffer_write <= 2'd0;
      buffer_read  <= 2'd0;
      buffer_count <= 2'd0;
      write_word   <= 5'd0;
      write_half   <= 1'b0;
    end else begin
      // Register the read bus
      rd_valid_q <= rd_valid;

      // Send requests in ascending word order modulo 20
      fetch_valid <= issue;
      request_gap <= issue;
      if (issue) begin
        fetch_row    <= source_row;
        fetch_word   <= request_word;
        issued       <= issued + 5'd1;
        request_word <= (request_word == 5'(ROW_WORDS - 1)) ? 5'd0 : request_word + 5'd1;
      end

      // Start a row when idle, and finish once every word is written
      if (load_start && !load_busy) begin
        load_busy    <= 1'b1;
        slot         <= load_slot;
        source_row   <= load_row;
        issued       <= 5'd0;
        request_word <= {3'd0, band};
        write_word   <= {3'd0, band};
      end else if (issued == 5'(ROW_WORDS) && outstanding == 3'd0) begin
        load_busy <= 1'b0;
      end

      // Count words requested and not yet written
      outstanding <= outstanding + 3'(issue) - 3'(word_written);

      // Queue returned words
      if (rd_valid_q) begin
        buffer_write <= (buffer_write == 2'(BUFFER_DEPTH - 1)) ? 2'd0 : buffer_write + 2'd1;
      end
      buffer_count <= buffer_count + 2'(rd_valid_q) - 2'(word_written);

      // Advance through the halves of each word
      if (write_enable) begin
        write_half <= !write_half;
      end
      if (word_written) begin
        buffer_read <= (buffer_read == 2'(BUFFER_DEPTH - 1)) ? 2'd0 : buffer_read + 2'd1;
        write_word  <= (write_word == 5'(ROW_WORDS - 1)) ? 5'd0 : write_word + 5'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    rd_data_q <= rd_data;
    if (rd_valid_q) begin
      buffer[buffer_write] <= rd_data_q;
    end
  end

  gpc_sram_tp256x32 u_sram (
    .clk           (clk),
    .write_enable  (write_enable),
    .write_address (write_address),
    .write_data    (write_data),
    .read_enable   (read_enable),
    .read_address  (read_address),
    .read_data     (read_data)
  );

endmodule
