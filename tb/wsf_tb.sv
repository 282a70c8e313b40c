`timescale 1ns/1ps

module wsf_tb;

  import wsf_ref_model_pkg::*;
  import wsf_mesh_model_pkg::*;

  // CLOCKS AND RESETS
  logic        core_clk;
  logic        reg_clk;
  logic        core_rst_n;
  logic        reg_rst_n;
  real         core_period_ns;

  // MESH, SNOOP AND RESPONSE PORTS
  logic        mesh_req_valid;
  logic        mesh_req_ready;
  logic [32:0] mesh_req_addr;
  logic [1:0]  mesh_req_op;
  logic [4:0]  mesh_req_core;
  logic [7:0]  mesh_req_txn;
  logic        snp_valid;
  logic [32:0] snp_addr;
  logic [31:0] snp_targets;
  logic        snp_dirty;
  logic [6:0]  snp_tag;
  logic        snp_credit;
  logic        rcl_ack_valid;
  logic [6:0]  rcl_ack_tag;
  logic        llc_rsp_valid;
  logic [7:0]  llc_rsp_txn;
  logic [1:0]  llc_rsp_status;
  logic [1:0]  llc_rsp_state;
  logic [31:0] llc_rsp_sharers;
  logic        llc_rsp_err;

  // REGISTER AND TEST PORTS
  logic        reg_req;
  logic        reg_write;
  logic [7:0]  reg_addr;
  logic [31:0] reg_wdata;
  logic        reg_ack;
  logic [31:0] reg_rdata;
  logic        scan_en;
  logic        test_mode;
  logic [18:0] scan_in;
  logic [18:0] scan_out;

  wsf_top dut (
    .core_clk        (core_clk),
    .core_rst_n      (core_rst_n),
    .reg_clk         (reg_clk),
    .reg_rst_n       (reg_rst_n),
    .mesh_req_valid  (mesh_req_valid),
    .mesh_req_ready  (mesh_req_ready),
    .mesh_req_addr   (mesh_req_addr),
    .mesh_req_op     (mesh_req_op),
    .mesh_req_core   (mesh_req_core),
    .mesh_req_txn    (mesh_req_txn),
    .snp_valid       (snp_valid),
    .snp_addr        (snp_addr),
    .snp_targets     (snp_targets),
    .snp_dirty       (snp_dirty),
    .snp_tag         (snp_tag),
    .snp_credit      (snp_credit),
    .rcl_ack_valid   (rcl_ack_valid),
    .rcl_ack_tag     (rcl_ack_tag),
    .llc_rsp_valid   (llc_rsp_valid),
    .llc_rsp_txn     (llc_rsp_txn),
    .llc_rsp_status  (llc_rsp_status),
    .llc_rsp_state   (llc_rsp_state),
    .llc_rsp_sharers (llc_rsp_sharers),
    .llc_rsp_err     (llc_rsp_err),
    .reg_req         (reg_req),
    .reg_write       (reg_write),
    .reg_addr        (reg_addr),
    .reg_wdata       (reg_wdata),
    .reg_ack         (reg_ack),
    .reg_rdata       (reg_rdata),
    .scan_en         (scan_en),
    .test_mode       (test_mode),
    .scan_in         (scan_in),
    .scan_out        (scan_out)
  );

  // REGISTER ADDRESSES
  localparam logic [7:0] R_ID = 8'h00;
  localparam logic [7:0] R_CONTROL = 8'h01;
  localparam logic [7:0] R_THRESHOLD = 8'h02;
  localparam logic [7:0] R_STATUS = 8'h03;
  localparam logic [7:0] R_INJECT = 8'h04;
  localparam logic [7:0] R_PARITY_LOG = 8'h05;
  localparam logic [7:0] R_PARITY_COUNT = 8'h06;
  localparam logic [7:0] R_COUNT_LOG = 8'h07;
  localparam logic [7:0] R_COUNT_COUNT = 8'h08;
  localparam logic [7:0] R_DROPS = 8'h09;
  localparam logic [7:0] R_CLEAR = 8'h0A;
  localparam logic [7:0] R_ACCEPTED = 8'h0B;
  localparam logic [7:0] R_RETRIED = 8'h0C;
  localparam logic [7:0] R_RECALLED = 8'h0D;
  localparam logic [31:0] ID_VALUE = {24'h575346, 8'(WAYS)};
  localparam int THRESHOLD_RESET = 8'h60;
  localparam int REARM_STEPS = 16;

  // GENERATOR MODES
  localparam int GEN_NONE = 0;
  localparam int GEN_WORKLOAD = 1;
  localparam int GEN_RANDOM = 2;
  localparam int GEN_HOT = 3;

  typedef struct {
    request_t req;
    int       id;
    longint   not_before;
  } offer_t;

  typedef struct {
    bit       valid;
    request_t req;
    int       id;
    longint   accepted;
    longint   seq;
    bit       alone;   // nothing else outstanding from acceptance to response
  } outstanding_t;

  // MODELS
  wsf_random     random;
  wsf_ref_model  model;
  wsf_mesh_model mesh;
  string         test_name;
  int            seed;
  bit            failed;

  // CYCLE AND RESET STATE
  longint        cycle;
  longint        max_cycles;
  bit            hold_core_reset;
  bit            rst_driven;
  bit            dut_in_reset;
  bit            flushed;
  longint        last_reset_low;
  realtime       reset_assert_time;
  bit            init_seen;
  longint        init_cycle;
  bit            reset_noise;

  // OFFERS AND OUTSTANDING REQUESTS
  offer_t        offers [$];
  offer_t        replays [$];
  offer_t        current;
  bit            current_valid;
  outstanding_t  outstanding [256];
  int            outstanding_count;
  int            bank_outstanding [BANKS];
  int            max_bank_previous;
  logic [7:0]    next_txn;
  longint        accept_seq;
  int            next_id;
  int            gen_mode;
  int            gen_percent;
  bit            replay_turn;
  bit            poison;
  int            replay_min;
  int            replay_max;

  // DIRECTED RESULTS
  response_t     results [int];
  longint        result_cycle [int];
  longint        accepted_cycle [int];
  int            retry_seen [int];
  bit            final_seen [int];
  logic [32:0]   victim_of [int];
  longint        snoop_cycle [logic [32:0]];
  logic          snoop_dirty_of [logic [32:0]];
  logic [31:0]   snoop_targets_of [logic [32:0]];
  logic [6:0]    snoop_tag_of [logic [32:0]];
  longint        ack_cycle_of [logic [32:0]];

  // SNOOP CREDITS AND ACKNOWLEDGES
  int            snoops_used;
  int            credits_returned;
  int            credits_effective;
  longint        credit_times [$];
  logic [6:0]    inject_acks [$];
  int            extra_credits;
  int            injected_acks_counted;
  logic [6:0]    last_acked_tag;

  // EXPECTED REGISTER STATE
  int            threshold;
  bit            threshold_known;
  logic [3:0]    inject_field;
  int            ack_drops;
  int            credit_drops;
  int unsigned   accepted_total;
  int            occupancy_previous;
  int            occupancy_now;

  // MEASUREMENT
  bit            measuring;
  int            window_accepted;
  int            max_latency;
  int            read_phase [BANKS];
  int            alone_txn;
  int            alone_checked;
  int            throttle_low_checks;
  int            throttle_high_checks;
  int            throttle_edge_low;
  int            throttle_edge_high;
  int            snoops_total;
  int            responses_total;

  // POOLS
  logic [32:0]   pool [$];
  logic [32:0]   sweep_lines [BANKS * SETS][WAYS];
  logic [22:0]   slot_tags [BANKS][SLOTS];
  int            pool_size;
  logic [32:0]   hot_line;
  int            hot_core;
  longint unsigned pool_key;
  logic [22:0]   tag_next;

  // DRIVEN VALUES OF THE CURRENT CYCLE
  bit            drive_valid;
  logic [32:0]   drive_addr;
  logic [1:0]    drive_op;
  logic [4:0]    drive_core;
  logic [7:0]    drive_txn;
  bit            drive_credit;
  bit            drive_ack;
  logic [6:0]    drive_ack_tag;

  // REGISTER PORT MONITOR STATE
  longint        reg_cycle;
  bit            reg_ack_previous;
  bit            reg_req_previous;
  logic [31:0]   reg_read_data;

  function void fail(string message);
    if (!failed) begin
      $display("BENCH FAIL cycle %0d: %s", cycle, message);
    end
    failed = 1;
    $finish;
  endfunction

  // CLOCKS
  initial begin
    int period_ps;
    int high_ps;
    core_period_ns = 0.909;
    void'($value$plusargs("period_ns=%f", core_period_ns));
    period_ps = $rtoi(core_period_ns * 1000.0 + 0.5);
    high_ps = period_ps / 2;
    core_clk = 1'b0;
    forever begin
      #((period_ps - high_ps) / 1000.0);
      core_clk = 1'b1;
      #(high_ps / 1000.0);
      core_clk = 1'b0;
    end
  end

  initial begin
    reg_clk = 1'b0;
    #3.3;
    forever begin
      #5.0;
      reg_clk = ~reg_clk;
    end
  end

  // POOL LINES
  function logic [32:0] pool_line(int index);
    longint unsigned z;
    z = longint'(index) + pool_key;
    z = (z ^ (z >> 30)) * 64'hbf58_476d_1ce4_e5b9;
    z = (z ^ (z >> 27)) * 64'h94d0_49bb_1331_11eb;
    z = z ^ (z >> 31);
    return z[32:0];
  endfunction

  function logic [32:0] fresh_line(int bank, int set);
    tag_next = tag_next + 23'd1;
    return line_address(bank, set, tag_next);
  endfunction

  // TRANSACTION TAGS
  function logic [7:0] alloc_txn();
    for (int i = 0; i < 256; i++) begin
      logic [7:0] t;
      t = next_txn;
      next_txn = next_txn + 8'd1;
      if (!outstanding[t].valid) return t;
    end
    fail("no free transaction tag");
    return '0;
  endfunction

  // FLUSH AT CORE RESET
  // Requests accepted before the reset get no response, and the mesh stop,
  // cores and credits are reset with it.
  function void flush();
    for (int i = 0; i < 256; i++) begin
      outstanding[i].valid = 0;
    end
    outstanding_count = 0;
    for (int b = 0; b < BANKS; b++) begin
      bank_outstanding[b] = 0;
    end
    offers.delete();
    replays.delete();
    current_valid = 0;
    inject_acks.delete();
    extra_credits = 0;
    model.reset();
    mesh.reset();
    snoops_used = 0;
    credits_returned = 0;
    credits_effective = 0;
    credit_times.delete();
    threshold = THRESHOLD_RESET;
    threshold_known = 1;
    inject_field = '0;
    ack_drops = 0;
    credit_drops = 0;
    accepted_total = 0;
    occupancy_previous = 0;
    occupancy_now = 0;
    max_bank_previous = 0;
    for (int b = 0; b < BANKS; b++) begin
      read_phase[b] = -1;
    end
    alone_txn = -1;
    init_seen = 0;
    flushed = 1;
  endfunction

  // REQUEST GENERATORS
  function bit gen_workload(output request_t req);
    req = '0;
    for (int tries = 0; tries < 16; tries++) begin
      int c;
      logic [32:0] a;
      c = random.below(CORES);
      // Each core holds about 256 of this home node's lines, a little over
      // the filter's share, so that sets fill and recalls follow.
      if (random.percent(20) || mesh.held_count(c) > 320) begin
        if (mesh.pick_held(c, a)) begin
          req.addr = a;
          req.op = mesh.eviction_op(c, a);
          req.core = 5'(c);
          return 1;
        end
      end else begin
        a = pool_line(random.below(pool_size));
        if (!mesh.pending(c, a) && !mesh.holds(c, a)) begin
          req.addr = a;
          req.op = random.percent(80) ? RD_SHARED : RD_UNIQUE;
          req.core = 5'(c);
          return 1;
        end
      end
    end
    return 0;
  endfunction

  function bit gen_random(output request_t req);
    req = '0;
    for (int tries = 0; tries < 16; tries++) begin
      int c;
      int r;
      logic [32:0] a;
      c = random.below(CORES);
      a = pool[random.below(pool.size())];
      if (mesh.pending(c, a)) continue;
      r = random.below(100);
      req.addr = a;
      req.core = 5'(c);
      if (mesh.holds(c, a)) begin
        if (r < 45) req.op = mesh.eviction_op(c, a);
        else if (r < 75) req.op = RD_UNIQUE;
        else if (r < 85) req.op = RD_SHARED;
        else continue;
      end else begin
        if (r < 58) req.op = RD_SHARED;
        else if (r < 84) req.op = RD_UNIQUE;
        else if (r < 92) req.op = CLEAN_EVICT;
        else req.op = WRITE_BACK;
      end
      return 1;
    end
    return 0;
  endfunction

  // Every core reads the hot line, then drops it and reads it again.
  function bit gen_hot(output request_t req);
    req = '0;
    for (int tries = 0; tries < CORES; tries++) begin
      int c;
      c = hot_core;
      hot_core = (hot_core + 1) % CORES;
      if (!mesh.pending(c, hot_line)) begin
        req.addr = hot_line;
        req.core = 5'(c);
        if (mesh.holds(c, hot_line)) req.op = mesh.eviction_op(c, hot_line);
        else req.op = random.percent(5) ? RD_UNIQUE : RD_SHARED;
        return 1;
      end
    end
    return 0;
  endfunction

  function bit select_offer();
    request_t req;
    bit made;
    if (current_valid) return 1;

    // Replays and new offers take turns, so that neither starves the other
    replay_turn = !replay_turn;
    if (replay_turn || offers.size() == 0) begin
      foreach (replays[i]) begin
        if (replays[i].not_before <= cycle) begin
          current = replays[i];
          replays.delete(i);
          current_valid = 1;
          return 1;
        end
      end
    end
    if (offers.size() > 0) begin
      current = offers.pop_front();
      current_valid = 1;
      return 1;
    end
    made = 0;
    case (gen_mode)
      GEN_WORKLOAD: made = gen_workload(req);
      GEN_RANDOM: if (random.percent(gen_percent)) made = gen_random(req);
      GEN_HOT: made = gen_hot(req);
      default: made = 0;
    endcase
    if (!made) return 0;
    mesh.note_request(req);
    current.req = req;
    current.id = -1;
    current.not_before = 0;
    current_valid = 1;
    return 1;
  endfunction

  // LATENCY OF A REQUEST ALONE IN THE BLOCK
  // A request with no other outstanding from its acceptance to its response
  // follows the pipeline of the design specification exactly. It is answered
  // 10 cycles after acceptance when it reaches issue on a read slot of its
  // bank, and 11 when it meets a write slot and waits one. The slots
  // alternate, so the first such request after a core reset gives the bank's
  // phase and every later one must match it.
  function void check_alone_latency(int bank, outstanding_t entry, int latency);
    int phase;
    int expected;
    phase = int'(entry.accepted % 2);
    if (read_phase[bank] < 0) begin
      if (latency != 10 && latency != 11) begin
        fail($sformatf("%s of %09h accepted in cycle %0d alone in the block was answered after %0d cycles, not 10 or 11",
                       op_name(entry.req.op), entry.req.addr, entry.accepted, latency));
      end
      read_phase[bank] = (latency == 10) ? phase : 1 - phase;
    end
    expected = (phase == read_phase[bank]) ? 10 : 11;
    if (latency != expected) begin
      fail($sformatf("%s of %09h accepted in cycle %0d alone in the block was answered after %0d cycles, expected %0d from the slot phase of bank %0d",
                     op_name(entry.req.op), entry.req.addr, entry.accepted, latency, expected, bank));
    end
    alone_checked++;
  endfunction

  // RESPONSES
  function void process_response();
    outstanding_t entry;
    response_t got;
    string message;
    bit replay;
    int b;
    if (!llc_rsp_valid) return;
    if ($isunknown({llc_rsp_txn, llc_rsp_status, llc_rsp_state, llc_rsp_sharers, llc_rsp_err})) begin
      fail("unknown bits in a response");
      return;
    end
    if (!outstanding[llc_rsp_txn].valid) begin
      fail($sformatf("response with txn %02h, which has no request outstanding", llc_rsp_txn));
      return;
    end
    entry = outstanding[llc_rsp_txn];
    for (int i = 0; i < 256; i++) begin
      if (outstanding[i].valid && outstanding[i].req.addr == entry.req.addr && outstanding[i].seq < entry.seq) begin
        fail($sformatf("response to txn %02h (accepted cycle %0d) overtakes txn %02h (accepted cycle %0d) of line %09h",
                       llc_rsp_txn, entry.accepted, i, outstanding[i].accepted, entry.req.addr));
        return;
      end
    end
    got.status = llc_rsp_status;
    got.state = llc_rsp_state;
    got.sharers = llc_rsp_sharers;
    got.err = llc_rsp_err;
    message = model.respond(entry.req, entry.accepted, cycle, got);
    if (message != "") begin
      fail($sformatf("txn %02h accepted in cycle %0d: %s", llc_rsp_txn, entry.accepted, message));
      return;
    end
    message = mesh.on_response(entry.req, got, cycle, replay);
    if (message != "") begin
      fail($sformatf("txn %02h accepted in cycle %0d: %s", llc_rsp_txn, entry.accepted, message));
      return;
    end
    if (replay) begin
      offer_t r;
      r.req = entry.req;
      r.id = entry.id;
      r.not_before = cycle + random.range(replay_min, replay_max);
      replays.push_back(r);
    end
    if (entry.id >= 0) begin
      results[entry.id] = got;
      result_cycle[entry.id] = cycle;
      if (got.status == RETRY) begin
        retry_seen[entry.id] = retry_seen.exists(entry.id) ? retry_seen[entry.id] + 1 : 1;
      end else begin
        final_seen[entry.id] = 1;
      end
      if (model.last_recall) victim_of[entry.id] = model.last_victim;
    end
    if (int'(cycle - entry.accepted) > max_latency) max_latency = int'(cycle - entry.accepted);
    b = line_bank(entry.req.addr);
    if (entry.alone) check_alone_latency(b, entry, int'(cycle - entry.accepted));
    outstanding[llc_rsp_txn].valid = 0;
    outstanding_count--;
    bank_outstanding[b]--;
    responses_total++;
  endfunction

  // SNOOPS
  function void process_snoop();
    string message;
    if (!snp_valid) return;
    if ($isunknown({snp_addr, snp_targets, snp_dirty, snp_tag})) begin
      fail("unknown bits in a snoop");
      return;
    end
    while (credit_times.size() > 0 && credit_times[0] + 2 <= cycle) begin
      void'(credit_times.pop_front());
      credits_effective++;
    end
    if (snoops_used + 1 > SNOOP_CREDITS + credits_effective) begin
      fail($sformatf("snoop of %09h without a credit (%0d snoops, %0d credits returned in time)",
                     snp_addr, snoops_used, credits_effective));
      return;
    end
    snoops_used++;
    snoops_total++;
    message = model.snoop(snp_addr, snp_targets, snp_dirty, snp_tag, cycle);
    if (message != "") begin
      fail(message);
      return;
    end
    message = mesh.on_snoop(snp_addr, snp_targets, snp_tag, cycle);
    if (message != "") begin
      fail(message);
      return;
    end
    snoop_cycle[snp_addr] = cycle;
    snoop_dirty_of[snp_addr] = snp_dirty;
    snoop_targets_of[snp_addr] = snp_targets;
    snoop_tag_of[snp_addr] = snp_tag;
  endfunction

  // THROTTLE
  // Ready follows the previous cycle's occupancy against THRESHOLD. It must
  // also be high when nothing else can hold it low: initialization is done
  // and no bank has more than 4 requests in its queue and ingress.
  function void check_throttle(bit ready);
    if (!threshold_known || !init_seen || cycle <= init_cycle) return;
    if (occupancy_previous > threshold) begin
      if (ready) begin
        fail($sformatf("mesh_req_ready high although occupancy %0d in the previous cycle is above THRESHOLD %0d",
                       occupancy_previous, threshold));
      end
      throttle_low_checks++;
      if (occupancy_previous == threshold + 1) throttle_edge_low++;
    end else if (max_bank_previous <= 4) begin
      if (!ready) begin
        fail($sformatf("mesh_req_ready low with occupancy %0d, THRESHOLD %0d and at most %0d requests per bank",
                       occupancy_previous, threshold, max_bank_previous));
      end
      throttle_high_checks++;
      if (occupancy_previous == threshold) throttle_edge_high++;
    end
  endfunction

  // ACKNOWLEDGES AND CREDITS
  function void drive_acks_credits();
    logic [6:0] tag;
    logic [32:0] addr;
    longint due;
    drive_ack = 0;
    drive_ack_tag = 7'(random.below(128));
    drive_credit = 0;
    if (hold_core_reset) begin
      // Both are ignored while core_rst_n is low.
      if (reset_noise) begin
        drive_ack = random.percent(50);
        drive_credit = random.percent(50);
      end
      return;
    end
    if (dut_in_reset) return;
    if (inject_acks.size() > 0 && !(snp_valid && snp_tag == inject_acks[0])) begin
      tag = inject_acks.pop_front();
      drive_ack = 1;
      drive_ack_tag = tag;
      if (model.acknowledge(tag, cycle, addr)) begin
        injected_acks_counted++;
      end else if (ack_drops < 65535) begin
        ack_drops++;
      end
    end else if (mesh.next_ack(cycle, tag, due)) begin
      drive_ack = 1;
      drive_ack_tag = tag;
      if (!model.acknowledge(tag, cycle, addr)) begin
        fail($sformatf("acknowledge of tag %02h finds no recall sent and unacknowledged", tag));
      end
      ack_cycle_of[addr] = cycle;
      last_acked_tag = tag;
    end
    if (extra_credits > 0) begin
      drive_credit = 1;
      extra_credits--;
      if (credit_drops < 65535) credit_drops++;
    end else if (mesh.next_credit(cycle)) begin
      drive_credit = 1;
      credit_times.push_back(cycle);
      credits_returned++;
    end
  endfunction

  // REQUEST PORT
  function void drive_request(bit ready);
    drive_valid = 0;
    drive_addr = 33'(random.next());
    drive_op = 2'(random.below(4));
    drive_core = 5'(random.below(CORES));
    drive_txn = 8'(random.below(256));
    if (hold_core_reset && !dut_in_reset) return;
    if (ready && !dut_in_reset) begin
      if (select_offer()) begin
        outstanding_t entry;
        logic [7:0] t;
        int b;
        t = alloc_txn();
        drive_valid = 1;
        drive_addr = current.req.addr;
        drive_op = current.req.op;
        drive_core = current.req.core;
        drive_txn = t;
        entry.valid = 1;
        entry.req = current.req;
        entry.id = current.id;
        entry.accepted = cycle;
        entry.seq = accept_seq++;
        // A later request may win the merge over this one, so only a
        // request that stays alone until its response has an exact latency.
        entry.alone = (outstanding_count == 0);
        if (alone_txn >= 0 && outstanding[alone_txn].valid) outstanding[alone_txn].alone = 0;
        alone_txn = entry.alone ? int'(t) : -1;
        outstanding[t] = entry;
        outstanding_count++;
        b = line_bank(current.req.addr);
        bank_outstanding[b]++;
        accepted_total++;
        if (measuring) window_accepted++;
        if (current.id >= 0) accepted_cycle[current.id] = cycle;
        current_valid = 0;
      end
    end else if (!ready && poison) begin
      // The offer may change while ready is low; one that the block took
      // would come back with a tag that has no request outstanding.
      drive_valid = 1;
      drive_txn = alloc_txn();
    end
  endfunction

  // ONE CORE CYCLE
  function void step();
    bit ready;
    cycle++;
    ready = mesh_req_ready;
    dut_in_reset = !rst_driven;

    if ($isunknown({mesh_req_ready, llc_rsp_valid, snp_valid})) begin
      fail("unknown value on mesh_req_ready, llc_rsp_valid or snp_valid");
    end

    if (dut_in_reset) begin
      if (!flushed) flush();
      if (mesh_req_ready || llc_rsp_valid || snp_valid) begin
        fail($sformatf("ready %0d, llc_rsp_valid %0d, snp_valid %0d while core_rst_n is low",
                       mesh_req_ready, llc_rsp_valid, snp_valid));
      end
    end else begin
      // The block leaves reset 3 cycles after core_rst_n rises, then initializes for 256
      if (cycle <= last_reset_low + 259 && ready) begin
        fail($sformatf("mesh_req_ready high %0d cycles after core_rst_n rose, before the reset pipeline and initialization",
                       cycle - last_reset_low - 1));
      end
      if (!init_seen) begin
        if (ready) begin
          init_seen = 1;
          init_cycle = cycle;
        end else if (cycle > last_reset_low + 400) begin
          fail("mesh_req_ready did not rise within 400 cycles of core_rst_n");
        end
      end
      process_response();
      process_snoop();
      check_throttle(ready);
    end

    occupancy_now = model.occupancy(cycle);
    drive_acks_credits();
    drive_request(ready);

    max_bank_previous = 0;
    for (int b = 0; b < BANKS; b++) begin
      if (bank_outstanding[b] > max_bank_previous) max_bank_previous = bank_outstanding[b];
    end
    occupancy_previous = occupancy_now;

    if (hold_core_reset) begin
      if (rst_driven) begin
        reset_assert_time = $realtime;
        flushed = 0;
      end
      last_reset_low = cycle;
    end
    rst_driven = !hold_core_reset;

    if ((cycle & 255) == 0 && outstanding_count > 0) begin
      for (int i = 0; i < 256; i++) begin
        if (outstanding[i].valid && outstanding[i].accepted + 4000 < cycle) begin
          fail($sformatf("txn %02h accepted in cycle %0d has had no response", i, outstanding[i].accepted));
        end
      end
      model.prune(oldest_accepted());
    end else if ((cycle & 255) == 0) begin
      model.prune(cycle);
    end
    if (cycle > max_cycles) fail($sformatf("watchdog: run passed %0d cycles", max_cycles));
  endfunction

  function longint oldest_accepted();
    longint oldest;
    oldest = cycle;
    for (int i = 0; i < 256; i++) begin
      if (outstanding[i].valid && outstanding[i].accepted < oldest) oldest = outstanding[i].accepted;
    end
    return oldest;
  endfunction

  always @(negedge core_clk) begin
    step();
    mesh_req_valid <= drive_valid;
    mesh_req_addr <= drive_addr;
    mesh_req_op <= drive_op;
    mesh_req_core <= drive_core;
    mesh_req_txn <= drive_txn;
    snp_credit <= drive_credit;
    rcl_ack_valid <= drive_ack;
    rcl_ack_tag <= drive_ack_tag;
    core_rst_n <= rst_driven;
  end

  // REGISTER PORT MONITOR
  always @(negedge reg_clk) begin
    reg_cycle++;
    // Port inputs read here are those the block took at the last rising edge
    if (!reg_rst_n) begin
      if (reg_cycle > 1 && (reg_ack !== 1'b0 || reg_rdata !== 32'h0)) begin
        fail($sformatf("reg_ack %0d reg_rdata %08h while reg_rst_n is low", reg_ack, reg_rdata));
      end
      reg_read_data = '0;
    end else begin
      if ($isunknown(reg_ack)) fail("unknown value on reg_ack");
      if (reg_ack && !reg_ack_previous) begin
        if (!reg_req_previous) fail("reg_ack rose without a request");
        if (!init_seen && $realtime - reset_assert_time > 45.0) begin
          fail("register access acknowledged while the core side is in reset or initialization");
        end
        if (!reg_write) reg_read_data = reg_rdata;
      end
      // reg_rdata holds the last value read until the next read
      if (reg_rdata !== reg_read_data) begin
        fail($sformatf("reg_rdata changed from %08h to %08h without a read (reg_ack %0d, before %0d, reg_write %0d, reg_addr %02h)",
                       reg_read_data, reg_rdata, reg_ack, reg_ack_previous, reg_write, reg_addr));
      end
      // A core reset may end a handshake early, so it is left out here
      if (!reg_ack && reg_ack_previous && reg_req_previous && reg_rst_n && init_seen && !hold_core_reset) begin
        fail("reg_ack fell while reg_req is high");
      end
    end
    reg_ack_previous = reg_ack;
    reg_req_previous = reg_req;
  end

  // TEST HELPERS
  task automatic tick(int n = 1);
    repeat (n) @(posedge core_clk);
  endtask

  function int send(logic [32:0] addr, logic [1:0] op, int c);
    request_t req;
    offer_t entry;
    if (mesh.pending(c, addr)) begin
      fail($sformatf("test sequence: core %0d already has a request for %09h", c, addr));
    end
    req.addr = addr;
    req.op = op;
    req.core = 5'(c);
    mesh.note_request(req);
    entry.req = req;
    entry.id = next_id++;
    entry.not_before = 0;
    offers.push_back(entry);
    return entry.id;
  endfunction

  task automatic wait_final(int id, int limit = 20000);
    int n;
    n = 0;
    while (!final_seen.exists(id)) begin
      tick();
      n++;
      if (n > limit) fail($sformatf("request %0d had no final answer within %0d cycles", id, limit));
    end
  endtask

  task automatic request(logic [32:0] addr, logic [1:0] op, int c, output response_t got);
    int id;
    id = send(addr, op, c);
    wait_final(id);
    got = results[id];
  endtask

  task automatic wait_idle(int limit = 20000);
    int n;
    n = 0;
    while (outstanding_count > 0 || current_valid || offers.size() > 0 || replays.size() > 0) begin
      tick();
      n++;
      if (n > limit) begin
        fail($sformatf("requests did not drain: %0d outstanding, %0d offers, %0d replays",
                       outstanding_count, offers.size(), replays.size()));
      end
    end
  endtask

  task automatic quiesce(int limit = 20000);
    int n;
    wait_idle(limit);
    n = 0;
    while (model.unacknowledged() > 0 || mesh.acks.size() > 0 || inject_acks.size() > 0 ||
           credits_returned < snoops_used || extra_credits > 0) begin
      tick();
      n++;
      if (n > limit) begin
        fail($sformatf("recalls did not drain: %0d unacknowledged, %0d snoops, %0d credits back",
                       model.unacknowledged(), snoops_used, credits_returned));
      end
    end
    tick(8);
  endtask

  task automatic wait_cycle(longint target);
    while (cycle + 1 < target) tick();
  endtask

  // REGISTER ACCESS
  // The master drives the port 1 ns after the falling edge of reg_clk, where
  // the monitor has already sampled it and the block samples it 4 ns later.
  task automatic reg_edge();
    @(negedge reg_clk);
    #1.0;
  endtask

  task automatic reg_access(bit write, logic [7:0] addr, logic [31:0] wdata, output logic [31:0] rdata);
    int waited;
    reg_edge();
    reg_write = write;
    reg_addr = addr;
    reg_wdata = wdata;
    reg_req = 1'b1;
    waited = 0;
    do begin
      @(negedge reg_clk);
      waited++;
      if (waited > 600) fail($sformatf("no acknowledge for register %02h", addr));
    end while (reg_ack !== 1'b1);
    rdata = reg_rdata;
    #1.0;
    reg_req = 1'b0;
    waited = 0;
    do begin
      @(negedge reg_clk);
      waited++;
      if (waited > 100) fail($sformatf("reg_ack stayed high after register %02h", addr));
    end while (reg_ack !== 1'b0);
  endtask

  task automatic reg_read(logic [7:0] addr, output logic [31:0] data);
    reg_access(1'b0, addr, 32'h0, data);
  endtask

  task automatic reg_write_value(logic [7:0] addr, logic [31:0] data);
    logic [31:0] unused;
    reg_access(1'b1, addr, data, unused);
  endtask

  task automatic reg_expect(logic [7:0] addr, logic [31:0] expected, string what);
    logic [31:0] data;
    reg_read(addr, data);
    if (data !== expected) fail($sformatf("%s: register %02h reads %08h, expected %08h", what, addr, data, expected));
  endtask

  task automatic set_threshold(logic [31:0] value);
    threshold_known = 0;
    reg_write_value(R_THRESHOLD, value);
    threshold = int'(value[7:0]);
    tick(4);
    threshold_known = 1;
  endtask

  // The bench changes the penalty and arms injection only while no request
  // is in flight, so that the model knows which requests see the new value.
  task automatic set_penalty(int value);
    wait_idle();
    reg_write_value(R_CONTROL, 32'(value));
    model.penalty = 6'(value);
  endtask

  task automatic set_inject(int bank, bit count_mode);
    wait_idle();
    reg_write_value(R_INJECT, {28'h0, 2'(bank), count_mode, 1'b1});
    model.inject_armed = 1;
    model.inject_count_mode = count_mode;
    model.inject_bank = bank;
    inject_field = {2'(bank), count_mode, 1'b1};
  endtask

  task automatic clear_logs();
    reg_write_value(R_CLEAR, 32'h1);
    model.parity_log = '0;
    model.parity_count = 0;
    model.count_log = '0;
    model.count_count = 0;
    ack_drops = 0;
    credit_drops = 0;
  endtask

  function logic [31:0] expected_status();
    int credits;
    credits = SNOOP_CREDITS - snoops_used + credits_returned;
    return {12'h0, 4'(credits), 8'(occupancy_now), 6'h0, (occupancy_now <= threshold), 1'b1};
  endfunction

  task automatic check_registers(string what);
    inject_field[0] = model.inject_armed;
    reg_expect(R_ID, ID_VALUE, what);
    reg_expect(R_CONTROL, {26'h0, model.penalty}, what);
    reg_expect(R_THRESHOLD, 32'(threshold), what);
    reg_expect(R_STATUS, expected_status(), what);
    reg_expect(R_INJECT, {28'h0, inject_field}, what);
    reg_expect(R_PARITY_LOG, model.parity_log, what);
    reg_expect(R_PARITY_COUNT, 32'(model.parity_count), what);
    reg_expect(R_COUNT_LOG, model.count_log, what);
    reg_expect(R_COUNT_COUNT, 32'(model.count_count), what);
    reg_expect(R_DROPS, {16'(credit_drops), 16'(ack_drops)}, what);
    reg_expect(R_ACCEPTED, accepted_total, what);
    reg_expect(R_RETRIED, model.retried, what);
    reg_expect(R_RECALLED, model.recalled, what);
    reg_expect(8'h0E, 32'h0, what);
    reg_expect(8'hFF, 32'h0, what);
  endtask

  task automatic core_reset(int cycles);
    hold_core_reset = 1;
    tick(cycles);
    hold_core_reset = 0;
  endtask

  task automatic wait_init();
    int n;
    n = 0;
    while (!init_seen || dut_in_reset) begin
      tick();
      n++;
      if (n > 2000) fail("initialization did not finish");
    end
    tick(2);
  endtask

  // A full set of lines with the given number of sharers each.
  task automatic fill_set(int bank, int set, int first_core, int sharers, output logic [32:0] lines [WAYS]);
    int ids [WAYS];
    for (int w = 0; w < WAYS; w++) begin
      lines[w] = fresh_line(bank, set);
      ids[w] = send(lines[w], RD_SHARED, (first_core + w) % CORES);
    end
    for (int w = 0; w < WAYS; w++) wait_final(ids[w]);
    for (int k = 1; k < sharers; k++) begin
      for (int w = 0; w < WAYS; w++) begin
        ids[w] = send(lines[w], RD_SHARED, (first_core + w + 8 * k) % CORES);
      end
      for (int w = 0; w < WAYS; w++) wait_final(ids[w]);
    end
  endtask

  task automatic wait_retry(int id, int limit = 2000);
    int n;
    n = 0;
    while (!retry_seen.exists(id)) begin
      tick();
      n++;
      if (n > limit) fail($sformatf("test sequence: request %0d was not retried within %0d cycles", id, limit));
    end
  endtask

  function void expect_response(int id, logic [1:0] status, logic [1:0] state, logic [31:0] sharers, string what);
    response_t expected;
    expected = '0;
    expected.status = status;
    expected.state = state;
    expected.sharers = sharers;
    if (!results.exists(id)) begin
      fail($sformatf("%s: no response", what));
    end else if (results[id] !== expected) begin
      fail($sformatf("%s: expected %s, got %s", what, response_text(expected), response_text(results[id])));
    end
  endfunction

  // The recall must leave with the response that chose it, since the
  // directed cases start with every credit free.
  function void expect_snoop(int id, logic [32:0] line, logic [31:0] targets, logic dirty, string what);
    if (!victim_of.exists(id) || victim_of[id] != line) begin
      fail($sformatf("test sequence: %s: line %09h was not the victim", what, line));
    end else if (!snoop_cycle.exists(line) || snoop_cycle[line] != result_cycle[id]) begin
      fail($sformatf("%s: the recall of %09h did not leave with the response in cycle %0d", what, line, result_cycle[id]));
    end else if (snoop_targets_of[line] !== targets || snoop_dirty_of[line] !== dirty) begin
      fail($sformatf("%s: expected targets %08h dirty %0d, got targets %08h dirty %0d",
                     what, targets, dirty, snoop_targets_of[line], snoop_dirty_of[line]));
    end
  endfunction

  // The set of a model case: WAYS - 2 ways read by cores 4 to 7, so that
  // each costs 4 and is never the victim, and three new lines A, B and C.
  task automatic case_set(int bank, int set, output logic [32:0] a, output logic [32:0] b, output logic [32:0] c);
    int ids [$];
    for (int w = 0; w < WAYS - 2; w++) begin
      logic [32:0] line;
      line = fresh_line(bank, set);
      for (int k = 4; k < 8; k++) ids.push_back(send(line, RD_SHARED, k));
    end
    foreach (ids[i]) wait_final(ids[i]);
    a = fresh_line(bank, set);
    b = fresh_line(bank, set);
    c = fresh_line(bank, set);
  endtask

  // LATENCY OF ONE REQUEST ON AN IDLE BLOCK
  task automatic single(logic [32:0] addr, logic [1:0] op, int c, int phase, output int latency);
    int id;
    quiesce();
    while (((cycle + 1) % 2) != longint'(phase)) tick();
    id = send(addr, op, c);
    wait_final(id, 200);
    if (accepted_cycle[id] % 2 != longint'(phase)) fail("test sequence: request not accepted in the planned phase");
    latency = int'(result_cycle[id] - accepted_cycle[id]);
    if (latency > 12) begin
      fail($sformatf("%s of %09h accepted in cycle %0d answered %0d cycles later, more than 12",
                     op_name(op), addr, accepted_cycle[id], latency));
    end
    if (victim_of.exists(id)) begin
      tick(20);
      if (!snoop_cycle.exists(victim_of[id]) || snoop_cycle[victim_of[id]] != result_cycle[id]) begin
        fail($sformatf("recall of %09h that needed no credit wait did not leave with its response in cycle %0d",
                       victim_of[id], result_cycle[id]));
      end
    end
  endtask

  // TEST: SUSTAINED WORKLOAD
  task automatic test_workload();
    int warm;
    int window;
    int accepted_by [$];
    int worst;
    int worst_start;
    int unsigned recalls_before;
    real rate;
    warm = 10000;
    window = 8000;
    mesh.fill_min = 10;
    mesh.fill_max = 30;
    mesh.ack_min = 4;
    mesh.ack_max = 16;
    mesh.credit_min = 1;
    mesh.credit_max = 4;
    pool_size = 3 * BANKS * SETS * WAYS;
    gen_mode = GEN_WORKLOAD;
    tick(warm);
    window_accepted = 0;
    recalls_before = model.recalled;
    measuring = 1;
    $display("FIGURE workload_window_start_ns %0.1f", $realtime);
    // Every 1000 consecutive cycles of the window, not only its mean
    worst = 1000;
    worst_start = 0;
    accepted_by.push_back(0);
    for (int k = 1; k <= window; k++) begin
      tick();
      accepted_by.push_back(window_accepted);
      if (k >= 1000 && accepted_by[k] - accepted_by[k - 1000] < worst) begin
        worst = accepted_by[k] - accepted_by[k - 1000];
        worst_start = k - 1000;
      end
    end
    measuring = 0;
    $display("FIGURE workload_window_end_ns %0.1f", $realtime);
    gen_mode = GEN_NONE;
    rate = window_accepted * 1000.0 / window;
    $display("FIGURE requests_per_kcycle %0.1f", rate);
    $display("workload: %0d accepted in %0d cycles, worst 1000 cycles %0d, %0d recalls in the window, %0d hits, %0d misses, %0d retried",
             window_accepted, window, worst, model.recalled - recalls_before, model.hits, model.misses, model.retried);
    if (worst < 998) begin
      fail($sformatf("%0d requests accepted in the 1000 cycles from cycle %0d of the window, fewer than 998", worst, worst_start));
    end
    if (model.recalled - recalls_before < 200) fail("test sequence: the workload reached too few recalls");
  endtask

  // TEST: LATENCY ON AN IDLE BLOCK
  task automatic test_latency();
    int worst;
    int latency;
    logic [32:0] lines [WAYS];
    worst = 0;
    for (int b = 0; b < BANKS; b++) begin
      int set;
      set = 20 + b;
      for (int w = 0; w < WAYS; w++) begin
        lines[w] = fresh_line(b, set);
        single(lines[w], (w % 3 == 2) ? RD_UNIQUE : RD_SHARED, w, w % 2, latency);
        if (latency > worst) worst = latency;
      end
      for (int phase = 0; phase < 2; phase++) begin
        single(lines[phase], RD_SHARED, 20 + phase, phase, latency);
        if (latency > worst) worst = latency;
        single(fresh_line(b, set), RD_SHARED, 24 + phase, phase, latency);
        if (latency > worst) worst = latency;
        single(fresh_line(b, set), RD_UNIQUE, 26 + phase, phase, latency);
        if (latency > worst) worst = latency;
        single(lines[4 + phase], mesh.eviction_op(4 + phase, lines[4 + phase]), 4 + phase, phase, latency);
        if (latency > worst) worst = latency;
        single(fresh_line(b, set + 100), CLEAN_EVICT, 28 + phase, phase, latency);
        if (latency > worst) worst = latency;
      end
    end
    if (max_latency > worst) worst = max_latency;
    $display("FIGURE lookup_latency_cycles %0d", worst);
  endtask

  // TEST: RANDOM MIX OVER A SMALL POOL
  task automatic test_random(bit slow);
    int cycles;
    pool.delete();
    for (int b = 0; b < BANKS; b++) begin
      for (int k = 0; k < 2; k++) begin
        int set;
        set = (seed * 37 + b * 11 + k * 101) % SETS;
        for (int t = 0; t < WAYS + 3; t++) pool.push_back(line_address(b, set, 23'(t + 1 + 16 * seed)));
      end
    end
    if (slow) begin
      mesh.ack_min = 20;
      mesh.ack_max = 300;
      mesh.credit_min = 4;
      mesh.credit_max = 60;
      mesh.fill_min = 4;
      mesh.fill_max = 120;
      gen_percent = 55;
    end else begin
      mesh.ack_min = 2;
      mesh.ack_max = 20;
      mesh.credit_min = 1;
      mesh.credit_max = 6;
      mesh.fill_min = 2;
      mesh.fill_max = 40;
      gen_percent = 80;
    end
    set_penalty(random.below(8));
    cycles = 5100;
    gen_mode = GEN_RANDOM;
    for (int k = 0; k < cycles / 300; k++) begin
      tick(300);
      if (slow && random.percent(30)) begin
        mesh.hold_credits = 1;
        tick(random.range(20, 150));
        mesh.hold_credits = 0;
      end
    end
    gen_mode = GEN_NONE;
    quiesce();
    $display("random: %0d responses, %0d hits, %0d misses, %0d evictions hit, %0d evictions missed, %0d recalls",
             responses_total, model.hits, model.misses, model.eviction_hits, model.eviction_misses, model.recalled);
    $display("random: %0d retried on a busy line, %0d evictions of a busy line, %0d in the acknowledge window, %0d fills waited for",
             model.busy_retries, model.busy_evictions, model.window_retries + model.window_performed, mesh.fill_waits);
    if (model.hits == 0 || model.misses == 0 || model.eviction_hits == 0 || model.eviction_misses == 0 ||
        model.recalled == 0 || model.busy_retries == 0) begin
      fail("test sequence: the random run missed a class of outcome");
    end
  endtask

  // TEST: FULL SETS AND VICTIM SCORING
  // Every set of every bank fills, is read in its own order and then picks
  // victims by pseudo-LRU age, so that each set's tree bits are observed.
  task automatic plru_sweep();
    int ids [$];
    for (int w = 0; w < WAYS; w++) begin
      for (int i = 0; i < BANKS * SETS; i++) begin
        sweep_lines[i][w] = fresh_line(i % BANKS, i / BANKS);
        ids.push_back(send(sweep_lines[i][w], RD_SHARED, (w + i) % CORES));
      end
    end
    foreach (ids[k]) wait_final(ids[k]);
    ids.delete();
    for (int i = 0; i < BANKS * SETS; i++) begin
      int first;
      first = random.below(WAYS);
      for (int j = 0; j < 3; j++) begin
        int w;
        w = (first + j * random.range(1, 2)) % WAYS;
        if (mesh.holds((w + i) % CORES, sweep_lines[i][w]) && !mesh.pending((w + i) % CORES, sweep_lines[i][w])) begin
          ids.push_back(send(sweep_lines[i][w], RD_SHARED, (w + i) % CORES));
        end
      end
    end
    foreach (ids[k]) wait_final(ids[k]);
    ids.delete();
    for (int m = 0; m < 2; m++) begin
      for (int i = 0; i < BANKS * SETS; i++) begin
        ids.push_back(send(fresh_line(i % BANKS, i / BANKS), RD_SHARED, (i + 8 + m) % CORES));
      end
    end
    foreach (ids[k]) wait_final(ids[k]);
    quiesce();
  endtask

  task automatic test_victims();
    int penalties [4];
    penalties = '{0, 1, 9, 63};
    plru_sweep();
    for (int p = 0; p < 4; p++) begin
      logic [32:0] lines [8][WAYS];
      int ids [$];
      set_penalty(penalties[p]);

      // Fill eight sets, some ways with a dirty owner
      for (int k = 0; k < 8; k++) begin
        for (int w = 0; w < WAYS; w++) begin
          lines[k][w] = fresh_line(k % BANKS, 40 + 8 * p + k);
          ids.push_back(send(lines[k][w], random.percent(35) ? RD_UNIQUE : RD_SHARED, (w + 3 * k) % CORES));
        end
      end
      foreach (ids[i]) wait_final(ids[i]);
      ids.delete();

      // Extra sharers on some ways
      for (int round = 1; round < 3; round++) begin
        for (int k = 0; k < 8; k++) begin
          for (int w = 0; w < WAYS; w++) begin
            int c;
            c = (w + 3 * k + 8 * round) % CORES;
            if (random.percent(40) && !mesh.pending(c, lines[k][w]) && !mesh.holds(c, lines[k][w])) begin
              ids.push_back(send(lines[k][w], RD_SHARED, c));
            end
          end
        end
        foreach (ids[i]) wait_final(ids[i]);
        ids.delete();
      end

      // Reorder pseudo-LRU ages by reads of present cores
      for (int k = 0; k < 8; k++) begin
        int n;
        n = random.range(0, 6);
        for (int j = 0; j < n; j++) begin
          int w;
          int c;
          w = random.below(WAYS);
          c = (w + 3 * k) % CORES;
          if (mesh.holds(c, lines[k][w]) && !mesh.pending(c, lines[k][w])) begin
            ids.push_back(send(lines[k][w], RD_SHARED, c));
          end
        end
      end
      foreach (ids[i]) wait_final(ids[i]);
      ids.delete();

      // Misses that need a victim
      for (int m = 0; m < 2; m++) begin
        for (int k = 0; k < 8; k++) begin
          ids.push_back(send(fresh_line(k % BANKS, 40 + 8 * p + k), RD_SHARED, 30 - m));
        end
        foreach (ids[i]) wait_final(ids[i]);
        ids.delete();
      end
      quiesce();
    end
    set_penalty(4);
    case_back_to_back();
    $display("victims: %0d by cost, %0d by pseudo-LRU age, %0d by lowest way, %0d decided by the penalty",
             model.victims_by_cost, model.victims_by_age, model.victims_by_way, model.victims_by_penalty);
    if (model.victims_by_cost == 0 || model.victims_by_age == 0 || model.victims_by_way == 0 ||
        model.victims_by_penalty == 0) begin
      fail("test sequence: victim selection was not exercised on every rule");
    end
  endtask

  // All 128 recall slots busy at once. The second round complements the
  // sets and tags of the first, so that every stored bit is seen both ways.
  task automatic slot_sweep(bit round);
    logic [32:0] lines [WAYS];
    logic [7:0] sets [5];
    logic [22:0] tags [BANKS][SLOTS];
    logic [32:0] busy_lines [$];
    int ids [$];
    int probes [$];
    sets = '{8'h0F, 8'hF0, 8'h3C, 8'hA5, 8'h66};
    if (round) begin
      foreach (sets[k]) sets[k] = ~sets[k];
    end
    for (int b = 0; b < BANKS; b++) begin
      for (int k = 0; k < 5; k++) fill_set(b, int'(sets[k]), b + 4 * k, 1, lines);
    end
    quiesce();
    set_threshold(255);
    mesh.hold_acks = 1;
    mesh.hold_credits = 1;
    for (int j = 0; j < SLOTS; j++) begin
      for (int b = 0; b < BANKS; b++) begin
        logic [22:0] t;
        t = round ? ~slot_tags[b][j] : 23'(random.next());
        slot_tags[b][j] = t;
        ids.push_back(send(line_address(b, int'(sets[j % 5]), t), RD_SHARED, (j + b) % CORES));
      end
    end
    foreach (ids[k]) wait_final(ids[k]);
    ids.delete();
    wait_idle();
    if (model.unacknowledged() != BANKS * SLOTS) fail("test sequence: not every recall slot is busy");

    // A miss with no free slot, and a read of every line held in a slot
    for (int b = 0; b < BANKS; b++) probes.push_back(send(fresh_line(b, int'(sets[b])), RD_UNIQUE, 31));
    foreach (model.recalls[i]) begin
      if (!model.recalls[i].acked) busy_lines.push_back(model.recalls[i].addr);
    end
    foreach (busy_lines[i]) begin
      int c;
      c = 16 + i % 16;
      if (!mesh.pending(c, busy_lines[i])) probes.push_back(send(busy_lines[i], RD_SHARED, c));
    end
    tick(400);
    foreach (probes[i]) begin
      if (!retry_seen.exists(probes[i]) || final_seen.exists(probes[i])) begin
        fail($sformatf("test sequence: request %0d that met a busy slot was not retried (%0d retries, final %0d, status %0d)",
                       probes[i], retry_seen.exists(probes[i]) ? retry_seen[probes[i]] : 0, final_seen.exists(probes[i]),
                       results.exists(probes[i]) ? results[probes[i]].status : 3));
      end
    end
    reg_expect(R_STATUS, expected_status(), "every recall slot busy");

    // Waiting recalls leave from the queue, then the slots free one by one
    mesh.hold_credits = 0;
    while (model.waiting() > 0) tick();
    tick(20);
    for (int k = 0; k < BANKS * SLOTS; k++) begin
      mesh.ack_release++;
      tick(2);
    end
    mesh.hold_acks = 0;
    mesh.ack_release = 0;
    foreach (probes[i]) wait_final(probes[i]);
    quiesce();

    // With every recall acknowledged, an acknowledge of any tag is dropped
    for (int t = 0; t < BANKS * SLOTS; t++) inject_acks.push_back(7'(t));
    quiesce();
    if (injected_acks_counted != 0) fail("test sequence: an injected acknowledge matched a recall");
    reg_expect(R_DROPS, {16'(credit_drops), 16'(ack_drops)}, "every tag acknowledged again");
    set_threshold(THRESHOLD_RESET);
  endtask

  // One recall that waits alone for a credit and must leave on the next
  // one. With free_tag set, that tag's acknowledge is let through first, so
  // that its slot is the only free one of the bank.
  task automatic lone_recall(int bank, int free_tag, output logic [6:0] tag);
    int id;
    int n;
    logic [32:0] victim;
    if (free_tag >= 0) begin
      mesh.release_tag = free_tag;
      n = 0;
      while (mesh.release_tag >= 0) begin
        tick();
        n++;
        if (n > 400) fail($sformatf("test sequence: the acknowledge of tag %02h was not let through", free_tag));
      end
      tick();
    end
    id = send(fresh_line(bank, 210 + bank), RD_SHARED, 20 + bank);
    wait_final(id);
    if (!victim_of.exists(id)) fail("test sequence: the miss chose no victim");
    victim = victim_of[id];
    tick(2);
    if (model.waiting() != 1) fail($sformatf("test sequence: %0d recalls wait for a credit instead of one", model.waiting()));
    mesh.credit_release = 1;
    n = 0;
    while (model.waiting() > 0) begin
      tick();
      n++;
      if (n > 40) fail($sformatf("recall of %09h waited alone and did not leave within 40 cycles of a free credit", victim));
    end
    tag = snoop_tag_of[victim];
    if (free_tag >= 0 && tag != 7'(free_tag)) begin
      fail($sformatf("recall of %09h took tag %02h, but only tag %02h of its bank was free", victim, tag, free_tag));
    end
  endtask

  // Every recall tag waits alone for a credit, first in the order the slots
  // are taken and then in falling order, so that the round-robin pick meets
  // each tag both after and before its last pick.
  task automatic tag_sweep();
    logic [32:0] lines [WAYS];
    logic [6:0] tag;
    bit seen [BANKS * SLOTS];
    int ids [$];
    for (int b = 0; b < BANKS; b++) fill_set(b, 210 + b, 4 * b, 1, lines);
    quiesce();
    set_threshold(255);

    // Use up every snoop credit
    mesh.hold_credits = 1;
    for (int k = 0; k < SNOOP_CREDITS; k++) ids.push_back(send(fresh_line(k % BANKS, 210 + k % BANKS), RD_SHARED, 24 + k));
    foreach (ids[i]) wait_final(ids[i]);
    while (model.unacknowledged() > 0 || mesh.acks.size() > 0) tick();
    mesh.hold_acks = 1;

    // Rising
    foreach (seen[t]) seen[t] = 0;
    for (int b = 0; b < BANKS; b++) begin
      for (int k = 0; k < SLOTS; k++) begin
        lone_recall(b, -1, tag);
        seen[tag] = 1;
      end
    end
    foreach (seen[t]) begin
      if (!seen[t]) fail($sformatf("test sequence: tag %02h was never used", t));
    end

    // Falling
    for (int t = BANKS * SLOTS - 1; t >= 0; t--) lone_recall(t / SLOTS, t, tag);

    mesh.hold_acks = 0;
    mesh.hold_credits = 0;
    quiesce();
    set_threshold(THRESHOLD_RESET);
  endtask

  // TEST: RECALLS, CREDITS AND ACKNOWLEDGES
  task automatic test_recalls();
    logic [32:0] lines [WAYS];
    int ids [$];
    int id;
    int latency;
    longint start;

    // Credits back on consecutive cycles while recalls wait and a new one arrives
    fill_set(0, 200, 0, 2, lines);
    fill_set(1, 201, 8, 2, lines);
    fill_set(3, 203, 16, 2, lines);
    quiesce();
    id = send(fresh_line(3, 203), RD_SHARED, 30);
    wait_final(id);
    latency = int'(result_cycle[id] - accepted_cycle[id]);
    quiesce();
    mesh.hold_credits = 1;
    for (int k = 0; k < SNOOP_CREDITS; k++) ids.push_back(send(fresh_line(0, 200), RD_SHARED, 24 + k % 8));
    foreach (ids[i]) wait_final(ids[i]);
    ids.delete();
    while (snoops_used - credits_returned < SNOOP_CREDITS) tick();
    for (int trial = 0; trial < 16; trial++) begin
      int waiting;
      int offset;
      longint accept_at;
      waiting = 1 + trial % 2;
      offset = trial / 2 - 4;
      for (int k = 0; k < waiting; k++) ids.push_back(send(fresh_line(1, 201), RD_SHARED, 16 + k));
      foreach (ids[i]) wait_final(ids[i]);
      ids.delete();
      wait_idle();
      tick(4);
      if (model.waiting() != waiting) fail("test sequence: recalls are not waiting for credits");
      accept_at = cycle + 4;
      wait_cycle(accept_at);
      id = send(fresh_line(3, 203), RD_SHARED, 18);
      wait_cycle(accept_at + latency - 2 + offset);
      mesh.credit_release = waiting + 1;
      wait_final(id);
      start = cycle;
      while (model.waiting() > 0) begin
        tick();
        if (cycle > start + 200) fail("recalls still waiting after their credits returned");
      end
      tick(4);
      if (snoops_used - credits_returned != SNOOP_CREDITS) fail("test sequence: credits out of step");
    end
    mesh.hold_credits = 0;
    quiesce();
    check_registers("after consecutive credits");

    // Duplicated and unissued acknowledges, and extra credits
    inject_acks.push_back(last_acked_tag);
    inject_acks.push_back(last_acked_tag);
    inject_acks.push_back({2'd3, 5'd31});
    inject_acks.push_back({2'd2, 5'd17});
    tick(8);
    extra_credits = 1;
    tick(8);
    extra_credits = 2;
    quiesce();
    if (injected_acks_counted != 0) fail("test sequence: an injected acknowledge matched a recall");
    check_registers("after dropped acknowledges and credits");

    // Acknowledges of recalls still waiting for a credit
    mesh.hold_credits = 1;
    for (int k = 0; k < SNOOP_CREDITS; k++) ids.push_back(send(fresh_line(1, 201), RD_SHARED, k));
    foreach (ids[i]) wait_final(ids[i]);
    ids.delete();
    for (int k = 0; k < 2; k++) ids.push_back(send(fresh_line(1, 201), RD_SHARED, 8 + k));
    foreach (ids[i]) wait_final(ids[i]);
    ids.delete();
    while (model.unacknowledged() > 2 || mesh.acks.size() > 0) tick();
    for (int s = 0; s < SLOTS; s++) inject_acks.push_back({2'd1, 5'(s)});
    while (inject_acks.size() > 0) tick();
    tick(8);
    if (injected_acks_counted != 0) fail("test sequence: an injected acknowledge matched a recall");
    reg_expect(R_STATUS, expected_status(), "recalls waiting for credits");
    reg_expect(R_DROPS, {16'(credit_drops), 16'(ack_drops)}, "recalls waiting for credits");
    mesh.hold_credits = 0;
    quiesce();

    // Every slot of every bank busy, most recalls waiting for credits
    slot_sweep(0);
    slot_sweep(1);
    tag_sweep();
    case_two_victims();

    quiesce();
    $display("recalls: %0d snoops, %0d retried for a full bank or a busy line, %0d outcomes in an acknowledge window",
             snoops_total, model.slot_retries + model.busy_retries, model.window_retries + model.window_performed);
  endtask

  // MODEL CASES
  // MC-1: a WRITE_BACK answered MISS while the home node still owes its core
  // an invalidation. The write-back is offered right behind c0's RD_UNIQUE,
  // so the mesh model's home node takes c1's buffer as its snoop data. The
  // filter sees neither the invalidation nor the data, so the case checks
  // the responses and that the MISS left the line with c0.
  task automatic case_writeback_owed_invalidation();
    logic [32:0] a;
    logic [32:0] b;
    logic [32:0] c;
    int id;
    int id_unique;
    int id_wb;
    case_set(2, 110, a, b, c);
    id = send(a, RD_UNIQUE, 1);
    wait_final(id);
    expect_response(id, MISS, INVALID, 32'h0, "MC-1 c1 RD_UNIQUE A");
    tick(mesh.fill_max + 2);
    if (mesh.eviction_op(1, a) != WRITE_BACK) fail("test sequence: MC-1 c1 does not hold A dirty");

    id_unique = send(a, RD_UNIQUE, 0);
    id_wb = send(a, WRITE_BACK, 1);
    wait_final(id_unique);
    wait_final(id_wb);
    expect_response(id_unique, HIT, MODIFIED, 32'h2, "MC-1 c0 RD_UNIQUE A");
    expect_response(id_wb, MISS, MODIFIED, 32'h1, "MC-1 c1 WRITE_BACK A");

    id = send(a, RD_SHARED, 2);
    wait_final(id);
    expect_response(id, HIT, MODIFIED, 32'h1, "MC-1 c2 RD_SHARED A after the write-back");
  endtask

  // MC-2: recall data overtaken by a later snoop response of the same core.
  // The order of c0's snoop responses and the data that reaches c1 are the
  // mesh side's, which the filter cannot see. The case checks the responses,
  // the recall of C to both holders with snp_dirty low although c0 wrote C,
  // and that the acknowledge, which waits for c1's late fill, is counted:
  // c2's read of C is retried until it arrives and misses after it.
  task automatic case_recall_overtaken();
    logic [32:0] a;
    logic [32:0] b;
    logic [32:0] c;
    int id;
    int id_shared;
    int id_probe;
    case_set(2, 111, a, b, c);
    for (int k = 1; k < 4; k++) begin
      id = send(b, RD_SHARED, k);
      wait_final(id);
    end
    expect_response(id, HIT, SHARED, 32'h6, "MC-2 c3 RD_SHARED B");
    id = send(c, RD_UNIQUE, 0);
    wait_final(id);
    expect_response(id, MISS, INVALID, 32'h0, "MC-2 c0 RD_UNIQUE C");
    mesh.fill_override[c] = 150;
    id_shared = send(c, RD_SHARED, 1);
    wait_final(id_shared);
    expect_response(id_shared, HIT, MODIFIED, 32'h1, "MC-2 c1 RD_SHARED C");

    id = send(a, RD_SHARED, 0);
    wait_final(id);
    expect_response(id, MISS, INVALID, 32'h0, "MC-2 c0 RD_SHARED A");
    expect_snoop(id, c, 32'h3, 1'b0, "MC-2 recall of C");

    id_probe = send(c, RD_SHARED, 2);
    wait_final(id_probe);
    expect_response(id_probe, MISS, INVALID, 32'h0, "MC-2 c2 RD_SHARED C after the acknowledge");
    if (!retry_seen.exists(id_probe)) fail("test sequence: MC-2 c2's read of C did not meet the busy slot");
    if (!ack_cycle_of.exists(c) || ack_cycle_of[c] <= result_cycle[id_shared] + 150) begin
      fail("test sequence: MC-2 the acknowledge did not wait for c1's fill");
    end
  endtask

  // MC-3 (DR-1): recall of a line whose fill is still owed. The fill is the
  // mesh side's. The case checks that the filter counts the late
  // acknowledge, and that c0's RD_UNIQUE of C meets the busy slot until then
  // and misses after it, with c1 left holding nothing.
  task automatic case_recall_owed_fill();
    logic [32:0] a;
    logic [32:0] b;
    logic [32:0] c;
    int id;
    int id_fill;
    int id_unique;
    case_set(2, 112, a, b, c);
    for (int k = 1; k < 3; k++) begin
      id = send(b, RD_SHARED, k);
      wait_final(id);
    end
    mesh.fill_override[c] = 300;
    id_fill = send(c, RD_SHARED, 1);
    wait_final(id_fill);
    expect_response(id_fill, MISS, INVALID, 32'h0, "MC-3 c1 RD_SHARED C");

    id = send(a, RD_SHARED, 0);
    wait_final(id);
    expect_response(id, MISS, INVALID, 32'h0, "MC-3 c0 RD_SHARED A");
    expect_snoop(id, c, 32'h2, 1'b0, "MC-3 recall of C");

    id_unique = send(c, RD_UNIQUE, 0);
    wait_final(id_unique);
    expect_response(id_unique, MISS, INVALID, 32'h0, "MC-3 c0 RD_UNIQUE C after the acknowledge");
    if (!retry_seen.exists(id_unique)) fail("test sequence: MC-3 c0's RD_UNIQUE of C did not meet the busy slot");
    if (!ack_cycle_of.exists(c) || ack_cycle_of[c] <= result_cycle[id_fill] + 300) begin
      fail("test sequence: MC-3 the acknowledge came before c1's fill");
    end
    if (mesh.holds(1, c)) fail("test sequence: MC-3 c1 still holds C");
  endtask

  // MC-4: the recall finds its line already evicted. c1's CLEAN_EVICT of B
  // meets the busy slot and is answered MISS, and c1 then acknowledges
  // without data, which the filter cannot tell from any other acknowledge.
  // The acknowledge is held so that c1's new read of B is seen retried
  // before it and performed after it.
  task automatic case_recall_after_eviction();
    logic [32:0] a;
    logic [32:0] b;
    logic [32:0] c;
    int id;
    int id_evict;
    int id_read;
    case_set(2, 113, a, b, c);
    id = send(b, RD_SHARED, 1);
    wait_final(id);
    expect_response(id, MISS, INVALID, 32'h0, "MC-4 c1 RD_SHARED B");
    tick(mesh.fill_max + 2);
    id = send(c, RD_SHARED, 0);
    wait_final(id);
    id = send(c, RD_SHARED, 2);
    wait_final(id);
    expect_response(id, HIT, EXCLUSIVE, 32'h1, "MC-4 c2 RD_SHARED C");

    mesh.hold_acks = 1;
    id = send(a, RD_SHARED, 1);
    wait_final(id);
    expect_response(id, MISS, INVALID, 32'h0, "MC-4 c1 RD_SHARED A");
    expect_snoop(id, b, 32'h2, 1'b0, "MC-4 recall of B");
    id_evict = send(b, CLEAN_EVICT, 1);
    wait_final(id_evict);
    expect_response(id_evict, MISS, INVALID, 32'h0, "MC-4 c1 CLEAN_EVICT B");

    id_read = send(b, RD_SHARED, 1);
    wait_retry(id_read);
    expect_response(id_read, RETRY, INVALID, 32'h0, "MC-4 c1 RD_SHARED B before the acknowledge");
    tick(30);
    mesh.ack_release = 1;
    wait_final(id_read);
    mesh.hold_acks = 0;
    expect_response(id_read, MISS, INVALID, 32'h0, "MC-4 c1 RD_SHARED B after the acknowledge");
    if (!ack_cycle_of.exists(b) || accepted_cycle[id_read] < ack_cycle_of[b]) begin
      fail("test sequence: MC-4 the read of B was performed without the acknowledge");
    end
  endtask

  // MC-5: the home node's downgrade of c1 arrives after c1's newer read of A
  // is answered, and c1 answers it at once. The filter sees none of the home
  // node's snoops. The case checks the four responses in order, with c1's
  // eviction offered right behind c0's read, and that both reads were
  // granted their fills.
  task automatic case_snoop_after_new_read();
    logic [32:0] a;
    logic [32:0] b;
    logic [32:0] c;
    int id;
    int id_read;
    int id_evict;
    int silent;
    case_set(2, 114, a, b, c);
    silent = mesh.silent_write_percent;
    mesh.silent_write_percent = 0;
    id = send(a, RD_SHARED, 1);
    wait_final(id);
    expect_response(id, MISS, INVALID, 32'h0, "MC-5 c1 RD_SHARED A");
    tick(mesh.fill_max + 2);

    id_read = send(a, RD_SHARED, 0);
    id_evict = send(a, CLEAN_EVICT, 1);
    wait_final(id_read);
    wait_final(id_evict);
    expect_response(id_read, HIT, EXCLUSIVE, 32'h2, "MC-5 c0 RD_SHARED A");
    expect_response(id_evict, HIT, SHARED, 32'h3, "MC-5 c1 CLEAN_EVICT A");
    id = send(a, RD_SHARED, 1);
    wait_final(id);
    expect_response(id, HIT, SHARED, 32'h1, "MC-5 c1 RD_SHARED A again");
    if (!mesh.holds(0, a) || !mesh.holds(1, a)) fail("test sequence: MC-5 c0 and c1 were not both granted A");
    mesh.silent_write_percent = silent;
  endtask

  // MC-6: two misses of one bank that need victims, issued two cycles apart.
  // With one slot free the first takes it and the second is retried; with
  // two free they take different tags.
  task automatic case_two_victims();
    logic [32:0] lines [WAYS];
    fill_set(2, 120, 0, 1, lines);
    fill_set(2, 121, 8, 1, lines);
    fill_set(2, 122, 16, 1, lines);
    quiesce();
    for (int free = 1; free <= 2; free++) begin
      int ids [$];
      int first;
      int second;
      bit busy [SLOTS];
      logic [6:0] free_tag;
      mesh.hold_acks = 1;
      for (int k = 0; k < SLOTS - free; k++) ids.push_back(send(fresh_line(2, 120), RD_SHARED, 24 + k % 8));
      foreach (ids[i]) wait_final(ids[i]);
      while (model.waiting() > 0) tick();
      if (model.unacknowledged() != SLOTS - free) fail("test sequence: MC-6 the planned recalls are not outstanding");
      foreach (busy[k]) busy[k] = 0;
      foreach (model.recalls[i]) begin
        if (model.recalls[i].sent && !model.recalls[i].acked) busy[model.recalls[i].tag[4:0]] = 1;
      end
      free_tag = '0;
      for (int k = SLOTS - 1; k >= 0; k--) begin
        if (!busy[k]) free_tag = {2'd2, 5'(k)};
      end

      first = send(fresh_line(2, 121), RD_SHARED, 30);
      second = send(fresh_line(2, 122), RD_SHARED, 31);
      wait_final(first);
      if (free == 1) wait_retry(second);
      else wait_final(second);
      if (accepted_cycle[second] != accepted_cycle[first] + 1) fail("test sequence: MC-6 the two misses were not accepted on consecutive cycles");
      expect_response(first, MISS, INVALID, 32'h0, "MC-6 first miss");
      if (!victim_of.exists(first) || !snoop_tag_of.exists(victim_of[first])) fail("test sequence: MC-6 the first miss sent no recall");
      if (free == 1) begin
        if (snoop_tag_of[victim_of[first]] != free_tag) begin
          fail($sformatf("MC-6: the recall took tag %02h, but the free tag is %02h", snoop_tag_of[victim_of[first]], free_tag));
        end
        expect_response(second, RETRY, INVALID, 32'h0, "MC-6 second miss with no slot free");
      end else begin
        expect_response(second, MISS, INVALID, 32'h0, "MC-6 second miss");
        if (!victim_of.exists(second) || !snoop_tag_of.exists(victim_of[second])) fail("test sequence: MC-6 the second miss sent no recall");
        if (snoop_tag_of[victim_of[first]] == snoop_tag_of[victim_of[second]]) begin
          fail($sformatf("MC-6: both recalls took tag %02h", snoop_tag_of[victim_of[first]]));
        end
      end
      mesh.hold_acks = 0;
      wait_final(second);
      quiesce();
    end
  endtask

  // MC-7: two reads of one line on consecutive cycles. The second must see
  // the first one's write, so it is performed no sooner than six cycles
  // after the first. Both read slot phases are tried.
  task automatic case_back_to_back();
    for (int phase = 0; phase < 2; phase++) begin
      logic [32:0] a;
      logic [1:0] op;
      int first;
      int second;
      op = (phase == 0) ? RD_SHARED : RD_UNIQUE;
      quiesce();
      while (((cycle + 1) % 2) != longint'(phase)) tick();
      a = fresh_line(3, 130 + phase);
      first = send(a, op, 0);
      second = send(a, op, 1);
      wait_final(second);
      if (accepted_cycle[second] != accepted_cycle[first] + 1) fail("test sequence: MC-7 the two reads were not accepted on consecutive cycles");
      expect_response(first, MISS, INVALID, 32'h0, "MC-7 c0 read of A");
      expect_response(second, HIT, (phase == 0) ? EXCLUSIVE : MODIFIED, 32'h1, "MC-7 c1 read of A on the next cycle");
      if (result_cycle[second] < result_cycle[first] + 6) begin
        fail($sformatf("MC-7: the second %s of %09h was answered %0d cycles after the first, less than six",
                       op_name(op), a, result_cycle[second] - result_cycle[first]));
      end
    end
  endtask

  // TEST: RACES OF FILLS, WRITE-BACKS AND READS WITH RECALLS
  task automatic test_races();
    logic [32:0] lines [WAYS];
    logic [32:0] yw;
    logic [32:0] yc;
    logic [32:0] z;
    logic [32:0] v;
    int id;
    int id_read;
    int id_wb;
    int id_ce;
    int id_unique;
    response_t got;
    int ids [$];

    // Model cases, with the dirty-owner penalty at 0
    set_penalty(0);
    case_writeback_owed_invalidation();
    quiesce();
    case_recall_overtaken();
    quiesce();
    case_recall_owed_fill();
    quiesce();
    case_recall_after_eviction();
    quiesce();
    case_snoop_after_new_read();
    quiesce();

    // Write-back and clean eviction that meet recalls not yet sent
    for (int w = 0; w < WAYS - 1; w++) begin
      request(fresh_line(1, 101), RD_SHARED, w, got);
    end
    yw = fresh_line(1, 101);
    request(yw, RD_UNIQUE, 3, got);
    for (int w = 0; w < WAYS - 1; w++) begin
      lines[w] = fresh_line(2, 102);
      request(lines[w], RD_SHARED, w, got);
      request(lines[w], RD_SHARED, w + 8, got);
    end
    yc = fresh_line(2, 102);
    request(yc, RD_SHARED, 5, got);
    // Every other way of the set costs more than the dirty owner
    for (int w = 0; w < WAYS; w++) begin
      for (int c = 16; c < 18; c++) begin
        logic [32:0] a;
        a = line_address(1, 101, model.way_tag[1][101][w]);
        if (a != yw && !mesh.holds(c, a)) request(a, RD_SHARED, c, got);
      end
    end
    fill_set(3, 103, 20, 1, lines);
    mesh.hold_credits = 1;
    for (int k = 0; k < SNOOP_CREDITS; k++) ids.push_back(send(fresh_line(3, 103), RD_SHARED, 24 + k));
    foreach (ids[i]) wait_final(ids[i]);
    ids.delete();
    while (snoops_used - credits_returned < SNOOP_CREDITS) tick();
    id = send(fresh_line(1, 101), RD_SHARED, 20);
    wait_final(id);
    if (!victim_of.exists(id) || victim_of[id] != yw) fail("test sequence: the dirty line was not the victim");
    id = send(fresh_line(2, 102), RD_SHARED, 21);
    wait_final(id);
    if (!victim_of.exists(id) || victim_of[id] != yc) fail("test sequence: the clean line was not the victim");
    id_wb = send(yw, WRITE_BACK, 3);
    id_ce = send(yc, CLEAN_EVICT, 5);
    wait_final(id_ce);
    while (!retry_seen.exists(id_wb)) tick();
    if (results[id_ce].status != MISS) fail("test sequence: clean eviction of a line being recalled not answered MISS");
    if (snoop_cycle.exists(yw)) fail("test sequence: the recall left before the write-back met it");
    tick(50);
    mesh.hold_credits = 0;
    wait_final(id_wb);
    if (results[id_wb].status != MISS || !snoop_dirty_of.exists(yw) || snoop_dirty_of[yw] !== 1'b1) begin
      fail("test sequence: the write-back that met the recall did not end as MISS after a dirty snoop");
    end
    quiesce();
    set_penalty(4);

    // RD_UNIQUE from a core whose line is being recalled. The acknowledge
    // comes late enough that the retried request meets the slot busy.
    mesh.ack_min = 25;
    mesh.ack_max = 40;
    for (int round = 0; round < 2; round++) begin
      for (int w = 0; w < WAYS - 1; w++) begin
        lines[w] = fresh_line(3, 104 + round);
        request(lines[w], RD_SHARED, w, got);
        request(lines[w], RD_SHARED, w + 8, got);
      end
      z = fresh_line(3, 104 + round);
      request(z, RD_SHARED, 4, got);
      if (round == 1) begin
        mesh.hold_credits = 1;
        for (int k = 0; k < SNOOP_CREDITS; k++) ids.push_back(send(fresh_line(3, 103), RD_SHARED, 24 + k));
        foreach (ids[i]) wait_final(ids[i]);
        ids.delete();
        while (snoops_used - credits_returned < SNOOP_CREDITS) tick();
      end
      id = send(fresh_line(3, 104 + round), RD_SHARED, 22);
      id_unique = send(z, RD_UNIQUE, 4);
      wait_final(id);
      if (!victim_of.exists(id) || victim_of[id] != z) fail("test sequence: the shared line was not the victim");
      if (round == 1) begin
        tick(100);
        mesh.hold_credits = 0;
      end
      wait_final(id_unique);
      if (!retry_seen.exists(id_unique) || results[id_unique].status != MISS) begin
        fail("test sequence: RD_UNIQUE of the recalled line was not retried and then allocated");
      end
      quiesce();
    end

    mesh.ack_min = 2;
    mesh.ack_max = 12;

    // A core reads a line again only after its clean eviction is answered
    v = fresh_line(1, 105);
    request(v, RD_SHARED, 6, got);
    id_ce = send(v, CLEAN_EVICT, 6);
    while (mesh.pending(6, v)) tick();
    id_read = send(v, RD_SHARED, 6);
    wait_final(id_read);
    if (accepted_cycle[id_read] <= result_cycle[id_ce]) fail("test sequence: read sent before the eviction's answer");
    quiesce();
    $display("races: %0d recalls waited for a fill, %0d snoops took data from a write-back buffer",
             mesh.fill_waits, mesh.data_from_buffer);
  endtask

  // TEST: THROTTLE AROUND THRESHOLD
  task automatic test_throttle();
    logic [32:0] lines [WAYS];
    int sets [8];
    for (int b = 0; b < BANKS; b++) begin
      fill_set(b, 150 + b, 4 * b, 1, lines);
      fill_set(b, 160 + b, 4 * b + 16, 1, lines);
    end
    quiesce();
    poison = 1;
    for (int phase = 0; phase < 3; phase++) begin
      int limit;
      limit = (phase == 0) ? 3 : ((phase == 1) ? 0 : 5);
      quiesce();
      set_threshold(limit);
      mesh.hold_acks = 1;
      for (int k = 0; k < 700; k++) begin
        if (k % 3 == 0 && offers.size() < 3) begin
          int b;
          b = random.below(BANKS);
          void'(send(fresh_line(b, (k % 2 == 0) ? 150 + b : 160 + b), RD_SHARED, random.below(CORES)));
        end
        if (occupancy_now >= limit && mesh.ack_release == 0 && random.percent(30)) mesh.ack_release = 1;
        tick();
      end
      mesh.hold_acks = 0;
      mesh.ack_release = 0;
    end
    quiesce();
    set_threshold(THRESHOLD_RESET);
    $display("throttle: %0d cycles checked low, %0d checked high, %0d low at THRESHOLD + 1, %0d high at THRESHOLD",
             throttle_low_checks, throttle_high_checks, throttle_edge_low, throttle_edge_high);
    if (throttle_edge_low == 0 || throttle_edge_high == 0) fail("test sequence: occupancy did not cross THRESHOLD");
  endtask

  // TEST: ONE HOT LINE READ BY EVERY CORE
  task automatic test_hotline();
    int window;
    real rate;
    real stated;
    window = 3000;
    hot_line = fresh_line(1, 77);
    hot_core = 0;
    poison = 1;
    gen_mode = GEN_HOT;
    tick(600);
    window_accepted = 0;
    measuring = 1;
    tick(window);
    measuring = 0;
    gen_mode = GEN_NONE;
    quiesce();
    rate = window_accepted * 1000.0 / window;
    stated = 1000.0 / 6.0;
    $display("hot line: %0d requests accepted in %0d cycles, %0.1f per 1000 cycles against the stated %0.1f",
             window_accepted, window, rate, stated);
    // The same-set interlock issues one request every six cycles while the
    // queue holds one; the window edges add at most one request each, and
    // one more is allowed for the credit loop's phase at the edges.
    if (rate < stated - 1.0 || rate > stated + 1.0) fail($sformatf("hot-line ingress %0.1f is not one request in six cycles", rate));
  endtask

  // One error planted in the given way of a fresh set. A read of the set's
  // first line then meets it, and the log must name that way and set.
  task automatic plant_error(int bank, int set, int way, bit count_mode);
    logic [32:0] line;
    logic [32:0] first;
    logic [31:0] expected;
    response_t got;
    int ids [$];
    string what;
    for (int w = 0; w < way; w++) begin
      line = fresh_line(bank, set);
      if (w == 0) first = line;
      ids.push_back(send(line, RD_SHARED, w));
    end
    foreach (ids[i]) wait_final(ids[i]);
    set_inject(bank, count_mode);
    line = fresh_line(bank, set);
    if (way == 0) first = line;
    request(line, RD_SHARED, way, got);
    clear_logs();
    request(first, RD_SHARED, 16 + way, got);

    expected = {18'h0, 3'(way), 8'(set), 2'(bank), 1'b1};
    what = $sformatf("error planted in bank %0d set %0d way %0d", bank, set, way);
    if (count_mode) begin
      what = {"count ", what};
      if (got.err || model.count_log != expected) fail($sformatf("test sequence: %s was not met alone", what));
      reg_expect(R_COUNT_LOG, expected, what);
    end else begin
      what = {"parity ", what};
      if (!got.err || model.parity_log != expected) fail($sformatf("test sequence: %s was not met alone", what));
      reg_expect(R_PARITY_LOG, expected, what);
    end
  endtask

  // TEST: ERROR INJECTION
  task automatic test_errors();
    logic [32:0] x;
    logic [32:0] lines [WAYS];
    logic [32:0] y;
    response_t got;
    int id;
    logic [31:0] data;

    // Parity
    set_inject(1, 0);
    reg_expect(R_INJECT, 32'h5, "armed for parity in bank 1");
    x = fresh_line(1, 33);
    request(x, RD_SHARED, 0, got);
    tick(4);
    reg_expect(R_INJECT, 32'h4, "after the corrupted write");
    request(x, RD_SHARED, 1, got);
    request(fresh_line(1, 33), RD_UNIQUE, 2, got);
    request(x, CLEAN_EVICT, 0, got);
    request(fresh_line(1, 33), WRITE_BACK, 3, got);
    request(fresh_line(1, 34), RD_SHARED, 4, got);
    if (got.err) fail("test sequence: a set without an error answered err");
    if (model.parity_hits != 4) fail("test sequence: requests did not meet the parity error");
    reg_expect(R_PARITY_LOG, model.parity_log, "parity log");
    reg_expect(R_PARITY_COUNT, 32'(model.parity_count), "parity count");
    for (int w = 0; w < 2; w++) request(fresh_line(3, 44), RD_SHARED, w, got);
    set_inject(3, 0);
    request(fresh_line(3, 44), RD_SHARED, 2, got);
    request(fresh_line(3, 44), RD_SHARED, 3, got);
    reg_expect(R_PARITY_LOG, model.parity_log, "parity log keeps the first error");
    reg_expect(R_PARITY_COUNT, 32'(model.parity_count), "parity count of two sets");

    // Population count
    for (int w = 0; w < WAYS - 1; w++) begin
      lines[w] = fresh_line(2, 55);
      request(lines[w], RD_SHARED, w, got);
    end
    request(lines[WAYS - 2], RD_SHARED, 7, got);
    set_inject(2, 1);
    reg_expect(R_INJECT, 32'hB, "armed for a count error in bank 2");
    lines[WAYS - 1] = fresh_line(2, 55);
    request(lines[WAYS - 1], RD_SHARED, 8, got);
    tick(4);
    reg_expect(R_INJECT, 32'hA, "after the count was corrupted");
    for (int w = 0; w < WAYS - 2; w++) request(lines[w], RD_SHARED, 9 + w, got);
    y = fresh_line(2, 55);
    id = send(y, RD_SHARED, 15);
    wait_final(id);
    if (!victim_of.exists(id) || victim_of[id] == lines[WAYS - 1]) fail("test sequence: the stored count did not steer the victim");
    if (model.count_count != WAYS - 1) fail("test sequence: the count error was not met by the planned requests");
    // A write of the corrupted way's macro meets the error once more and corrects it
    request(lines[WAYS - 1], RD_SHARED, 16, got);
    request(lines[WAYS - 1], RD_SHARED, 17, got);
    if (model.count_count != WAYS) fail("test sequence: the count error was not corrected by the write of its macro");
    reg_expect(R_COUNT_LOG, model.count_log, "count log");
    reg_expect(R_COUNT_COUNT, 32'(model.count_count), "count count");
    quiesce();

    // Clear and log again
    reg_write_value(R_CLEAR, 32'h0);
    reg_expect(R_PARITY_COUNT, 32'(model.parity_count), "after a write to CLEAR without bit 0");
    clear_logs();
    for (int a = 5; a <= 9; a++) reg_expect(8'(a), 32'h0, "after CLEAR");
    request(fresh_line(1, 33), RD_SHARED, 5, got);
    reg_expect(R_PARITY_LOG, model.parity_log, "parity log after CLEAR");

    // Writing 0 to bit 0 disarms an injection
    set_inject(0, 0);
    reg_write_value(R_INJECT, 32'h0);
    model.inject_armed = 0;
    inject_field = '0;
    request(fresh_line(0, 35), RD_SHARED, 6, got);
    request(fresh_line(0, 35), RD_SHARED, 7, got);
    reg_expect(R_INJECT, 32'h0, "after disarming");

    // Only reg_wdata[7:0] is used
    set_threshold(32'hFFFF_FF35);
    reg_expect(R_THRESHOLD, 32'h35, "THRESHOLD written with upper data bits set");
    reg_write_value(R_CONTROL, 32'hFFFF_FF09);
    model.penalty = 6'd9;
    reg_expect(R_CONTROL, 32'h9, "CONTROL written with upper data bits set");
    reg_write_value(R_CLEAR, 32'hFFFF_FF00);
    reg_expect(R_PARITY_COUNT, 32'(model.parity_count), "CLEAR written without bit 0");
    set_threshold(THRESHOLD_RESET);
    set_penalty(4);

    // Read-only registers and unmapped addresses ignore writes
    reg_write_value(R_ID, 32'hFFFF_FFFF);
    reg_write_value(R_STATUS, 32'hFFFF_FFFF);
    reg_write_value(R_PARITY_COUNT, 32'hFFFF_FFFF);
    reg_write_value(R_ACCEPTED, 32'hFFFF_FFFF);
    reg_write_value(8'h3C, 32'hFFFF_FFFF);
    reg_expect(8'h3C, 32'h0, "unmapped address after a write");

    // Both kinds of error in every way, each bank taking two ways of each
    for (int mode = 0; mode < 2; mode++) begin
      for (int w = 0; w < WAYS; w++) plant_error((w + mode) % BANKS, 160 + 8 * mode + w, w, 1'(mode));
    end
    reg_expect(R_PARITY_COUNT, 32'(model.parity_count), "parity count after errors in every way");
    reg_expect(R_COUNT_COUNT, 32'(model.count_count), "count count after errors in every way");

    // INJECT written again as its injection ends. A write in the cycle of the
    // end takes precedence over it, so the next write in the bank must be
    // corrupted exactly when INJECT then reads armed. The request moves one
    // cycle at a time across the register write, and the sweep runs once for
    // each parity of the core cycle at the register edge, so that one of the
    // two meets the bank's write slots.
    for (int parity = 0; parity < 2; parity++) begin
      int kept;
      int lost;
      kept = 0;
      lost = 0;
      for (int k = 0; k < REARM_STEPS; k++) begin
        logic [32:0] probe;
        int waited;
        set_inject(1, 0);
        waited = 0;
        do begin
          @(posedge reg_clk);
          waited++;
          if (waited > 400) fail("test sequence: no register edge of the wanted core cycle parity");
        end while (int'(cycle % 2) != parity);
        fork
          begin
            reg_write_value(R_INJECT, 32'h5);
          end
          begin
            tick(k);
            id = send(fresh_line(1, 96 + REARM_STEPS * parity + k), RD_SHARED, 0);
          end
        join
        wait_final(id);
        reg_read(R_INJECT, data);
        if (data === 32'h5) begin
          kept++;
          model.inject_armed = 1;
          model.inject_count_mode = 0;
          model.inject_bank = 1;
        end else if (data === 32'h4) begin
          lost++;
        end else begin
          fail($sformatf("INJECT written again as its injection ended reads %08h", data));
        end
        probe = fresh_line(1, 176 + REARM_STEPS * parity + k);
        request(probe, RD_SHARED, 1, got);
        request(probe, RD_SHARED, 2, got);
        inject_field = 4'h4;
        reg_expect(R_INJECT, 32'h4, "INJECT after the write that followed a re-arm as its injection ended");
      end
      $display("errors: INJECT written again as its injection ended was kept %0d times and lost %0d times (parity %0d)",
               kept, lost, parity);
      if (kept == 0 || lost == 0) fail("test sequence: the request did not move across the end of the injection");
    end
  endtask

  // TEST: RESETS OF EACH DOMAIN
  task automatic test_resets();
    logic [31:0] data;
    logic [32:0] lines [WAYS];
    logic [32:0] bad;
    response_t got;
    int id;
    int pre_seen;
    int post_seen;
    int reset_delays [8];
    int parity_before;
    int count_before;
    int inject_kept;
    int inject_lost;
    int inject_delays [14];
    int held_kept;
    int held_lost;
    int fall_first;
    int fall_last;
    reset_delays = '{0, 12, 18, 22, 26, 30, 40, 60};
    inject_delays = '{0, 6, 10, 12, 13, 14, 15, 16, 17, 18, 20, 24, 30, 40};

    // Core reset in mid-traffic, with a register read held across it
    set_threshold(8'h35);
    set_penalty(9);
    pool.delete();
    for (int b = 0; b < BANKS; b++) begin
      for (int t = 0; t < WAYS + 3; t++) pool.push_back(line_address(b, 90 + b, 23'(t + 1)));
    end
    mesh.ack_min = 10;
    mesh.ack_max = 80;
    gen_percent = 90;
    gen_mode = GEN_RANDOM;
    poison = 1;
    tick(400);
    mesh.hold_acks = 1;
    tick(200);
    if (model.recalled == 0 || outstanding_count == 0 || model.unacknowledged() < 8) begin
      fail("test sequence: no traffic or recalls in flight at the core reset");
    end
    reset_noise = 1;
    fork
      begin
        reg_read(R_THRESHOLD, data);
        if (data !== 32'(THRESHOLD_RESET)) fail($sformatf("register read held across a core reset returned %08h", data));
      end
      begin
        // The read is raised 1 ns after this edge; the reset follows at the
        // next core cycle, before the request can reach the core side.
        reg_edge();
        #0.5;
        tick();
        hold_core_reset = 1;
        tick(12);
        gen_mode = GEN_NONE;
        id = send(fresh_line(2, 9), RD_SHARED, 7);
        hold_core_reset = 0;
      end
    join
    reset_noise = 0;
    wait_final(id);
    if (accepted_cycle[id] != init_cycle) fail("the request waiting at the port was not accepted in the first ready cycle");
    quiesce();

    // Recalls outstanding before the reset are gone with it
    for (int t = 0; t < BANKS * SLOTS; t++) inject_acks.push_back(7'(t));
    quiesce();
    if (injected_acks_counted != 0) fail("an acknowledge of a recall sent before the core reset was counted");
    check_registers("after a core reset in traffic");

    // Errors, drops and counts, then a core reset
    set_threshold(8'h41);
    set_penalty(17);
    set_inject(0, 0);
    bad = fresh_line(0, 66);
    request(bad, RD_SHARED, 1, got);
    request(fresh_line(0, 66), RD_SHARED, 2, got);
    set_inject(0, 1);
    request(fresh_line(0, 67), RD_SHARED, 3, got);
    request(fresh_line(0, 67), RD_SHARED, 4, got);
    inject_acks.push_back({2'd3, 5'd30});
    extra_credits = 1;
    quiesce();
    set_inject(1, 1);
    check_registers("before the core reset that follows errors");
    if (model.parity_count == 0 || model.count_count == 0 || ack_drops == 0 || credit_drops == 0) begin
      fail("test sequence: errors and drops were not all logged before the reset");
    end
    core_reset(8);
    wait_init();
    reg_expect(R_ID, ID_VALUE, "ID after core reset");
    reg_expect(R_CONTROL, 32'h4, "CONTROL after core reset");
    reg_expect(R_THRESHOLD, 32'h60, "THRESHOLD after core reset");
    reg_expect(R_STATUS, 32'h0008_0003, "STATUS after core reset");
    reg_expect(R_INJECT, 32'h0, "INJECT after core reset");
    for (int a = 5; a <= 9; a++) reg_expect(8'(a), 32'h0, "log or count after core reset");
    for (int a = 11; a <= 13; a++) reg_expect(8'(a), 32'h0, "counter after core reset");
    request(bad, RD_SHARED, 5, got);
    if (got.err) fail("the core reset did not rewrite a set with a parity error");
    request(fresh_line(1, 70), RD_SHARED, 6, got);
    request(fresh_line(1, 70), RD_SHARED, 7, got);
    if (model.parity_count != 0 || model.count_count != 0) fail("an injection armed before the core reset survived it");

    // Injection in every bank right after the reset. It is armed ahead of
    // writes to four sets on consecutive read slots, and only the first of
    // them may be corrupted.
    parity_before = model.parity_hits;
    count_before = model.count_hits;
    for (int b = 0; b < BANKS; b++) begin
      for (int mode = 0; mode < 2; mode++) begin
        int ids [$];
        int first_set;
        first_set = 71 + 4 * (mode ^ b[0]);
        set_inject(b, 1'(mode ^ b[0]));
        for (int k = 0; k < 4; k++) ids.push_back(send(fresh_line(b, first_set + k), RD_UNIQUE, 8 + k));
        foreach (ids[i]) wait_final(ids[i]);
        for (int k = 0; k < 4; k++) request(fresh_line(b, first_set + k), RD_SHARED, 12 + k, got);
      end
    end
    reg_expect(R_PARITY_COUNT, 32'(model.parity_count), "parity count after one injection of each mode in every bank");
    reg_expect(R_COUNT_COUNT, 32'(model.count_count), "count count after one injection of each mode in every bank");
    if (model.parity_hits != parity_before + BANKS || model.count_hits != count_before + BANKS) begin
      fail("test sequence: injection after the reset was not met in every bank");
    end

    // INJECT written across a core reset. The write is lost with the reset
    // or performed after the initialization, and the next write in bank 1
    // must be corrupted exactly when INJECT then reads armed.
    inject_kept = 0;
    inject_lost = 0;
    foreach (inject_delays[k]) begin
      logic [3:0] field;
      field = {2'd1, k[0], 1'b1};
      fork
        begin
          reg_write_value(R_INJECT, {28'h0, field});
        end
        begin
          @(negedge reg_clk);
          tick(inject_delays[k]);
          core_reset(8);
        end
      join
      wait_init();
      reg_read(R_INJECT, data);
      if (data === {28'h0, field}) begin
        inject_kept++;
        model.inject_armed = 1;
        model.inject_count_mode = k[0];
        model.inject_bank = 1;
        inject_field = field;
      end else if (data === 32'h0) begin
        inject_lost++;
      end else begin
        fail($sformatf("INJECT written across a core reset reads %08h", data));
      end
      request(fresh_line(1, 80 + k), RD_SHARED, 1, got);
      request(fresh_line(1, 80 + k), RD_SHARED, 2, got);
      inject_field[0] = model.inject_armed;
      reg_expect(R_INJECT, {28'h0, inject_field}, "INJECT after the write that followed a core reset");
      reg_expect(R_PARITY_COUNT, 32'(model.parity_count), "parity count after an INJECT write across a core reset");
      reg_expect(R_COUNT_COUNT, 32'(model.count_count), "count count after an INJECT write across a core reset");
    end
    $display("resets: an INJECT write across a core reset was lost %0d times and performed %0d times",
             inject_lost, inject_kept);
    if (inject_lost == 0 || inject_kept == 0) fail("test sequence: the core reset did not sweep across the INJECT write");

    // Register read just before a core reset
    pre_seen = 0;
    post_seen = 0;
    foreach (reset_delays[k]) begin
      int d;
      d = reset_delays[k];
      set_threshold(8'h35);
      fork
        begin
          reg_read(R_THRESHOLD, data);
        end
        begin
          @(negedge reg_clk);
          tick(d);
          core_reset(8);
        end
      join
      if (data === 32'h35) pre_seen++;
      else if (data === 32'(THRESHOLD_RESET)) post_seen++;
      else fail($sformatf("register read across a core reset returned %08h", data));
      wait_init();
    end
    $display("resets: a read across a core reset returned the old value %0d times and the reset value %0d times",
             pre_seen, post_seen);
    if (pre_seen == 0 || post_seen == 0) fail("test sequence: the core reset did not sweep across the register read");

    // Register reset alone while a write held through a core reset waits for
    // the initialization. The first edge of reg_rst_n low falls in each core
    // cycle around the end of the initialization, where the core side takes
    // the access, and the write is then performed whole or not at all.
    held_kept = 0;
    held_lost = 0;
    for (int k = 0; k < 13; k++) begin
      fork
        begin
          reg_edge();
          reg_write = 1'b1;
          reg_addr = R_THRESHOLD;
          reg_wdata = 32'h21;
          reg_req = 1'b1;
        end
        begin
          @(posedge reg_clk);
          tick(k);
          core_reset(8);
        end
      join
      tick(248);
      threshold_known = 0;
      reg_edge();
      reg_rst_n = 1'b0;
      repeat (2) reg_edge();
      reg_req = 1'b0;
      reg_write = 1'b0;
      reg_edge();
      reg_rst_n = 1'b1;
      wait_init();
      reg_read(R_THRESHOLD, data);
      if (data === 32'h21) begin
        held_kept++;
      end else if (data === 32'(THRESHOLD_RESET)) begin
        held_lost++;
      end else begin
        fail($sformatf("THRESHOLD written by a request cut off by reg_rst_n at the end of the initialization reads %08h", data));
      end
      threshold = int'(data[7:0]);
      threshold_known = 1;
    end
    $display("resets: a write cut off by reg_rst_n at the end of the initialization was performed %0d times and lost %0d times",
             held_kept, held_lost);
    if (held_kept == 0 || held_lost == 0) fail("test sequence: the register reset did not sweep across the end of the initialization");
    set_threshold(THRESHOLD_RESET);

    // Core reset as the master ends a write acknowledged just before it. The
    // master holds reg_req for one cycle after reg_ack, then lowers it and
    // changes the fields in the same cycle. The reset is moved one core cycle
    // at a time, so that the request falls in each core cycle around the one
    // in which the core side, out of reset, sees the held request again. The
    // write is lost with the reset, or performed again if the master saw
    // reg_ack fall first, and the changed fields are never performed.
    fall_first = 1000;
    fall_last = -1000;
    for (int d = 0; d < 24; d++) begin
      realtime release_time;
      realtime fall_time;
      bit held_on;
      int offset;
      held_on = 0;
      fork
        begin
          reg_edge();
          reg_write = 1'b1;
          reg_addr = R_CONTROL;
          reg_wdata = 32'(20 + d);
          reg_req = 1'b1;
          do @(negedge reg_clk); while (reg_ack !== 1'b1);
          @(negedge reg_clk);
          if (reg_ack !== 1'b1) begin
            held_on = 1;
            do @(negedge reg_clk); while (reg_ack !== 1'b1);
          end
          #1.0;
          reg_req = 1'b0;
          reg_addr = R_THRESHOLD;
          reg_wdata = 32'h01;
          @(posedge reg_clk);
          fall_time = $realtime;
          do @(negedge reg_clk); while (reg_ack !== 1'b0);
          reg_write = 1'b0;
          reg_addr = '0;
          reg_wdata = '0;
        end
        begin
          @(posedge reg_ack);
          tick(d);
          core_reset(8);
          @(posedge core_rst_n);
          release_time = $realtime;
        end
      join
      wait_init();
      if (held_on) model.penalty = 6'(20 + d);
      reg_expect(R_CONTROL, {26'h0, model.penalty}, "CONTROL written by a request that ended across a core reset");
      reg_expect(R_THRESHOLD, 32'(THRESHOLD_RESET), "THRESHOLD after a request that ended across a core reset");
      offset = int'($floor((fall_time - release_time) / core_period_ns));
      if (offset < fall_first) fall_first = offset;
      if (offset > fall_last) fall_last = offset;
    end
    $display("resets: a request ended across a core reset fell from %0d to %0d core cycles after core_rst_n rose",
             fall_first, fall_last);
    if (fall_first > 2 || fall_last < 6) fail("test sequence: the core reset did not sweep across the end of the request");

    // Register reset alone, with core traffic running. A read is cut off at
    // several points of its handshake; the access raised in the first cycle
    // after the reset is then performed, and reg_rdata keeps its reset value
    // across a write.
    gen_mode = GEN_RANDOM;
    for (int round = 0; round < 6; round++) begin
      bit write_first;
      int lead;
      int length;
      logic [7:0] value;
      write_first = (round != 5);
      lead = round % 3;
      length = 2 + round / 3;
      value = 8'h50 + 8'(round);
      reg_edge();
      reg_write = 1'b0;
      reg_addr = R_THRESHOLD;
      reg_req = 1'b1;
      repeat (lead + 1) reg_edge();
      reg_rst_n = 1'b0;
      repeat (length - 1) reg_edge();
      reg_req = 1'b0;
      reg_edge();
      threshold_known = 0;
      reg_rst_n = 1'b1;
      reg_write = write_first;
      reg_addr = write_first ? R_THRESHOLD : R_ID;
      reg_wdata = 32'(value);
      reg_req = 1'b1;
      do @(negedge reg_clk); while (reg_ack !== 1'b1);
      data = reg_rdata;
      #1.0;
      reg_req = 1'b0;
      do @(negedge reg_clk); while (reg_ack !== 1'b0);
      if (write_first) begin
        threshold = int'(value);
        tick(4);
        threshold_known = 1;
        reg_expect(R_THRESHOLD, 32'(value), "write in the first cycle after reg_rst_n");
      end else begin
        threshold_known = 1;
        if (data !== ID_VALUE) fail($sformatf("read in the first cycle after reg_rst_n returned %08h", data));
      end
    end
    gen_mode = GEN_NONE;
    quiesce();
    set_threshold(THRESHOLD_RESET);
    set_penalty(4);
  endtask

  // RUN
  initial begin
    int slow;
    core_rst_n = 1'b0;
    reg_rst_n = 1'b0;
    mesh_req_valid = 1'b0;
    mesh_req_addr = '0;
    mesh_req_op = '0;
    mesh_req_core = '0;
    mesh_req_txn = '0;
    snp_credit = 1'b0;
    rcl_ack_valid = 1'b0;
    rcl_ack_tag = '0;
    reg_req = 1'b0;
    reg_write = 1'b0;
    reg_addr = '0;
    reg_wdata = '0;
    scan_en = 1'b0;
    test_mode = 1'b0;
    scan_in = '0;

    failed = 0;
    cycle = 0;
    hold_core_reset = 1;
    rst_driven = 0;
    dut_in_reset = 1;
    flushed = 0;
    last_reset_low = 0;
    reset_assert_time = 0;
    init_seen = 0;
    init_cycle = 0;
    reset_noise = 0;
    current_valid = 0;
    replay_turn = 0;
    outstanding_count = 0;
    next_txn = '0;
    accept_seq = 0;
    next_id = 0;
    gen_mode = GEN_NONE;
    gen_percent = 100;
    poison = 1;
    replay_min = 3;
    replay_max = 12;
    measuring = 0;
    window_accepted = 0;
    max_latency = 0;
    alone_checked = 0;
    throttle_low_checks = 0;
    throttle_high_checks = 0;
    throttle_edge_low = 0;
    throttle_edge_high = 0;
    snoops_total = 0;
    responses_total = 0;
    injected_acks_counted = 0;
    last_acked_tag = '0;
    reg_cycle = 0;
    reg_ack_previous = 0;
    reg_req_previous = 0;
    reg_read_data = '0;
    for (int i = 0; i < 256; i++) outstanding[i].valid = 0;

    if (!$value$plusargs("test=%s", test_name)) test_name = "workload";
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    slow = 0;
    void'($value$plusargs("slow=%d", slow));
    random = new(longint'(seed) * 1000003 + longint'(test_name.len()));
    pool_key = longint'(seed) * 64'h2545_f491_4f6c_dd1d;
    tag_next = 23'(seed * 4096);
    model = new();
    mesh = new(random);
    flush();
    flushed = 0;

    case (test_name)
      "workload": max_cycles = 40000;
      "latency": max_cycles = 20000;
      "random": max_cycles = 40000;
      "victims": max_cycles = 40000;
      "recalls": max_cycles = 60000;
      "races": max_cycles = 30000;
      "throttle": max_cycles = 30000;
      "hotline": max_cycles = 20000;
      "errors": max_cycles = 60000;
      "resets": max_cycles = 60000;
      default: max_cycles = 1000;
    endcase

    // Power-on reset of both domains
    tick(10);
    hold_core_reset = 0;
    wait_init();

    case (test_name)
      "workload": test_workload();
      "latency": test_latency();
      "random": test_random(slow != 0);
      "victims": test_victims();
      "recalls": test_recalls();
      "races": test_races();
      "throttle": test_throttle();
      "hotline": test_hotline();
      "errors": test_errors();
      "resets": test_resets();
      default: fail($sformatf("unknown test %s", test_name));
    endcase

    gen_mode = GEN_NONE;
    quiesce();
    check_registers("end of run");
    $display("%s: %0d cycles, %0d requests accepted, %0d responses, %0d snoops, worst latency %0d, %0d latencies of requests alone checked",
             test_name, cycle, accepted_total, responses_total, snoops_total, max_latency, alone_checked);
    if (!failed) $display("BENCH PASS");
    $finish;
  end

  initial begin
    repeat (2) reg_edge();
    reg_rst_n = 1'b1;
  end

endmodule
