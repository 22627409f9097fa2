// Compositor top-level testbench
`timescale 1ns/1ps

module gpc_tb;

  // Band and field geometry
  localparam int LANES = 4;
  localparam int BAND_ROWS = 288;
  localparam int BLOCKS = 18;
  localparam int PLANES = 8;
  localparam int BAND_WORDS = BAND_ROWS * BLOCKS * PLANES;
  localparam int BAND_CYCLE_LIMIT = 331776;
  localparam int FIELD_CYCLES = 340000;
  localparam int FIELD_LENGTH_RESET = 497664;
  localparam int MAP_WORDS = 2048;
  localparam int FIFO_WORDS = 16;
  localparam int MAX_FIELDS = 8;
  localparam int FILE_WORDS = MAP_WORDS + 1;
  localparam int TXN_SLOTS = 256;
  localparam int STOP_EFFECT_CYCLES = 2;
  localparam int MASK_STALL_LIMIT = 32;

  // Clock and reset figures
  localparam real IMU_PERIOD_NS = 62.5;
  localparam real MSK_PERIOD_NS = 20.0;
  localparam real RESET_MIN_NS = 125.0;

  // Register map
  localparam logic [11:0] REG_ID = 12'h000;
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
  localparam logic [11:0] REG_PITCH = 12'h02C;
  localparam logic [11:0] REG_FIELD_COUNT = 12'h030;
  localparam logic [11:0] REG_DESC = 12'h100;
  localparam logic [31:0] ID_VALUE = 32'h47504331;

  // STATUS fields
  localparam logic [31:0] ST_COMMIT_PENDING = 32'h0000_0001;
  localparam logic [31:0] ST_OVERRUN = 32'h0000_0002;
  localparam logic [31:0] ST_MAP_ERROR = 32'h0000_0004;
  localparam logic [31:0] ST_RASTER_VALID = 32'h0000_0008;
  localparam logic [31:0] ST_MAP_WAITING = 32'h0000_0010;
  localparam logic [31:0] ST_LANE_JOINED = 32'h0000_0F00;
  localparam logic [31:0] ST_MAP_VALID = 32'h0000_F000;
  localparam logic [31:0] ST_LANE_READY = 32'h000F_0000;

  // AXI responses
  localparam logic [1:0] RESP_OKAY = 2'd0;
  localparam logic [1:0] RESP_SLVERR = 2'd2;

  // Band expectations
  localparam int EXPECT_ANY = 0;
  localparam int EXPECT_BLANK = 1;
  localparam int EXPECT_SIGNATURE = 2;
  localparam int EXPECT_ABSENT = 3;

  // Map slots
  localparam int MAP_A = 0;
  localparam int MAP_B = 1;
  localparam int MAP_FULL = 2;

  logic        clk_px = 1'b0;
  logic        clk_cfg = 1'b0;
  logic        clk_imu = 1'b0;
  logic        clk_msk = 1'b0;
  logic        rst_n = 1'b1;
  logic        test_mode = 1'b0;
  logic        scan_en = 1'b0;
  logic [23:0] scan_in = '0;
  logic [23:0] scan_out;

  logic [11:0] s_axi_awaddr = '0;
  logic        s_axi_awvalid = 1'b0;
  logic        s_axi_awready;
  logic [31:0] s_axi_wdata = '0;
  logic [3:0]  s_axi_wstrb = '0;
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
  logic        bp_ready = 1'b0;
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

  // Bench options
  real         period_ns = 8.372;
  string       test_name = "workload";
  string       case_dir = "tests/cases";
  int          seed = 1;
  int          samples = 4;
  longint      max_cycles = 2_000_000;
  int unsigned random_state = 32'h1234_5678;
  int          error_count = 0;

  // Pseudo-random numbers from +seed
  function automatic int unsigned random_next();
    random_state = random_state ^ (random_state << 13);
    random_state = random_state ^ (random_state >> 17);
    random_state = random_state ^ (random_state << 5);
    return random_state;
  endfunction

  function automatic int random_range(int low, int high);
    return low + int'(random_next() % (high - low + 1));
  endfunction

  // Report progress and errors
  longint px_cycle = 0;

  function automatic void say(string message);
    $display("[%0d] %s: %s", px_cycle, test_name, message);
  endfunction

  function automatic void fail(string message);
    error_count++;
    $display("[%0d] %s: ERROR %s", px_cycle, test_name, message);
    if (error_count >= 20) begin
      $display("BENCH FAIL %s: stopped after %0d errors", test_name, error_count);
      $finish;
    end
  endfunction

  function automatic void fatal(string message);
    $display("[%0d] %s: ERROR %s", px_cycle, test_name, message);
    $display("BENCH FAIL %s: %s", test_name, message);
    $finish;
  endfunction

  // Toggle clk_cfg on clk_px rising edges, and hold it low in test mode
  always @(posedge clk_px) begin
    clk_cfg = test_mode ? 1'b0 : ~clk_cfg;
  end

  // Drive each port from the clock that its domain runs on, clk_px in test mode
  wire cfg_port_clock = test_mode ? clk_px : clk_cfg;
  wire imu_port_clock = test_mode ? clk_px : clk_imu;
  wire msk_port_clock = test_mode ? clk_px : clk_msk;

  // Count each domain's edges since reset release
  int cfg_edges = 0;
  int imu_edges = 0;
  int msk_edges = 0;

  always @(posedge cfg_port_clock or negedge rst_n) begin
    if (!rst_n) cfg_edges <= 0;
    else cfg_edges <= cfg_edges + 1;
  end

  always @(posedge imu_port_clock or negedge rst_n) begin
    if (!rst_n) imu_edges <= 0;
    else imu_edges <= imu_edges + 1;
  end

  always @(posedge msk_port_clock or negedge rst_n) begin
    if (!rst_n) msk_edges <= 0;
    else msk_edges <= msk_edges + 1;
  end

  // Signature of one word, CRC-32 over {tag, data} from the MSB
  logic [31:0] crc_table [0:15];

  function automatic logic [31:0] crc_bits(logic [31:0] crc, logic [3:0] bits);
    logic feedback;
    for (int i = 3; i >= 0; i--) begin
      feedback = crc[31] ^ bits[i];
      crc = {crc[30:0], 1'b0};
      if (feedback) crc = crc ^ 32'h04C1_1DB7;
    end
    return crc;
  endfunction

  function automatic void fill_crc_table();
    for (int n = 0; n < 16; n++) crc_table[n] = crc_bits(32'd0, 4'(n));
  endfunction

  function automatic logic [31:0] crc_word(logic [31:0] crc, logic [19:0] tag, logic [63:0] data);
    logic [83:0] bits;
    bits = {tag, data};
    for (int i = 20; i >= 0; i--) crc = {crc[27:0], 4'd0} ^ crc_table[crc[31:28] ^ bits[4*i +: 4]];
    return crc;
  endfunction

  function automatic logic [19:0] band_tag(int row, int block, int plane);
    logic [19:0] tag;
    tag[19:17] = 3'(plane);
    tag[16:6] = 11'(row);
    tag[5:0] = 6'(block);
    return tag;
  endfunction

  // Case files
  logic [31:0] file_first [0:FILE_WORDS-1];
  logic [31:0] file_second [0:FILE_WORDS-1];
  logic [31:0] file_words [0:FILE_WORDS-1];

  // Read a hex file twice with two fill patterns, so that a missing word shows
  function automatic int read_hex(string path);
    int count;
    for (int i = 0; i < FILE_WORDS; i++) begin
      file_first[i] = 32'hA5C3_0F1E;
      file_second[i] = 32'h5A3C_F0E1;
    end
    $readmemh(path, file_first);
    $readmemh(path, file_second);
    count = 0;
    while (count < FILE_WORDS && !(file_first[count] == 32'hA5C3_0F1E && file_second[count] == 32'h5A3C_F0E1)) begin
      file_words[count] = file_first[count];
      count++;
    end
    for (int i = count; i < FILE_WORDS; i++) begin
      if (!(file_first[i] == 32'hA5C3_0F1E && file_second[i] == 32'h5A3C_F0E1)) fatal($sformatf("%s has a gap at word %0d", path, i));
    end
    if (count == 0) fatal($sformatf("%s is missing or empty", path));
    return count;
  endfunction

  function automatic string case_path(string name);
    return {case_dir, "/", name};
  endfunction

  function automatic logic [LANES-1:0][31:0] read_signature(string name);
    logic [LANES-1:0][31:0] signature;
    int                     count;
    count = read_hex(case_path(name));
    if (count != LANES) fatal($sformatf("%s holds %0d words, not %0d", name, count, LANES));
    for (int k = 0; k < LANES; k++) signature[k] = file_words[k];
    return signature;
  endfunction

  function automatic logic [LANES-1:0][31:0] scene_signature(string scene, string map_name);
    return read_signature($sformatf("%s.%s.s%0d.sig", scene, map_name, samples));
  endfunction

  // Scenes and maps
  int          scene_count = 0;
  logic [11:0] scene_address [0:FILE_WORDS-1];
  logic [31:0] scene_value [0:FILE_WORDS-1];
  logic [15:0] scene_pitch = '0;
  logic [31:0] maps [0:2][0:MAP_WORDS-1];

  function automatic void load_scene(string scene);
    int count;
    count = read_hex(case_path({scene, ".addr"}));
    for (int i = 0; i < count; i++) scene_address[i] = file_words[i][11:0];
    scene_count = count;
    count = read_hex(case_path({scene, ".data"}));
    if (count != scene_count) fatal($sformatf("%s.data holds %0d words for %0d addresses", scene, count, scene_count));
    for (int i = 0; i < count; i++) scene_value[i] = file_words[i];
    count = read_hex(case_path({scene, ".pitch"}));
    if (count != 1) fatal($sformatf("%s.pitch holds %0d words", scene, count));
    scene_pitch = file_words[0][15:0];
    say($sformatf("scene %s: %0d register writes, pitch %0d", scene, scene_count, $signed(scene_pitch)));
  endfunction

  function automatic void load_map(string map_name, int slot);
    int count;
    count = read_hex(case_path({map_name, ".hex"}));
    if (count != MAP_WORDS) fatal($sformatf("%s.hex holds %0d words, not %0d", map_name, count, MAP_WORDS));
    for (int i = 0; i < MAP_WORDS; i++) maps[slot][i] = file_words[i];
  endfunction

  // Scoreboard state
  int                     fields_seen = 0;
  longint                 field_cycle [0:MAX_FIELDS];
  int                     field_mask_words [0:MAX_FIELDS];
  int                     expect_kind [1:MAX_FIELDS][LANES];
  logic [31:0]            expect_sig [1:MAX_FIELDS][LANES];
  string                  expect_stem [1:MAX_FIELDS][LANES];
  logic [LANES-1:0][31:0] blank_sig;
  int                     field_length = FIELD_LENGTH_RESET;
  bit                     overrun_allowed = 1'b0;
  longint                 release_cycle = 0;
  int                     bands_checked = 0;

  bit          band_open [LANES];
  bit          band_done [LANES];
  bit          band_bad [LANES];
  bit          band_cut [LANES];
  int          band_stop_txn [LANES];
  int          band_stop_words [LANES];
  bit          band_stop_held [LANES];
  logic [19:0] band_stop_tag [LANES];
  logic [63:0] band_stop_data [LANES];
  string       band_stem [LANES];
  logic [31:0] band_row_crc [LANES];
  logic [31:0] band_row_sig [LANES][0:BAND_ROWS-1];
  int          band_field [LANES];
  int          band_kind [LANES];
  logic [31:0] band_expected [LANES];
  logic [31:0] band_crc [LANES];
  int          band_words [LANES];
  int          band_row [LANES];
  int          band_block [LANES];
  int          band_plane [LANES];
  longint      band_first_cycle [LANES];
  longint      band_last_block_cycle [LANES];
  longint      band_cycles [1:MAX_FIELDS][LANES];

  // Compute the blank band signatures
  function automatic void compute_blank_signatures();
    logic [31:0] crc;
    for (int k = 0; k < LANES; k++) begin
      crc = 32'hFFFF_FFFF;
      for (int row = BAND_ROWS * k; row < BAND_ROWS * (k + 1); row++)
        for (int block = 0; block < BLOCKS; block++)
          for (int plane = 0; plane < PLANES; plane++)
            crc = crc_word(crc, band_tag(row, block, plane), 64'd0);
      blank_sig[k] = crc;
    end
  endfunction

  function automatic void scoreboard_reset();
    fields_seen = 0;
    overrun_allowed = 1'b0;
    field_length = FIELD_LENGTH_RESET;
    for (int n = 1; n <= MAX_FIELDS; n++)
      for (int k = 0; k < LANES; k++) begin
        expect_kind[n][k] = EXPECT_ANY;
        expect_sig[n][k] = '0;
        expect_stem[n][k] = "";
        band_cycles[n][k] = 0;
      end
    for (int k = 0; k < LANES; k++) begin
      band_open[k] = 1'b0;
      band_done[k] = 1'b0;
      band_bad[k] = 1'b0;
      band_cut[k] = 1'b0;
      band_stop_txn[k] = -1;
    end
  endfunction

  function automatic void expect_band(int field, int lane, int kind, logic [31:0] signature);
    expect_kind[field][lane] = kind;
    expect_sig[field][lane] = signature;
    expect_stem[field][lane] = "";
  endfunction

  function automatic void expect_field(int field, int kind, logic [LANES-1:0][31:0] signature);
    for (int k = 0; k < LANES; k++) expect_band(field, k, kind, signature[k]);
  endfunction

  // Expect a scene with a map in every lane, keeping the row file for diagnosis
  function automatic void expect_scene(int field, string scene, string map_name);
    logic [LANES-1:0][31:0] signature;
    signature = scene_signature(scene, map_name);
    for (int k = 0; k < LANES; k++) begin
      expect_band(field, k, EXPECT_SIGNATURE, signature[k]);
      expect_stem[field][k] = $sformatf("%s.%s.s%0d", scene, map_name, samples);
    end
  endfunction

  function automatic string kind_name(int kind);
    case (kind)
      EXPECT_BLANK: return "blank";
      EXPECT_SIGNATURE: return "content";
      default: return "any";
    endcase
  endfunction

  function automatic void close_band(int lane);
    if (band_open[lane] && !band_done[lane] && !band_cut[lane] && !band_bad[lane])
      fail($sformatf("lane %0d: band of field %0d has %0d of %0d words at the next field start",
                     lane, band_field[lane], band_words[lane], BAND_WORDS));
    band_open[lane] = 1'b0;
  endfunction

  function automatic void open_band(int lane, int field);
    band_kind[lane] = expect_kind[field][lane];
    band_expected[lane] = band_kind[lane] == EXPECT_BLANK ? blank_sig[lane] : expect_sig[field][lane];
    band_open[lane] = band_kind[lane] != EXPECT_ABSENT;
    band_done[lane] = 1'b0;
    band_bad[lane] = 1'b0;
    band_cut[lane] = 1'b0;
    band_stop_txn[lane] = -1;
    band_stop_words[lane] = 0;
    band_stop_held[lane] = 1'b0;
    band_stem[lane] = expect_stem[field][lane];
    band_row_crc[lane] = 32'hFFFF_FFFF;
    band_field[lane] = field;
    band_crc[lane] = 32'hFFFF_FFFF;
    band_words[lane] = 0;
    band_row[lane] = BAND_ROWS * lane;
    band_block[lane] = 0;
    band_plane[lane] = 0;
    band_first_cycle[lane] = -1;
    band_last_block_cycle[lane] = -1;
  endfunction

  function automatic void note_field_start();
    longint gap;
    if (fields_seen == MAX_FIELDS) begin
      fail("more field starts than the bench tracks");
      return;
    end
    fields_seen++;
    field_cycle[fields_seen] = px_cycle;
    field_mask_words[fields_seen] = msk_count;
    if (fields_seen == 1) begin
      gap = px_cycle - release_cycle;
      if (gap < field_length - 4 || gap > field_length + 16)
        fail($sformatf("first field start %0d cycles after reset release, FIELD_LENGTH is %0d", gap, field_length));
    end else begin
      gap = px_cycle - field_cycle[fields_seen - 1];
      if (gap != field_length && !(overrun_allowed && gap % field_length == 0))
        fail($sformatf("field start %0d cycles after the previous one, FIELD_LENGTH is %0d", gap, field_length));
    end
    say($sformatf("field start %0d", fields_seen));
    for (int k = 0; k < LANES; k++) begin
      close_band(k);
      open_band(k, fields_seen);
    end
  endfunction

  // Name the first rows that differ from the model's row signatures
  function automatic void locate_rows(int lane);
    int count;
    int shown;
    if (band_stem[lane] == "") return;
    count = read_hex(case_path({band_stem[lane], ".rows"}));
    if (count != BAND_ROWS * LANES) return;
    shown = 0;
    for (int r = 0; r < BAND_ROWS && shown < 4; r++) begin
      if (band_row_sig[lane][r] != file_words[BAND_ROWS * lane + r]) begin
        say($sformatf("lane %0d row %0d differs from %s.rows", lane, BAND_ROWS * lane + r, band_stem[lane]));
        shown++;
      end
    end
  endfunction

  function automatic void finish_band(int lane);
    string verdict;
    band_done[lane] = 1'b1;
    band_cycles[band_field[lane]][lane] = band_last_block_cycle[lane] - band_first_cycle[lane] + 64;
    bands_checked++;
    verdict = "order only";
    if (band_kind[lane] == EXPECT_BLANK || band_kind[lane] == EXPECT_SIGNATURE) begin
      if (band_crc[lane] == band_expected[lane]) verdict = "match";
      else begin
        verdict = $sformatf("expected %08h", band_expected[lane]);
        fail($sformatf("lane %0d field %0d: signature %08h, expected %08h (%s)", lane, band_field[lane],
                       band_crc[lane], band_expected[lane], kind_name(band_kind[lane])));
        if (band_kind[lane] == EXPECT_SIGNATURE) locate_rows(lane);
      end
    end
    say($sformatf("lane %0d field %0d: %0d words, %s signature %08h %s, %0d band cycles", lane, band_field[lane],
                  band_words[lane], kind_name(band_kind[lane]), band_crc[lane], verdict,
                  band_cycles[band_field[lane]][lane]));
  endfunction

  function automatic void take_word(logic [19:0] tag, logic [63:0] data);
    int row;
    int block;
    int plane;
    int lane;
    row = int'(tag[16:6]);
    block = int'(tag[5:0]);
    plane = int'(tag[19:17]);
    if (row >= BAND_ROWS * LANES) begin
      fail($sformatf("bp_tag %05h names row %0d", tag, row));
      return;
    end
    lane = row / BAND_ROWS;
    if (!band_open[lane] || band_done[lane]) begin
      fail($sformatf("lane %0d sent a word outside a band (row %0d block %0d plane %0d)", lane, row, block, plane));
      return;
    end
    if (band_stop_txn[lane] >= 0 && txn[band_stop_txn[lane]].accept_cycle >= 0
        && px_cycle > txn[band_stop_txn[lane]].accept_cycle + STOP_EFFECT_CYCLES) begin
      band_stop_words[lane]++;
      if (band_stop_words[lane] > 1 || !band_stop_held[lane] || tag !== band_stop_tag[lane] || data !== band_stop_data[lane]) begin
        if (!band_bad[lane])
          fail($sformatf("lane %0d sent row %0d block %0d plane %0d after its stop, which was not in the bp_* register when the stop took effect",
                         lane, row, block, plane));
        band_bad[lane] = 1'b1;
      end
    end
    if (band_bad[lane]) return;
    if (row != band_row[lane] || block != band_block[lane] || plane != band_plane[lane]) begin
      fail($sformatf("lane %0d field %0d word %0d: row %0d block %0d plane %0d, expected row %0d block %0d plane %0d",
                     lane, band_field[lane], band_words[lane], row, block, plane,
                     band_row[lane], band_block[lane], band_plane[lane]));
      band_bad[lane] = 1'b1;
      return;
    end
    band_crc[lane] = crc_word(band_crc[lane], tag, data);
    band_row_crc[lane] = crc_word(band_row_crc[lane], tag, data);
    if (block == BLOCKS - 1 && plane == PLANES - 1) begin
      band_row_sig[lane][row - BAND_ROWS * lane] = band_row_crc[lane];
      band_row_crc[lane] = 32'hFFFF_FFFF;
    end
    band_words[lane]++;
    if (band_words[lane] == 1) band_first_cycle[lane] = px_cycle;
    if (block == BLOCKS - 1 && plane == 0 && row == BAND_ROWS * lane + BAND_ROWS - 1) band_last_block_cycle[lane] = px_cycle;

    // Step to the next tag of the band
    band_plane[lane]++;
    if (band_plane[lane] == PLANES) begin
      band_plane[lane] = 0;
      band_block[lane]++;
      if (band_block[lane] == BLOCKS) begin
        band_block[lane] = 0;
        band_row[lane]++;
      end
    end
    if (band_words[lane] == BAND_WORDS) finish_band(lane);
  endfunction

  // Mark a lane whose run request falls with a LANE_CTRL write
  function automatic void lane_stopping(int lane, int id);
    band_cut[lane] = 1'b1;
    band_stop_txn[lane] = id;
    band_stop_words[lane] = 0;
    band_stop_held[lane] = 1'b0;
  endfunction

  // Note the word in the bp_* register once a lane's stop has taken effect. The bench samples in
  // mid-cycle, a LANE_CTRL write accepted at sample N lands on the clk_cfg edge that follows, and
  // clk_px sees the new request by the next clk_cfg edge, two clk_px cycles later. From that cycle
  // the lane's queued and skid words are discarded, and only the word then in the bp_* register,
  // seen at sample N + 3, may still leave. Words taken up to sample N + 2 left before the stop.
  function automatic void note_stop_word();
    for (int k = 0; k < LANES; k++) begin
      if (band_stop_txn[k] >= 0 && txn[band_stop_txn[k]].accept_cycle >= 0
          && px_cycle == txn[band_stop_txn[k]].accept_cycle + STOP_EFFECT_CYCLES + 1) begin
        band_stop_held[k] = bp_valid === 1'b1 && int'(bp_tag[16:6]) / BAND_ROWS == k;
        band_stop_tag[k] = bp_tag;
        band_stop_data[k] = bp_data;
      end
    end
  endfunction

  // Bit-plane port
  bit          reset_seen = 1'b0;
  bit          bp_held = 1'b0;
  logic [63:0] bp_held_data = '0;
  logic [19:0] bp_held_tag = '0;
  bit          field_start_last = 1'b0;
  bit          bp_drops = 1'b0;
  bit          bp_dropped_last = 1'b0;
  longint      bp_low_until = 0;
  longint      bp_words = 0;
  longint      bp_last_cycle = 0;

  function automatic bit bp_ready_choice();
    if (px_cycle < bp_low_until) return 1'b0;
    if (bp_drops && !bp_dropped_last && random_next() % 8 == 0) begin
      bp_dropped_last = 1'b1;
      return 1'b0;
    end
    bp_dropped_last = 1'b0;
    return 1'b1;
  endfunction

  // Sample and drive the clk_px and clk_cfg ports in mid-cycle
  always @(negedge clk_px) begin : px_engine
    bit ready;
    px_cycle++;
    if (reset_seen && !rst_n) begin
      if (bp_valid !== 1'b0) fail("bp_valid high while in reset");
      if (field_start !== 1'b0) fail("field_start high while in reset");
      bp_held = 1'b0;
      field_start_last = 1'b0;
    end else if (reset_seen) begin
      if (field_start && field_start_last) fail("field_start high for more than one cycle");
      else if (field_start) note_field_start();
      field_start_last = field_start;
      if (bp_held && !bp_valid) fail("bp_valid fell before bp_ready");
      else if (bp_held && (bp_data !== bp_held_data || bp_tag !== bp_held_tag)) fail("bp word changed while bp_ready was low");
    end

    // Decide bp_ready for the next edge
    if (reset_seen && rst_n) note_stop_word();
    ready = bp_ready_choice();
    bp_held = 1'b0;
    if (reset_seen && rst_n && bp_valid) begin
      if (ready) begin
        bp_words++;
        bp_last_cycle = px_cycle;
        take_word(bp_tag, bp_data);
      end else begin
        bp_held = 1'b1;
        bp_held_data = bp_data;
        bp_held_tag = bp_tag;
      end
    end
    bp_ready = ready;
    if (!clk_cfg) cfg_tick();
  end

  // AXI transactions
  typedef struct {
    bit          write;
    logic [11:0] address;
    logic [31:0] data;
    logic [3:0]  strobe;
    bit          done;
    bit          aborted;
    logic [1:0]  resp;
    logic [31:0] rdata;
    longint      accept_cycle;
    int          accept_edge;
  } axi_txn_t;

  axi_txn_t    txn [TXN_SLOTS];
  int          txn_next = 0;
  int          write_queue [$];
  int          read_queue [$];
  int          write_wait [$];
  int          read_wait [$];
  int          write_offer = -1;
  int          read_offer = -1;
  bit          offer_early = 1'b0;
  bit          bready_hold = 1'b0;
  bit          rready_hold = 1'b0;
  bit          bready_drops = 1'b0;
  bit          rready_drops = 1'b0;
  bit          bready_dropped = 1'b0;
  bit          rready_dropped = 1'b0;
  bit          b_held = 1'b0;
  bit          r_held = 1'b0;
  logic [1:0]  b_held_resp = '0;
  logic [1:0]  r_held_resp = '0;
  logic [31:0] r_held_data = '0;
  int          first_write_edge = 0;
  int          first_read_edge = 0;

  function automatic int axi_issue(bit write, logic [11:0] address, logic [31:0] data, logic [3:0] strobe);
    int id;
    id = txn_next;
    txn_next = (txn_next + 1) % TXN_SLOTS;
    txn[id].write = write;
    txn[id].address = address;
    txn[id].data = data;
    txn[id].strobe = strobe;
    txn[id].done = 1'b0;
    txn[id].aborted = 1'b0;
    txn[id].resp = 2'b11;
    txn[id].rdata = '0;
    txn[id].accept_cycle = -1;
    txn[id].accept_edge = -1;
    if (write) write_queue.push_back(id);
    else read_queue.push_back(id);
    return id;
  endfunction

  function automatic void axi_abort(int id);
    txn[id].aborted = 1'b1;
    txn[id].done = 1'b1;
  endfunction

  function automatic void axi_abort_all();
    if (write_offer >= 0) axi_abort(write_offer);
    if (read_offer >= 0) axi_abort(read_offer);
    foreach (write_wait[i]) axi_abort(write_wait[i]);
    foreach (read_wait[i]) axi_abort(read_wait[i]);
    write_offer = -1;
    read_offer = -1;
    write_wait.delete();
    read_wait.delete();
  endfunction

  function automatic bit ready_choice(bit hold, bit drops, inout bit dropped);
    if (hold) return 1'b0;
    if (drops && !dropped && random_next() % 4 == 0) begin
      dropped = 1'b1;
      return 1'b0;
    end
    dropped = 1'b0;
    return 1'b1;
  endfunction

  function automatic void cfg_tick();
    bit bready_next;
    bit rready_next;
    int writes_before;
    int reads_before;
    int writes_after;
    int reads_after;
    int id;
    if (!reset_seen) return;
    if (!rst_n) begin
      if (s_axi_awready || s_axi_wready || s_axi_arready) fail("AXI ready high while in reset");
      if (s_axi_bvalid || s_axi_rvalid) fail("AXI response valid while in reset");
      axi_abort_all();
      s_axi_awvalid = 1'b0;
      s_axi_wvalid = 1'b0;
      s_axi_arvalid = 1'b0;
      b_held = 1'b0;
      r_held = 1'b0;
      return;
    end
    if (!test_mode && cfg_edges < 3 && (s_axi_awready || s_axi_wready || s_axi_arready))
      fail($sformatf("AXI ready high at clk_cfg edge %0d after reset release", cfg_edges + 1));

    // Check responses held from the last cycle
    if (b_held && (!s_axi_bvalid || s_axi_bresp !== b_held_resp)) fail("write response changed before s_axi_bready");
    if (r_held && (!s_axi_rvalid || s_axi_rresp !== r_held_resp || s_axi_rdata !== r_held_data))
      fail("read response changed before s_axi_rready");

    writes_before = write_wait.size();
    reads_before = read_wait.size();

    // Take the write response
    bready_next = ready_choice(bready_hold, bready_drops, bready_dropped);
    b_held = 1'b0;
    writes_after = write_wait.size();
    if (s_axi_bvalid && write_wait.size() == 0) fail("s_axi_bvalid without an outstanding write");
    else if (s_axi_bvalid && bready_next) begin
      id = write_wait.pop_front();
      txn[id].resp = s_axi_bresp;
      txn[id].done = 1'b1;
      writes_after = write_wait.size();
    end else if (s_axi_bvalid) begin
      b_held = 1'b1;
      b_held_resp = s_axi_bresp;
    end

    // Take the read response
    rready_next = ready_choice(rready_hold, rready_drops, rready_dropped);
    r_held = 1'b0;
    reads_after = read_wait.size();
    if (s_axi_rvalid && read_wait.size() == 0) fail("s_axi_rvalid without an outstanding read");
    else if (s_axi_rvalid && rready_next) begin
      id = read_wait.pop_front();
      txn[id].resp = s_axi_rresp;
      txn[id].rdata = s_axi_rdata;
      txn[id].done = 1'b1;
      if (s_axi_rresp != RESP_OKAY) fail($sformatf("read of %03h answered with response %0d", txn[id].address, s_axi_rresp));
      reads_after = read_wait.size();
    end else if (s_axi_rvalid) begin
      r_held = 1'b1;
      r_held_resp = s_axi_rresp;
      r_held_data = s_axi_rdata;
    end

    // Offer the next write, one at a time unless probing
    if (write_offer < 0 && write_queue.size() > 0 && (writes_before == 0 || offer_early))
      write_offer = write_queue.pop_front();
    if (write_offer >= 0) begin
      s_axi_awaddr = txn[write_offer].address;
      s_axi_wdata = txn[write_offer].data;
      s_axi_wstrb = txn[write_offer].strobe;
      s_axi_awvalid = 1'b1;
      s_axi_wvalid = 1'b1;
      if (s_axi_awready !== s_axi_wready) fail("s_axi_awready and s_axi_wready differ while a write is offered");
      else if (s_axi_awready) begin
        if (writes_after > 0) fail("write accepted before the previous write response was taken");
        if (first_write_edge == 0) first_write_edge = cfg_edges + 1;
        txn[write_offer].accept_cycle = px_cycle;
        txn[write_offer].accept_edge = cfg_edges + 1;
        write_wait.push_back(write_offer);
        write_offer = -1;
      end
    end else begin
      s_axi_awvalid = 1'b0;
      s_axi_wvalid = 1'b0;
    end

    // Offer the next read
    if (read_offer < 0 && read_queue.size() > 0 && (reads_before == 0 || offer_early))
      read_offer = read_queue.pop_front();
    if (read_offer >= 0) begin
      s_axi_araddr = txn[read_offer].address;
      s_axi_arvalid = 1'b1;
      if (s_axi_arready) begin
        if (reads_after > 0) fail("read accepted before the previous read data was taken");
        if (first_read_edge == 0) first_read_edge = cfg_edges + 1;
        txn[read_offer].accept_cycle = px_cycle;
        txn[read_offer].accept_edge = cfg_edges + 1;
        read_wait.push_back(read_offer);
        read_offer = -1;
      end
    end else begin
      s_axi_arvalid = 1'b0;
    end
    s_axi_bready = bready_next;
    s_axi_rready = rready_next;
  endfunction

  // Pitch port
  logic [15:0] imu_queue [$];
  bit          imu_busy = 1'b0;
  bit          imu_after_transfer = 1'b0;
  logic [15:0] imu_value = '0;
  int          imu_count = 0;
  int          imu_first_edge = 0;
  realtime     imu_accept_time = 0.0;

  always @(negedge imu_port_clock) begin : imu_engine
    if (reset_seen && !rst_n) begin
      if (imu_ready !== 1'b0) fail("imu_ready high while in reset");
      imu_busy = 1'b0;
      imu_after_transfer = 1'b0;
      imu_valid = 1'b0;
    end else if (reset_seen) begin
      if (!test_mode && imu_edges < 3 && imu_ready) fail($sformatf("imu_ready high at clk_imu edge %0d after reset release", imu_edges + 1));
      if (imu_after_transfer && imu_ready) fail("imu_ready high in the cycle after a pitch transfer");
      imu_after_transfer = 1'b0;
      if (!imu_busy && imu_queue.size() > 0) begin
        imu_value = imu_queue.pop_front();
        imu_busy = 1'b1;
      end
      imu_valid = imu_busy;
      imu_pitch = imu_value;
      if (imu_busy && imu_ready) begin
        imu_busy = 1'b0;
        imu_after_transfer = 1'b1;
        imu_count++;
        if (imu_first_edge == 0) imu_first_edge = imu_edges + 1;
        imu_accept_time = $realtime + IMU_PERIOD_NS / 2.0;
      end
    end
  end

  // Mask port
  logic [32:0] msk_queue [$];
  bit          msk_busy = 1'b0;
  logic [32:0] msk_word = '0;
  int          msk_count = 0;
  int          msk_last_count = 0;
  int          msk_stalls = 0;
  int          msk_first_edge = 0;
  realtime     msk_accept_time [0:4095];

  always @(negedge msk_port_clock) begin : msk_engine
    if (reset_seen && !rst_n) begin
      if (msk_ready !== 1'b0) fail("msk_ready high while in reset");
      msk_busy = 1'b0;
      msk_valid = 1'b0;
      msk_last = 1'b0;
    end else if (reset_seen) begin
      if (!test_mode && msk_edges < 3 && msk_ready) fail($sformatf("msk_ready high at clk_msk edge %0d after reset release", msk_edges + 1));
      if (!msk_busy && msk_queue.size() > 0) begin
        msk_word = msk_queue.pop_front();
        msk_busy = 1'b1;
      end
      msk_valid = msk_busy;
      msk_last = msk_busy && msk_word[32];
      msk_data = msk_word[31:0];
      if (msk_busy && msk_ready) begin
        msk_busy = 1'b0;
        msk_accept_time[msk_count % 4096] = $realtime + MSK_PERIOD_NS / 2.0;
        if (msk_first_edge == 0) msk_first_edge = msk_edges + 1;
        msk_count++;
        if (msk_word[32]) msk_last_count++;
      end else if (msk_busy) begin
        msk_stalls++;
      end
    end
  end

  // Wait whole clk_px cycles
  task automatic px_wait(longint cycles);
    longint deadline;
    deadline = px_cycle + cycles;
    while (px_cycle < deadline) @(negedge clk_px);
  endtask

  // Wait long stretches in coarse steps
  task automatic px_wait_until(longint cycle);
    while (px_cycle + 64 < cycle) #(64.0 * period_ns);
    while (px_cycle < cycle) @(negedge clk_px);
  endtask

  // Apply and release the chip reset
  task automatic reset_assert();
    rst_n = 1'b0;
    reset_seen = 1'b1;
    foreach (write_queue[i]) axi_abort(write_queue[i]);
    foreach (read_queue[i]) axi_abort(read_queue[i]);
    write_queue.delete();
    read_queue.delete();
    imu_queue.delete();
    msk_queue.delete();
    bp_low_until = 0;
    scoreboard_reset();
  endtask

  task automatic reset_release();
    rst_n = 1'b1;
    release_cycle = px_cycle;
    first_write_edge = 0;
    first_read_edge = 0;
    imu_first_edge = 0;
    msk_first_edge = 0;
  endtask

  task automatic chip_reset(real low_ns);
    #(1.3);
    reset_assert();
    #(low_ns);
    reset_release();
  endtask

  // Register access
  task automatic axi_wait(int id);
    longint deadline;
    deadline = px_cycle + 8000;
    while (!txn[id].done) begin
      @(negedge clk_px);
      if (px_cycle > deadline) fatal($sformatf("AXI %s of %03h not completed", txn[id].write ? "write" : "read", txn[id].address));
    end
  endtask

  task automatic reg_write_strobe(logic [11:0] address, logic [31:0] data, logic [3:0] strobe, output logic [1:0] resp);
    int id;
    id = axi_issue(1'b1, address, data, strobe);
    axi_wait(id);
    if (txn[id].aborted) fail($sformatf("write of %03h aborted", address));
    resp = txn[id].resp;
  endtask

  task automatic reg_write(logic [11:0] address, logic [31:0] data);
    logic [1:0] resp;
    reg_write_strobe(address, data, 4'hF, resp);
    if (resp != RESP_OKAY) fail($sformatf("write of %08h to %03h answered with response %0d", data, address, resp));
  endtask

  task automatic reg_read(logic [11:0] address, output logic [31:0] data);
    int id;
    id = axi_issue(1'b0, address, '0, '0);
    axi_wait(id);
    if (txn[id].aborted) fail($sformatf("read of %03h aborted", address));
    data = txn[id].rdata;
  endtask

  task automatic reg_expect(logic [11:0] address, logic [31:0] mask, logic [31:0] value, string what);
    logic [31:0] data;
    reg_read(address, data);
    if ((data & mask) !== (value & mask))
      fail($sformatf("%s: register %03h reads %08h, expected %08h under mask %08h", what, address, data, value, mask));
  endtask

  task automatic status_expect(logic [31:0] mask, logic [31:0] value, string what);
    reg_expect(REG_STATUS, mask, value, what);
  endtask

  task automatic status_wait(logic [31:0] mask, logic [31:0] value, int cycles, string what);
    logic [31:0] data;
    longint      deadline;
    deadline = px_cycle + cycles;
    forever begin
      reg_read(REG_STATUS, data);
      if ((data & mask) == value) return;
      if (px_cycle > deadline) begin
        fail($sformatf("%s: STATUS reads %08h, expected %08h under mask %08h", what, data, value, mask));
        return;
      end
      px_wait(16);
    end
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

  // Write LANE_CTRL, naming the lanes whose request falls
  task automatic lane_control(logic [31:0] value, logic [3:0] stopping);
    int id;
    id = axi_issue(1'b1, REG_LANE_CTRL, value, 4'hF);
    for (int k = 0; k < LANES; k++)
      if (stopping[k]) lane_stopping(k, id);
    axi_wait(id);
    if (txn[id].aborted || txn[id].resp != RESP_OKAY) fail("LANE_CTRL write failed");
  endtask

  // Pitch samples
  int pitch_ack_cycles = 0;

  task automatic pitch_wait_done(int count);
    longint deadline;
    int     cycles;
    deadline = px_cycle + 400;
    while (imu_count < count) begin
      @(negedge clk_px);
      if (px_cycle > deadline) fatal("pitch sample not accepted");
    end

    // Wait for the acknowledge to return
    cycles = 0;
    do begin
      @(negedge imu_port_clock);
      cycles++;
      if (cycles > 16) fatal("imu_ready did not return within 16 clk_imu cycles of a pitch transfer");
    end while (!imu_ready || cycles < 2);
    if (cycles > pitch_ack_cycles) pitch_ack_cycles = cycles;
  endtask

  task automatic send_pitch(logic [15:0] value);
    int count;
    count = imu_count + 1;
    imu_queue.push_back(value);
    pitch_wait_done(count);
  endtask

  // Mask stream
  function automatic void queue_map_words(int slot, int words, int last_at);
    for (int n = 0; n < words; n++) msk_queue.push_back({n == last_at, maps[slot][n % MAP_WORDS]});
  endfunction

  function automatic void queue_map_part(int slot, int first, int words);
    for (int n = first; n < first + words; n++) msk_queue.push_back({n == MAP_WORDS - 1, maps[slot][n]});
  endfunction

  function automatic void queue_map(int slot);
    queue_map_words(slot, MAP_WORDS, MAP_WORDS - 1);
  endfunction

  task automatic mask_wait_count(int count, int cycles, string what);
    longint deadline;
    deadline = px_cycle + cycles;
    while (msk_count < count) begin
      @(negedge clk_px);
      if (px_cycle > deadline) fatal($sformatf("%s: %0d mask words accepted, waiting for %0d", what, msk_count, count));
    end
  endtask

  // Stream a complete map and check that it waits
  task automatic send_map(int slot, string what);
    int target;
    int stalls;
    target = msk_count + MAP_WORDS;
    stalls = msk_stalls;
    queue_map(slot);
    mask_wait_count(target, 12000, what);
    status_wait(ST_MAP_WAITING | ST_MAP_ERROR, ST_MAP_WAITING, 400, what);
    say($sformatf("%s: %0d words sent with %0d stall cycles", what, MAP_WORDS, msk_stalls - stalls));
  endtask

  // Wait for field starts and bands
  task automatic wait_field(int field);
    longint deadline;
    deadline = px_cycle + longint'(field - fields_seen + 1) * field_length + 20000;
    while (fields_seen < field) begin
      #(64.0 * period_ns);
      if (px_cycle > deadline) fatal($sformatf("field start %0d not seen", field));
    end
  endtask

  function automatic bit bands_complete();
    for (int k = 0; k < LANES; k++)
      if (band_open[k] && !band_done[k] && !band_cut[k] && !band_bad[k]) return 1'b0;
    return 1'b1;
  endfunction

  task automatic wait_bands(int field);
    longint deadline;
    wait_field(field);
    deadline = px_cycle + 2 * longint'(field_length);
    while (fields_seen == field && !bands_complete()) begin
      #(64.0 * period_ns);
      if (px_cycle > deadline) fatal($sformatf("bands of field %0d not complete", field));
    end
    if (fields_seen != field) fail($sformatf("field start %0d came before the bands of field %0d were checked", fields_seen, field));
    px_wait(200);
  endtask

  // Common bring-up after a reset
  task automatic program_scene();
    logic [1:0] resp;
    reg_write(REG_FIELD_LENGTH, FIELD_CYCLES);
    field_length = FIELD_CYCLES;
    for (int i = 0; i < scene_count; i++) begin
      reg_write_strobe(scene_address[i], scene_value[i], 4'hF, resp);
      if (resp != RESP_OKAY) fail($sformatf("scene write %0d to %03h answered with response %0d", i, scene_address[i], resp));
    end
    reg_write(REG_CTRL, 32'd1);
  endtask

  task automatic bring_up(int map_slot, string what);
    program_scene();
    send_pitch(scene_pitch);
    status_wait(ST_LANE_READY, ST_LANE_READY, 2000, "lanes ready after reset");
    if (map_slot >= 0) send_map(map_slot, what);
  endtask

  task automatic check_field_status(int field, logic [3:0] map_valid, logic [3:0] joined, string what);
    reg_expect(REG_FIELD_COUNT, 32'hFFFF_FFFF, field, what);
    status_expect(ST_RASTER_VALID | ST_MAP_VALID | ST_LANE_JOINED | ST_COMMIT_PENDING,
                  ST_RASTER_VALID | valid_bits(map_valid) | joined_bits(joined), what);
  endtask

  task automatic finish_checks();
    status_expect(ST_OVERRUN | ST_MAP_ERROR, 0, "no overrun or map error at the end");
    reg_expect(REG_FIELD_COUNT, 32'hFFFF_FFFF, fields_seen, "field count");
  endtask

  // Check map errors on the mask stream
  task automatic check_map_errors();
    int base;
    base = msk_count;
    queue_map_words(MAP_B, 700, 699);
    mask_wait_count(base + 700, 4000, "short map");
    status_wait(ST_MAP_ERROR, ST_MAP_ERROR, 400, "MAP_ERROR after an early msk_last");
    status_expect(ST_MAP_WAITING | ST_MAP_VALID, 0, "no waiting map after an early msk_last");
    reg_write(REG_STATUS, ST_MAP_ERROR);
    status_expect(ST_MAP_ERROR, 0, "MAP_ERROR cleared by writing 1");

    // Send word 2047 without msk_last
    base = msk_count;
    queue_map_words(MAP_B, MAP_WORDS, -1);
    mask_wait_count(base + MAP_WORDS, 12000, "map without msk_last");
    status_wait(ST_MAP_ERROR, ST_MAP_ERROR, 400, "MAP_ERROR after word 2047 without msk_last");
    status_expect(ST_MAP_WAITING | ST_MAP_VALID, 0, "no waiting map without msk_last");
    reg_write(REG_STATUS, ST_MAP_ERROR);
    status_expect(ST_MAP_ERROR, 0, "MAP_ERROR cleared again");
  endtask

  // Offer a map while another waits and count the words taken
  task automatic offer_held_map(int slot, output int base, output int held);
    longint quiet;
    base = msk_count;
    queue_map(slot);
    quiet = px_cycle;
    held = 0;
    while (px_cycle < quiet + 400) begin
      if (msk_count != base + held) begin
        held = msk_count - base;
        quiet = px_cycle;
      end
      @(negedge clk_px);
    end
    say($sformatf("%0d words of the next map accepted while a map waits", held));
    if (held != FIFO_WORDS) fail($sformatf("%0d words of the next map accepted while a map waits, expected %0d", held, FIFO_WORDS));
  endtask

  function automatic longint field_start_ns(int field);
    return longint'($realtime - (px_cycle - field_cycle[field]) * period_ns);
  endfunction

  // Test: map errors, lane 1 missing map_b, lane 2 alone through an overrun, a held map, the
  // sustained workload, the first rows of scene_fetch, whose blank first row in lane 0 puts its
  // second row's fetch beside the other lanes' first fetches, and a reset in mid-traffic
  task automatic test_workload();
    logic [15:0] dense_pitch;
    logic [15:0] fetch_pitch;
    logic [15:0] other_pitch;
    int          base;
    int          held;
    longint      slowest;
    load_scene("scene_fetch");
    fetch_pitch = scene_pitch;
    load_scene("scene_dense");
    dense_pitch = scene_pitch;
    load_map("map_a", MAP_A);
    load_map("map_b", MAP_B);
    other_pitch = dense_pitch ^ 16'h0155;
    max_cycles = 1_450_000;
    chip_reset(250.0);
    program_scene();
    send_pitch(dense_pitch);
    status_wait(ST_LANE_READY, ST_LANE_READY, 2000, "lanes ready after reset");
    check_map_errors();

    // Hold lanes 0, 1 and 3, send the words of lane 0 in map_b, then restart lane 1 and send its words
    // at once, so that they arrive while it is requested to run but not yet ready
    lane_control(32'h0000_0004, 4'h0);
    status_wait(ST_LANE_READY, ready_bits(4'h4), 400, "lanes 0, 1 and 3 held");
    base = msk_count;
    queue_map_part(MAP_B, 0, MAP_WORDS / 4);
    mask_wait_count(base + MAP_WORDS / 4, 4000, "words of lane 0 in map_b");
    lane_control(32'h0000_0006, 4'h0);
    queue_map_part(MAP_B, MAP_WORDS / 4, MAP_WORDS - MAP_WORDS / 4);
    say("lane 1 restarted after the words of lane 0 in map_b");
    status_expect(ST_LANE_READY, ready_bits(4'h4), "lane 1 not ready at its first word of map_b");
    mask_wait_count(base + MAP_WORDS, 12000, "map_b");
    status_wait(ST_MAP_WAITING | ST_MAP_ERROR | ST_LANE_READY, ST_MAP_WAITING | ready_bits(4'h6), 400,
                "map_b waiting for lane 2 alone");
    status_expect(ST_MAP_VALID, 0, "no map valid before field start 1");

    // Lane 1 missed map_b, so it joins field 1 blank beside lane 2
    overrun_allowed = 1'b1;
    expect_field(1, EXPECT_ABSENT, blank_sig);
    expect_band(1, 1, EXPECT_BLANK, 0);
    expect_band(1, 2, EXPECT_BLANK, 0);
    expect_scene(2, "scene_dense", "map_a");
    expect_scene(3, "scene_fetch", "map_b");
    wait_field(1);
    check_field_status(1, 4'h4, 4'h6, "lane 1 missed map_b at field start 1");
    reg_expect(REG_PITCH, 32'hFFFF_FFFF, {{16{dense_pitch[15]}}, dense_pitch}, "pitch latched at field start 1");

    // Stop lane 1 again, so that lane 2 alone decides the overrun, and hold bp_ready low for longer
    // than the field has spare, so that lane 2 is late
    lane_control(32'h0000_0004, 4'h2);
    bp_low_until = px_cycle + 20000;
    say("lane 1 stopped, bp_ready held low for 20000 cycles");

    // Restart the held lanes, which wait for field start 2, and send them map_a
    lane_control(32'h0000_000F, 4'h0);
    status_wait(ST_LANE_READY | ST_LANE_JOINED, ST_LANE_READY | joined_bits(4'h4), 400, "lanes 0, 1 and 3 ready, not joined");
    send_map(MAP_A, "map_a");

    // Offer map_b, which must wait for field start 2, and write the descriptors of scene_fetch
    offer_held_map(MAP_B, base, held);
    load_scene("scene_fetch");
    write_scene(1'b1);
    send_pitch(other_pitch);

    // Stall lane 2 again and let its words drain 50 cycles ahead of the attempt, so that only its
    // unfinished band can hold the field start back
    px_wait_until(field_cycle[1] + field_length - 400);
    bp_low_until = field_cycle[1] + field_length - 50;

    // The attempt fails and keeps halves, pitch, maps and descriptors
    px_wait_until(field_cycle[1] + field_length + 300);
    if (fields_seen != 1) fail("field start raised at an overrun");
    status_expect(ST_OVERRUN | ST_MAP_WAITING | ST_MAP_VALID | ST_RASTER_VALID | ST_COMMIT_PENDING,
                  ST_OVERRUN | ST_MAP_WAITING | valid_bits(4'h4) | ST_RASTER_VALID, "after the overrun");
    reg_expect(REG_FIELD_COUNT, 32'hFFFF_FFFF, 1, "field count after the overrun");
    reg_expect(REG_PITCH, 32'hFFFF_FFFF, {{16{dense_pitch[15]}}, dense_pitch}, "pitch kept at the overrun");

    // Commit scene_fetch during the overrun, so that field 2 draws it for field 3
    reg_write(REG_CTRL, 32'd1);
    status_expect(ST_COMMIT_PENDING, ST_COMMIT_PENDING, "commit written during the overrun");
    send_pitch(dense_pitch);
    reg_write(REG_STATUS, 32'hFFFF_FFFD);
    status_expect(ST_OVERRUN, ST_OVERRUN, "OVERRUN kept when its bit is written 0");
    reg_write(REG_STATUS, ST_OVERRUN);
    status_expect(ST_OVERRUN, 0, "OVERRUN cleared by writing 1");
    wait_bands(1);

    // The next attempt succeeds with the kept raster half and swaps in map_a
    wait_field(2);
    if (field_mask_words[2] - base != held) fail("words of map_b accepted before field start 2");
    $display("FIGURE content_start_ns %0d", field_start_ns(2));
    if (field_cycle[2] - field_cycle[1] != 2 * field_length) fail("second field start not two field lengths after the first");
    check_field_status(2, 4'hF, 4'hF, "after field start 2");
    status_expect(ST_MAP_WAITING | ST_OVERRUN, 0, "map_a swapped at field start 2");
    reg_expect(REG_PITCH, 32'hFFFF_FFFF, {{16{dense_pitch[15]}}, dense_pitch}, "pitch latched at field start 2");

    // Set the mapping of scene_fetch for field 3, and move field start 3 by one cycle, so that lane 0
    // meets the other lanes at the odd steps of the rotating fetch priority
    write_scene(1'b0);
    send_pitch(fetch_pitch);
    reg_write(REG_FIELD_LENGTH, FIELD_CYCLES + 1);
    wait_bands(2);
    field_length = FIELD_CYCLES + 1;
    $display("FIGURE content_end_ns %0d", longint'($realtime));

    // Report the slowest band
    slowest = 0;
    for (int k = 0; k < LANES; k++)
      if (band_cycles[2][k] > slowest) slowest = band_cycles[2][k];
    $display("FIGURE band_cycles %0d", slowest);
    if (slowest > BAND_CYCLE_LIMIT) fail($sformatf("band takes %0d cycles, more than %0d", slowest, BAND_CYCLE_LIMIT));

    // Render the first rows of scene_fetch with map_b, which every lane took during field 2
    wait_field(3);
    check_field_status(3, 4'hF, 4'hF, "after field start 3");
    reg_expect(REG_PITCH, 32'hFFFF_FFFF, {{16{fetch_pitch[15]}}, fetch_pitch}, "pitch latched at field start 3");
    check_first_rows(3, 8);

    // Reset while scene_fetch streams out, with map_b's words flowing
    traffic_reset(fetch_pitch ^ 16'h0AAA, dense_pitch, 100, 1'b1, 1);
    finish_checks();
  endtask

  // Hold bp_ready low in short stretches that each stall the lanes, with an occasional long one, so
  // that the mirror pipelines stop and resume at many points of the content
  int bp_stretches = 0;
  int bp_stretch_cycles = 0;

  task automatic back_pressure(int stretches);
    int low;
    for (int i = 0; i < stretches; i++) begin
      px_wait(random_range(600, 1800));
      low = random_range(0, 19) == 0 ? random_range(150, 300) : random_range(60, 100);
      bp_low_until = px_cycle + low;
      bp_stretches++;
      bp_stretch_cycles += low;
    end
  endtask

  // Background register traffic under ready drops
  bit axi_traffic_on = 1'b0;
  int axi_traffic_count = 0;

  task automatic axi_traffic();
    logic [31:0] data;
    while (axi_traffic_on) begin
      bready_drops = random_next() % 2 == 0;
      rready_drops = random_next() % 2 == 0;
      case (random_range(0, 3))
        0: reg_expect(REG_ID, 32'hFFFF_FFFF, ID_VALUE, "ID under ready drops");
        1: reg_expect(REG_FIELD_LENGTH, 32'hFFFF_FFFF, FIELD_CYCLES, "FIELD_LENGTH under ready drops");
        2: reg_write(REG_FIELD_LENGTH, FIELD_CYCLES);
        default: reg_read(REG_STATUS, data);
      endcase
      axi_traffic_count++;
      px_wait(random_range(20, 200));
    end
    bready_drops = 1'b0;
    rready_drops = 1'b0;
  endtask

  // Replay the loaded scene's descriptor or mapping writes
  task automatic write_scene(bit descriptors);
    for (int i = 0; i < scene_count; i++)
      if ((scene_address[i] >= REG_DESC) == descriptors) reg_write(scene_address[i], scene_value[i]);
  endtask

  // Reset phases: random start, crossings, repeats
  task automatic reset_phases();
    int      pitches;
    int      base;
    int      word;
    int      write_id;
    int      read_id;
    realtime at;

    // Leave the design in a random state before the first reset
    say("random start state");
    #(random_range(20, 300) * 1.0);
    s_axi_awvalid = 1'(random_next());
    s_axi_wvalid = 1'(random_next());
    s_axi_arvalid = 1'(random_next());
    s_axi_awaddr = 12'(random_next());
    s_axi_wdata = random_next();
    imu_valid = 1'(random_next());
    msk_valid = 1'(random_next());
    msk_last = 1'(random_next());
    bp_ready = 1'(random_next());
    #(random_range(20, 200) * 1.0);

    // Minimum reset alone, then an access in the first cycle of every port
    say("minimum reset from a random state");
    reset_with_accesses(MAP_A, "after the first reset");
    say($sformatf("first transfers at edge %0d of clk_cfg (write), %0d of clk_cfg (read), %0d of clk_imu, %0d of clk_msk",
                  first_write_edge, first_read_edge, imu_first_edge, msk_first_edge));

    // Reset in each clk_px cycle of a pitch transfer
    say("resets across a pitch transfer");
    for (int offset = 0; offset < 40; offset++) begin
      pitches = imu_count + 1;
      imu_queue.push_back(16'(random_next()));
      while (imu_count < pitches) @(negedge clk_px);
      at = imu_accept_time + offset * period_ns + 1.0;
      if (at > $realtime) #(at - $realtime);
      reset_with_accesses(-1, $sformatf("reset %0d cycles into a pitch transfer", offset));
      send_pitch(16'(random_next()));
    end
    say($sformatf("pitch acknowledge within %0d clk_imu cycles", pitch_ack_cycles));

    // Reset in each clk_px cycle of a mask transfer, held and streaming
    say("resets across mask transfers");
    send_map(MAP_A, "map before the mask resets");
    for (int offset = 0; offset < 16; offset++) begin
      for (int held = 1; held >= 0; held--) begin
        if (!held) begin
          #(7.0);
          reset_assert();
          #(RESET_MIN_NS);
          reset_release();
          px_wait(40);
        end
        base = msk_count;
        word = held ? 3 : 600;
        queue_map_words(MAP_B, held ? FIFO_WORDS : word + 1, -1);
        mask_wait_count(base + word + 1, 8000, "mask words before a reset");
        at = msk_accept_time[(base + word) % 4096] + offset * period_ns + 1.0;
        if (at > $realtime) #(at - $realtime);
        reset_with_accesses(MAP_A, $sformatf("map after a reset %0d cycles into a %s mask transfer", offset,
                                             held ? "held" : "streaming"));
      end
    end

    // Repeated resets with short gaps
    say("repeated resets");
    for (int i = 0; i < 6; i++) begin
      reset_assert();
      first_accesses(scene_pitch, MAP_B, write_id, read_id);
      #(RESET_MIN_NS);
      reset_release();
      #(random_range(1, 150) * 1.0 + 0.3);
    end
    reset_with_accesses(MAP_A, "after repeated resets");
  endtask

  // Reset the chip while a register write and read wait for their responses, mask words cross and
  // a pitch sample is on its way, then make the first accesses after the release. A run that renders
  // resets with bit-plane output in flight too.
  task automatic traffic_reset(logic [15:0] lost_pitch, logic [15:0] first_pitch, int mask_words, bit output_flowing,
                               int map_copies);
    int pitches;
    int base;
    int write_id;
    int read_id;
    say("reset in mid-traffic");
    bready_hold = 1'b1;
    rready_hold = 1'b1;
    write_id = axi_issue(1'b1, REG_K_X, 32'd135, 4'hF);
    read_id = axi_issue(1'b0, REG_ID, '0, '0);
    base = msk_count;
    queue_map(MAP_B);
    mask_wait_count(base + mask_words, 4000, "mask words before the traffic reset");
    pitches = imu_count + 1;
    imu_queue.push_back(lost_pitch);
    while (imu_count < pitches) @(negedge clk_px);
    #(2.0 * IMU_PERIOD_NS + 3.1);
    if (output_flowing && px_cycle - bp_last_cycle > 16) fail("no bit-plane output at the traffic reset");
    if (txn[write_id].accept_cycle < 0 || txn[read_id].accept_cycle < 0 || txn[write_id].done || txn[read_id].done)
      fail("register responses not pending at the traffic reset");
    reset_assert();
    bready_hold = 1'b0;
    rready_hold = 1'b0;
    pitches = imu_count + 1;

    // Lane 0 may miss the first map after a reset, so a second copy can follow for every lane
    first_accesses(first_pitch, MAP_A, write_id, read_id);
    for (int copy = 1; copy < map_copies; copy++) queue_map(MAP_A);
    base = msk_count;
    #(RESET_MIN_NS);
    reset_release();
    check_first_accesses(write_id, read_id, pitches, "after the traffic reset");
    field_length = FIELD_CYCLES;
    if (map_copies == 1) begin
      mask_wait_count(base + MAP_WORDS, 12000, "map after the traffic reset");
      status_wait(ST_MAP_WAITING | ST_MAP_ERROR, ST_MAP_WAITING, 400, "map after the traffic reset");
    end
  endtask

  // Test: chip resets, every lane stopped in the blank field, lane 1 stopped while a map streams,
  // lane 2 reset, stretches of back-pressure, two scenes and three maps
  task automatic test_stop_restart();
    logic [15:0] main_pitch;
    logic [15:0] horizon_pitch;
    logic [15:0] other_pitch;
    int          base;
    int          stalls;
    load_scene("scene_horizon");
    horizon_pitch = scene_pitch;
    load_scene("scene_main");
    main_pitch = scene_pitch;
    other_pitch = main_pitch + 16'h0123;
    load_map("map_a", MAP_A);
    load_map("map_b", MAP_B);
    load_map("map_full", MAP_FULL);
    max_cycles = 2_400_000;
    reset_phases();

    // Reset with the mask words of map_b held in the crossing, since map_a waits
    traffic_reset(main_pitch ^ 16'h0AAA, other_pitch, FIFO_WORDS, 1'b0, 2);

    // Render scene_main after the last reset
    expect_field(1, EXPECT_BLANK, blank_sig);
    expect_scene(2, "scene_main", "map_a");
    expect_scene(3, "scene_main", "map_full");
    expect_band(3, 1, EXPECT_BLANK, 0);
    expect_scene(4, "scene_horizon", "map_b");
    expect_band(4, 2, EXPECT_BLANK, 0);
    write_scene(1'b0);
    write_scene(1'b1);
    reg_write(REG_CTRL, 32'd1);
    wait_field(1);
    reg_expect(REG_PITCH, 32'hFFFF_FFFF, {{16{other_pitch[15]}}, other_pitch}, "first pitch after the traffic reset");
    status_expect(ST_MAP_VALID & ~valid_bits(4'h1) | ST_RASTER_VALID | ST_MAP_ERROR | ST_COMMIT_PENDING,
                  valid_bits(4'hE) | ST_RASTER_VALID, "first map after the traffic reset");

    // Write shadow descriptors that are never committed
    for (int i = 0; i < 16; i++) begin
      reg_write(REG_DESC + 12'(8 * i), {9'd0, 7'(20 + 6 * i), 7'd0, 9'(16 * i + 8)});
      reg_write(REG_DESC + 12'(8 * i + 4), {10'd0, 6'd40, 1'b0, 7'd100, 6'(4 * i), 2'(1 + i % 3)});
    end
    send_pitch(main_pitch);

    // Stop lanes 1 to 3, then lane 0 while bp_ready is low, so that the merge queue and the skid
    // buffer hold only lane 0 words when its stop takes effect
    px_wait(20000);
    lane_control(32'h0000_0001, 4'hE);
    px_wait(200);
    bp_low_until = px_cycle + 100000;
    px_wait(300);
    lane_control(32'h0000_0000, 4'h1);
    status_wait(ST_LANE_READY | ST_LANE_JOINED | ST_MAP_VALID, 0, 200, "every lane stopped");
    bp_low_until = px_cycle;
    say("lanes 1 to 3 stopped, then lane 0 with bp_ready low");

    // Restart every lane for field 2 and send map_a again, since the stops cleared the maps
    px_wait(500);
    lane_control(32'h0000_000F, 4'h0);
    status_wait(ST_LANE_READY | ST_LANE_JOINED, ST_LANE_READY, 400, "lanes ready, not joined");
    send_map(MAP_A, "map_a after the stops");

    // Drop every ready from field 2 on
    wait_field(2);
    reg_expect(REG_PITCH, 32'hFFFF_FFFF, {{16{main_pitch[15]}}, main_pitch}, "pitch latched at field start 2");
    check_field_status(2, 4'hF, 4'hF, "after field start 2");
    bp_drops = 1'b1;
    axi_traffic_on = 1'b1;
    fork
      axi_traffic();
      back_pressure(250);
    join_none

    // Commit scene_horizon descriptors, drawn in field 3 and shown in field 4
    load_scene("scene_horizon");
    write_scene(1'b1);
    reg_write(REG_CTRL, 32'd1);
    px_wait(30000);

    // Stream map_full and stop lane 1 before its words
    base = msk_count;
    stalls = msk_stalls;
    queue_map(MAP_FULL);
    mask_wait_count(base + 300, 4000, "map_full");
    lane_control(32'h0000_000D, 4'h2);
    say("lane 1 stopped");
    px_wait(40);
    status_expect(ready_bits(4'h2) | joined_bits(4'h2) | valid_bits(4'h2), 0, "lane 1 stopped");
    px_wait(600);
    lane_control(32'h0000_020D, 4'h0);
    say("lane 1 reset while stopped");
    px_wait(600);
    lane_control(32'h0000_000F, 4'h0);
    say("lane 1 restarted");
    if (msk_count >= base + MAP_WORDS) fail("lane 1 restarted after msk_last of map_full");
    status_wait(ST_LANE_READY, ST_LANE_READY, 400, "lane 1 ready after restart");
    mask_wait_count(base + MAP_WORDS, 12000, "map_full");
    if (msk_stalls - stalls > MASK_STALL_LIMIT)
      fail($sformatf("mask stream stalled %0d cycles while lane 1 was stopped", msk_stalls - stalls));
    say($sformatf("map_full sent with %0d stall cycles", msk_stalls - stalls));
    status_wait(ST_MAP_WAITING, ST_MAP_WAITING, 400, "map_full waiting");
    status_expect(ST_OVERRUN | ST_MAP_ERROR, 0, "no overrun after the stop");

    // Change the pitch in mid-field and back before the next field start
    send_pitch(other_pitch);
    px_wait(50000);
    send_pitch(main_pitch);

    // Lane 1 rejoins blank, the others show map_full
    wait_field(3);
    reg_expect(REG_PITCH, 32'hFFFF_FFFF, {{16{main_pitch[15]}}, main_pitch}, "pitch latched at field start 3");
    check_field_status(3, 4'hD, 4'hF, "after field start 3");
    status_expect(ST_MAP_WAITING, 0, "map_full swapped at field start 3");

    // Set the horizon mapping for field 4 while field 3 renders
    fork
      back_pressure(250);
    join_none
    write_scene(1'b0);
    send_pitch(horizon_pitch);
    px_wait(30000);

    // Stream map_b and pulse the reset of lane 2 during its words
    base = msk_count;
    stalls = msk_stalls;
    queue_map(MAP_B);
    mask_wait_count(base + 1100, 6000, "map_b");
    lane_control(32'h0000_040F, 4'h4);
    lane_control(32'h0000_000F, 4'h0);
    say("lane 2 reset pulsed");
    status_expect(ST_MAP_VALID, valid_bits(4'h9), "lane 2 map cleared by its reset");
    status_wait(ST_LANE_READY, ST_LANE_READY, 400, "lane 2 ready after its reset");
    mask_wait_count(base + MAP_WORDS, 12000, "map_b");
    if (msk_stalls - stalls > MASK_STALL_LIMIT)
      fail($sformatf("mask stream stalled %0d cycles around the lane 2 reset", msk_stalls - stalls));
    status_wait(ST_MAP_WAITING, ST_MAP_WAITING, 400, "map_b waiting");
    status_expect(ST_MAP_VALID | ST_OVERRUN | ST_MAP_ERROR, valid_bits(4'h9), "lane 1 blank until its map is swapped in");

    // Lanes 0, 1 and 3 show scene_horizon with map_b, lane 2 rejoins blank
    wait_field(4);
    reg_expect(REG_PITCH, 32'hFFFF_FFFF, {{16{horizon_pitch[15]}}, horizon_pitch}, "pitch latched at field start 4");
    check_field_status(4, 4'hB, 4'hF, "after field start 4");
    say($sformatf("%0d stretches of bp_ready low, %0d cycles in all", bp_stretches, bp_stretch_cycles));

    wait_bands(4);
    axi_traffic_on = 1'b0;
    bp_drops = 1'b0;
    px_wait(400);
    say($sformatf("%0d register accesses under ready drops", axi_traffic_count));
    if (axi_traffic_count < 100) fail("too few register accesses under ready drops");
    finish_checks();
  endtask

  // Register view after a write
  function automatic logic [31:0] register_view(logic [11:0] address, logic [31:0] stored);
    case (address)
      REG_LANE_CTRL: return stored & 32'h0000_0F0F;
      REG_FIELD_LENGTH: return (stored & 32'h000F_FFFF) < FIELD_CYCLES ? FIELD_CYCLES : stored & 32'h000F_FFFF;
      REG_HORIZON, REG_PITCH_GAIN, REG_Y_OFFSET: return {{16{stored[15]}}, stored[15:0]};
      REG_K_Y, REG_K_X: return {16'd0, stored[15:0]};
      REG_X_CENTER: return {{14{stored[17]}}, stored[17:0]};
      default: return address[2] ? stored & 32'h003F_7FFF : stored & 32'h007F_01FF;
    endcase
  endfunction

  function automatic logic [31:0] merge_strobe(logic [31:0] old, logic [31:0] data, logic [3:0] strobe);
    logic [31:0] merged;
    for (int b = 0; b < 4; b++) merged[8*b +: 8] = strobe[b] ? data[8*b +: 8] : old[8*b +: 8];
    return merged;
  endfunction

  // Write a register and compare the read-back
  task automatic write_check(logic [11:0] address, logic [31:0] data, logic [3:0] strobe, inout logic [31:0] view);
    logic [1:0] resp;
    reg_write_strobe(address, data, strobe, resp);
    if (resp != RESP_OKAY) fail($sformatf("write of %03h answered with response %0d", address, resp));
    view = register_view(address, merge_strobe(view, data, strobe));
    reg_expect(address, 32'hFFFF_FFFF, view, $sformatf("write %08h strobe %b", data, strobe));
  endtask

  // Offer a write and a read of one register in the same cycle
  task automatic same_cycle_check(logic [11:0] address, logic [31:0] first_data, inout logic [31:0] view);
    int          write_id;
    int          read_id;
    bit          together;
    logic [31:0] data;
    logic [31:0] old_view;
    together = 1'b0;
    for (int attempt = 0; attempt < 4 && !together; attempt++) begin
      data = first_data ^ attempt;
      old_view = view;
      view = register_view(address, data);
      @(negedge clk_px);
      write_id = axi_issue(1'b1, address, data, 4'hF);
      read_id = axi_issue(1'b0, address, '0, '0);
      axi_wait(write_id);
      axi_wait(read_id);
      together = txn[write_id].accept_cycle == txn[read_id].accept_cycle;
      if (txn[read_id].accept_cycle <= txn[write_id].accept_cycle && txn[read_id].rdata != old_view)
        fail($sformatf("read of %03h accepted with its write returned %08h, expected the old %08h", address, txn[read_id].rdata, old_view));
      if (txn[read_id].accept_cycle > txn[write_id].accept_cycle && txn[read_id].rdata != view)
        fail($sformatf("read of %03h after its write returned %08h, expected %08h", address, txn[read_id].rdata, view));
    end
    if (!together) fail($sformatf("write and read of %03h never accepted in the same cycle", address));
    reg_expect(address, 32'hFFFF_FFFF, view, "read after a same-cycle write");
  endtask

  // Test: register map and AXI rules
  task automatic test_axi();
    logic [11:0] rw_registers [0:8];
    logic [31:0] reset_values [0:8];
    logic [31:0] views [0:8];
    logic [31:0] patterns [0:5];
    logic [11:0] unmapped [0:7];
    logic [31:0] view;
    logic [1:0]  resp;
    int          first_id;
    int          next_id;
    max_cycles = 200_000;
    rw_registers = '{REG_LANE_CTRL, REG_FIELD_LENGTH, REG_HORIZON, REG_PITCH_GAIN, REG_K_Y, REG_Y_OFFSET,
                     REG_K_X, REG_X_CENTER, REG_DESC + 12'h04C};
    reset_values = '{32'h0000_000F, FIELD_LENGTH_RESET, 32'hFFFF_F380, 32'd256, 32'd1591, 32'd288,
                     32'd135, 32'd40960, 32'd0};
    patterns = '{32'hFFFF_FFFF, 32'h0000_0000, 32'hA5A5_A5A5, 32'h5A5A_5A5A, 32'd0, 32'd0};
    patterns[4] = random_next();
    patterns[5] = random_next();
    unmapped = '{12'h034, 12'h038, 12'h0FC, 12'h180, 12'h1FC, 12'h200, 12'h7FC, 12'hFFC};
    chip_reset(250.0);

    // Check every reset value
    say("reset values");
    reg_expect(REG_ID, 32'hFFFF_FFFF, ID_VALUE, "ID");
    reg_expect(REG_CTRL, 32'hFFFF_FFFF, 0, "CTRL reset");
    status_expect(~ST_LANE_READY, 0, "STATUS reset");
    for (int i = 0; i < 8; i++) reg_expect(rw_registers[i], 32'hFFFF_FFFF, reset_values[i], "reset value");
    reg_expect(REG_PITCH, 32'hFFFF_FFFF, 0, "PITCH reset");
    reg_expect(REG_FIELD_COUNT, 32'hFFFF_FFFF, 0, "FIELD_COUNT reset");
    for (int i = 0; i < 32; i++) reg_expect(REG_DESC + 12'(4 * i), 32'hFFFF_FFFF, 0, "descriptor reset");
    status_wait(32'hFFFF_FFFF, ST_LANE_READY, 2000, "STATUS once the lanes are ready");

    // Write patterns to every read-write register
    say("read and write");
    for (int i = 0; i < 8; i++) begin
      view = reset_values[i];
      foreach (patterns[p]) write_check(rw_registers[i], patterns[p], 4'hF, view);
    end
    for (int i = 0; i < 32; i++) begin
      view = 0;
      write_check(REG_DESC + 12'(4 * i), patterns[2 + i % 4], 4'hF, view);
    end
    reg_write(REG_LANE_CTRL, 32'h0000_0F00);
    status_wait(ST_LANE_READY, 0, 200, "lanes held by LANE_CTRL");
    reg_write(REG_LANE_CTRL, 32'h0000_000F);
    status_wait(ST_LANE_READY, ST_LANE_READY, 400, "lanes restarted by LANE_CTRL");

    // Write single bytes with wstrb
    say("byte strobes");
    for (int i = 1; i < 9; i++) begin
      view = 0;
      write_check(rw_registers[i], 32'h0000_0000, 4'hF, view);
      for (int b = 0; b < 4; b++) write_check(rw_registers[i], 32'h9C6B_E7D5, 4'(1 << b), view);
      write_check(rw_registers[i], 32'h0000_0000, 4'b0101, view);
      write_check(rw_registers[i], 32'hFFFF_FFFF, 4'b0000, view);
    end

    // Clamp FIELD_LENGTH at its lower limit
    say("FIELD_LENGTH limit");
    view = 0;
    write_check(REG_FIELD_LENGTH, FIELD_CYCLES - 1, 4'hF, view);
    write_check(REG_FIELD_LENGTH, FIELD_CYCLES, 4'hF, view);
    write_check(REG_FIELD_LENGTH, FIELD_CYCLES + 1, 4'hF, view);
    write_check(REG_FIELD_LENGTH, 32'h0001_0000, 4'b0100, view);
    write_check(REG_FIELD_LENGTH, 32'h00FF_FFFF, 4'hF, view);
    write_check(REG_FIELD_LENGTH, 32'h0000_0001, 4'b0001, view);
    write_check(REG_FIELD_LENGTH, 32'h0000_0000, 4'hF, view);

    // Read-only registers ignore writes
    say("read-only fields");
    reg_write(REG_ID, 32'hFFFF_FFFF);
    reg_write(REG_PITCH, 32'h0000_1234);
    reg_write(REG_FIELD_COUNT, 32'h0000_0055);
    reg_write(REG_STATUS, 32'hFFFF_FFFF);
    reg_expect(REG_ID, 32'hFFFF_FFFF, ID_VALUE, "ID after a write");
    reg_expect(REG_PITCH, 32'hFFFF_FFFF, 0, "PITCH after a write");
    reg_expect(REG_FIELD_COUNT, 32'hFFFF_FFFF, 0, "FIELD_COUNT after a write");
    status_expect(32'hFFFF_FFFF, ST_LANE_READY, "STATUS after writing ones");

    // Set MAP_ERROR and clear it by writing 1
    say("write-one-to-clear");
    queue_map_words(MAP_A, 1, 0);
    status_wait(ST_MAP_ERROR, ST_MAP_ERROR, 2000, "MAP_ERROR from a one-word map");
    reg_write(REG_STATUS, ~ST_MAP_ERROR);
    status_expect(ST_MAP_ERROR, ST_MAP_ERROR, "MAP_ERROR kept when its bit is written 0");
    reg_write_strobe(REG_STATUS, ST_MAP_ERROR, 4'b1110, resp);
    status_expect(ST_MAP_ERROR, ST_MAP_ERROR, "MAP_ERROR kept when its byte is not strobed");
    reg_write(REG_STATUS, ST_MAP_ERROR);
    status_expect(32'hFFFF_FFFF, ST_LANE_READY, "MAP_ERROR cleared");

    // Unmapped addresses read 0 and ignore writes
    say("unmapped addresses");
    for (int i = 1; i < 9; i++) begin
      views[i] = register_view(rw_registers[i], patterns[2 + i % 4]);
      reg_write(rw_registers[i], patterns[2 + i % 4]);
    end
    foreach (unmapped[u]) begin
      reg_write_strobe(unmapped[u], 32'hFFFF_FFFF, 4'hF, resp);
      if (resp != RESP_OKAY) fail($sformatf("write to unmapped %03h answered with response %0d", unmapped[u], resp));
      reg_expect(unmapped[u], 32'hFFFF_FFFF, 0, $sformatf("unmapped %03h", unmapped[u]));
    end
    for (int i = 1; i < 9; i++) reg_expect(rw_registers[i], 32'hFFFF_FFFF, views[i], "register after writes to unmapped addresses");
    reg_expect(REG_ID, 32'hFFFF_FFFF, ID_VALUE, "ID after writes to unmapped addresses");
    reg_expect(REG_K_Y | 12'h003, 32'hFFFF_FFFF, views[4], "K_Y through address bits 1:0");
    view = views[6];
    write_check(REG_K_X | 12'h002, 32'h0000_1357, 4'hF, view);
    reg_expect(REG_K_X, 32'hFFFF_FFFF, 32'h0000_1357, "K_X written through address bits 1:0");

    // A read in the cycle of a write returns the old value
    say("write and read in one cycle");
    same_cycle_check(REG_K_X, 32'h0000_2468, view);
    view = views[8];
    same_cycle_check(REG_DESC + 12'h04C, 32'h0033_0155, view);
    view = views[2];
    same_cycle_check(REG_HORIZON, 32'h0000_8001, view);

    // No second write or read before the first response is taken
    say("one write and one read at a time");
    bready_hold = 1'b1;
    offer_early = 1'b1;
    first_id = axi_issue(1'b1, REG_K_Y, 32'h0000_0111, 4'hF);
    next_id = axi_issue(1'b1, REG_K_Y, 32'h0000_0222, 4'hF);
    px_wait(60);
    if (txn[first_id].accept_cycle < 0) fail("first write not accepted");
    if (txn[next_id].accept_cycle >= 0) fail("second write accepted while the first response was held");
    bready_hold = 1'b0;
    axi_wait(first_id);
    axi_wait(next_id);
    offer_early = 1'b0;
    reg_expect(REG_K_Y, 32'hFFFF_FFFF, 32'h0000_0222, "K_Y after two writes");
    rready_hold = 1'b1;
    offer_early = 1'b1;
    first_id = axi_issue(1'b0, REG_K_Y, '0, '0);
    next_id = axi_issue(1'b0, REG_ID, '0, '0);
    px_wait(60);
    if (txn[first_id].accept_cycle < 0) fail("first read not accepted");
    if (txn[next_id].accept_cycle >= 0) fail("second read accepted while the first data was held");
    rready_hold = 1'b0;
    axi_wait(first_id);
    axi_wait(next_id);
    offer_early = 1'b0;
    if (txn[first_id].rdata != 32'h0000_0222 || txn[next_id].rdata != ID_VALUE) fail("reads held by s_axi_rready returned wrong data");

    // Descriptors are locked while a commit is pending
    say("commit pending");
    reg_write(REG_DESC + 12'h028, 32'h0011_0022);
    reg_write(REG_CTRL, 32'd0);
    reg_expect(REG_CTRL, 32'hFFFF_FFFF, 0, "writing 0 to COMMIT");
    status_expect(ST_COMMIT_PENDING, 0, "descriptor write does not commit");
    reg_write(REG_CTRL, 32'hFFFF_FFFF);
    reg_expect(REG_CTRL, 32'hFFFF_FFFF, 1, "COMMIT_PENDING in CTRL");
    status_expect(ST_COMMIT_PENDING, ST_COMMIT_PENDING, "COMMIT_PENDING in STATUS");
    reg_write_strobe(REG_DESC + 12'h028, 32'h0044_0066, 4'hF, resp);
    if (resp != RESP_SLVERR) fail($sformatf("descriptor write while COMMIT_PENDING answered with response %0d", resp));
    reg_write_strobe(REG_DESC + 12'h07C, 32'h0000_0001, 4'hF, resp);
    if (resp != RESP_SLVERR) fail($sformatf("last descriptor write while COMMIT_PENDING answered with response %0d", resp));
    reg_expect(REG_DESC + 12'h028, 32'hFFFF_FFFF, 32'h0011_0022, "descriptor kept while COMMIT_PENDING");
    reg_write(REG_K_X, 32'h0000_0087);
    reg_write(REG_CTRL, 32'd0);
    status_expect(ST_COMMIT_PENDING, ST_COMMIT_PENDING, "COMMIT_PENDING kept after writing 0");
    if (fields_seen != 0) fail("field start during the register test");
  endtask

  // Check in test mode that no output moves at a falling edge of clk_px, since every domain then
  // runs on its rising edges and every output comes straight from a flop. Both samples are taken
  // as an edge arrives, before the flops that it clocks have changed, so that the check adds no
  // time step to the simulation.
  function automatic logic [128:0] port_outputs();
    return {s_axi_awready, s_axi_wready, s_axi_bresp, s_axi_bvalid, s_axi_arready, s_axi_rdata, s_axi_rresp,
            s_axi_rvalid, imu_ready, msk_ready, bp_data, bp_tag, bp_valid, field_start};
  endfunction

  logic [128:0] falling_outputs = '0;
  bit           falling_steady = 1'b0;

  always @(negedge clk_px) begin : capture_falling
    falling_outputs = port_outputs();
    falling_steady = test_mode && reset_seen && rst_n;
  end

  always @(posedge clk_px) begin : capture_rising
    if (falling_steady && rst_n && port_outputs() !== falling_outputs)
      fail("an output changed between the falling and the rising edge of clk_px in test mode");
  end

  // Test: register, pitch and mask transfers in test mode with every domain on clk_px
  task automatic test_capture();
    logic [31:0] view;
    logic [15:0] pitch;
    max_cycles = 420_000;
    load_map("map_a", MAP_A);
    load_map("map_b", MAP_B);
    pitch = 16'(random_next());
    chip_reset(250.0);

    // Registers on clk_px
    say("registers with clk_cfg from clk_px");
    reg_expect(REG_ID, 32'hFFFF_FFFF, ID_VALUE, "ID in test mode");
    reg_expect(REG_FIELD_LENGTH, 32'hFFFF_FFFF, FIELD_LENGTH_RESET, "FIELD_LENGTH reset in test mode");
    view = FIELD_LENGTH_RESET;
    write_check(REG_FIELD_LENGTH, FIELD_CYCLES, 4'hF, view);
    field_length = FIELD_CYCLES;
    view = 32'hFFFF_F380;
    write_check(REG_HORIZON, 32'h0000_8421, 4'hF, view);
    write_check(REG_HORIZON, 32'h1234_5678, 4'b0010, view);
    view = 32'd40960;
    write_check(REG_X_CENTER, 32'hFFFF_FFFF, 4'hF, view);
    write_check(REG_X_CENTER, 32'h0002_0000, 4'b0100, view);
    view = 0;
    write_check(REG_DESC + 12'h05C, 32'hA5A5_A5A5, 4'hF, view);
    view = 32'd135;
    same_cycle_check(REG_K_X, 32'h0000_0F0F, view);
    status_wait(32'hFFFF_FFFF, ST_LANE_READY, 2000, "STATUS once the lanes are ready in test mode");

    // Pitch samples on clk_px
    say("pitch samples with clk_imu from clk_px");
    send_pitch(~pitch);
    send_pitch(pitch);
    say($sformatf("pitch acknowledge within %0d clk_px cycles", pitch_ack_cycles));

    // Mask stream on clk_px
    say("mask stream with clk_msk from clk_px");
    check_map_errors();
    send_map(MAP_A, "map_a in test mode");

    // Take the pitch and the map at field start 1, and watch the first words of the bands
    expect_field(1, EXPECT_BLANK, blank_sig);
    wait_field(1);
    reg_expect(REG_PITCH, 32'hFFFF_FFFF, {{16{pitch[15]}}, pitch}, "pitch latched at field start 1 in test mode");
    check_field_status(1, 4'hF, 4'hF, "after field start 1 in test mode");
    status_expect(ST_MAP_WAITING, 0, "map_a swapped at field start 1 in test mode");
    px_wait(2000);
    if (bp_words == 0) fail("no bit-plane word in the first 2000 cycles of field 1 in test mode");
    say($sformatf("%0d bit-plane words in order in test mode", bp_words));
    finish_checks();
  endtask

  // Compare the first rows of every band of a field with the model's row signatures
  task automatic check_first_rows(int field, int rows);
    longint deadline;
    int     count;
    deadline = px_cycle + 4000 + longint'(rows) * 1400;
    for (int k = 0; k < LANES; k++) begin
      while (band_open[k] && !band_bad[k] && band_words[k] < rows * BLOCKS * PLANES) begin
        @(negedge clk_px);
        if (px_cycle > deadline) fatal($sformatf("lane %0d sent %0d words of field %0d, waiting for its first %0d rows",
                                                 k, band_words[k], field, rows));
      end
    end
    for (int k = 0; k < LANES; k++) begin
      if (!band_open[k] || band_field[k] != field || band_stem[k] == "") begin
        fail($sformatf("lane %0d has no band of field %0d to compare", k, field));
        continue;
      end
      if (band_bad[k]) continue;
      count = read_hex(case_path({band_stem[k], ".rows"}));
      if (count != BAND_ROWS * LANES) fatal($sformatf("%s.rows holds %0d words", band_stem[k], count));
      for (int r = 0; r < rows; r++) begin
        if (band_row_sig[k][r] != file_words[BAND_ROWS * k + r])
          fail($sformatf("lane %0d row %0d: signature %08h, expected %08h from %s.rows", k, BAND_ROWS * k + r,
                         band_row_sig[k][r], file_words[BAND_ROWS * k + r], band_stem[k]));
      end
    end
    say($sformatf("first %0d rows of every band of field %0d compared", rows, field));
  endtask

  // First accesses after a reset
  task automatic first_accesses(logic [15:0] pitch, int map_slot, output int write_id, output int read_id);
    write_id = axi_issue(1'b1, REG_FIELD_LENGTH, FIELD_CYCLES, 4'hF);
    read_id = axi_issue(1'b0, REG_ID, '0, '0);
    imu_queue.push_back(pitch);
    if (map_slot >= 0) queue_map(map_slot);
  endtask

  task automatic check_first_accesses(int write_id, int read_id, int pitch_count, string what);
    axi_wait(write_id);
    axi_wait(read_id);
    if (txn[write_id].aborted || txn[write_id].resp != RESP_OKAY) fail($sformatf("%s: first write failed", what));
    if (txn[read_id].aborted || txn[read_id].rdata != ID_VALUE) fail($sformatf("%s: first read returned %08h", what, txn[read_id].rdata));
    pitch_wait_done(pitch_count);
  endtask

  // Reset the chip with a pitch, a map and two register accesses waiting for release
  task automatic reset_with_accesses(int map_slot, string what);
    int write_id;
    int read_id;
    int pitches;
    int base;
    reset_assert();
    pitches = imu_count + 1;
    base = msk_count;
    first_accesses(scene_pitch, map_slot, write_id, read_id);
    #(RESET_MIN_NS);
    reset_release();
    check_first_accesses(write_id, read_id, pitches, what);
    if (map_slot >= 0) begin
      mask_wait_count(base + MAP_WORDS, 12000, what);
      status_wait(ST_MAP_WAITING | ST_MAP_ERROR, ST_MAP_WAITING, 400, what);
    end
  endtask

  // Run the selected test
  event run_end;

  initial begin : bench_main
    real imu_phase;
    real msk_phase;
    logic [LANES-1:0][31:0] model_blank;
    if (!$value$plusargs("period_ns=%f", period_ns)) period_ns = 8.372;
    if (!$value$plusargs("test=%s", test_name)) test_name = "workload";
    if (!$value$plusargs("cases=%s", case_dir)) case_dir = "tests/cases";
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    if (!$value$plusargs("samples=%d", samples)) samples = 4;
    test_mode = test_name == "capture";
    random_state = 32'h9E37_79B9 ^ (seed * 32'h85EB_CA6B);
    if (random_state == 0) random_state = 1;
    for (int i = 0; i < 8; i++) void'(random_next());
    imu_phase = (random_next() % 62500) / 1000.0;
    msk_phase = (random_next() % 20000) / 1000.0;
    say($sformatf("clk_px %0.3f ns, seed %0d, SAMPLES %0d, clk_imu phase %0.3f ns, clk_msk phase %0.3f ns",
                  period_ns, seed, samples, imu_phase, msk_phase));

    // Start the clocks
    fork
      forever #(period_ns / 2.0) clk_px = ~clk_px;
      if (!test_mode) begin
        #(imu_phase);
        forever #(IMU_PERIOD_NS / 2.0) clk_imu = ~clk_imu;
      end
      if (!test_mode) begin
        #(msk_phase);
        forever #(MSK_PERIOD_NS / 2.0) clk_msk = ~clk_msk;
      end
    join_none

    // Check the model's blank signatures against the bench's own
    fill_crc_table();
    compute_blank_signatures();
    scoreboard_reset();
    model_blank = read_signature("blank.sig");
    for (int k = 0; k < LANES; k++)
      if (model_blank[k] != blank_sig[k]) fail($sformatf("blank.sig lane %0d is %08h, the bench computes %08h", k, model_blank[k], blank_sig[k]));

    // Watch the whole run
    fork
      forever begin
        #(10000.0 * period_ns);
        if (px_cycle > max_cycles) fatal($sformatf("watchdog: %0d cycles", px_cycle));
      end
    join_none

    case (test_name)
      "workload": test_workload();
      "stop_restart": test_stop_restart();
      "axi": test_axi();
      "capture": test_capture();
      default: fatal($sformatf("unknown test %s", test_name));
    endcase

    say($sformatf("%0d bands checked, %0d bit-plane words, %0d cycles", bands_checked, bp_words, px_cycle));

    // Give checks that a wrapper adds one cycle to report before the verdict
    -> run_end;
    @(negedge clk_px);
    if (error_count == 0) begin
      say($sformatf("test %s passed", test_name));
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL %s: %0d errors", test_name, error_count);
    end
    $finish;
  end

endmodule
