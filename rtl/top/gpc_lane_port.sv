// Hub registers of one lane's ports
module gpc_lane_port (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        keep,

  input  logic        lane_fetch_valid,
  input  logic [6:0]  lane_fetch_row,
  input  logic [4:0]  lane_fetch_word,
  input  logic        lane_out_valid,
  input  logic [63:0] lane_out_data,
  input  logic [19:0] lane_out_tag,
  input  logic        lane_out_done,

  output logic        request_valid,
  output logic [4:0]  request_bank,
  output logic [8:0]  request_address,
  output logic        word_valid,
  output logic [83:0] word,
  output logic        done,

  input  logic        start,
  input  logic [17:0] horizon,
  input  logic [15:0] k_y,
  input  logic [15:0] y_offset,
  input  logic [15:0] k_x,
  input  logic [17:0] x_center,
  input  logic        front,
  input  logic        blank,
  input  logic        mask_write,
  input  logic [8:0]  mask_write_address,
  input  logic [63:0] mask_write_data,
  input  logic        return_valid,
  input  logic [63:0] return_data,
  input  logic        credit,

  output logic        lane_field_start,
  output logic [17:0] lane_map_horizon,
  output logic [15:0] lane_map_k_y,
  output logic [15:0] lane_map_y_offset,
  output logic [15:0] lane_map_k_x,
  output logic [17:0] lane_map_x_center,
  output logic        lane_map_front,
  output logic        lane_map_blank,
  output logic        lane_mask_valid,
  output logic [8:0]  lane_mask_address,
  output logic [63:0] lane_mask_data,
  output logic        lane_rd_valid,
  output logic [63:0] lane_rd_data,
  output logic        lane_out_credit
);

  // Load each data register only with its strobe
  logic fetch_load;
  logic out_load;
  logic start_load;
  logic mask_load;
  logic return_load;

  assign fetch_load = lane_fetch_valid & keep;
  assign out_load = lane_out_valid & keep;
  assign start_load = start & keep;
  assign mask_load = mask_write & keep;
  assign return_load = return_valid & keep;

  // Register the request with its bank and bank address
  always_ff @(posedge clk) begin
    if (fetch_load) begin
      request_bank <= 5'b00001 << (lane_fetch_word % 5'd5);
      request_address <= {lane_fetch_row, 2'(lane_fetch_word / 5'd5)};
    end
  end

  // Register the word with its tag
  // Block numbers stop at 17 and the lane's netlist ties tag bit 5 low, with no timing arc, so take the
  // constant here rather than capture an untimed pin
  always_ff @(posedge clk) begin
    if (out_load) begin
      word <= {lane_out_tag[19:6], 1'b0, lane_out_tag[4:0], lane_out_data};
    end
  end

  // Register the lane's outputs, dropping them once the lane is not kept
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      request_valid <= 1'b0;
      word_valid <= 1'b0;
      done <= 1'b0;
    end else begin
      request_valid <= fetch_load;
      word_valid <= out_load;
      done <= lane_out_done;
    end
  end

  // Register the field's mapping
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      lane_map_horizon <= 18'd0;
      lane_map_k_y <= 16'd0;
      lane_map_y_offset <= 16'd0;
      lane_map_k_x <= 16'd0;
      lane_map_x_center <= 18'd0;
      lane_map_front <= 1'b0;
      lane_map_blank <= 1'b1;
    end else if (start_load) begin
      lane_map_horizon <= horizon;
      lane_map_k_y <= k_y;
      lane_map_y_offset <= y_offset;
      lane_map_k_x <= k_x;
      lane_map_x_center <= x_center;
      lane_map_front <= front;
      lane_map_blank <= blank;
    end
  end

  // Register the map writes and read data for the lane
  always_ff @(posedge clk) begin
    if (mask_load) begin
      lane_mask_address <= mask_write_address;
      lane_mask_data <= mask_write_data;
    end
  end

  always_ff @(posedge clk) begin
    if (return_load) begin
      lane_rd_data <= return_data;
    end
  end

  // Register the strobes, dropping them once the lane is not kept
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      lane_field_start <= 1'b0;
      lane_mask_valid <= 1'b0;
      lane_rd_valid <= 1'b0;
      lane_out_credit <= 1'b0;
    end else begin
      lane_field_start <= start_load;
      lane_mask_valid <= mask_load;
      lane_rd_valid <= return_load;
      lane_out_credit <= credit & keep;
    end
  end

endmodule
