// Lane port register testbench
`timescale 1ns/1ps

// Gather one pin of the four lanes
`define LANE_PIN(pin) {dut.u_lane3.pin, dut.u_lane2.pin, dut.u_lane1.pin, dut.u_lane0.pin}

module gpc_port_tb;

  // Band and field geometry
  localparam int LANES = 4;
  localparam int BAND_ROWS = 288;
  localparam int BLOCKS = 18;
  localparam int PLANES = 8;
  localparam int BAND_WORDS = BAND_ROWS * BLOCKS * PLANES;
  localparam int FIELD_CYCLES = 340000;
  localparam int MAP_WORDS = 2048;
  localparam int LANE_MAP_WRITES = 256;
  localparam int FILE_WORDS = MAP_WORDS + 1;
  localparam int MAX_FIELDS = 4;
  localparam int SAMPLES = 6;

  // Clocks
  localparam real PX_PERIOD_NS = 8.372;
  localparam real IMU_PERIOD_NS = 62.5;
  localparam real MSK_PERIOD_NS = 20.0;

  // Registers and STATUS fields
  localparam logic [11:0] REG_CTRL = 12'h004;
  localparam logic [11:0] REG_STATUS = 12'h008;
  localparam logic [11:0] REG_LANE_CTRL = 12'h00C;
  localparam logic [11:0] REG_FIELD_LENGTH = 12'h010;
  localparam logic [11:0] REG_HORIZON = 12'h014;
  localparam logic [11:0] REG_PITCH_GAIN = 12'h018;
  localparam logic [11:0] REG_K_Y = 12'h01C;
  localparam logic [11:0] REG_Y_OFFSET = 12'h020;
  localparam logic [11:0] REG_K_X = 12'h024;
  localparam logic [11:0] REG_X_CENTER = 12'h028;
  localparam logic [11:0] REG_DESC = 12'h100;
  localparam logic [31:0] ST_MAP_ERROR = 32'h0000_0004;
  localparam logic [31:0] ST_MAP_WAITING = 32'h0000_0010;
  localparam logic [31:0] ST_LANE_JOINED = 32'h0000_0F00;
  localparam logic [31:0] ST_MAP_VALID = 32'h0000_F000;
  localparam logic [31:0] ST_LANE_READY = 32'h000F_0000;

  // Band expectations
  localparam int EXPECT_BLANK = 1;
  localparam int EXPECT_SIGNATURE = 2;
  localparam int EXPECT_ABSENT = 3;

  // Clocks, reset and test pins
  logic        clk_px = 1'b0;
  logic        clk_cfg = 1'b0;
  logic        clk_imu = 1'b0;
  logic        clk_msk = 1'b0;
  logic        rst_n = 1'b1;
  logic        test_mode = 1'b0;
  logic        scan_en = 1'b0;
  logic [23:0] scan_in = '0;
  logic [23:0] scan_out;

  // AXI4-Lite
  logic [11:0] s_axi_awaddr = '0;
  logic        s_axi_awvalid = 1'b0;
  logic        s_axi_awready;
  logic [31:0] s_axi_wdata = '0;
  logic [3:0]  s_axi_wstrb = 4'hF;
  logic        s_axi_wvalid = 1'b0;
  logic        s_axi_wready;
  logic [1:0]  s_axi_bresp;
  logic        s_axi_bvalid;
  logic        s_axi_bready = 1'b0;
  logic [11:0] s_axi_araddr = '0;
  logic        s_axi_arvalid = 1'b0;
  logic        s_axi_arready;
  logic [31:0] s_axi_rdata;
  logic [1:0]  s_axi_rresp;
  logic        s_axi_rvalid;
  logic        s_axi_rready = 1'b0;

  // Pitch, mask and bit-plane ports
  logic [15:0] imu_pitch = '0;
  logic        imu_valid = 1'b0;
  logic        imu_ready;
  logic [31:0] msk_data = '0;
  logic        msk_last = 1'b0;
  logic        msk_valid = 1'b0;
  logic        msk_ready;
  logic [63:0] bp_data;
  logic [19:0] bp_tag;
  logic        bp_valid;
  logic        bp_ready = 1'b1;
  logic        field_start;

  gpc_top dut (
    .clk_px        (clk_px),
    .clk_cfg       (clk_cfg),
    .clk_imu       (clk_imu),
    .clk_msk       (clk_msk),
    .rst_n         (rst_n),
    .test_mode     (test_mode),
    .scan_en       (scan_en),
    .scan_in       (scan_in),
    .scan_out      (scan_out),
    .s_axi_awaddr  (s_axi_awaddr),
    .s_axi_awvalid (s_axi_awvalid),
    .s_axi_awready (s_axi_awready),
    .s_axi_wdata   (s_axi_wdata),
    .s_axi_wstrb   (s_axi_wstrb),
    .s_axi_wvalid  (s_axi_wvalid),
    .s_axi_wready  (s_axi_wready),
    .s_axi_bresp   (s_axi_bresp),
    .s_axi_bvalid  (s_axi_bvalid),
    .s_axi_bready  (s_axi_bready),
    .s_axi_araddr  (s_axi_araddr),
    .s_axi_arvalid (s_axi_arvalid),
    .s_axi_arready (s_axi_arready),
    .s_axi_rdata   (s_axi_rdata),
    .s_axi_rresp   (s_axi_rresp),
    .s_axi_rvalid  (s_axi_rvalid),
    .s_axi_rready  (s_axi_rready),
    .imu_pitch     (imu_pitch),
    .imu_valid     (imu_valid),
    .imu_ready     (imu_ready),
    .msk_data      (msk_data),
    .msk_last      (msk_last),
    .msk_valid     (msk_valid),
    .msk_ready     (msk_ready),
    .bp_data       (bp_data),
    .bp_tag        (bp_tag),
    .bp_valid      (bp_valid),
    .bp_ready      (bp_ready),
    .field_start   (field_start)
  );

  // Scenes, maps and their signatures
  logic [11:0] scene_address [2][0:63];
  logic [31:0] scene_value [2][0:63];
  int          scene_count [2];
  logic [15:0] scene_pitch [2];
  logic [31:0] maps [2][0:MAP_WORDS-1];

  // Band scoreboard
  int          expect_kind [1:MAX_FIELDS][LANES];
  logic [31:0] expect_sig [1:MAX_FIELDS][LANES];
  string       expect_name [1:MAX_FIELDS][LANES];
  bit          band_open [LANES];
  int          band_field [LANES];
  int          band_words [LANES];
  logic [31:0] band_crc [LANES];
  int          bands_checked = 0;
  longint      words_taken = 0;
  int          fields_seen = 0;

  // Mutant selected by the script in its mutated copy of the design, 0 for none
  int mutant = 0;

  // Progress and errors
  longint px_cycle = 0;
  int     error_count = 0;
  bit     first_error_ends = 1'b0;
  string  case_dir = "tests/cases";

  function automatic void say(string message);
    $display("[%0d] port: %s", px_cycle, message);
  endfunction

  function automatic void fail(string message);
    error_count++;
    $display("[%0d] port: ERROR %s", px_cycle, message);
    if (first_error_ends || error_count >= 20) begin
      $display("PORT BENCH FAIL: stopped after %0d errors", error_count);
      $finish;
    end
  endfunction

  function automatic void fatal(string message);
    $display("[%0d] port: ERROR %s", px_cycle, message);
    $display("PORT BENCH FAIL: %s", message);
    $finish;
  endfunction

  // Toggle clk_cfg on clk_px rising edges
  always @(posedge clk_px) clk_cfg = ~clk_cfg;

  // Lane pins
  wire              dut_px_rst_n = dut.px_rst_n;
  wire [3:0]        pin_field_start = `LANE_PIN(field_start);
  wire [3:0][17:0]  pin_map_horizon = `LANE_PIN(map_horizon);
  wire [3:0][15:0]  pin_map_k_y = `LANE_PIN(map_k_y);
  wire [3:0][15:0]  pin_map_y_offset = `LANE_PIN(map_y_offset);
  wire [3:0][15:0]  pin_map_k_x = `LANE_PIN(map_k_x);
  wire [3:0][17:0]  pin_map_x_center = `LANE_PIN(map_x_center);
  wire [3:0]        pin_map_front = `LANE_PIN(map_front);
  wire [3:0]        pin_map_blank = `LANE_PIN(map_blank);
  wire [3:0]        pin_mask_valid = `LANE_PIN(mask_valid);
  wire [3:0][8:0]   pin_mask_address = `LANE_PIN(mask_address);
  wire [3:0][63:0]  pin_mask_data = `LANE_PIN(mask_data);
  wire [3:0]        pin_rd_valid = `LANE_PIN(rd_valid);
  wire [3:0][63:0]  pin_rd_data = `LANE_PIN(rd_data);
  wire [3:0]        pin_out_done = `LANE_PIN(out_done);

  // Map pins of one lane as one value: mapping in bits 85:2, then front and blank
  function automatic logic [85:0] map_pins(int lane);
    return {pin_map_horizon[lane], pin_map_k_y[lane], pin_map_y_offset[lane], pin_map_k_x[lane],
            pin_map_x_center[lane], pin_map_front[lane], pin_map_blank[lane]};
  endfunction

  // Mapping registers as written, and the pitch sample last taken on imu_*
  logic [31:0] reg_horizon = 32'h0000_F380;
  logic [31:0] reg_pitch_gain = 32'd256;
  logic [31:0] reg_k_y = 32'd1591;
  logic [31:0] reg_y_offset = 32'd288;
  logic [31:0] reg_k_x = 32'd135;
  logic [31:0] reg_x_center = 32'd40960;
  logic [15:0] pitch_taken = '0;

  function automatic void note_register(logic [11:0] address, logic [31:0] data);
    case (address)
      REG_HORIZON: reg_horizon = data;
      REG_PITCH_GAIN: reg_pitch_gain = data;
      REG_K_Y: reg_k_y = data;
      REG_Y_OFFSET: reg_y_offset = data;
      REG_K_X: reg_k_x = data;
      REG_X_CENTER: reg_x_center = data;
      default: ;
    endcase
  endfunction

  // Compute the field's mapping from the registers and the latched pitch
  function automatic logic [83:0] field_mapping();
    longint horizon;
    horizon = longint'($signed(reg_horizon[15:0]))
            + ((longint'($signed(pitch_taken)) * longint'($signed(reg_pitch_gain[15:0]))) >>> 12);
    if (horizon > 131071) horizon = 131071;
    if (horizon < -131072) horizon = -131072;
    return {18'(horizon), reg_k_y[15:0], reg_y_offset[15:0], reg_k_x[15:0], reg_x_center[17:0]};
  endfunction

  // Expectations of each lane's map pins
  logic [83:0]      mapping_expected;
  logic [3:0][85:0] joined_map;
  bit               map_held [LANES];
  bit               front_expected [LANES];

  // Map writes of the map in progress
  int  mask_slot = -1;
  int  mask_count [LANES];
  bit  mask_half [LANES];

  // Figures for the end of the run
  longint map_loads [LANES];
  longint map_held_cycles [LANES];
  longint mask_loads [LANES];
  longint mask_held_cycles [LANES];
  longint read_loads [LANES];
  longint read_held_cycles [LANES];
  longint map_checked [LANES];
  longint mask_checked [LANES];
  longint mask_beside_render [LANES];
  longint read_beside_render [LANES];
  longint unjoined_cycles [LANES];
  longint unjoined_starts [LANES];
  int     lane_starts [LANES];
  longint port_cycles = 0;

  // Lane pin values of the last cycle, for the port register rule
  logic [3:0][85:0] map_before;
  logic [3:0][72:0] mask_before;
  logic [3:0][63:0] read_before;
  bit               pins_known = 1'b0;

  // Check that a hub data register towards a lane changed only with its strobe
  function automatic void port_register(string name, string strobe_name, int lane, bit strobe, logic [85:0] value,
                                        logic [85:0] previous, inout longint loads, inout longint held);
    if (strobe) loads++;
    else if (value !== previous)
      fail($sformatf("port register rule: lane %0d %s changed from %h to %h in a cycle without %s", lane, name, previous,
                     value, strobe_name));
    else held++;
  endfunction

  function automatic void check_port_registers();
    for (int k = 0; k < LANES; k++) begin
      if (pins_known) begin
        port_register("map_*", "field_start", k, pin_field_start[k], map_pins(k), map_before[k], map_loads[k],
                      map_held_cycles[k]);
        port_register("mask_address/mask_data", "mask_valid", k, pin_mask_valid[k],
                      86'({pin_mask_address[k], pin_mask_data[k]}), 86'(mask_before[k]), mask_loads[k],
                      mask_held_cycles[k]);
        port_register("rd_data", "rd_valid", k, pin_rd_valid[k], 86'(pin_rd_data[k]), 86'(read_before[k]),
                      read_loads[k], read_held_cycles[k]);
      end
      map_before[k] = map_pins(k);
      mask_before[k] = {pin_mask_address[k], pin_mask_data[k]};
      read_before[k] = pin_rd_data[k];
    end
    if (pins_known) port_cycles++;
    pins_known = 1'b1;
  endfunction

  // Lanes that render in this cycle: joined in the field and not yet done
  function automatic logic [3:0] rendering();
    logic [3:0] lanes;
    lanes = '0;
    if (fields_seen == 0) return lanes;
    for (int k = 0; k < LANES; k++)
      lanes[k] = expect_kind[fields_seen][k] != EXPECT_ABSENT && !pin_out_done[k];
    return lanes;
  endfunction

  // Check the map pins at a lane's field_start against the field's mapping and the lane's map
  function automatic void check_map_start(int lane);
    logic [85:0] value;
    value = map_pins(lane);
    lane_starts[lane]++;
    if (fields_seen == 0 || expect_kind[fields_seen][lane] == EXPECT_ABSENT) begin
      fail($sformatf("field rule: lane %0d has field_start in field %0d, which it does not join", lane, fields_seen));
      return;
    end
    if (mask_count[lane] == LANE_MAP_WRITES) begin
      front_expected[lane] = mask_half[lane];
      map_held[lane] = 1'b1;
      mask_count[lane] = 0;
    end else if (mask_count[lane] != 0) begin
      fail($sformatf("mask rule: lane %0d joins field %0d with %0d of %0d writes of a map", lane, fields_seen,
                     mask_count[lane], LANE_MAP_WRITES));
    end
    if (value[85:2] !== mapping_expected)
      fail($sformatf("map rule: lane %0d field %0d map_horizon..map_x_center %h, the registers and pitch give %h", lane,
                     fields_seen, value[85:2], mapping_expected));
    if (value[1] !== front_expected[lane] || value[0] !== !map_held[lane])
      fail($sformatf("map rule: lane %0d field %0d map_front %b map_blank %b, expected %b and %b", lane, fields_seen,
                     value[1], value[0], front_expected[lane], !map_held[lane]));
    joined_map[lane] = value;
    map_checked[lane]++;
  endfunction

  // A lane that is not joined keeps the map pins of the last field that it joined
  function automatic void check_unjoined(int lane);
    logic [85:0] value;
    value = map_pins(lane);
    if (value !== joined_map[lane])
      fail($sformatf("unjoined rule: lane %0d map pins %h in field %0d, which it did not join, not %h of its last field",
                     lane, value, fields_seen, joined_map[lane]));
    unjoined_cycles[lane]++;
    for (int other = 0; other < LANES; other++) begin
      if (!pin_field_start[other]) continue;
      if (map_pins(other) == joined_map[lane])
        fatal($sformatf("unjoined rule: lane %0d joins field %0d with the map pins that lane %0d keeps, so the case shows nothing",
                        other, fields_seen, lane));
      unjoined_starts[lane]++;
    end
  endfunction

  // Check a map write against the stream word that the mask stream section assigns to it
  function automatic void check_mask_write(int lane, logic [3:0] busy);
    int          index;
    logic [63:0] expected;
    index = mask_count[lane];
    if (mask_slot < 0 || index >= LANE_MAP_WRITES) begin
      fail($sformatf("mask rule: lane %0d write %0d outside a map in progress", lane, index));
      return;
    end
    expected = {maps[mask_slot][512 * lane + 2 * index + 1], maps[mask_slot][512 * lane + 2 * index]};
    if (pin_mask_address[lane][7:0] !== 8'(index) || pin_mask_data[lane] !== expected)
      fail($sformatf("mask rule: lane %0d write %0d at %03h with %h, the stream gives word %0d with %h", lane, index,
                     pin_mask_address[lane], pin_mask_data[lane], index, expected));
    if (index == 0) mask_half[lane] = pin_mask_address[lane][8];
    else if (pin_mask_address[lane][8] !== mask_half[lane])
      fail($sformatf("mask rule: lane %0d write %0d to half %b, the map began in half %b", lane, index,
                     pin_mask_address[lane][8], mask_half[lane]));
    if (pin_mask_address[lane][8] === pin_map_front[lane])
      fail($sformatf("mask rule: lane %0d write %0d to the front half %b", lane, index, pin_map_front[lane]));
    mask_count[lane] = index + 1;
    mask_checked[lane]++;
    busy[lane] = 1'b0;
    if (busy != 0) mask_beside_render[lane]++;
  endfunction

  // Check every strobe of this cycle at the lane pins
  function automatic void check_strobes();
    logic [3:0] busy;
    busy = rendering();
    for (int k = 0; k < LANES; k++) begin
      if (pin_field_start[k]) check_map_start(k);
      if (pin_mask_valid[k]) check_mask_write(k, busy);
      if (pin_rd_valid[k] && (busy & ~(4'b1 << k)) != 0) read_beside_render[k]++;
      if (fields_seen > 0 && expect_kind[fields_seen][k] == EXPECT_ABSENT) check_unjoined(k);
    end
  endfunction

  // Main checks, sampled in mid-cycle after the design has settled
  event cfg_tick;

  always @(negedge clk_px) begin : px_engine
    px_cycle++;
    bit_plane_port();
    if (!dut_px_rst_n) begin
      pins_known = 1'b0;
    end else begin
      check_port_registers();
      check_strobes();
    end
    if (!clk_cfg) -> cfg_tick;
  end

  // Signatures, CRC-32 over {tag, data} from the MSB
  logic [31:0] crc_table [0:15];
  logic [31:0] blank_sig [LANES];

  function automatic logic [31:0] crc_bits(logic [31:0] crc, logic [3:0] bits);
    logic feedback;
    for (int i = 3; i >= 0; i--) begin
      feedback = crc[31] ^ bits[i];
      crc = {crc[30:0], 1'b0};
      if (feedback) crc = crc ^ 32'h04C1_1DB7;
    end
    return crc;
  endfunction

  function automatic logic [31:0] crc_word(logic [31:0] crc, logic [19:0] tag, logic [63:0] data);
    logic [83:0] bits;
    bits = {tag, data};
    for (int i = 20; i >= 0; i--) crc = {crc[27:0], 4'd0} ^ crc_table[crc[31:28] ^ bits[4*i +: 4]];
    return crc;
  endfunction

  function automatic logic [19:0] band_tag(int row, int block, int plane);
    return {3'(plane), 11'(row), 6'(block)};
  endfunction

  function automatic void prepare_signatures();
    logic [31:0] crc;
    for (int n = 0; n < 16; n++) crc_table[n] = crc_bits(32'd0, 4'(n));
    for (int k = 0; k < LANES; k++) begin
      crc = 32'hFFFF_FFFF;
      for (int row = BAND_ROWS * k; row < BAND_ROWS * (k + 1); row++)
        for (int block = 0; block < BLOCKS; block++)
          for (int plane = 0; plane < PLANES; plane++)
            crc = crc_word(crc, band_tag(row, block, plane), 64'd0);
      blank_sig[k] = crc;
    end
  endfunction

  // Case files, read twice with two fill patterns so that a missing word shows
  logic [31:0] file_first [0:FILE_WORDS-1];
  logic [31:0] file_second [0:FILE_WORDS-1];
  logic [31:0] file_words [0:FILE_WORDS-1];

  function automatic int read_hex(string name);
    int count;
    for (int i = 0; i < FILE_WORDS; i++) begin
      file_first[i] = 32'hA5C3_0F1E;
      file_second[i] = 32'h5A3C_F0E1;
    end
    $readmemh({case_dir, "/", name}, file_first);
    $readmemh({case_dir, "/", name}, file_second);
    count = 0;
    while (count < FILE_WORDS && !(file_first[count] == 32'hA5C3_0F1E && file_second[count] == 32'h5A3C_F0E1)) begin
      file_words[count] = file_first[count];
      count++;
    end
    if (count == 0) fatal($sformatf("%s is missing or empty", name));
    return count;
  endfunction

  function automatic void load_scene(int slot, string scene);
    int count;
    count = read_hex({scene, ".addr"});
    if (count > 64) fatal($sformatf("%s.addr holds %0d writes", scene, count));
    for (int i = 0; i < count; i++) scene_address[slot][i] = file_words[i][11:0];
    scene_count[slot] = count;
    if (read_hex({scene, ".data"}) != count) fatal($sformatf("%s.data does not match %s.addr", scene, scene));
    for (int i = 0; i < count; i++) scene_value[slot][i] = file_words[i];
    if (read_hex({scene, ".pitch"}) != 1) fatal($sformatf("%s.pitch holds more than one sample", scene));
    scene_pitch[slot] = file_words[0][15:0];
  endfunction

  function automatic void load_map(int slot, string name);
    if (read_hex({name, ".hex"}) != MAP_WORDS) fatal($sformatf("%s.hex does not hold %0d words", name, MAP_WORDS));
    for (int i = 0; i < MAP_WORDS; i++) maps[slot][i] = file_words[i];
  endfunction

  function automatic logic [31:0] lane_signature(string stem, int lane);
    if (read_hex($sformatf("%s.s%0d.sig", stem, SAMPLES)) != LANES)
      fatal($sformatf("%s.s%0d.sig does not hold %0d words", stem, SAMPLES, LANES));
    return file_words[lane];
  endfunction

  // Band expectations of the scoreboard
  function automatic void expect_band(int field, int lane, int kind, string stem);
    expect_kind[field][lane] = kind;
    expect_name[field][lane] = kind == EXPECT_SIGNATURE ? stem : kind == EXPECT_BLANK ? "blank" : "absent";
    expect_sig[field][lane] = kind == EXPECT_SIGNATURE ? lane_signature(stem, lane) : kind == EXPECT_BLANK ? blank_sig[lane] : '0;
  endfunction

  function automatic void close_band(int lane);
    if (!band_open[lane]) return;
    band_open[lane] = 1'b0;
    if (expect_kind[band_field[lane]][lane] == EXPECT_ABSENT) return;
    if (band_words[lane] != BAND_WORDS) begin
      fail($sformatf("band rule: lane %0d field %0d ended with %0d of %0d words", lane, band_field[lane], band_words[lane],
                     BAND_WORDS));
      return;
    end
    bands_checked++;
    if (band_crc[lane] != expect_sig[band_field[lane]][lane])
      fail($sformatf("band rule: lane %0d field %0d signature %08h, the model gives %08h for %s", lane, band_field[lane],
                     band_crc[lane], expect_sig[band_field[lane]][lane], expect_name[band_field[lane]][lane]));
    else
      say($sformatf("lane %0d field %0d: %0d words, signature %08h matches the model (%s)", lane, band_field[lane],
                    band_words[lane], band_crc[lane], expect_name[band_field[lane]][lane]));
  endfunction

  function automatic void take_word(logic [19:0] tag, logic [63:0] data);
    int row;
    int lane;
    int index;
    row = int'(tag[16:6]);
    lane = row / BAND_ROWS;
    if (lane >= LANES || !band_open[lane] || expect_kind[band_field[lane]][lane] == EXPECT_ABSENT) begin
      fail($sformatf("band rule: word with tag %05h outside an expected band", tag));
      return;
    end
    index = band_words[lane];
    if (index >= BAND_WORDS
        || tag !== band_tag(BAND_ROWS * lane + index / (BLOCKS * PLANES), (index / PLANES) % BLOCKS, index % PLANES)) begin
      fail($sformatf("band rule: lane %0d field %0d word %0d has tag %05h out of order", lane, band_field[lane], index, tag));
      band_words[lane] = BAND_WORDS + 1;
      return;
    end
    band_crc[lane] = crc_word(band_crc[lane], tag, data);
    band_words[lane]++;
  endfunction

  // Open the field's bands, and check that each joined lane had its field_start in the last one
  function automatic void note_field_start();
    if (fields_seen == MAX_FIELDS) fatal("more field starts than the bench expects");
    for (int k = 0; k < LANES; k++)
      if (fields_seen > 0 && lane_starts[k] != int'(expect_kind[fields_seen][k] != EXPECT_ABSENT))
        fail($sformatf("field rule: lane %0d had %0d field_start strobes in field %0d", k, lane_starts[k], fields_seen));
    fields_seen++;
    mapping_expected = field_mapping();
    say($sformatf("field start %0d, mapping %h", fields_seen, mapping_expected));
    for (int k = 0; k < LANES; k++) begin
      lane_starts[k] = 0;
      close_band(k);
      band_open[k] = 1'b1;
      band_field[k] = fields_seen;
      band_words[k] = 0;
      band_crc[k] = 32'hFFFF_FFFF;
    end
  endfunction

  // Take bit-plane words and field starts
  function automatic void bit_plane_port();
    if (!rst_n || !dut_px_rst_n) return;
    if (field_start) note_field_start();
    if (bp_valid && bp_ready) begin
      words_taken++;
      take_word(bp_tag, bp_data);
    end
  endfunction

  // Register access, one at a time, on clk_cfg
  task automatic reg_write(logic [11:0] address, logic [31:0] data);
    @(cfg_tick);
    s_axi_awaddr = address;
    s_axi_wdata = data;
    s_axi_awvalid = 1'b1;
    s_axi_wvalid = 1'b1;
    s_axi_bready = 1'b1;
    while (!(s_axi_awready && s_axi_wready)) @(cfg_tick);
    @(cfg_tick);
    s_axi_awvalid = 1'b0;
    s_axi_wvalid = 1'b0;
    while (!s_axi_bvalid) @(cfg_tick);
    if (s_axi_bresp != 2'd0)
      fail($sformatf("status rule: write of %08h to %03h answered with response %0d", data, address, s_axi_bresp));
    note_register(address, data);
    @(cfg_tick);
    s_axi_bready = 1'b0;
  endtask

  task automatic reg_read(logic [11:0] address, output logic [31:0] data);
    @(cfg_tick);
    s_axi_araddr = address;
    s_axi_arvalid = 1'b1;
    s_axi_rready = 1'b1;
    while (!s_axi_arready) @(cfg_tick);
    @(cfg_tick);
    s_axi_arvalid = 1'b0;
    while (!s_axi_rvalid) @(cfg_tick);
    data = s_axi_rdata;
    @(cfg_tick);
    s_axi_rready = 1'b0;
  endtask

  task automatic status_expect(logic [31:0] mask, logic [31:0] value, string what);
    logic [31:0] data;
    reg_read(REG_STATUS, data);
    if ((data & mask) !== (value & mask))
      fail($sformatf("status rule: %s: STATUS reads %08h, expected %08h under mask %08h", what, data, value, mask));
  endtask

  task automatic status_wait(logic [31:0] mask, logic [31:0] value, int cycles, string what);
    logic [31:0] data;
    longint      deadline;
    deadline = px_cycle + cycles;
    forever begin
      reg_read(REG_STATUS, data);
      if ((data & mask) == value) return;
      if (px_cycle > deadline)
        fatal($sformatf("status rule: %s: STATUS reads %08h, expected %08h under mask %08h", what, data, value, mask));
      px_wait(16);
    end
  endtask

  // Stop or restart lanes; a stopped lane loses its map
  task automatic lane_control(logic [3:0] run, string what);
    reg_write(REG_LANE_CTRL, {28'd0, run});
    for (int k = 0; k < LANES; k++)
      if (!run[k]) map_held[k] = 1'b0;
    say(what);
  endtask

  // Pitch and mask streams
  logic [15:0] imu_queue [$];
  logic [32:0] msk_queue [$];
  int          msk_count = 0;

  // Drive each stream at the falling edge. Valid and ready seen there are those of the next rising
  // edge, so a transfer is noted then and its valid is dropped only at the falling edge after it.
  bit imu_transfer = 1'b0;
  bit msk_transfer = 1'b0;

  always @(negedge clk_imu) begin : imu_engine
    if (!rst_n) imu_valid = 1'b0;
    else if (imu_transfer) begin
      imu_valid = 1'b0;
      pitch_taken = imu_pitch;
    end
    if (rst_n && !imu_valid && imu_queue.size() > 0) begin
      imu_pitch = imu_queue.pop_front();
      imu_valid = 1'b1;
    end
    imu_transfer = rst_n && imu_valid && imu_ready;
  end

  always @(negedge clk_msk) begin : msk_engine
    if (!rst_n) msk_valid = 1'b0;
    else if (msk_transfer) begin
      msk_valid = 1'b0;
      msk_count++;
    end
    if (rst_n && !msk_valid && msk_queue.size() > 0) begin
      {msk_last, msk_data} = msk_queue.pop_front();
      msk_valid = 1'b1;
    end
    msk_transfer = rst_n && msk_valid && msk_ready;
  end

  task automatic send_map(int slot, string what);
    int     target;
    longint deadline;
    mask_slot = slot;
    for (int k = 0; k < LANES; k++) mask_count[k] = 0;
    target = msk_count + MAP_WORDS;
    for (int n = 0; n < MAP_WORDS; n++) msk_queue.push_back({n == MAP_WORDS - 1, maps[slot][n]});
    deadline = px_cycle + 8000;
    while (msk_count < target) begin
      px_wait(1);
      if (px_cycle > deadline) fatal($sformatf("%s: %0d of %0d mask words taken", what, msk_count - target + MAP_WORDS, MAP_WORDS));
    end
    status_wait(ST_MAP_WAITING | ST_MAP_ERROR, ST_MAP_WAITING, 400, what);
    say($sformatf("%s: %0d words sent, lanes rendering %b at the last one", what, MAP_WORDS, rendering()));
  endtask

  task automatic send_pitch(logic [15:0] value);
    imu_queue.push_back(value);
    while (imu_queue.size() > 0 || imu_valid) px_wait(1);
    say($sformatf("pitch %0d taken", $signed(value)));
  endtask

  // Waits
  task automatic px_wait(longint cycles);
    longint deadline;
    deadline = px_cycle + cycles;
    while (px_cycle < deadline) @(negedge clk_px);
  endtask

  task automatic wait_field(int field);
    longint deadline;
    deadline = px_cycle + 3 * longint'(FIELD_CYCLES);
    while (fields_seen < field) begin
      #(64.0 * PX_PERIOD_NS);
      if (px_cycle > deadline) fatal($sformatf("field start %0d not seen", field));
    end
  endtask

  task automatic wait_done(logic [3:0] lanes, string what);
    longint deadline;
    deadline = px_cycle + FIELD_CYCLES;
    while ((pin_out_done & lanes) != lanes) begin
      px_wait(8);
      if (px_cycle > deadline) fatal($sformatf("%s: bands not done", what));
    end
    px_wait(40);
    say($sformatf("%s: lanes %b done", what, lanes));
  endtask

  task automatic wait_bands(int field);
    longint deadline;
    bit     complete;
    deadline = px_cycle + FIELD_CYCLES;
    do begin
      px_wait(64);
      if (px_cycle > deadline) fatal($sformatf("bands of field %0d not complete", field));
      complete = 1'b1;
      for (int k = 0; k < LANES; k++)
        if (expect_kind[field][k] != EXPECT_ABSENT && band_words[k] < BAND_WORDS) complete = 1'b0;
    end while (!complete);
    px_wait(100);
  endtask

  task automatic write_scene(int slot, bit descriptors);
    for (int i = 0; i < scene_count[slot]; i++)
      if ((scene_address[slot][i] >= REG_DESC) == descriptors) reg_write(scene_address[slot][i], scene_value[slot][i]);
  endtask

  function automatic logic [31:0] joined_bits(logic [3:0] lanes);
    return {20'd0, lanes, 8'd0};
  endfunction

  function automatic logic [31:0] valid_bits(logic [3:0] lanes);
    return {16'd0, lanes, 12'd0};
  endfunction

  function automatic logic [31:0] ready_bits(logic [3:0] lanes);
    return {12'd0, lanes, 16'd0};
  endfunction

  // Report the figures, and fail where a case did not happen
  function automatic void report();
    for (int k = 0; k < LANES; k++) begin
      say($sformatf("port registers: lane %0d: map_* %0d loads and %0d cycles held, mask %0d and %0d, rd_data %0d and %0d",
                    k, map_loads[k], map_held_cycles[k], mask_loads[k], mask_held_cycles[k], read_loads[k], read_held_cycles[k]));
      say($sformatf("values: lane %0d: %0d field starts and %0d map writes checked, %0d writes and %0d reads while another lane rendered",
                    k, map_checked[k], mask_checked[k], mask_beside_render[k], read_beside_render[k]));
      if (map_loads[k] == 0 || mask_loads[k] == 0 || read_loads[k] == 0 || map_held_cycles[k] == 0
          || mask_held_cycles[k] == 0 || read_held_cycles[k] == 0)
        fail($sformatf("port register rule: lane %0d has a register that was never loaded or never held", k));
      if (mask_checked[k] != 3 * LANE_MAP_WRITES) fail($sformatf("mask rule: lane %0d took %0d map writes, not %0d", k, mask_checked[k], 3 * LANE_MAP_WRITES));
      if (mask_beside_render[k] == 0) fail($sformatf("mask rule: lane %0d had no map write while another lane rendered", k));
      if (read_beside_render[k] == 0) fail($sformatf("port register rule: lane %0d had no read data while another lane rendered", k));
    end
    say($sformatf("unjoined: lane 1: map pins held through %0d cycles of field 3, against %0d field_start strobes of the joined lanes",
                  unjoined_cycles[1], unjoined_starts[1]));
    if (unjoined_cycles[1] < FIELD_CYCLES - 1000 || unjoined_starts[1] != 3) fail("unjoined rule: lane 1 was not checked through field 3");
    say($sformatf("bit-exact: %0d bit-plane words taken, %0d bands checked against the model, %0d cycles of lane pins checked",
                  words_taken, bands_checked, port_cycles));
    if (bands_checked != 15) fail($sformatf("band rule: %0d bands checked, not 15", bands_checked));
  endfunction

  // Test
  initial begin : bench_main
    real imu_phase;
    real msk_phase;
    void'($value$plusargs("mutant=%d", mutant));
    void'($value$plusargs("cases=%s", case_dir));
    first_error_ends = $test$plusargs("first_error");
    imu_phase = 13.1;
    msk_phase = 7.7;
    say($sformatf("clk_px %0.3f ns, SAMPLES %0d, mutant %0d", PX_PERIOD_NS, SAMPLES, mutant));
    for (int k = 0; k < LANES; k++) begin
      band_open[k] = 1'b0;
      map_held[k] = 1'b0;
      front_expected[k] = 1'b0;
      joined_map[k] = {84'd0, 1'b0, 1'b1};
      mask_count[k] = 0;
      mask_half[k] = 1'b0;
      map_loads[k] = 0;
      map_held_cycles[k] = 0;
      mask_loads[k] = 0;
      mask_held_cycles[k] = 0;
      read_loads[k] = 0;
      read_held_cycles[k] = 0;
      map_checked[k] = 0;
      mask_checked[k] = 0;
      mask_beside_render[k] = 0;
      read_beside_render[k] = 0;
      unjoined_cycles[k] = 0;
      unjoined_starts[k] = 0;
      lane_starts[k] = 0;
    end

    // Start the clocks
    fork
      forever #(PX_PERIOD_NS / 2.0) clk_px = ~clk_px;
      begin
        #(imu_phase);
        forever #(IMU_PERIOD_NS / 2.0) clk_imu = ~clk_imu;
      end
      begin
        #(msk_phase);
        forever #(MSK_PERIOD_NS / 2.0) clk_msk = ~clk_msk;
      end
      forever begin
        #(100000.0 * PX_PERIOD_NS);
        if (px_cycle > 2_000_000) fatal($sformatf("watchdog: %0d cycles", px_cycle));
      end
    join_none

    // Load the cases and set each band's expectation
    prepare_signatures();
    if (read_hex("blank.sig") != LANES) fatal("blank.sig does not hold four words");
    for (int k = 0; k < LANES; k++)
      if (file_words[k] != blank_sig[k]) fatal($sformatf("blank.sig lane %0d is %08h, the bench computes %08h", k, file_words[k], blank_sig[k]));
    load_scene(0, "scene_dense");
    load_scene(1, "scene_main");
    load_map(0, "map_a");
    load_map(1, "map_b");
    for (int k = 0; k < LANES; k++) begin
      expect_band(1, k, EXPECT_BLANK, "");
      expect_band(2, k, EXPECT_SIGNATURE, "scene_dense.map_b");
      expect_band(3, k, k == 1 ? EXPECT_ABSENT : EXPECT_SIGNATURE, "scene_main.map_b");
      expect_band(4, k, EXPECT_SIGNATURE, "scene_main.map_a");
    end

    // Reset and bring up with scene_dense and map_a
    #(1.3);
    rst_n = 1'b0;
    #(250.0);
    rst_n = 1'b1;
    reg_write(REG_FIELD_LENGTH, FIELD_CYCLES);
    write_scene(0, 1'b0);
    write_scene(0, 1'b1);
    reg_write(REG_CTRL, 32'd1);
    send_pitch(scene_pitch[0]);
    status_wait(ST_LANE_READY, ST_LANE_READY, 2000, "lanes ready after reset");
    send_map(0, "map_a before field 1");

    // Commit scene_main's descriptors, drawn in field 2 and shown from field 3
    wait_field(1);
    write_scene(1, 1'b1);
    reg_write(REG_CTRL, 32'd1);

    // Case: map_b to every lane while the lanes render field 1
    px_wait(20000);
    send_map(1, "map_b in field 1");
    wait_field(2);
    status_expect(ST_MAP_VALID | ST_LANE_JOINED | ST_MAP_WAITING, valid_bits(4'hF) | joined_bits(4'hF), "map_b swapped at field start 2");

    // Set scene_main's mapping and pitch for field 3
    write_scene(1, 1'b0);
    send_pitch(scene_pitch[1]);

    // Case: lane 1 stopped after its band, then field 3 runs without it
    wait_done(4'hF, "field 2");
    lane_control(4'hD, "lane 1 stopped");
    px_wait(40);
    status_expect(ready_bits(4'h2) | joined_bits(4'h2) | valid_bits(4'h2), 0, "lane 1 stopped");
    wait_field(3);
    status_expect(ST_MAP_VALID | ST_LANE_JOINED, valid_bits(4'hD) | joined_bits(4'hD), "field 3 without lane 1");

    // Case: lane 1 restarted, then map_a to every lane while lanes 0, 2 and 3 render field 3
    px_wait(20000);
    lane_control(4'hF, "lane 1 restarted");
    status_wait(ST_LANE_READY | ST_LANE_JOINED, ST_LANE_READY | joined_bits(4'hD), 400, "lane 1 ready, not joined");
    send_map(0, "map_a in field 3");
    wait_field(4);
    status_expect(ST_MAP_VALID | ST_LANE_JOINED | ST_MAP_WAITING, valid_bits(4'hF) | joined_bits(4'hF), "map_a swapped at field start 4");

    // Let every band of field 4 end and check it
    wait_bands(4);
    for (int k = 0; k < LANES; k++) close_band(k);
    for (int k = 0; k < LANES; k++)
      if (lane_starts[k] != 1) fail($sformatf("field rule: lane %0d had %0d field_start strobes in field 4", k, lane_starts[k]));

    report();
    if (error_count == 0) begin
      say("passed");
      $display("PORT BENCH PASS");
    end else begin
      $display("PORT BENCH FAIL: %0d errors", error_count);
    end
    $finish;
  end

endmodule
