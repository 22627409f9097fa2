// Fetch arbiter onto the front raster half
module gpc_fetch_hub (
  input  logic             clk,
  input  logic             rst_n,
  input  logic [3:0]       keep,

  input  logic [3:0]       request_valid,
  input  logic [3:0][4:0]  request_bank,
  input  logic [3:0][8:0]  request_address,

  output logic [4:0]       fetch_enable,
  output logic [44:0]      fetch_address,
  input  logic [319:0]     fetch_read_data,

  output logic [3:0]       return_valid,
  output logic [3:0][63:0] return_data
);

  // Queue each lane's requests
  logic [3:0]      grant;
  logic [3:0]      candidate_valid;
  logic [3:0][4:0] candidate_bank;
  logic [3:0][8:0] candidate_address;

  for (genvar lane = 0; lane < 4; lane++) begin : gen_lane
    gpc_fetch_queue u_queue (
      .clk               (clk),
      .rst_n             (rst_n),
      .keep              (keep[lane]),
      .request_valid     (request_valid[lane]),
      .request_bank      (request_bank[lane]),
      .request_address   (request_address[lane]),
      .grant             (grant[lane]),
      .candidate_valid   (candidate_valid[lane]),
      .candidate_bank    (candidate_bank[lane]),
      .candidate_address (candidate_address[lane])
    );
  end

  // Rotate the lane priority every cycle
  logic [1:0] first_lane;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      first_lane <= 2'd0;
    end else begin
      first_lane <= first_lane + 2'd1;
    end
  end

  // Sort the candidates by bank
  logic [19:0] bank_request;

  for (genvar bank = 0; bank < 5; bank++) begin : gen_bank
    for (genvar lane = 0; lane < 4; lane++) begin : gen_lane
      assign bank_request[4*bank + lane] = candidate_valid[lane] & candidate_bank[lane][bank];
    end
  end

  // Grant each bank to one lane, straight onto the SRAM pins
  always_comb begin
    grant = 4'd0;
    fetch_enable = 5'd0;
    fetch_address = 45'd0;
    for (int bank = 0; bank < 5; bank++) begin
      for (int offset = 0; offset < 4; offset++) begin
        logic [1:0] lane;
        lane = first_lane + 2'(offset);
        if (!fetch_enable[bank] && bank_request[4*bank + int'(lane)]) begin
          fetch_enable[bank] = 1'b1;
          fetch_address[9*bank +: 9] = candidate_address[lane];
          grant[lane] = 1'b1;
        end
      end
    end
  end

  // Follow each granted read to its captured data
  logic [3:0]      sampled_valid;
  logic [3:0][4:0] sampled_bank;
  logic [3:0]      captured_valid;
  logic [3:0][4:0] captured_bank;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sampled_valid <= 4'd0;
      captured_valid <= 4'd0;
    end else begin
      sampled_valid <= grant;
      captured_valid <= sampled_valid & keep;
    end
  end

  always_ff @(posedge clk) begin
    sampled_bank <= candidate_bank;
    captured_bank <= sampled_bank;
  end

  // Select each lane's word from its bank
  assign return_valid = captured_valid;

  for (genvar lane = 0; lane < 4; lane++) begin : gen_return
    always_comb begin
      return_data[lane] = 64'd0;
      for (int bank = 0; bank < 5; bank++) begin
        if (captured_bank[lane][bank]) begin
          return_data[lane] = return_data[lane] | fetch_read_data[64*bank +: 64];
        end
      end
    end
  end

endmodule
