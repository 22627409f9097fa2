// Edge-function rasterizer
module gpc_rasterizer (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         start,
  input  logic [591:0] descriptors,
  output logic         done,
  output logic [4:0]   bank_enable,
  output logic [4:0]   bank_write,
  output logic [44:0]  bank_address,
  output logic [319:0] bank_write_data,
  input  logic [319:0] bank_read_data
);

  logic         clearing;
  logic         begin_draw;
  logic [3:0]   edge_load;
  logic [19:0]  edge_value;
  logic [9:0]   edge_dx;
  logic [9:0]   edge_dy;
  logic         launch;
  logic [6:0]   row_first;
  logic [6:0]   row_last;
  logic [4:0]   word_first;
  logic [4:0]   word_last;
  logic         finished;

  logic         traverse_valid;
  logic [6:0]   row;
  logic [4:0]   word;
  logic [1:0]   group;
  logic         wrap;

  logic [7:0]   first_pass [4];
  logic [7:0]   second_pass [4];

  logic         sample_valid;
  logic         sample_last;
  logic [7:0]   sample_first;
  logic [7:0]   sample_second;
  logic         coverage_valid;
  logic         coverage_last;
  logic [15:0]  coverage;
  logic [47:0]  assembly;

  logic [4:0]   port_enable;
  logic         port_write;
  logic [8:0]   port_address;
  logic [63:0]  port_data;
  logic [4:0]   word_bank;

  // Set up one primitive at a time
  gpc_raster_setup u_setup (
    .clk         (clk),
    .rst_n       (rst_n),
    .restart     (start),
    .begin_draw  (begin_draw),
    .descriptors (descriptors),
    .traversing  (traverse_valid),
    .edge_load   (edge_load),
    .edge_value  (edge_value),
    .edge_dx     (edge_dx),
    .edge_dy     (edge_dy),
    .launch      (launch),
    .row_first   (row_first),
    .row_last    (row_last),
    .word_first  (word_first),
    .word_last   (word_last),
    .finished    (finished)
  );

  // Evaluate the four edges of the primitive
  for (genvar e = 0; e < 4; e++) begin : g_edge
    gpc_edge_function u_edge (
      .clk         (clk),
      .load        (edge_load[e]),
      .load_value  (edge_value),
      .load_dx     (edge_dx),
      .load_dy     (edge_dy),
      .step        (traverse_valid),
      .wrap        (wrap),
      .first_pass  (first_pass[e]),
      .second_pass (second_pass[e])
    );
  end

  // Clear the back half, then start the setup
  assign begin_draw = clearing && (port_address == 9'd510);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      clearing <= 1'b1;
    end else if (start) begin
      clearing <= 1'b1;
    end else if (begin_draw) begin
      clearing <= 1'b0;
    end
  end

  // Walk the box row by row, four pixels per cycle
  assign wrap = (group == 2'd3) && (word == word_last);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      traverse_valid <= 1'b0;
    end else if (start) begin
      traverse_valid <= 1'b0;
    end else if (launch) begin
      traverse_valid <= 1'b1;
    end else if (wrap && (row == row_last)) begin
      traverse_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (launch) begin
      row <= row_first;
      word <= word_first;
      group <= 2'd0;
    end else if (traverse_valid) begin
      group <= group + 2'd1;
      if (wrap) begin
        row <= row + 7'd1;
        word <= word_first;
      end else if (group == 2'd3) begin
        word <= word + 5'd1;
      end
    end
  end

  // Combine the samples of all four edges
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sample_valid <= 1'b0;
    end else begin
      sample_valid <= traverse_valid && !start;
    end
  end

  always_ff @(posedge clk) begin
    sample_last <= (group == 2'd3);
    sample_first <= first_pass[0] & first_pass[1] & first_pass[2] & first_pass[3];
    sample_second <= second_pass[0] & second_pass[1] & second_pass[2] & second_pass[3];
  end

  // Count the covered samples of each pixel
  logic [15:0] group_coverage;

  always_comb begin
    for (int pixel = 0; pixel < 4; pixel++) begin
      case ({sample_first[2 * pixel +: 2], sample_second[2 * pixel +: 2]})
        4'b0000:                            group_coverage[4 * pixel +: 4] = 4'd0;
        4'b0001, 4'b0010, 4'b0100, 4'b1000: group_coverage[4 * pixel +: 4] = 4'd4;
        4'b0111, 4'b1011, 4'b1101, 4'b1110: group_coverage[4 * pixel +: 4] = 4'd12;
        4'b1111:                            group_coverage[4 * pixel +: 4] = 4'd15;
        default:                            group_coverage[4 * pixel +: 4] = 4'd8;
      endcase
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      coverage_valid <= 1'b0;
    end else begin
      coverage_valid <= sample_valid && !start;
    end
  end

  always_ff @(posedge clk) begin
    coverage_last <= sample_last;
    coverage <= group_coverage;
    assembly <= {coverage, assembly[47:16]};
  end

  // Merge the word with its stored coverage, taking the larger value of each pixel
  logic        read_issue;
  logic        write_issue;
  logic [63:0] stored;
  logic [63:0] merged;
  logic [63:0] word_coverage;
  logic [1:0]  word_quotient;
  logic [2:0]  word_remainder;

  assign word_coverage = {coverage, assembly};

  always_comb begin
    stored = 64'd0;
    for (int b = 0; b < 5; b++) begin
      if (word_bank[b]) begin
        stored = stored | bank_read_data[64 * b +: 64];
      end
    end
    for (int pixel = 0; pixel < 16; pixel++) begin
      if (word_coverage[4 * pixel +: 4] > stored[4 * pixel +: 4]) begin
        merged[4 * pixel +: 4] = word_coverage[4 * pixel +: 4];
      end else begin
        merged[4 * pixel +: 4] = stored[4 * pixel +: 4];
      end
    end
  end

  // Find the word's bank and address
  always_comb begin
    if (word >= 5'd15) begin
      word_quotient = 2'd3;
    end else if (word >= 5'd10) begin
      word_quotient = 2'd2;
    end else if (word >= 5'd5) begin
      word_quotient = 2'd1;
    end else begin
      word_quotient = 2'd0;
    end
    word_remainder = 3'(word - 5'(word_quotient) * 5'd5);
  end

  // Read a word at its third group and write it three cycles later. The next word's read comes
  // one cycle after that write, so two words never share the read-modify-write window and a
  // primitive that follows on the same word always reads the merged value.
  assign read_issue = traverse_valid && (group == 2'd2);
  assign write_issue = coverage_valid && coverage_last;

  always @(posedge clk) begin
    if (read_issue) begin
      no_pending_write: assert (!(sample_valid && sample_last) && !(coverage_valid && coverage_last));
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      port_enable <= 5'd0;
      port_write <= 1'b0;
      port_address <= 9'd511;
    end else if (start) begin
      port_enable <= 5'd0;
      port_address <= 9'd511;
    end else if (clearing) begin
      port_enable <= 5'b11111;
      port_write <= 1'b1;
      port_address <= port_address + 9'd1;
    end else if (read_issue) begin
      port_enable <= 5'd1 << word_remainder;
      port_write <= 1'b0;
      port_address <= {row, word_quotient};
    end else if (write_issue) begin
      port_enable <= word_bank;
      port_write <= 1'b1;
    end else begin
      port_enable <= 5'd0;
    end
  end

  always_ff @(posedge clk) begin
    if (clearing) begin
      port_data <= 64'd0;
    end else if (write_issue) begin
      port_data <= merged;
    end
    if (read_issue) begin
      word_bank <= 5'd1 << word_remainder;
    end
  end

  assign bank_enable = port_enable;
  assign bank_write = {5{port_write}};
  assign bank_address = {5{port_address}};
  assign bank_write_data = {5{port_data}};

  // Report done once the last write has reached its bank
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      done <= 1'b0;
    end else if (start) begin
      done <= 1'b0;
    end else begin
      done <= finished && !clearing && !traverse_valid && !sample_valid && !coverage_valid && (port_enable == 5'd0);
    end
  end

endmodule
