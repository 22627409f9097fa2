// Next row preparation
module gpc_lane_row_control (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        restart,
  input  logic [1:0]  band,

  output logic        setup_start,
  output logic [10:0] setup_row,
  input  logic        setup_rows_ready,
  input  logic        setup_done,
  input  logic [6:0]  top_row,
  input  logic        top_present,
  input  logic        bottom_present,

  output logic        load_start,
  output logic [1:0]  load_slot,
  output logic [6:0]  load_row,
  input  logic        load_busy,

  output logic        fill_start,
  output logic [1:0]  fill_slot_top,
  output logic [1:0]  fill_slot_bottom,
  input  logic        next_empty,
  input  logic        next_full,

  output logic        next_ready,
  input  logic        consume
);

  localparam int BAND_ROWS = 288;
  localparam int SLOTS = 4;

  typedef enum logic [2:0] {
    IDLE,
    SETUP,
    WAIT_ROWS,
    LOOKUP,
    WAIT_SETUP,
    FILL,
    READY
  } state_t;

  state_t      state;
  logic        bottom;
  logic [8:0]  rows_left;

  logic [6:0]  tag [SLOTS];
  logic        tag_valid [SLOTS];
  logic [1:0]  current_slot_top;
  logic [1:0]  current_slot_bottom;
  logic        current_top_used;
  logic        current_bottom_used;

  logic [6:0]  wanted_row;
  logic        wanted_present;
  logic        hit;
  logic [1:0]  hit_slot;
  logic [3:0]  protected_slots;
  logic        free_found;
  logic [1:0]  free_slot;

  // Look up the top row first, then the one below it, in the slot tags
  assign wanted_row     = bottom ? top_row + 7'd1 : top_row;
  assign wanted_present = bottom ? bottom_present : top_present;

  always_comb begin
    hit      = 1'b0;
    hit_slot = 2'd0;
    for (int s = SLOTS - 1; s >= 0; s--) begin
      if (tag_valid[s] && tag[s] == wanted_row) begin
        hit      = 1'b1;
        hit_slot = 2'(s);
      end
    end
  end

  // Protect the slots that the current row and the looked-up top row read
  always_comb begin
    protected_slots = 4'd0;
    if (current_top_used) begin
      protected_slots[current_slot_top] = 1'b1;
    end
    if (current_bottom_used) begin
      protected_slots[current_slot_bottom] = 1'b1;
    end
    if (bottom && top_present) begin
      protected_slots[fill_slot_top] = 1'b1;
    end
    free_found = 1'b0;
    free_slot  = 2'd0;
    for (int s = SLOTS - 1; s >= 0; s--) begin
      if (!protected_slots[s]) begin
        free_found = 1'b1;
        free_slot  = 2'(s);
      end
    end
  end

  // Start each unit from the state machine
  assign setup_start = state == SETUP;
  assign load_start  = state == LOOKUP && wanted_present && !hit && !load_busy && free_found;
  assign load_slot   = free_slot;
  assign load_row    = wanted_row;
  assign fill_start  = state == WAIT_SETUP && setup_done && !load_busy && next_empty;
  assign next_ready  = state == READY;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state               <= IDLE;
      bottom              <= 1'b0;
      rows_left           <= 9'd0;
      setup_row           <= 11'd0;
      fill_slot_top       <= 2'd0;
      fill_slot_bottom    <= 2'd0;
      current_slot_top    <= 2'd0;
      current_slot_bottom <= 2'd0;
      current_top_used    <= 1'b0;
      current_bottom_used <= 1'b0;
      for (int s = 0; s < SLOTS; s++) begin
        tag[s]       <= 7'd0;
        tag_valid[s] <= 1'b0;
      end
    end else if (restart) begin
      // Forget the cache, since the raster halves may have swapped
      state               <= SETUP;
      rows_left           <= 9'(BAND_ROWS);
      setup_row           <= {band, 8'd0} + {3'd0, band, 5'd0};
      current_top_used    <= 1'b0;
      current_bottom_used <= 1'b0;
      for (int s = 0; s < SLOTS; s++) begin
        tag_valid[s] <= 1'b0;
      end
    end else begin
      case (state)
        SETUP: begin
          state <= WAIT_ROWS;
        end

        WAIT_ROWS: begin
          if (setup_rows_ready) begin
            bottom <= 1'b0;
            state  <= LOOKUP;
          end
        end

        LOOKUP: begin
          if (!wanted_present || hit || load_start) begin
            if (bottom) begin
              fill_slot_bottom <= hit ? hit_slot : free_slot;
              state            <= WAIT_SETUP;
            end else begin
              fill_slot_top <= hit ? hit_slot : free_slot;
              bottom        <= 1'b1;
            end
          end
          if (load_start) begin
            tag[free_slot]       <= wanted_row;
            tag_valid[free_slot] <= 1'b1;
          end
        end

        WAIT_SETUP: begin
          if (fill_start) begin
            state <= FILL;
          end
        end

        FILL: begin
          if (next_full) begin
            state <= READY;
          end
        end

        READY: begin
          if (consume) begin
            current_slot_top    <= fill_slot_top;
            current_slot_bottom <= fill_slot_bottom;
            current_top_used    <= top_present;
            current_bottom_used <= bottom_present;
            setup_row           <= setup_row + 11'd1;
            rows_left           <= rows_left - 9'd1;
            if (rows_left == 9'd1) begin
              state <= IDLE;
            end else begin
              state <= SETUP;
            end
          end
        end

        default: begin
        end
      endcase
    end
  end

endmodule
