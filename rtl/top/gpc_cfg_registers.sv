// AXI4-Lite slave and register file
module gpc_cfg_registers (
  input  logic         clk,
  input  logic         rst_n,

  input  logic [11:0]  s_axi_awaddr,
  input  logic         s_axi_awvalid,
  output logic         s_axi_awready,
  input  logic [31:0]  s_axi_wdata,
  input  logic [3:0]   s_axi_wstrb,
  input  logic         s_axi_wvalid,
  output logic         s_axi_wready,
  output logic [1:0]   s_axi_bresp,
  output logic         s_axi_bvalid,
  input  logic         s_axi_bready,
  input  logic [11:0]  s_axi_araddr,
  input  logic         s_axi_arvalid,
  output logic         s_axi_arready,
  output logic [31:0]  s_axi_rdata,
  output logic [1:0]   s_axi_rresp,
  output logic         s_axi_rvalid,
  input  logic         s_axi_rready,

  input  logic         px_alive,
  input  logic         commit_taken,
  input  logic         overrun_event,
  input  logic         map_error_event,
  input  logic         raster_valid,
  input  logic         map_waiting,
  input  logic [3:0]   lane_joined,
  input  logic [3:0]   map_valid,
  input  logic [3:0]   lane_ready,
  input  logic [15:0]  pitch,
  input  logic [31:0]  field_count,

  output logic         commit_pending,
  output logic [3:0]   lane_run,
  output logic [3:0]   lane_reset,
  output logic [19:0]  field_length,
  output logic [15:0]  horizon,
  output logic [15:0]  pitch_gain,
  output logic [15:0]  k_y,
  output logic [15:0]  y_offset,
  output logic [15:0]  k_x,
  output logic [17:0]  x_center,
  output logic [591:0] shadow_descriptors
);

  localparam logic [31:0] BlockId = 32'h47504331;
  localparam logic [19:0] FieldLengthMin = 20'd340000;
  localparam logic [1:0]  RespSlverr = 2'b10;

  localparam logic [9:0] IndexId = 10'h000;
  localparam logic [9:0] IndexCtrl = 10'h001;
  localparam logic [9:0] IndexStatus = 10'h002;
  localparam logic [9:0] IndexLaneCtrl = 10'h003;
  localparam logic [9:0] IndexFieldLength = 10'h004;
  localparam logic [9:0] IndexHorizon = 10'h005;
  localparam logic [9:0] IndexPitchGain = 10'h006;
  localparam logic [9:0] IndexKY = 10'h007;
  localparam logic [9:0] IndexYOffset = 10'h008;
  localparam logic [9:0] IndexKX = 10'h009;
  localparam logic [9:0] IndexXCenter = 10'h00A;
  localparam logic [9:0] IndexPitch = 10'h00B;
  localparam logic [9:0] IndexFieldCount = 10'h00C;

  // Shadow descriptor fields
  logic [8:0] anchor_x [16];
  logic [6:0] anchor_y [16];
  logic [1:0] symbol_type [16];
  logic [5:0] heading [16];
  logic [6:0] symbol_length [16];
  logic [5:0] symbol_width [16];

  logic        commit_stored;
  logic        overrun;
  logic        map_error;

  // Capture the request channels
  logic [11:0] write_address;
  logic        write_address_valid;
  logic [31:0] write_data;
  logic [3:0]  write_strobe;
  logic        write_data_valid;
  logic        write_offered;
  logic [11:0] read_address;
  logic        read_address_valid;
  logic        read_offered;

  always_ff @(posedge clk) begin
    write_address <= s_axi_awaddr;
    write_data <= s_axi_wdata;
    write_strobe <= s_axi_wstrb;
    read_address <= s_axi_araddr;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_address_valid <= 1'b0;
      write_data_valid <= 1'b0;
      write_offered <= 1'b0;
      read_address_valid <= 1'b0;
      read_offered <= 1'b0;
    end else begin
      write_address_valid <= s_axi_awvalid;
      write_data_valid <= s_axi_wvalid;
      write_offered <= s_axi_awready;
      read_address_valid <= s_axi_arvalid;
      read_offered <= s_axi_arready;
    end
  end

  // Find the transfers of the previous cycle
  logic write_take;
  logic read_take;

  assign write_take = write_address_valid & write_data_valid & write_offered;
  assign read_take = read_address_valid & read_offered;

  // Hide a pending commit as soon as the px side has taken it
  assign commit_pending = commit_stored & ~commit_taken;

  // Decode the write
  logic [9:0]  write_index;
  logic        write_descriptor;
  logic [3:0]  write_symbol;
  logic        write_shape;
  logic        write_rejected;
  logic [31:0] strobe_mask;

  assign write_index = write_address[11:2];
  assign write_descriptor = write_address[11:7] == 5'b00010;
  assign write_symbol = write_address[6:3];
  assign write_shape = write_address[2];
  assign write_rejected = write_descriptor & commit_pending;
  assign strobe_mask = {{8{write_strobe[3]}}, {8{write_strobe[2]}}, {8{write_strobe[1]}}, {8{write_strobe[0]}}};

  function automatic logic [31:0] merge(input logic [31:0] old_value, input logic [31:0] new_value,
                                        input logic [31:0] mask);
    merge = (old_value & ~mask) | (new_value & mask);
  endfunction

  // Merge the written bytes into each register
  logic [31:0] strobed_data;
  logic [31:0] lane_ctrl_written;
  logic [31:0] field_length_written;
  logic [31:0] horizon_written;
  logic [31:0] pitch_gain_written;
  logic [31:0] k_y_written;
  logic [31:0] y_offset_written;
  logic [31:0] k_x_written;
  logic [31:0] x_center_written;
  logic [31:0] position_written;
  logic [31:0] shape_written;

  assign strobed_data = write_data & strobe_mask;
  assign lane_ctrl_written = merge({20'd0, lane_reset, 4'd0, lane_run}, write_data, strobe_mask);
  assign field_length_written = merge({12'd0, field_length}, write_data, strobe_mask);
  assign horizon_written = merge({16'd0, horizon}, write_data, strobe_mask);
  assign pitch_gain_written = merge({16'd0, pitch_gain}, write_data, strobe_mask);
  assign k_y_written = merge({16'd0, k_y}, write_data, strobe_mask);
  assign y_offset_written = merge({16'd0, y_offset}, write_data, strobe_mask);
  assign k_x_written = merge({16'd0, k_x}, write_data, strobe_mask);
  assign x_center_written = merge({14'd0, x_center}, write_data, strobe_mask);
  assign position_written = merge({9'd0, anchor_y[write_symbol], 7'd0, anchor_x[write_symbol]},
                                  write_data, strobe_mask);
  assign shape_written = merge({10'd0, symbol_width[write_symbol], 1'b0, symbol_length[write_symbol],
                                heading[write_symbol], symbol_type[write_symbol]},
                               write_data, strobe_mask);

  // Decode the register strobes
  logic commit_request;
  logic overrun_clear;
  logic map_error_clear;

  assign commit_request = write_take & (write_index == IndexCtrl) & strobed_data[0];
  assign overrun_clear = write_take & (write_index == IndexStatus) & strobed_data[1];
  assign map_error_clear = write_take & (write_index == IndexStatus) & strobed_data[2];

  // Update the commit and status bits, an event winning over its clear
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      commit_stored <= 1'b0;
      overrun <= 1'b0;
      map_error <= 1'b0;
    end else begin
      if (commit_request) begin
        commit_stored <= 1'b1;
      end else if (commit_taken) begin
        commit_stored <= 1'b0;
      end
      if (overrun_event) begin
        overrun <= 1'b1;
      end else if (overrun_clear) begin
        overrun <= 1'b0;
      end
      if (map_error_event) begin
        map_error <= 1'b1;
      end else if (map_error_clear) begin
        map_error <= 1'b0;
      end
    end
  end

  // Write the control and geometry registers
  logic [19:0] field_length_clamped;

  assign field_length_clamped = (field_length_written[19:0] < FieldLengthMin) ? FieldLengthMin
                                                                               : field_length_written[19:0];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      lane_run <= 4'hF;
      lane_reset <= 4'h0;
      field_length <= 20'd497664;
      horizon <= 16'hF380;
      pitch_gain <= 16'd256;
      k_y <= 16'd1591;
      y_offset <= 16'd288;
      k_x <= 16'd135;
      x_center <= 18'd40960;
    end else if (write_take) begin
      case (write_index)
        IndexLaneCtrl: begin
          lane_run <= lane_ctrl_written[3:0];
          lane_reset <= lane_ctrl_written[11:8];
        end
        IndexFieldLength: field_length <= field_length_clamped;
        IndexHorizon: horizon <= horizon_written[15:0];
        IndexPitchGain: pitch_gain <= pitch_gain_written[15:0];
        IndexKY: k_y <= k_y_written[15:0];
        IndexYOffset: y_offset <= y_offset_written[15:0];
        IndexKX: k_x <= k_x_written[15:0];
        IndexXCenter: x_center <= x_center_written[17:0];
        default: ;
      endcase
    end
  end

  // Write the shadow descriptors unless a commit is pending
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int i = 0; i < 16; i++) begin
        anchor_x[i] <= 9'd0;
        anchor_y[i] <= 7'd0;
        symbol_type[i] <= 2'd0;
        heading[i] <= 6'd0;
        symbol_length[i] <= 7'd0;
        symbol_width[i] <= 6'd0;
      end
    end else if (write_take && write_descriptor && !write_rejected) begin
      if (write_shape) begin
        symbol_type[write_symbol] <= shape_written[1:0];
        heading[write_symbol] <= shape_written[7:2];
        symbol_length[write_symbol] <= shape_written[14:8];
        symbol_width[write_symbol] <= shape_written[21:16];
      end else begin
        anchor_x[write_symbol] <= position_written[8:0];
        anchor_y[write_symbol] <= position_written[22:16];
      end
    end
  end

  // Pack the shadow set for the px domain
  always_comb begin
    for (int i = 0; i < 16; i++) begin
      shadow_descriptors[37*i +: 37] = {symbol_width[i], symbol_length[i], heading[i], symbol_type[i],
                                        anchor_y[i], anchor_x[i]};
    end
  end

  // Select the read value
  logic [9:0]  read_index;
  logic [3:0]  read_symbol;
  logic [31:0] read_value;

  assign read_index = read_address[11:2];
  assign read_symbol = read_address[6:3];

  always_comb begin
    read_value = 32'd0;
    case (read_index)
      IndexId: read_value = BlockId;
      IndexCtrl: read_value = {31'd0, commit_pending};
      IndexStatus: read_value = {12'd0, lane_ready, map_valid, lane_joined, 3'd0, map_waiting, raster_valid,
                                 map_error, overrun, commit_pending};
      IndexLaneCtrl: read_value = {20'd0, lane_reset, 4'd0, lane_run};
      IndexFieldLength: read_value = {12'd0, field_length};
      IndexHorizon: read_value = {{16{horizon[15]}}, horizon};
      IndexPitchGain: read_value = {{16{pitch_gain[15]}}, pitch_gain};
      IndexKY: read_value = {16'd0, k_y};
      IndexYOffset: read_value = {{16{y_offset[15]}}, y_offset};
      IndexKX: read_value = {16'd0, k_x};
      IndexXCenter: read_value = {{14{x_center[17]}}, x_center};
      IndexPitch: read_value = {{16{pitch[15]}}, pitch};
      IndexFieldCount: read_value = field_count;
      default: ;
    endcase
    if (read_address[11:7] == 5'b00010) begin
      if (read_address[2]) begin
        read_value = {10'd0, symbol_width[read_symbol], 1'b0, symbol_length[read_symbol], heading[read_symbol],
                      symbol_type[read_symbol]};
      end else begin
        read_value = {9'd0, anchor_y[read_symbol], 7'd0, anchor_x[read_symbol]};
      end
    end
  end

  // Raise the ready outputs for one cycle once both write channels, or the read channel, are seen valid
  // Valid is seen one cycle late, but must stay high until the transfer, so the transfer follows.
  // Both write readies rise together, so an address never transfers without its data.
  logic write_offer;
  logic read_offer;

  assign write_offer = px_alive & write_address_valid & write_data_valid & ~s_axi_awready & ~write_take & ~s_axi_bvalid;
  assign read_offer = px_alive & read_address_valid & ~s_axi_arready & ~read_take & ~s_axi_rvalid;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      s_axi_awready <= 1'b0;
      s_axi_wready <= 1'b0;
      s_axi_arready <= 1'b0;
    end else begin
      s_axi_awready <= write_offer;
      s_axi_wready <= write_offer;
      s_axi_arready <= read_offer;
    end
  end

  // Hold each response until its ready
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      s_axi_bvalid <= 1'b0;
      s_axi_bresp <= 2'b00;
      s_axi_rvalid <= 1'b0;
      s_axi_rdata <= 32'd0;
    end else begin
      s_axi_bvalid <= write_take | (s_axi_bvalid & ~s_axi_bready);
      s_axi_rvalid <= read_take | (s_axi_rvalid & ~s_axi_rready);
      if (write_take) begin
        s_axi_bresp <= write_rejected ? RespSlverr : 2'b00;
      end
      if (read_take) begin
        s_axi_rdata <= read_value;
      end
    end
  end

  assign s_axi_rresp = 2'b00;

endmodule
