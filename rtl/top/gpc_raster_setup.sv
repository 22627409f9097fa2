// Rasterizer descriptor setup
module gpc_raster_setup (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               restart,
  input  logic               begin_draw,
  input  logic [591:0]       descriptors,
  input  logic               traversing,
  output logic [3:0]         edge_load,
  output logic signed [19:0] edge_value,
  output logic signed [9:0]  edge_dx,
  output logic signed [9:0]  edge_dy,
  output logic               launch,
  output logic [6:0]         row_first,
  output logic [6:0]         row_last,
  output logic [4:0]         word_first,
  output logic [4:0]         word_last,
  output logic               finished
);

  typedef enum logic [2:0] {
    IDLE,
    DESCRIPTOR,
    VERTEX,
    BOX,
    CLIP,
    EDGE,
    LAUNCH,
    FINISHED
  } state_t;

  state_t state;
  logic [3:0] index;
  logic       second;
  logic [2:0] run;
  logic       stepping;
  logic       sign_step;
  logic [3:0] count;

  logic signed [9:0]  multiplicand_a;
  logic signed [9:0]  multiplicand_b;
  logic [10:0]        multiplier_a;
  logic [10:0]        multiplier_b;
  logic signed [19:0] accumulator;

  logic [10:0]        vertex_x [4];
  logic [10:0]        vertex_y [4];
  logic signed [12:0] x_min;
  logic signed [12:0] x_max;
  logic signed [11:0] y_min;
  logic signed [11:0] y_max;

  // Heading table, q7 cosine of 2 pi h / 64
  function automatic logic signed [8:0] cosine(input logic [5:0] heading);
    logic [5:0] folded;
    logic [4:0] angle;
    logic [7:0] magnitude;
    folded = heading[5] ? 6'd0 - heading : heading;
    angle = (folded > 6'd16) ? 5'(6'd32 - folded) : folded[4:0];
    case (angle)
      5'd0:    magnitude = 8'd128;
      5'd1:    magnitude = 8'd127;
      5'd2:    magnitude = 8'd126;
      5'd3:    magnitude = 8'd122;
      5'd4:    magnitude = 8'd118;
      5'd5:    magnitude = 8'd113;
      5'd6:    magnitude = 8'd106;
      5'd7:    magnitude = 8'd99;
      5'd8:    magnitude = 8'd91;
      5'd9:    magnitude = 8'd81;
      5'd10:   magnitude = 8'd71;
      5'd11:   magnitude = 8'd60;
      5'd12:   magnitude = 8'd49;
      5'd13:   magnitude = 8'd37;
      5'd14:   magnitude = 8'd25;
      5'd15:   magnitude = 8'd13;
      default: magnitude = 8'd0;
    endcase
    return (folded > 6'd16) ? -$signed({1'b0, magnitude}) : $signed({1'b0, magnitude});
  endfunction

  // Vertex table, a in units of 2L and b in units of W
  function automatic logic [4:0] corner(input logic [1:0] kind, input logic second_primitive,
                                        input logic [1:0] vertex);
    case ({kind, second_primitive, vertex})
      // Lane bar
      5'b01_0_00: return {2'd0, -3'sd2};
      5'b01_0_01: return {2'd2, -3'sd2};
      5'b01_0_10: return {2'd2, 3'sd2};
      5'b01_0_11: return {2'd0, 3'sd2};
      // Arrow shaft
      5'b10_0_00: return {2'd0, -3'sd1};
      5'b10_0_01: return {2'd1, -3'sd1};
      5'b10_0_10: return {2'd1, 3'sd1};
      5'b10_0_11: return {2'd0, 3'sd1};
      // Arrow head
      5'b10_1_00: return {2'd1, -3'sd2};
      5'b10_1_01: return {2'd2, 3'sd0};
      5'b10_1_10: return {2'd2, 3'sd0};
      5'b10_1_11: return {2'd1, 3'sd2};
      // Chevron right arm
      5'b11_0_00: return {2'd0, -3'sd2};
      5'b11_0_01: return {2'd1, -3'sd2};
      5'b11_0_10: return {2'd2, 3'sd0};
      5'b11_0_11: return {2'd1, 3'sd0};
      // Chevron left arm
      5'b11_1_00: return {2'd0, 3'sd2};
      5'b11_1_01: return {2'd1, 3'sd0};
      5'b11_1_10: return {2'd2, 3'sd0};
      5'b11_1_11: return {2'd1, 3'sd2};
      default:    return 5'd0;
    endcase
  endfunction

  // Select the descriptor
  logic [36:0] descriptor;
  logic [8:0]  anchor_x;
  logic [6:0]  anchor_y;
  logic [1:0]  kind;
  logic [5:0]  heading;
  logic [6:0]  length;
  logic [5:0]  width;

  assign descriptor = descriptors[37 * index +: 37];
  assign anchor_x = descriptor[8:0];
  assign anchor_y = descriptor[15:9];
  assign kind = descriptor[17:16];
  assign heading = descriptor[23:18];
  assign length = descriptor[30:24];
  assign width = descriptor[36:31];

  // Skip a descriptor of type 0, zero length or zero width, which draws nothing
  logic drawn;
  logic two_primitives;

  assign drawn = (kind != 2'd0) && (length != 7'd0) && (width != 6'd0);
  assign two_primitives = drawn && kind[1];

  // Form the operands of a vertex run: X = a C - b S, then Y = a S + b C
  logic                     vertex_axis;
  logic [1:0]               vertex_number;
  logic [4:0]               vertex_corner;
  logic [1:0]               vertex_a_units;
  logic signed [2:0]        vertex_b_units;
  logic                     vertex_b_negative;
  logic signed [9:0]        vertex_a;
  logic [6:0]               vertex_b_magnitude;
  logic signed [9:0]        vertex_b;
  logic signed [8:0]        heading_cosine;
  logic signed [8:0]        heading_sine;

  assign vertex_axis = run[0];
  assign vertex_number = run[2:1];
  assign vertex_corner = corner(kind, second, vertex_number);
  assign vertex_a_units = vertex_corner[4:3];
  assign vertex_b_units = vertex_corner[2:0];
  assign vertex_b_negative = vertex_corner[2] ^ vertex_axis;
  assign heading_cosine = cosine(heading);
  assign heading_sine = cosine(heading - 6'd16);

  always_comb begin
    case (vertex_a_units)
      2'd1:    vertex_a = 10'({length, 1'b0});
      2'd2:    vertex_a = 10'({length, 2'b00});
      default: vertex_a = 10'sd0;
    endcase
    case (vertex_b_units)
      3'sd1, -3'sd1: vertex_b_magnitude = 7'(width);
      3'sd2, -3'sd2: vertex_b_magnitude = {width, 1'b0};
      default:       vertex_b_magnitude = 7'd0;
    endcase
    if (vertex_b_negative) begin
      vertex_b = -$signed(10'(vertex_b_magnitude));
    end else begin
      vertex_b = $signed(10'(vertex_b_magnitude));
    end
  end

  // Form the operands of an edge run: E = dX (Y0 - Yi) - dY (X0 - Xi). Every difference fits in
  // 11 bits, so the vertices are kept modulo 2^11.
  logic [1:0]  edge_number;
  logic [1:0]  edge_end;
  logic [10:0] box_x;
  logic [10:0] box_y;
  logic [10:0] edge_x_distance;
  logic [10:0] edge_y_distance;

  assign edge_number = run[1:0];
  assign edge_end = edge_number + 2'd1;
  assign box_x = {word_first, 6'b000001};
  assign box_y = {2'b00, row_first, 2'b01};
  assign edge_x_distance = box_x - vertex_x[edge_number];
  assign edge_y_distance = box_y - vertex_y[edge_number];

  // Take one signed multiplier bit of each product per step, most significant first
  logic signed [19:0] term_a;
  logic signed [19:0] term_b;
  logic signed [19:0] step_sum;

  assign term_a = multiplier_a[10] ? 20'(multiplicand_a) : 20'sd0;
  assign term_b = multiplier_b[10] ? 20'(multiplicand_b) : 20'sd0;

  always_comb begin
    if (sign_step) begin
      step_sum = (accumulator <<< 1) + term_b - term_a;
    end else begin
      step_sum = (accumulator <<< 1) + term_a - term_b;
    end
  end

  // Place a finished vertex coordinate at the anchor
  logic               post;
  logic [2:0]         post_run;
  logic               post_axis;
  logic [1:0]         post_vertex;
  logic signed [10:0] post_offset;
  logic signed [12:0] coordinate;
  logic signed [12:0] bound_min;
  logic signed [12:0] bound_max;
  logic               below;
  logic               above;

  assign post = ((state == VERTEX) && !stepping && (run != 3'd0)) || (state == BOX);
  assign post_run = run - 3'd1;
  assign post_axis = post_run[0];
  assign post_vertex = post_run[2:1];
  assign post_offset = accumulator[17:7];

  always_comb begin
    if (post_axis) begin
      coordinate = $signed(13'({anchor_y, 2'b00})) + 13'(post_offset);
      bound_min = 13'(y_min);
      bound_max = 13'(y_max);
    end else begin
      coordinate = $signed(13'({anchor_x, 2'b00})) + 13'(post_offset);
      bound_min = x_min;
      bound_max = x_max;
    end
  end

  assign below = (post_vertex == 2'd0) || (coordinate < bound_min);
  assign above = (post_vertex == 2'd0) || (coordinate > bound_max);

  // Clip the box to the raster in rows and words
  logic signed [9:0]  row_low;
  logic signed [9:0]  row_high;
  logic signed [6:0]  word_low;
  logic signed [6:0]  word_high;
  logic signed [12:0] x_max_inner;
  logic signed [11:0] y_max_inner;
  logic               empty;

  assign x_max_inner = x_max - 13'sd1;
  assign y_max_inner = y_max - 12'sd1;

  always_comb begin
    row_low = (y_min < 12'sd0) ? 10'sd0 : 10'(y_min >>> 2);
    row_high = (y_max_inner > 12'sd511) ? 10'sd127 : 10'(y_max_inner >>> 2);
    word_low = (x_min < 13'sd0) ? 7'sd0 : 7'(x_min >>> 6);
    word_high = (x_max_inner > 13'sd1279) ? 7'sd19 : 7'(x_max_inner >>> 6);
  end

  assign empty = (row_low > row_high) || (word_low > word_high);

  // Store each edge as its run completes
  logic       store;
  logic [1:0] store_edge;

  assign store = ((state == EDGE) && !stepping && (run != 3'd0)) || (state == LAUNCH);
  assign store_edge = 2'(run - 3'd1);

  always_comb begin
    edge_load = 4'd0;
    if (store) begin
      edge_load[store_edge] = 1'b1;
    end
  end

  assign edge_value = accumulator;
  assign edge_dx = multiplicand_a;
  assign edge_dy = multiplicand_b;
  assign launch = (state == LAUNCH);
  assign finished = (state == FINISHED);

  // Move on to the next primitive or descriptor
  state_t     advance_state;
  logic [3:0] advance_index;
  logic       advance_second;

  always_comb begin
    advance_index = index;
    advance_second = 1'b0;
    if (!second && two_primitives) begin
      advance_state = VERTEX;
      advance_second = 1'b1;
    end else if (index == 4'd15) begin
      advance_state = FINISHED;
    end else begin
      advance_state = DESCRIPTOR;
      advance_index = index + 4'd1;
    end
  end

  // Sequence descriptors, primitives and runs
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= IDLE;
      index <= 4'd0;
      second <= 1'b0;
      run <= 3'd0;
      stepping <= 1'b0;
    end else if (restart) begin
      state <= IDLE;
      run <= 3'd0;
      stepping <= 1'b0;
    end else begin
      case (state)
        IDLE: begin
          if (begin_draw) begin
            state <= DESCRIPTOR;
            index <= 4'd0;
            second <= 1'b0;
          end
        end
        DESCRIPTOR: begin
          if (drawn) begin
            state <= VERTEX;
          end else begin
            state <= advance_state;
            index <= advance_index;
            second <= advance_second;
          end
        end
        VERTEX, EDGE: begin
          if (!stepping) begin
            stepping <= 1'b1;
          end else if (count == 4'd0) begin
            stepping <= 1'b0;
            run <= run + 3'd1;
            if ((state == VERTEX) && (run == 3'd7)) begin
              state <= BOX;
            end
            if ((state == EDGE) && (run == 3'd3)) begin
              state <= LAUNCH;
            end
          end
        end
        BOX: begin
          state <= CLIP;
        end
        CLIP: begin
          if (!traversing) begin
            if (empty) begin
              state <= advance_state;
              index <= advance_index;
              second <= advance_second;
            end else begin
              state <= EDGE;
            end
          end
        end
        LAUNCH: begin
          run <= 3'd0;
          state <= advance_state;
          index <= advance_index;
          second <= advance_second;
        end
        default: begin
        end
      endcase
    end
  end

  // Run the shared multiplier
  always_ff @(posedge clk) begin
    if (((state == VERTEX) || (state == EDGE)) && !stepping) begin
      accumulator <= 20'sd0;
      sign_step <= 1'b1;
      if (state == VERTEX) begin
        count <= 4'd8;
        multiplicand_a <= vertex_a;
        multiplicand_b <= vertex_b;
        multiplier_a <= {vertex_axis ? heading_sine : heading_cosine, 2'b00};
        multiplier_b <= {vertex_axis ? heading_cosine : heading_sine, 2'b00};
      end else begin
        count <= 4'd10;
        multiplicand_a <= 10'(vertex_x[edge_end] - vertex_x[edge_number]);
        multiplicand_b <= 10'(vertex_y[edge_end] - vertex_y[edge_number]);
        multiplier_a <= edge_y_distance;
        multiplier_b <= edge_x_distance;
      end
    end else if (stepping) begin
      accumulator <= step_sum;
      sign_step <= 1'b0;
      count <= count - 4'd1;
      multiplier_a <= multiplier_a << 1;
      multiplier_b <= multiplier_b << 1;
    end
  end

  // Keep the vertices and their bounding box
  always_ff @(posedge clk) begin
    if (post) begin
      if (post_axis) begin
        vertex_y[post_vertex] <= 11'(coordinate);
        if (below) begin
          y_min <= 12'(coordinate);
        end
        if (above) begin
          y_max <= 12'(coordinate);
        end
      end else begin
        vertex_x[post_vertex] <= 11'(coordinate);
        if (below) begin
          x_min <= coordinate;
        end
        if (above) begin
          x_max <= coordinate;
        end
      end
    end
  end

  // Hold the clipped box for the traversal
  always_ff @(posedge clk) begin
    if ((state == CLIP) && !traversing) begin
      row_first <= row_low[6:0];
      row_last <= row_high[6:0];
      word_first <= word_low[4:0];
      word_last <= word_high[4:0];
    end
  end

endmodule
