// Testbench checks inside the design
`timescale 1ns/1ps

module gpc_tb_inside;

  gpc_tb bench ();

  localparam int LANES = 4;
  localparam int BANKS = 5;
  localparam int SLOTS = 8;
  localparam int FETCH_EDGES = 6;
  localparam int GRANT_TO_DATA = 4;
  localparam int ROTATION_WAIT = 3;
  localparam int HOLD_CYCLES = 8;
  localparam int OPEN_CYCLES = 2;
  localparam int WARM_CYCLES = 16;
  localparam int SAMPLES = 6;

  // Lane controller states
  localparam logic [2:0] HOLD = 3'd0;
  localparam logic [2:0] OPEN = 3'd1;
  localparam logic [2:0] WARM = 3'd2;
  localparam logic [2:0] RUN = 3'd3;
  localparam logic [2:0] CLOSE = 3'd4;

  function automatic string state_name(logic [2:0] state);
    case (state)
      HOLD: return "Hold";
      OPEN: return "Open";
      WARM: return "Warm";
      RUN: return "Run";
      CLOSE: return "Close";
      default: return $sformatf("state %0d", state);
    endcase
  endfunction

  // Signals at the hub and the lane ports
  wire              px_rst_n = bench.dut.px_rst_n;
  wire [3:0]        keep = bench.dut.keep;
  wire              front_select = bench.dut.front_select;
  wire [3:0]        fetch_valid = bench.dut.lane_fetch_valid;
  wire [3:0][6:0]   fetch_row = bench.dut.lane_fetch_row;
  wire [3:0][4:0]   fetch_word = bench.dut.lane_fetch_word;
  wire [3:0]        candidate_valid = bench.dut.u_fetch_hub.candidate_valid;
  wire [3:0][4:0]   candidate_bank = bench.dut.u_fetch_hub.candidate_bank;
  wire [3:0]        grant = bench.dut.u_fetch_hub.grant;
  wire [3:0]        lane_clock = bench.dut.lane_clock;

  // Data registers of the line caches
  wire [3:0]        data_valid = {bench.dut.u_lane3.u_line_cache.rd_valid_q, bench.dut.u_lane2.u_line_cache.rd_valid_q,
                                  bench.dut.u_lane1.u_line_cache.rd_valid_q, bench.dut.u_lane0.u_line_cache.rd_valid_q};
  wire [3:0][63:0]  data_word = {bench.dut.u_lane3.u_line_cache.rd_data_q, bench.dut.u_lane2.u_line_cache.rd_data_q,
                                 bench.dut.u_lane1.u_line_cache.rd_data_q, bench.dut.u_lane0.u_line_cache.rd_data_q};

  // Lane controllers
  wire [3:0][2:0]   control_state = {bench.dut.gen_lane[3].u_lane_control.state, bench.dut.gen_lane[2].u_lane_control.state,
                                     bench.dut.gen_lane[1].u_lane_control.state, bench.dut.gen_lane[0].u_lane_control.state};
  wire [3:0]        gate_enable = {bench.dut.gen_lane[3].clock_enable, bench.dut.gen_lane[2].clock_enable,
                                   bench.dut.gen_lane[1].clock_enable, bench.dut.gen_lane[0].clock_enable};
  wire [3:0]        lane_reset_n = {bench.dut.gen_lane[3].controller_rst_n, bench.dut.gen_lane[2].controller_rst_n,
                                    bench.dut.gen_lane[1].controller_rst_n, bench.dut.gen_lane[0].controller_rst_n};
  wire [3:0]        lane_ready = bench.dut.lane_ready;
  wire [3:0]        lane_request = bench.dut.lane_run & ~bench.dut.lane_reset;

  // Pixel select stage and current windows of each lane
  wire [3:0]                    select_valid = {bench.dut.u_lane3.u_scan.valid, bench.dut.u_lane2.u_scan.valid,
                                                bench.dut.u_lane1.u_scan.valid, bench.dut.u_lane0.u_scan.valid};
  wire [3:0]                    select_blank = {bench.dut.u_lane3.u_scan.blank, bench.dut.u_lane2.u_scan.blank,
                                                bench.dut.u_lane1.u_scan.blank, bench.dut.u_lane0.u_scan.blank};
  wire [3:0]                    pipeline_enable = {bench.dut.u_lane3.enable, bench.dut.u_lane2.enable,
                                                   bench.dut.u_lane1.enable, bench.dut.u_lane0.enable};
  wire [3:0][SAMPLES-1:0][7:0]  select_position = {bench.dut.u_lane3.u_scan.position, bench.dut.u_lane2.u_scan.position,
                                                   bench.dut.u_lane1.u_scan.position, bench.dut.u_lane0.u_scan.position};
  wire [3:0][1:0]               top_words = {bench.dut.u_lane3.u_window.count[0], bench.dut.u_lane2.u_window.count[0],
                                             bench.dut.u_lane1.u_window.count[0], bench.dut.u_lane0.u_window.count[0]};
  wire [3:0][1:0]               bottom_words = {bench.dut.u_lane3.u_window.count[1], bench.dut.u_lane2.u_window.count[1],
                                                bench.dut.u_lane1.u_window.count[1], bench.dut.u_lane0.u_window.count[1]};

  // Window reads of each lane, granted and in their two stages
  wire [3:0]                    top_active = {bench.dut.u_lane3.u_window.active[0], bench.dut.u_lane2.u_window.active[0],
                                              bench.dut.u_lane1.u_window.active[0], bench.dut.u_lane0.u_window.active[0]};
  wire [3:0]                    bottom_active = {bench.dut.u_lane3.u_window.active[1], bench.dut.u_lane2.u_window.active[1],
                                                 bench.dut.u_lane1.u_window.active[1], bench.dut.u_lane0.u_window.active[1]};
  wire [3:0]                    read_valid = {bench.dut.u_lane3.u_window.grant_valid, bench.dut.u_lane2.u_window.grant_valid,
                                              bench.dut.u_lane1.u_window.grant_valid, bench.dut.u_lane0.u_window.grant_valid};
  wire [3:0][1:0]               read_window = {bench.dut.u_lane3.u_window.grant, bench.dut.u_lane2.u_window.grant,
                                               bench.dut.u_lane1.u_window.grant, bench.dut.u_lane0.u_window.grant};
  wire [3:0]                    stage1_valid = {bench.dut.u_lane3.u_window.stage1_valid, bench.dut.u_lane2.u_window.stage1_valid,
                                                bench.dut.u_lane1.u_window.stage1_valid, bench.dut.u_lane0.u_window.stage1_valid};
  wire [3:0][1:0]               stage1_window = {bench.dut.u_lane3.u_window.stage1_window, bench.dut.u_lane2.u_window.stage1_window,
                                                 bench.dut.u_lane1.u_window.stage1_window, bench.dut.u_lane0.u_window.stage1_window};
  wire [3:0]                    stage2_valid = {bench.dut.u_lane3.u_window.stage2_valid, bench.dut.u_lane2.u_window.stage2_valid,
                                                bench.dut.u_lane1.u_window.stage2_valid, bench.dut.u_lane0.u_window.stage2_valid};
  wire [3:0][1:0]               stage2_window = {bench.dut.u_lane3.u_window.stage2_window, bench.dut.u_lane2.u_window.stage2_window,
                                                 bench.dut.u_lane1.u_window.stage2_window, bench.dut.u_lane0.u_window.stage2_window};

  // Read a word of the raster as the lanes' front half holds it
  function automatic logic [63:0] raster_word(logic half, int bank, logic [8:0] address);
    case ({half, 3'(bank)})
      4'h0: return bench.dut.u_raster_buffer.gen_half[0].gen_bank[0].u_sram.u_macro.i_SRAM_1P_behavioral_bm_bist.memory[address];
      4'h1: return bench.dut.u_raster_buffer.gen_half[0].gen_bank[1].u_sram.u_macro.i_SRAM_1P_behavioral_bm_bist.memory[address];
      4'h2: return bench.dut.u_raster_buffer.gen_half[0].gen_bank[2].u_sram.u_macro.i_SRAM_1P_behavioral_bm_bist.memory[address];
      4'h3: return bench.dut.u_raster_buffer.gen_half[0].gen_bank[3].u_sram.u_macro.i_SRAM_1P_behavioral_bm_bist.memory[address];
      4'h4: return bench.dut.u_raster_buffer.gen_half[0].gen_bank[4].u_sram.u_macro.i_SRAM_1P_behavioral_bm_bist.memory[address];
      4'h8: return bench.dut.u_raster_buffer.gen_half[1].gen_bank[0].u_sram.u_macro.i_SRAM_1P_behavioral_bm_bist.memory[address];
      4'h9: return bench.dut.u_raster_buffer.gen_half[1].gen_bank[1].u_sram.u_macro.i_SRAM_1P_behavioral_bm_bist.memory[address];
      4'hA: return bench.dut.u_raster_buffer.gen_half[1].gen_bank[2].u_sram.u_macro.i_SRAM_1P_behavioral_bm_bist.memory[address];
      4'hB: return bench.dut.u_raster_buffer.gen_half[1].gen_bank[3].u_sram.u_macro.i_SRAM_1P_behavioral_bm_bist.memory[address];
      4'hC: return bench.dut.u_raster_buffer.gen_half[1].gen_bank[4].u_sram.u_macro.i_SRAM_1P_behavioral_bm_bist.memory[address];
      default: return 'x;
    endcase
  endfunction

  // Requests of each lane in flight through the hub, oldest at head
  int          pending_bank [LANES][SLOTS];
  logic [8:0]  pending_address [LANES][SLOTS];
  int          pending_row [LANES][SLOTS];
  int          pending_word [LANES][SLOTS];
  longint      pending_launch [LANES][SLOTS];
  longint      pending_grant [LANES][SLOTS];
  bit          pending_alone [LANES][SLOTS];
  logic [63:0] pending_data [LANES][SLOTS];
  int          pending_head [LANES];
  int          pending_count [LANES];
  int          pending_granted [LANES];
  int          waited [LANES];

  // Figures for the end of the run
  longint cycle = 0;
  longint uncontended_checked = 0;
  longint words_checked = 0;
  longint requests_waited = 0;
  int     longest_wait = 0;
  longint pulses_checked = 0;
  longint selects_checked = 0;
  longint short_cycles = 0;
  int     sequences_checked = 0;

  function automatic void flush_lane(int lane);
    pending_head[lane] = 0;
    pending_count[lane] = 0;
    pending_granted[lane] = 0;
    waited[lane] = 0;
  endfunction

  function automatic int slot(int lane, int index);
    return (pending_head[lane] + index) % SLOTS;
  endfunction

  // Take a word as it enters a lane's data register
  function automatic void take_data(int lane);
    int s;
    if (pending_count[lane] == 0) begin
      bench.fail($sformatf("fetch: lane %0d data register written with no request in flight", lane));
      return;
    end
    s = pending_head[lane];
    pending_head[lane] = (pending_head[lane] + 1) % SLOTS;
    pending_count[lane]--;
    if (pending_granted[lane] == 0) begin
      bench.fail($sformatf("fetch: lane %0d row %0d word %0d reached the data register before its grant",
                           lane, pending_row[lane][s], pending_word[lane][s]));
      return;
    end
    pending_granted[lane]--;
    words_checked++;
    if (data_word[lane] !== pending_data[lane][s])
      bench.fail($sformatf("fetch: lane %0d row %0d word %0d read %016h, the front raster half holds %016h",
                           lane, pending_row[lane][s], pending_word[lane][s], data_word[lane], pending_data[lane][s]));
    if (cycle != pending_grant[lane][s] + GRANT_TO_DATA)
      bench.fail($sformatf("fetch: lane %0d row %0d word %0d reached the data register %0d cycles after its grant, not %0d",
                           lane, pending_row[lane][s], pending_word[lane][s], cycle + 1 - pending_grant[lane][s],
                           GRANT_TO_DATA + 1));
    if (pending_alone[lane][s]) begin
      if (cycle + 1 - pending_launch[lane][s] != FETCH_EDGES)
        bench.fail($sformatf("fetch latency: lane %0d row %0d word %0d met no other request for bank %0d and reached the data register at edge %0d, not edge %0d",
                             lane, pending_row[lane][s], pending_word[lane][s], pending_bank[lane][s],
                             cycle + 1 - pending_launch[lane][s], FETCH_EDGES));
      else
        uncontended_checked++;
    end
  endfunction

  // Check one cycle of the hub's arbiter
  function automatic void check_arbiter();
    int  granted_on_bank;
    int  s;
    bit  alone;
    for (int bank = 0; bank < BANKS; bank++) begin
      granted_on_bank = 0;
      for (int lane = 0; lane < LANES; lane++)
        if (grant[lane] && candidate_bank[lane][bank]) granted_on_bank++;
      if (granted_on_bank > 1) bench.fail($sformatf("arbiter: bank %0d granted to %0d lanes in one cycle", bank, granted_on_bank));
    end
    for (int lane = 0; lane < LANES; lane++) begin
      if (!keep[lane]) continue;
      if (grant[lane] && !candidate_valid[lane]) bench.fail($sformatf("arbiter: lane %0d granted with no request", lane));
      if (!candidate_valid[lane]) continue;
      if (pending_granted[lane] >= pending_count[lane]) begin
        bench.fail($sformatf("arbiter: lane %0d offers a request that the lane did not make", lane));
        continue;
      end
      s = slot(lane, pending_granted[lane]);
      if (candidate_bank[lane] != 5'(1 << pending_bank[lane][s]))
        bench.fail($sformatf("arbiter: lane %0d offers bank mask %05b for row %0d word %0d, which lies in bank %0d",
                             lane, candidate_bank[lane], pending_row[lane][s], pending_word[lane][s], pending_bank[lane][s]));
      alone = 1'b1;
      for (int other = 0; other < LANES; other++)
        if (other != lane && candidate_valid[other] && keep[other] && (candidate_bank[other] & candidate_bank[lane]) != 0) alone = 1'b0;
      if (alone && !grant[lane])
        bench.fail($sformatf("arbiter: lane %0d's request for bank %0d met no other request and was not granted in its cycle",
                             lane, pending_bank[lane][s]));
      if (grant[lane]) begin
        pending_grant[lane][s] = cycle;
        pending_alone[lane][s] = alone && cycle == pending_launch[lane][s] + 1;
        pending_data[lane][s] = raster_word(front_select, pending_bank[lane][s], pending_address[lane][s]);
        pending_granted[lane]++;
        waited[lane] = 0;
      end else begin
        if (waited[lane] == 0) requests_waited++;
        waited[lane]++;
        if (waited[lane] > longest_wait) longest_wait = waited[lane];
        if (waited[lane] > ROTATION_WAIT)
          bench.fail($sformatf("arbiter: lane %0d's request for bank %0d lost %0d cycles in a row, while priority rotating among four lanes serves it within %0d",
                               lane, pending_bank[lane][s], waited[lane], ROTATION_WAIT + 1));
      end
    end
  endfunction

  // Note the requests that the lanes launch
  function automatic void take_requests();
    int s;
    for (int lane = 0; lane < LANES; lane++) begin
      if (!(fetch_valid[lane] && keep[lane])) continue;
      if (pending_count[lane] == SLOTS) begin
        bench.fail($sformatf("fetch: lane %0d has more than %0d requests in flight", lane, SLOTS));
        continue;
      end
      s = slot(lane, pending_count[lane]);
      pending_row[lane][s] = int'(fetch_row[lane]);
      pending_word[lane][s] = int'(fetch_word[lane]);
      pending_bank[lane][s] = int'(fetch_word[lane]) % BANKS;
      pending_address[lane][s] = 9'(4 * int'(fetch_row[lane]) + int'(fetch_word[lane]) / BANKS);
      pending_launch[lane][s] = cycle;
      pending_alone[lane][s] = 1'b0;
      pending_count[lane]++;
    end
  endfunction

  // Follow each lane controller through stop and restart
  bit     gate_before [LANES];
  bit     reset_before [LANES];
  bit     ready_before [LANES];
  longint reset_since [LANES];
  longint gate_since [LANES];
  longint release_since [LANES];
  longint stop_cycle [LANES];

  function automatic void check_controller(int lane);
    bit gate_open;
    bit in_reset;
    bit expect_open;
    gate_open = gate_enable[lane];
    in_reset = !lane_reset_n[lane];
    expect_open = control_state[lane] == OPEN || control_state[lane] == WARM || control_state[lane] == RUN;

    // Compare the gate with the controller's state
    if (gate_open && !expect_open)
      bench.fail($sformatf("lane clock gate: lane %0d gate open in %s, it is closed in Hold and Close", lane,
                           state_name(control_state[lane])));
    if (!gate_open && expect_open)
      bench.fail($sformatf("lane clock gate: lane %0d gate closed in %s, it is open in Open, Warm and Run", lane,
                           state_name(control_state[lane])));

    // Open the gate only after eight cycles of reset
    if (gate_open && !gate_before[lane]) begin
      gate_since[lane] = cycle;
      if (!in_reset) bench.fail($sformatf("lane clock gate: lane %0d gate opened with its reset released", lane));
      else if (cycle - reset_since[lane] < HOLD_CYCLES)
        bench.fail($sformatf("lane clock gate: lane %0d gate opened %0d cycles after its reset asserted, at least %0d are required",
                             lane, cycle - reset_since[lane], HOLD_CYCLES));
    end
    if (in_reset && gate_open && cycle - gate_since[lane] >= OPEN_CYCLES)
      bench.fail($sformatf("lane clock gate: lane %0d gate open for %0d cycles while its reset is asserted, the reset releases two cycles after the gate opens",
                           lane, cycle - gate_since[lane] + 1));
    if (!in_reset && !gate_open && stop_cycle[lane] != cycle - 1)
      bench.fail($sformatf("lane clock gate: lane %0d gate closed with its reset released, other than in the cycle before its reset asserts", lane));

    // Release two cycles after the gate opens, and be ready 16 cycles later
    if (!in_reset && reset_before[lane]) begin
      release_since[lane] = cycle;
      if (cycle - gate_since[lane] != OPEN_CYCLES)
        bench.fail($sformatf("lane clock gate: lane %0d reset released %0d cycles after its gate opened, not %0d",
                             lane, cycle - gate_since[lane], OPEN_CYCLES));
    end
    if (lane_ready[lane] && !ready_before[lane]) begin
      sequences_checked++;
      if (cycle - release_since[lane] != WARM_CYCLES)
        bench.fail($sformatf("lane clock gate: lane %0d ready %0d cycles after its reset release, not %0d",
                             lane, cycle - release_since[lane], WARM_CYCLES));
    end
    if (in_reset && !reset_before[lane]) reset_since[lane] = cycle;

    // Close the gate in the cycle after the request falls, and reset one cycle later
    if (stop_cycle[lane] == cycle - 1 && (gate_open || lane_ready[lane]))
      bench.fail($sformatf("lane clock gate: lane %0d gate still open in the cycle after its run request fell", lane));
    if (stop_cycle[lane] == cycle - 2 && !in_reset)
      bench.fail($sformatf("lane clock gate: lane %0d reset not asserted two cycles after its run request fell", lane));
    if (lane_ready[lane] && !lane_request[lane]) stop_cycle[lane] = cycle;

    gate_before[lane] = gate_open;
    reset_before[lane] = in_reset;
    ready_before[lane] = lane_ready[lane];
  endfunction

  // Count the lane clock pulses against the gate
  longint pulses [LANES];
  longint pulses_due [LANES];
  realtime pulse_rise [LANES];

  for (genvar lane = 0; lane < LANES; lane++) begin : gen_pulse
    always @(posedge lane_clock[lane]) begin
      pulses[lane]++;
      pulse_rise[lane] = $realtime;
    end

    always @(negedge lane_clock[lane]) begin
      if (px_rst_n && ($realtime - pulse_rise[lane] < bench.period_ns / 2.0 - 0.001 || $realtime - pulse_rise[lane] > bench.period_ns / 2.0 + 0.001))
        bench.fail($sformatf("lane clock gate: lane %0d clock high for %0.3f ns, not a whole high phase of clk_px",
                             lane, $realtime - pulse_rise[lane]));
    end
  end

  // Check that a sampler uses only window words that have arrived
  function automatic void check_window(int lane);
    int column;
    int highest;
    if (!(select_valid[lane] && pipeline_enable[lane] && !select_blank[lane] && gate_enable[lane])) return;
    highest = 0;
    for (int j = 0; j < SAMPLES; j++) begin
      column = int'(select_position[lane][j][7:4]) + (select_position[lane][j][3:0] != 4'd0 ? 1 : 0);
      if (column > highest) highest = column;
    end
    selects_checked++;
    if (highest > 10)
      bench.fail($sformatf("window: lane %0d selects pixel %0d of an 11-pixel window", lane, highest));
    else if (int'(top_words[lane]) <= highest / 8 || int'(bottom_words[lane]) <= highest / 8)
      bench.fail($sformatf("window: lane %0d selects pixel %0d with %0d top and %0d bottom window words arrived, so word %0d is still in flight",
                           lane, highest, top_words[lane], bottom_words[lane], highest / 8));
  endfunction

  // Check that a current window short of three words gets the read slot
  // The specification does not give this order. It is the order that the window's grant logic
  // documents (current row first), and three words per window suffice at a scale of 2.0 only with it.
  function automatic void check_grant(int lane);
    int  words [2];
    bit  active [2];
    bit  short_window;
    if (!gate_enable[lane]) return;
    active[0] = top_active[lane];
    active[1] = bottom_active[lane];
    short_window = 1'b0;
    for (int w = 0; w < 2; w++) begin
      words[w] = int'(w == 0 ? top_words[lane] : bottom_words[lane])
                 + int'(stage1_valid[lane] && stage1_window[lane] == 2'(w))
                 + int'(stage2_valid[lane] && stage2_window[lane] == 2'(w));
      if (active[w] && words[w] < 3) short_window = 1'b1;
    end
    if (!short_window) return;
    short_cycles++;
    if (!read_valid[lane])
      bench.fail($sformatf("window: lane %0d left the read slot idle with %0d top and %0d bottom words arrived or in flight",
                           lane, words[0], words[1]));
    else if (read_window[lane][1])
      bench.fail($sformatf("window: lane %0d gave the read slot to window %0d with %0d top and %0d bottom words arrived or in flight",
                           lane, read_window[lane], words[0], words[1]));
  endfunction

  // Sample every check in mid-cycle, after the design has settled
  initial begin
    for (int lane = 0; lane < LANES; lane++) begin
      flush_lane(lane);
      stop_cycle[lane] = -10;
      reset_since[lane] = 0;
      gate_since[lane] = 0;
      release_since[lane] = 0;
      pulses[lane] = 0;
      pulses_due[lane] = 0;
      pulse_rise[lane] = 0.0;
    end
  end

  always @(negedge bench.clk_px) begin
    cycle++;
    for (int lane = 0; lane < LANES; lane++) begin
      if (bench.reset_seen && px_rst_n && pulses[lane] != pulses_due[lane] && bench.scan_en == 1'b0)
        bench.fail($sformatf("lane clock gate: lane %0d clock pulsed %0d times, its gate was open for %0d edges",
                             lane, pulses[lane], pulses_due[lane]));
      pulses[lane] = 0;
      pulses_due[lane] = gate_enable[lane];
      pulses_checked += gate_enable[lane];
      if (!px_rst_n) begin
        flush_lane(lane);
        gate_before[lane] = gate_enable[lane];
        reset_before[lane] = !lane_reset_n[lane];
        ready_before[lane] = lane_ready[lane];
        reset_since[lane] = cycle;
        continue;
      end
      check_controller(lane);
      check_window(lane);
      check_grant(lane);
      if (!keep[lane]) begin
        flush_lane(lane);
        continue;
      end
      if (data_valid[lane]) take_data(lane);
    end
    if (px_rst_n) begin
      check_arbiter();
      take_requests();
    end
  end

  // Report the figures before the verdict
  always @(bench.run_end) begin
    bench.say($sformatf("fetch latency: %0d uncontended requests reached the data register at edge %0d, %0d words compared",
                        uncontended_checked, FETCH_EDGES, words_checked));
    bench.say($sformatf("arbiter: %0d requests waited, the longest %0d cycles", requests_waited, longest_wait));
    bench.say($sformatf("lane clock gate: %0d sequences to ready, %0d pulses counted", sequences_checked, pulses_checked));
    bench.say($sformatf("window: %0d pixel selects checked", selects_checked));
    bench.say($sformatf("window: %0d cycles with a current window short of three words checked", short_cycles));
    if (uncontended_checked == 0) bench.fail("fetch latency: no uncontended request was checked");
    if (selects_checked == 0) bench.fail("window: no pixel select was checked");
    if (short_cycles == 0) bench.fail("window: no cycle with a current window short of three words was checked");
  end

endmodule
