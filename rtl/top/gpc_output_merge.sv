// Lane word merge onto the bit-plane port
module gpc_output_merge (
  input  logic             clk,
  input  logic             rst_n,
  input  logic [3:0]       keep,

  input  logic [3:0]       word_valid,
  input  logic [3:0][83:0] word,
  output logic [3:0]       credit,

  output logic [63:0]      bp_data,
  output logic [19:0]      bp_tag,
  output logic             bp_valid,
  input  logic             bp_ready,

  output logic             empty
);

  localparam int SkidDepth = 4;

  // Queue each lane's words
  logic [3:0]       head_valid;
  logic [3:0][83:0] head;
  logic [3:0]       queue_empty;
  logic [3:0]       take;

  for (genvar lane = 0; lane < 4; lane++) begin : gen_lane
    gpc_merge_queue u_queue (
      .clk        (clk),
      .rst_n      (rst_n),
      .keep       (keep[lane]),
      .word_valid (word_valid[lane]),
      .word       (word[lane]),
      .take       (take[lane]),
      .head_valid (head_valid[lane]),
      .head       (head[lane]),
      .empty      (queue_empty[lane])
    );
  end

  assign credit = take;

  // Spend a skid credit per word sent, and regain it one cycle after the word leaves the skid
  logic [2:0] skid_credits;
  logic       skid_popped;
  logic       send_allowed;

  assign send_allowed = (skid_credits != 3'd0) | skid_popped;

  // Take the next lane round-robin
  logic [1:0] last_lane;
  logic [1:0] chosen_lane;
  logic       send;

  always_comb begin
    take = 4'd0;
    chosen_lane = 2'd0;
    send = 1'b0;
    for (int offset = 1; offset <= 4; offset++) begin
      logic [1:0] lane;
      lane = last_lane + 2'(offset);
      if (!send && send_allowed && head_valid[lane]) begin
        send = 1'b1;
        chosen_lane = lane;
        take[lane] = 1'b1;
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      last_lane <= 2'd3;
      skid_credits <= 3'(SkidDepth);
    end else begin
      if (send) begin
        last_lane <= chosen_lane;
      end
      skid_credits <= skid_credits - 3'(send) + 3'(skid_popped);
    end
  end

  // Carry the word east to the skid buffer
  logic        transit_full;
  logic [1:0]  transit_lane;
  logic [83:0] transit_word;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      transit_full <= 1'b0;
    end else begin
      transit_full <= send;
    end
  end

  always_ff @(posedge clk) begin
    transit_lane <= chosen_lane;
    transit_word <= head[chosen_lane];
  end

  // Skid buffer, where a stopped lane's words die in place
  logic [SkidDepth-1:0] skid_live;
  logic [1:0]           skid_lane [SkidDepth];
  logic [83:0]          skid_word [SkidDepth];
  logic [1:0]           skid_write_pointer;
  logic [1:0]           skid_read_pointer;
  logic [2:0]           skid_count;
  logic [SkidDepth-1:0] skid_kept;

  always_comb begin
    for (int i = 0; i < SkidDepth; i++) begin
      skid_kept[i] = skid_live[i] & keep[skid_lane[i]];
    end
  end

  always_ff @(posedge clk) begin
    if (transit_full) begin
      skid_lane[skid_write_pointer] <= transit_lane;
      skid_word[skid_write_pointer] <= transit_word;
    end
  end

  // Load the output stage unless bp_ready holds it
  logic load;
  logic pop;
  logic head_live;

  assign load = ~bp_valid | bp_ready;
  assign pop = load & (skid_count != 3'd0);
  assign head_live = skid_kept[skid_read_pointer];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      skid_live <= '0;
      skid_write_pointer <= 2'd0;
      skid_read_pointer <= 2'd0;
      skid_count <= 3'd0;
      skid_popped <= 1'b0;
    end else begin
      skid_live <= skid_kept;
      if (pop) begin
        skid_live[skid_read_pointer] <= 1'b0;
      end
      if (transit_full) begin
        skid_live[skid_write_pointer] <= keep[transit_lane];
      end
      skid_write_pointer <= skid_write_pointer + 2'(transit_full);
      skid_read_pointer <= skid_read_pointer + 2'(pop);
      skid_count <= skid_count + 3'(transit_full) - 3'(pop);
      skid_popped <= pop;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      bp_valid <= 1'b0;
      bp_data <= 64'd0;
      bp_tag <= 20'd0;
    end else if (load) begin
      bp_valid <= pop & head_live;
      {bp_tag, bp_data} <= skid_word[skid_read_pointer];
    end
  end

  // Report an empty merge, the output stage included
  assign empty = (&queue_empty) & ~(transit_full & keep[transit_lane]) & ~(|skid_kept) & ~bp_valid;

endmodule
