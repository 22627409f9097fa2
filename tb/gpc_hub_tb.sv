// Fetch hub unit testbench
`timescale 1ns/1ps

module gpc_hub_tb;

  localparam int LANES = 4;
  localparam int BANKS = 5;
  localparam int ROW_WORDS = 20;
  localparam int OUTSTANDING = 4;
  localparam int REQUEST_SPACING = 2;
  localparam int ROTATION_WAIT = 3;
  localparam int ERRORS_SHOWN = 10;
  localparam real PERIOD_NS = 8.372;

  // The hub's share of the line fetch ends at edge 3, where the word is captured beside the SRAM,
  // two cycles after its grant. Edges 4 to 6 are the hub's read bus register and the lane's own.
  localparam int GRANT_TO_RETURN = 2;
  localparam int RETURN_EDGE = 3;
  localparam int FETCH_EDGES = 6;

  // A returned word enters the lane's data register three edges later, and a request that the lane
  // launches at that edge reaches the hub one edge after, so the lane's slot is free again four
  // cycles after its return
  localparam int SLOT_REUSE = 4;

  // Test phases
  localparam int SPARSE = 0;
  localparam int ONE_BANK = 1;
  localparam int LOCKSTEP_SAME = 2;
  localparam int LOCKSTEP_STAGGERED = 3;
  localparam int RANDOM = 4;
  localparam int KEEP = 5;
  localparam int DRAIN = 6;
  localparam int PHASES = 7;

  function automatic string phase_name(int phase);
    case (phase)
      SPARSE: return "sparse";
      ONE_BANK: return "one bank";
      LOCKSTEP_SAME: return "lockstep from word 0";
      LOCKSTEP_STAGGERED: return "lockstep from word k";
      RANDOM: return "random";
      KEEP: return "random with keep drops";
      DRAIN: return "drain";
      default: return "none";
    endcase
  endfunction

  function automatic int phase_cycles(int phase);
    case (phase)
      SPARSE: return 4000;
      ONE_BANK: return 8000;
      LOCKSTEP_SAME: return 6000;
      LOCKSTEP_STAGGERED: return 6000;
      RANDOM: return 30000;
      KEEP: return 30000;
      DRAIN: return 40;
      default: return 0;
    endcase
  endfunction

  // Clock and reset
  logic clk;
  logic rst_n;

  always #(PERIOD_NS / 2.0) clk = ~clk;

  // Hub under test
  logic [3:0]       keep;
  logic [3:0]       request_valid;
  logic [3:0][4:0]  request_bank;
  logic [3:0][8:0]  request_address;
  logic [4:0]       fetch_enable;
  logic [44:0]      fetch_address;
  logic [319:0]     fetch_read_data;
  logic [3:0]       return_valid;
  logic [3:0][63:0] return_data;

  gpc_fetch_hub dut (
    .clk             (clk),
    .rst_n           (rst_n),
    .keep            (keep),
    .request_valid   (request_valid),
    .request_bank    (request_bank),
    .request_address (request_address),
    .fetch_enable    (fetch_enable),
    .fetch_address   (fetch_address),
    .fetch_read_data (fetch_read_data),
    .return_valid    (return_valid),
    .return_data     (return_data)
  );

  wire [3:0]      grant = dut.grant;
  wire [3:0]      candidate_valid = dut.candidate_valid;
  wire [3:0][4:0] candidate_bank = dut.candidate_bank;
  wire [3:0][8:0] candidate_address = dut.candidate_address;

  // Draw from a fixed-seed xorshift generator
  logic [31:0] random_state = 32'h2545F491;

  function automatic int draw(int range);
    random_state = random_state ^ (random_state << 13);
    random_state = random_state ^ (random_state >> 17);
    random_state = random_state ^ (random_state << 5);
    return int'(random_state % 32'(range));
  endfunction

  // Give every bank and address its own word
  function automatic logic [63:0] raster_word(int bank, logic [8:0] address);
    logic [31:0] key;
    key = 32'(bank) * 32'd512 + 32'(address);
    return {key ^ 32'h9E3779B9, key * 32'h85EBCA6B + 32'hC2B2AE35};
  endfunction

  // Model the front half's banks, which sample the address at one edge and capture the word beside
  // the macro at the next. An idle bank puts out a marker, so that a word taken in the wrong cycle
  // never matches.
  longint           cycle;
  logic [4:0][63:0] macro_output;
  logic [4:0][63:0] captured_word;

  always @(posedge clk) begin
    for (int bank = 0; bank < BANKS; bank++) begin
      if (fetch_enable[bank])
        macro_output[bank] <= raster_word(bank, fetch_address[9*bank +: 9]);
      else
        macro_output[bank] <= {32'h0BAD0000 | 32'(bank), 32'(cycle)};
      captured_word[bank] <= macro_output[bank];
    end
  end

  assign fetch_read_data = captured_word;

  // Requests of each lane, waiting in the hub and granted
  typedef struct packed {
    logic [2:0]  bank;
    logic [8:0]  address;
    logic [31:0] arrival;
    logic [31:0] granted;
    logic        alone;
  } request_t;

  request_t waiting [LANES][$];
  request_t in_flight [LANES][$];
  int       waited [LANES];
  int       last_winner [BANKS];

  // Figures for the report
  int     errors = 0;
  longint requests = 0;
  longint words_checked = 0;
  longint uncontended_checked = 0;
  longint requests_waited = 0;
  longint waits_at_bound = 0;
  longint rotations_checked = 0;
  longint discarded = 0;
  int     longest_wait = 0;

  function automatic void fail(string message);
    errors++;
    if (errors <= ERRORS_SHOWN) $display("hub: ERROR cycle %0d: %s", cycle, message);
  endfunction

  function automatic void flush_lane(int lane);
    discarded += longint'(waiting[lane].size()) + longint'(in_flight[lane].size());
    waiting[lane].delete();
    in_flight[lane].delete();
    waited[lane] = 0;
  endfunction

  function automatic int bank_of(logic [4:0] mask);
    for (int bank = 0; bank < BANKS; bank++)
      if (mask == 5'(1 << bank)) return bank;
    return -1;
  endfunction

  // Note the requests at the hub's request registers
  function automatic void take_requests();
    request_t entry;
    for (int lane = 0; lane < LANES; lane++) begin
      if (!keep[lane]) begin
        flush_lane(lane);
        continue;
      end
      if (!request_valid[lane]) continue;
      entry.bank = 3'(bank_of(request_bank[lane]));
      entry.address = request_address[lane];
      entry.arrival = 32'(cycle);
      entry.granted = 32'd0;
      entry.alone = 1'b0;
      waiting[lane].push_back(entry);
      requests++;
    end
  endfunction

  // Check one cycle of the arbiter against the lanes' oldest requests
  function automatic void check_arbiter();
    int       winners;
    int       winner;
    int       contenders;
    bit       alone;
    request_t head;

    for (int bank = 0; bank < BANKS; bank++) begin
      winners = 0;
      winner = -1;
      contenders = 0;
      for (int lane = 0; lane < LANES; lane++) begin
        if (keep[lane] && candidate_valid[lane] && candidate_bank[lane][bank]) contenders++;
        if (grant[lane] && candidate_bank[lane][bank]) begin
          winners++;
          winner = lane;
        end
      end
      if (winners > 1)
        fail($sformatf("arbiter: bank %0d granted to %0d lanes in one cycle", bank, winners));
      if (fetch_enable[bank] != (winners != 0))
        fail($sformatf("arbiter: bank %0d enable is %0b with %0d grants on it", bank, fetch_enable[bank], winners));
      else if (winners == 1 && fetch_address[9*bank +: 9] != candidate_address[winner])
        fail($sformatf("arbiter: bank %0d reads address %0d for lane %0d, which asked for %0d",
                       bank, fetch_address[9*bank +: 9], winner, candidate_address[winner]));

      // Compare full contention with the cycle before, when all four lanes also met
      if (contenders == LANES && winners == 1) begin
        if (last_winner[bank] == winner)
          fail($sformatf("arbiter: lane %0d won bank %0d against all other lanes in two cycles running", winner, bank));
        rotations_checked++;
        last_winner[bank] = winner;
      end else begin
        last_winner[bank] = -1;
      end
    end

    for (int lane = 0; lane < LANES; lane++) begin
      if (!keep[lane]) begin
        if (grant[lane]) fail($sformatf("arbiter: lane %0d granted while not kept", lane));
        continue;
      end
      if (grant[lane] && !candidate_valid[lane]) fail($sformatf("arbiter: lane %0d granted with no request", lane));
      if (waiting[lane].size() == 0) begin
        if (candidate_valid[lane]) fail($sformatf("arbiter: lane %0d offers a request that it was not given", lane));
        continue;
      end
      head = waiting[lane][0];
      if (!candidate_valid[lane]) begin
        fail($sformatf("arbiter: lane %0d holds %0d requests and offers none", lane, waiting[lane].size()));
        continue;
      end
      if (candidate_bank[lane] != 5'(1 << head.bank) || candidate_address[lane] != head.address)
        fail($sformatf("arbiter: lane %0d offers bank mask %05b address %0d, its oldest request is bank %0d address %0d",
                       lane, candidate_bank[lane], candidate_address[lane], head.bank, head.address));

      alone = 1'b1;
      for (int other = 0; other < LANES; other++)
        if (other != lane && keep[other] && candidate_valid[other] && (candidate_bank[other] & candidate_bank[lane]) != 0)
          alone = 1'b0;
      if (alone && !grant[lane])
        fail($sformatf("arbiter: lane %0d's request for bank %0d met no other request and was not granted in its cycle",
                       lane, head.bank));

      if (grant[lane]) begin
        head.granted = 32'(cycle);
        head.alone = alone && head.arrival == 32'(cycle);
        in_flight[lane].push_back(head);
        void'(waiting[lane].pop_front());
        waited[lane] = 0;
      end else begin
        if (waited[lane] == 0) requests_waited++;
        waited[lane]++;
        if (waited[lane] > longest_wait) longest_wait = waited[lane];
        if (waited[lane] == ROTATION_WAIT) waits_at_bound++;
        if (waited[lane] > ROTATION_WAIT)
          fail($sformatf("arbiter: lane %0d's request for bank %0d lost %0d cycles in a row, rotating priority serves it within %0d",
                         lane, head.bank, waited[lane], ROTATION_WAIT + 1));
      end
    end
  endfunction

  // Check each returned word against the lane's granted reads, in order
  longint slot_free [LANES][$];

  function automatic void check_returns();
    request_t head;
    bit       due;
    logic [63:0] expected;
    for (int lane = 0; lane < LANES; lane++) begin
      if (!keep[lane]) continue;
      due = in_flight[lane].size() != 0 && longint'(in_flight[lane][0].granted) + longint'(GRANT_TO_RETURN) == cycle;
      if (!return_valid[lane] && !due) continue;
      if (in_flight[lane].size() == 0) begin
        fail($sformatf("return: lane %0d returned a word with no read in flight", lane));
        continue;
      end
      head = in_flight[lane].pop_front();
      if (!return_valid[lane]) begin
        fail($sformatf("return: lane %0d got no word %0d cycles after its grant of bank %0d address %0d",
                       lane, GRANT_TO_RETURN, head.bank, head.address));
        continue;
      end
      slot_free[lane].push_back(cycle + longint'(SLOT_REUSE));
      if (!due) begin
        fail($sformatf("return: lane %0d got bank %0d address %0d %0d cycles after its grant, not %0d",
                       lane, head.bank, head.address, cycle - longint'(head.granted), GRANT_TO_RETURN));
        continue;
      end
      words_checked++;
      expected = raster_word(int'(head.bank), head.address);
      if (return_data[lane] !== expected)
        fail($sformatf("return: lane %0d read %016h for bank %0d address %0d, the bank holds %016h",
                       lane, return_data[lane], head.bank, head.address, expected));
      else if (head.alone)
        uncontended_checked++;
    end
  endfunction

  // Plan the lanes' requests for the next cycle
  int       phase = SPARSE;
  int       phase_cycle;
  int       outstanding [LANES];
  longint   last_request [LANES];
  int       keep_hold [LANES];
  int       row [LANES];
  int       word [LANES];
  int       words_left [LANES];
  int       target_bank = 0;
  int       request_rate = 2;
  logic [3:0]       next_keep;
  logic [3:0]       next_valid;
  logic [3:0][4:0]  next_bank;
  logic [3:0][8:0]  next_address;

  function automatic bit lane_free(int lane, longint next);
    while (slot_free[lane].size() != 0 && slot_free[lane][0] <= next) begin
      void'(slot_free[lane].pop_front());
      outstanding[lane]--;
    end
    return next_keep[lane] && outstanding[lane] < OUTSTANDING && next - last_request[lane] >= longint'(REQUEST_SPACING);
  endfunction

  function automatic void issue(int lane, int bank, logic [8:0] address, longint next);
    next_valid[lane] = 1'b1;
    next_bank[lane] = 5'(1 << bank);
    next_address[lane] = address;
    last_request[lane] = next;
    outstanding[lane]++;
  endfunction

  // Step a lane through a row from its start word, upwards modulo 20
  function automatic void issue_row_word(int lane, int first_word, longint next);
    if (words_left[lane] == 0) begin
      row[lane] = draw(128);
      word[lane] = first_word;
      words_left[lane] = ROW_WORDS;
    end
    issue(lane, word[lane] % BANKS, 9'(4 * row[lane] + word[lane] / BANKS), next);
    word[lane] = (word[lane] + 1) % ROW_WORDS;
    words_left[lane]--;
  endfunction

  function automatic void plan_next();
    longint next;
    bit     all_free;
    int     lane;
    next = cycle + 1;

    // Drop a lane's keep for 1 to 16 cycles now and then
    for (int l = 0; l < LANES; l++) begin
      if (keep_hold[l] > 0) keep_hold[l]--;
      else if (phase == KEEP && draw(150) == 0) keep_hold[l] = 1 + draw(16);
      next_keep[l] = keep_hold[l] == 0;
      if (!next_keep[l]) begin
        outstanding[l] = 0;
        slot_free[l].delete();
        words_left[l] = 0;
      end
    end

    // Fill the request inputs with noise, valid only where a request is made or a lane is not kept
    for (int l = 0; l < LANES; l++) begin
      next_valid[l] = !next_keep[l] && draw(2) == 0;
      next_bank[l] = 5'(draw(32));
      next_address[l] = 9'(draw(512));
    end

    case (phase)
      SPARSE: begin
        lane = draw(LANES);
        if (draw(6) == 0 && lane_free(lane, next)) issue(lane, draw(BANKS), 9'(draw(512)), next);
      end
      ONE_BANK: begin
        if (phase_cycle % 256 == 0) target_bank = draw(BANKS);
        for (int l = 0; l < LANES; l++)
          if (lane_free(l, next)) issue(l, target_bank, 9'(draw(512)), next);
      end
      LOCKSTEP_SAME, LOCKSTEP_STAGGERED: begin
        all_free = 1'b1;
        for (int l = 0; l < LANES; l++)
          if (!lane_free(l, next)) all_free = 1'b0;
        if (all_free)
          for (int l = 0; l < LANES; l++) issue_row_word(l, phase == LOCKSTEP_SAME ? 0 : l, next);
      end
      RANDOM, KEEP: begin
        if (phase_cycle % 500 == 0) request_rate = 1 + draw(8);
        for (int l = 0; l < LANES; l++)
          if (lane_free(l, next) && draw(request_rate) == 0) issue(l, draw(BANKS), 9'(draw(512)), next);
      end
      default: begin
      end
    endcase
  endfunction

  // Report a phase and move to the next
  longint phase_requests = 0;
  longint phase_words = 0;

  function automatic void end_phase();
    $display("hub: %s: %0d cycles, %0d requests, %0d words compared, longest wait so far %0d cycles, %0d errors",
             phase_name(phase), phase_cycles(phase), requests - phase_requests, words_checked - phase_words,
             longest_wait, errors);
    phase_requests = requests;
    phase_words = words_checked;
    phase++;
    phase_cycle = 0;
    for (int l = 0; l < LANES; l++) words_left[l] = 0;
  endfunction

  // Apply the planned inputs just after each edge
  always @(posedge clk) begin
    cycle <= cycle + 1;
    keep <= next_keep;
    request_valid <= next_valid;
    request_bank <= next_bank;
    request_address <= next_address;
  end

  // Check in mid-cycle, after the hub has settled
  always @(negedge clk) begin
    if (rst_n) begin
      take_requests();
      check_arbiter();
      check_returns();
      phase_cycle++;
      if (phase_cycle == phase_cycles(phase)) end_phase();
    end
    if (rst_n && phase < PHASES) plan_next();
  end

  // Run the phases and give the verdict
  initial begin
    clk = 1'b0;
    rst_n = 1'b0;
    cycle = 0;
    phase_cycle = 0;
    keep = 4'hF;
    request_valid = 4'd0;
    request_bank = '0;
    request_address = '0;
    for (int l = 0; l < LANES; l++) begin
      outstanding[l] = 0;
      last_request[l] = -longint'(REQUEST_SPACING);
      keep_hold[l] = 0;
      words_left[l] = 0;
      waited[l] = 0;
    end
    for (int bank = 0; bank < BANKS; bank++) last_winner[bank] = -1;
    next_keep = 4'hF;
    next_valid = 4'd0;
    next_bank = '0;
    next_address = '0;
    void'($value$plusargs("seed=%d", random_state));
    if (random_state == 0) $fatal(1, "hub: seed 0 stops the generator");
    $display("hub: seed %0d, %0d lanes onto %0d banks, at most %0d requests outstanding per lane, one every %0d cycles",
             random_state, LANES, BANKS, OUTSTANDING, REQUEST_SPACING);

    repeat (4) @(posedge clk);
    #1 rst_n = 1'b1;
    wait (phase == PHASES);
    @(posedge clk);

    for (int l = 0; l < LANES; l++)
      if (waiting[l].size() != 0 || in_flight[l].size() != 0)
        fail($sformatf("return: lane %0d still has %0d waiting and %0d granted requests after the drain",
                       l, waiting[l].size(), in_flight[l].size()));
    if (uncontended_checked == 0) fail("fetch latency: no uncontended request was checked");
    if (longest_wait < ROTATION_WAIT)
      fail($sformatf("arbiter: the longest wait was %0d cycles, so no request waited the whole bound of %0d",
                     longest_wait, ROTATION_WAIT));
    if (rotations_checked == 0) fail("arbiter: no cycle with all lanes on one bank was checked");

    $display("hub: fetch latency: %0d uncontended requests returned at edge %0d, the hub's share of the %0d edges",
             uncontended_checked, RETURN_EDGE, FETCH_EDGES);
    $display("hub: return: %0d requests, %0d words compared in order, %0d discarded while not kept",
             requests, words_checked, discarded);
    $display("hub: arbiter: %0d requests waited, the longest %0d cycles (bound %0d, reached %0d times), %0d full contentions rotated",
             requests_waited, longest_wait, ROTATION_WAIT, waits_at_bound, rotations_checked);
    if (errors == 0) begin
      $display("HUB PASS");
      $finish;
    end else begin
      $display("hub: %0d errors", errors);
      $display("HUB FAIL");
      $fatal(1, "hub: bench failed");
    end
  end

endmodule
