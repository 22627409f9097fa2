// Attenuation map and mirror intensity
module gpc_lane_attenuation (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        restart,
  input  logic        enable,
  input  logic        map_front,

  input  logic        mask_valid,
  input  logic [8:0]  mask_address,
  input  logic [63:0] mask_data,

  input  logic        valid,
  input  logic        blank,
  input  logic [3:0]  coverage,
  output logic [7:0]  intensity
);

  localparam int TILE = 9;

  logic        mask_valid_q;
  logic [8:0]  mask_address_q;
  logic [63:0] mask_data_q;

  logic        read_request;
  logic        read_performed;
  logic        read_stage1;
  logic        read_stage2;
  logic [2:0]  fetch_word;
  logic [3:0]  fetch_row;
  logic [4:0]  fetch_tile;
  logic [63:0] read_data;
  logic [63:0] next_word;
  logic        next_valid;
  logic [63:0] current_word;
  logic        current_loaded;
  logic        take;

  logic [3:0]  column;
  logic [3:0]  nibble;
  logic        word_end;
  logic [3:0]  attenuation;

  // Let a mask write win the port and retry the read
  assign read_performed = read_request && !mask_valid_q;

  gpc_sram_sp512x64 u_sram (
    .clk        (clk),
    .enable     (mask_valid_q || read_request),
    .write      (mask_valid_q),
    .address    (mask_valid_q ? mask_address_q : {map_front, fetch_tile, fetch_word}),
    .write_data (mask_data_q),
    .read_data  (read_data)
  );

  // Move to the next map word after the last mirror of its 16 tiles
  assign word_end = valid && column == 4'(TILE - 1) && nibble == 4'd15;
  assign take     = next_valid && (!current_loaded || (enable && word_end));

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      mask_valid_q   <= 1'b0;
      read_request   <= 1'b0;
      read_stage1    <= 1'b0;
      read_stage2    <= 1'b0;
      fetch_word     <= 3'd0;
      fetch_row      <= 4'd0;
      fetch_tile     <= 5'd0;
      next_valid     <= 1'b0;
      current_loaded <= 1'b0;
      column         <= 4'd0;
      nibble         <= 4'd0;
    end else begin
      mask_valid_q <= mask_valid;
      if (restart) begin
        read_request   <= 1'b1;
        read_stage1    <= 1'b0;
        read_stage2    <= 1'b0;
        fetch_word     <= 3'd0;
        fetch_row      <= 4'd0;
        fetch_tile     <= 5'd0;
        next_valid     <= 1'b0;
        current_loaded <= 1'b0;
        column         <= 4'd0;
        nibble         <= 4'd0;
      end else begin
        // Fetch the map words of each row in order, eight per tile row
        read_stage1 <= read_performed;
        read_stage2 <= read_stage1;
        if (read_performed) begin
          read_request <= 1'b0;
          fetch_word   <= fetch_word + 3'd1;
          if (fetch_word == 3'd7) begin
            fetch_row <= (fetch_row == 4'(TILE - 1)) ? 4'd0 : fetch_row + 4'd1;
            if (fetch_row == 4'(TILE - 1)) begin
              fetch_tile <= fetch_tile + 5'd1;
            end
          end
        end
        if (read_stage2) begin
          next_valid <= 1'b1;
        end

        // Hand the prefetched word over and request the one after it
        if (take) begin
          next_valid     <= 1'b0;
          current_loaded <= 1'b1;
          read_request   <= 1'b1;
        end

        // Count tiles across the row
        if (enable && valid) begin
          column <= (column == 4'(TILE - 1)) ? 4'd0 : column + 4'd1;
          if (column == 4'(TILE - 1)) begin
            nibble <= nibble + 4'd1;
          end
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    mask_address_q <= mask_address;
    mask_data_q    <= mask_data;
    if (read_stage2) begin
      next_word <= read_data;
    end
    if (take) begin
      current_word <= next_word;
    end

    // Select the tile and scale the coverage
    if (enable) begin
      attenuation <= current_word[{nibble, 2'b00} +: 4];
      intensity   <= blank ? 8'd0 : {4'd0, coverage} * {4'd0, attenuation};
    end
  end

endmodule
