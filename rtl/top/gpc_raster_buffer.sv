// Double-buffered raster of ten SRAM banks
module gpc_raster_buffer (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         front_select,

  input  logic [4:0]   raster_enable,
  input  logic [4:0]   raster_write,
  input  logic [44:0]  raster_address,
  input  logic [319:0] raster_write_data,
  output logic [319:0] raster_read_data,

  input  logic [4:0]   fetch_enable,
  input  logic [44:0]  fetch_address,
  output logic [319:0] fetch_read_data
);

  // Delay the half select to the captured read data
  logic select_sampled;
  logic select_captured;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      select_sampled <= 1'b0;
      select_captured <= 1'b0;
    end else begin
      select_sampled <= front_select;
      select_captured <= select_sampled;
    end
  end

  // Drive the back half from the rasterizer and the front half from the fetch arbiter
  logic [1:0][319:0] half_read_data;

  for (genvar half = 0; half < 2; half++) begin : gen_half
    logic back;

    assign back = front_select != 1'(half);

    for (genvar bank = 0; bank < 5; bank++) begin : gen_bank
      logic       enable;
      logic       write;
      logic [8:0] address;

      assign enable = back ? raster_enable[bank] : fetch_enable[bank];
      assign write = back & raster_write[bank];
      assign address = back ? raster_address[9*bank +: 9] : fetch_address[9*bank +: 9];

      gpc_sram_sp512x64 u_sram (
        .clk        (clk),
        .enable     (enable),
        .write      (write),
        .address    (address),
        .write_data (raster_write_data[64*bank +: 64]),
        .read_data  (half_read_data[half][64*bank +: 64])
      );
    end
  end

  // Return each half's captured words to its reader
  assign fetch_read_data = select_captured ? half_read_data[1] : half_read_data[0];
  assign raster_read_data = select_captured ? half_read_data[0] : half_read_data[1];

endmodule
