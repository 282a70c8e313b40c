package wsf_ref_model_pkg;

  localparam int WAYS = wsf_pkg::WAYS;
  localparam int BANKS = 4;
  localparam int SETS = 256;
  localparam int CORES = 32;
  localparam int SLOTS = 32;
  localparam int SNOOP_CREDITS = 8;

  // OPERATIONS
  localparam logic [1:0] RD_SHARED = 2'd0;
  localparam logic [1:0] RD_UNIQUE = 2'd1;
  localparam logic [1:0] CLEAN_EVICT = 2'd2;
  localparam logic [1:0] WRITE_BACK = 2'd3;

  // RESPONSE STATUS
  localparam logic [1:0] HIT = 2'd0;
  localparam logic [1:0] MISS = 2'd1;
  localparam logic [1:0] RETRY = 2'd2;

  // LINE STATES
  localparam logic [1:0] INVALID = 2'd0;
  localparam logic [1:0] SHARED = 2'd1;
  localparam logic [1:0] EXCLUSIVE = 2'd2;
  localparam logic [1:0] MODIFIED = 2'd3;

  typedef struct packed {
    logic [32:0] addr;
    logic [1:0]  op;
    logic [4:0]  core;
  } request_t;

  typedef struct packed {
    logic [1:0]  status;
    logic [1:0]  state;
    logic [31:0] sharers;
    logic        err;
  } response_t;

  typedef struct {
    logic [32:0] addr;
    int          bank;
    logic [31:0] targets;
    logic        dirty;
    longint      chosen;
    bit          sent;
    longint      sent_cycle;
    logic [6:0]  tag;
    bit          acked;
    longint      ack_cycle;
  } recall_t;

  // LINE ADDRESS HASHES
  function automatic int line_bank(logic [32:0] addr);
    logic [1:0] fold;
    fold = addr[1:0];
    for (int i = 10; i < 32; i += 2) begin
      fold ^= addr[i +: 2];
    end
    fold[0] ^= addr[32];
    return int'(fold);
  endfunction

  function automatic int line_set(logic [32:0] addr);
    return int'(addr[9:2] ^ addr[17:10]);
  endfunction

  function automatic logic [22:0] line_tag(logic [32:0] addr);
    return addr[32:10];
  endfunction

  function automatic logic [32:0] line_address(int bank, int set, logic [22:0] tag);
    logic [32:0] addr;
    logic [1:0] fold;
    addr = '0;
    addr[32:10] = tag;
    addr[9:2] = 8'(set) ^ tag[7:0];
    fold = 2'(bank);
    for (int i = 10; i < 32; i += 2) begin
      fold ^= addr[i +: 2];
    end
    fold[0] ^= addr[32];
    addr[1:0] = fold;
    return addr;
  endfunction

  function automatic string op_name(logic [1:0] op);
    case (op)
      RD_SHARED: return "RD_SHARED";
      RD_UNIQUE: return "RD_UNIQUE";
      CLEAN_EVICT: return "CLEAN_EVICT";
      default: return "WRITE_BACK";
    endcase
  endfunction

  function automatic string response_text(response_t r);
    return $sformatf("status %0d state %0d sharers %08h err %0d", r.status, r.state, r.sharers, r.err);
  endfunction

  // Small generator so that every run repeats exactly from its seed.
  class wsf_random;
    longint unsigned state;

    function new(longint unsigned seed);
      state = seed ^ 64'h9e37_79b9_7f4a_7c15;
      if (state == 0) begin
        state = 64'h1;
      end
      void'(next());
      void'(next());
    endfunction

    function longint unsigned next();
      state ^= state << 13;
      state ^= state >> 7;
      state ^= state << 17;
      return state;
    endfunction

    function int below(int n);
      longint unsigned value;
      if (n <= 1) begin
        return 0;
      end
      value = next();
      return int'((value >> 11) % longint'(n));
    endfunction

    function int range(int low, int high);
      return low + below(high - low + 1);
    endfunction

    function bit percent(int p);
      return below(100) < p;
    endfunction
  endclass

  class wsf_ref_model;

    // ARRAY STATE
    logic [22:0] way_tag [BANKS][SETS][WAYS];
    logic [1:0]  way_state [BANKS][SETS][WAYS];
    logic [31:0] way_presence [BANKS][SETS][WAYS];
    logic [5:0]  way_count [BANKS][SETS][WAYS];
    bit          way_parity_bad [BANKS][SETS][WAYS];
    logic [6:0]  plru [BANKS][SETS];

    // RECALLS
    recall_t     recalls [$];
    longint      free_horizon [BANKS];
    int          chosen_total;
    int          acks_effective;
    longint      ack_times [$];

    // CONFIGURATION, LOGS AND COUNTERS
    logic [5:0]  penalty;
    bit          inject_armed;
    bit          inject_count_mode;
    int          inject_bank;
    logic [31:0] parity_log;
    int          parity_count;
    logic [31:0] count_log;
    int          count_count;
    int unsigned retried;
    int unsigned recalled;

    // WHAT THE RUN REACHED
    int victims_by_cost;
    int victims_by_age;
    int victims_by_way;
    int victims_by_penalty;
    int busy_retries;
    int busy_evictions;
    int slot_retries;
    int window_retries;
    int window_performed;
    int hits;
    int misses;
    int eviction_hits;
    int eviction_misses;
    int parity_hits;
    int count_hits;

    // Recall made by the last request, for directed tests
    bit          last_recall;
    logic [32:0] last_victim;

    function new();
      victims_by_cost = 0;
      victims_by_age = 0;
      victims_by_way = 0;
      victims_by_penalty = 0;
      busy_retries = 0;
      busy_evictions = 0;
      slot_retries = 0;
      window_retries = 0;
      window_performed = 0;
      hits = 0;
      misses = 0;
      eviction_hits = 0;
      eviction_misses = 0;
      parity_hits = 0;
      count_hits = 0;
      reset();
    endfunction

    function void reset();
      for (int b = 0; b < BANKS; b++) begin
        for (int s = 0; s < SETS; s++) begin
          plru[b][s] = '0;
          for (int w = 0; w < WAYS; w++) begin
            way_tag[b][s][w] = '0;
            way_state[b][s][w] = INVALID;
            way_presence[b][s][w] = '0;
            way_count[b][s][w] = '0;
            way_parity_bad[b][s][w] = 0;
          end
        end
        free_horizon[b] = -1;
      end
      recalls.delete();
      ack_times.delete();
      chosen_total = 0;
      acks_effective = 0;
      penalty = 6'd4;
      inject_armed = 0;
      inject_count_mode = 0;
      inject_bank = 0;
      parity_log = '0;
      parity_count = 0;
      count_log = '0;
      count_count = 0;
      retried = 0;
      recalled = 0;
      last_recall = 0;
      last_victim = '0;
    endfunction

    // PSEUDO-LRU
    function int plru_age(logic [6:0] bits, int way);
      logic [2:0] w;
      int age;
      w = 3'(way);
      age = 0;
      if (bits[0] == w[2]) age++;
      if (bits[1 + int'(w[2])] == w[1]) age++;
      if (bits[3 + int'(w[2:1])] == w[0]) age++;
      return age;
    endfunction

    function void plru_touch(int b, int s, int way);
      logic [2:0] w;
      w = 3'(way);
      plru[b][s][0] = ~w[2];
      plru[b][s][1 + int'(w[2])] = ~w[1];
      plru[b][s][3 + int'(w[2:1])] = ~w[0];
    endfunction

    // VICTIM SELECTION
    function int way_cost(int b, int s, int w, logic [5:0] use_penalty);
      return int'(way_count[b][s][w]) + ((way_state[b][s][w] == MODIFIED) ? int'(use_penalty) : 0);
    endfunction

    function int choose_victim(int b, int s, logic [5:0] use_penalty, output int reason);
      int best;
      int best_cost;
      int best_age;
      int cost_ties;
      int age_ties;
      best = 0;
      best_cost = way_cost(b, s, 0, use_penalty);
      best_age = plru_age(plru[b][s], 0);
      for (int w = 1; w < WAYS; w++) begin
        int cost;
        int age;
        cost = way_cost(b, s, w, use_penalty);
        age = plru_age(plru[b][s], w);
        if (cost < best_cost || (cost == best_cost && age > best_age)) begin
          best = w;
          best_cost = cost;
          best_age = age;
        end
      end
      cost_ties = 0;
      age_ties = 0;
      for (int w = 0; w < WAYS; w++) begin
        if (way_cost(b, s, w, use_penalty) == best_cost) begin
          cost_ties++;
          if (plru_age(plru[b][s], w) == best_age) age_ties++;
        end
      end
      reason = (cost_ties == 1) ? 0 : ((age_ties == 1) ? 1 : 2);
      return best;
    endfunction

    // ARRAY WRITE
    // Each write rewrites both ways of the macro with fresh counts, then the
    // armed injection corrupts the changed way.
    function void write_way(int b, int s, int w);
      int first;
      first = (w / 2) * 2;
      for (int v = first; v < first + 2 && v < WAYS; v++) begin
        way_count[b][s][v] = 6'($countones(way_presence[b][s][v]));
      end
      if (inject_armed && inject_bank == b) begin
        if (inject_count_mode) begin
          way_count[b][s][w] = way_count[b][s][w] + 6'd1;
        end else begin
          way_parity_bad[b][s][w] = 1;
        end
        inject_armed = 0;
      end
    endfunction

    // RECALL SLOTS
    // 0: free for a request accepted in cycle `accepted`; 1: its acknowledge
    // fell between acceptance and response, so either outcome is allowed;
    // 2: busy.
    function int slot_class(recall_t r, longint accepted);
      if (!r.acked) return 2;
      if (r.ack_cycle <= accepted || r.ack_cycle <= free_horizon[r.bank]) return 0;
      return 1;
    endfunction

    function void bank_slots(int b, longint accepted, output int busy, output int window, output longint earliest);
      busy = 0;
      window = 0;
      earliest = -1;
      foreach (recalls[i]) begin
        if (recalls[i].bank == b) begin
          int k;
          k = slot_class(recalls[i], accepted);
          if (k == 2) busy++;
          if (k == 1) begin
            window++;
            if (earliest < 0 || recalls[i].ack_cycle < earliest) earliest = recalls[i].ack_cycle;
          end
        end
      end
    endfunction

    function string mismatch(request_t req, response_t expected, response_t got);
      return $sformatf("%s of %09h by core %0d: expected %s, got %s", op_name(req.op), req.addr, req.core,
                       response_text(expected), response_text(got));
    endfunction

    // REQUEST
    // Performs one request in the bank's order, checks the response against
    // every outcome allowed at the ports, and keeps the outcome seen.
    function string respond(request_t req, longint accepted, longint now, response_t got);
      int b;
      int s;
      int c;
      logic [22:0] t;
      response_t expected;
      int parity_way;
      int count_way;
      int hit_way;
      int match_index;
      int match_class;
      logic [31:0] core_bit;

      b = line_bank(req.addr);
      s = line_set(req.addr);
      t = line_tag(req.addr);
      c = int'(req.core);
      core_bit = 32'h1 << c;
      expected = '0;
      last_recall = 0;

      // Recall-slot match of the line
      match_index = -1;
      match_class = 0;
      foreach (recalls[i]) begin
        if (recalls[i].addr == req.addr) begin
          int k;
          k = slot_class(recalls[i], accepted);
          if (k > match_class) begin
            match_class = k;
            match_index = i;
          end
        end
      end

      // Parity error anywhere in the set
      parity_way = -1;
      for (int w = WAYS - 1; w >= 0; w--) begin
        if (way_parity_bad[b][s][w]) parity_way = w;
      end
      // A parity error decides ahead of a busy slot and of a full bank
      if (parity_way >= 0) begin
        expected.status = MISS;
        expected.err = 1'b1;
        if (got !== expected) return mismatch(req, expected, got);
        if (parity_count < 65535) parity_count++;
        if (!parity_log[0]) parity_log = {18'h0, 3'(parity_way), 8'(s), 2'(b), 1'b1};
        parity_hits++;
        return "";
      end

      // Population-count error under good parity
      count_way = -1;
      for (int w = WAYS - 1; w >= 0; w--) begin
        if (int'(way_count[b][s][w]) != $countones(way_presence[b][s][w])) count_way = w;
      end
      if (count_way >= 0) begin
        if (count_count < 65535) count_count++;
        if (!count_log[0]) count_log = {18'h0, 3'(count_way), 8'(s), 2'(b), 1'b1};
        count_hits++;
      end

      // Busy recall slot
      if (match_class == 2 || (match_class == 1 && got.status == RETRY && req.op != CLEAN_EVICT)) begin
        expected.status = (req.op == CLEAN_EVICT) ? MISS : RETRY;
        if (got !== expected) return mismatch(req, expected, got);
        if (expected.status == RETRY) begin
          retried++;
          busy_retries++;
        end else begin
          busy_evictions++;
        end
        if (match_class == 1) window_retries++;
        return "";
      end
      if (match_class == 1 && req.op != CLEAN_EVICT) begin
        if (recalls[match_index].ack_cycle > free_horizon[b]) free_horizon[b] = recalls[match_index].ack_cycle;
        window_performed++;
      end

      // Lookup
      hit_way = -1;
      for (int w = 0; w < WAYS; w++) begin
        if (way_state[b][s][w] != INVALID && way_tag[b][s][w] == t) hit_way = w;
      end
      if (hit_way >= 0) begin
        expected.state = way_state[b][s][hit_way];
        expected.sharers = way_presence[b][s][hit_way];
      end

      if (req.op == RD_SHARED || req.op == RD_UNIQUE) begin
        if (hit_way >= 0) begin
          expected.status = HIT;
          if (got !== expected) return mismatch(req, expected, got);
          hits++;
          if (req.op == RD_SHARED) begin
            if ((way_presence[b][s][hit_way] & core_bit) == 0) begin
              way_state[b][s][hit_way] = SHARED;
              way_presence[b][s][hit_way] |= core_bit;
              write_way(b, s, hit_way);
            end
          end else if (way_state[b][s][hit_way] != MODIFIED || way_presence[b][s][hit_way] != core_bit) begin
            way_state[b][s][hit_way] = MODIFIED;
            way_presence[b][s][hit_way] = core_bit;
            write_way(b, s, hit_way);
          end
          plru_touch(b, s, hit_way);
        end else begin
          int w;
          w = -1;
          for (int v = WAYS - 1; v >= 0; v--) begin
            if (way_state[b][s][v] == INVALID) w = v;
          end
          if (w < 0) begin
            int busy;
            int window;
            longint earliest;
            int reason;
            int plain;
            int plain_reason;
            recall_t r;
            bank_slots(b, accepted, busy, window, earliest);
            if (busy >= SLOTS || (busy + window >= SLOTS && got.status == RETRY)) begin
              expected.status = RETRY;
              expected.state = INVALID;
              expected.sharers = '0;
              if (got !== expected) return mismatch(req, expected, got);
              retried++;
              slot_retries++;
              if (busy < SLOTS) window_retries++;
              return "";
            end
            if (busy + window >= SLOTS) begin
              if (earliest > free_horizon[b]) free_horizon[b] = earliest;
              window_performed++;
            end
            expected.status = MISS;
            if (got !== expected) return mismatch(req, expected, got);
            w = choose_victim(b, s, penalty, reason);
            plain = choose_victim(b, s, 6'd0, plain_reason);
            if (plain != w) victims_by_penalty++;
            if (reason == 0) victims_by_cost++;
            if (reason == 1) victims_by_age++;
            if (reason == 2) victims_by_way++;
            r.addr = line_address(b, s, way_tag[b][s][w]);
            r.bank = b;
            r.targets = way_presence[b][s][w];
            r.dirty = (way_state[b][s][w] == MODIFIED);
            r.chosen = now;
            r.sent = 0;
            r.sent_cycle = -1;
            r.tag = '0;
            r.acked = 0;
            r.ack_cycle = -1;
            recalls.push_back(r);
            recalled++;
            chosen_total++;
            last_recall = 1;
            last_victim = r.addr;
          end else begin
            expected.status = MISS;
            if (got !== expected) return mismatch(req, expected, got);
          end
          misses++;
          way_tag[b][s][w] = t;
          way_state[b][s][w] = (req.op == RD_SHARED) ? EXCLUSIVE : MODIFIED;
          way_presence[b][s][w] = core_bit;
          write_way(b, s, w);
          plru_touch(b, s, w);
        end
      end else begin
        if (hit_way >= 0 && (way_presence[b][s][hit_way] & core_bit) != 0) begin
          expected.status = HIT;
          if (got !== expected) return mismatch(req, expected, got);
          eviction_hits++;
          way_presence[b][s][hit_way] &= ~core_bit;
          if (way_presence[b][s][hit_way] == 0 || way_state[b][s][hit_way] != SHARED) begin
            way_tag[b][s][hit_way] = '0;
            way_state[b][s][hit_way] = INVALID;
            way_presence[b][s][hit_way] = '0;
          end
          write_way(b, s, hit_way);
        end else begin
          expected.status = MISS;
          if (got !== expected) return mismatch(req, expected, got);
          eviction_misses++;
        end
      end
      return "";
    endfunction

    // SNOOP
    function string snoop(logic [32:0] addr, logic [31:0] targets, logic dirty, logic [6:0] tag, longint now);
      int i;
      i = -1;
      foreach (recalls[k]) begin
        if (!recalls[k].sent && recalls[k].addr == addr) i = k;
      end
      if (i < 0) return $sformatf("snoop of %09h matches no recall waiting to be sent", addr);
      if (recalls[i].chosen > now) return $sformatf("snoop of %09h left before the response that chose it", addr);
      if (targets !== recalls[i].targets || dirty !== recalls[i].dirty) begin
        return $sformatf("snoop of %09h: expected targets %08h dirty %0d, got targets %08h dirty %0d",
                         addr, recalls[i].targets, recalls[i].dirty, targets, dirty);
      end
      if (int'(tag[6:5]) != recalls[i].bank) begin
        return $sformatf("snoop of %09h in bank %0d carries tag %02h of bank %0d", addr, recalls[i].bank, tag, tag[6:5]);
      end
      foreach (recalls[k]) begin
        if (recalls[k].sent && !recalls[k].acked && recalls[k].tag == tag) begin
          return $sformatf("snoop of %09h reuses tag %02h of unacknowledged recall %09h", addr, tag, recalls[k].addr);
        end
      end
      recalls[i].sent = 1;
      recalls[i].sent_cycle = now;
      recalls[i].tag = tag;
      return "";
    endfunction

    // ACKNOWLEDGE
    // Returns 1 when the acknowledge counts, 0 when the block must drop it.
    function bit acknowledge(logic [6:0] tag, longint now, output logic [32:0] addr);
      addr = '0;
      foreach (recalls[i]) begin
        if (recalls[i].sent && !recalls[i].acked && recalls[i].tag == tag && recalls[i].sent_cycle <= now) begin
          recalls[i].acked = 1;
          recalls[i].ack_cycle = now;
          ack_times.push_back(now);
          addr = recalls[i].addr;
          return 1;
        end
      end
      return 0;
    endfunction

    // Occupancy seen in cycle `now`: chosen recalls whose acknowledge has not
    // been on the port two cycles earlier.
    function int occupancy(longint now);
      while (ack_times.size() > 0 && ack_times[0] + 2 <= now) begin
        void'(ack_times.pop_front());
        acks_effective++;
      end
      return chosen_total - acks_effective;
    endfunction

    function void prune(longint oldest_accepted);
      for (int i = recalls.size() - 1; i >= 0; i--) begin
        if (recalls[i].acked && (recalls[i].ack_cycle <= oldest_accepted ||
                                 recalls[i].ack_cycle <= free_horizon[recalls[i].bank])) begin
          recalls.delete(i);
        end
      end
    endfunction

    function int unacknowledged();
      int n;
      n = 0;
      foreach (recalls[i]) begin
        if (!recalls[i].acked) n++;
      end
      return n;
    endfunction

    function int waiting();
      int n;
      n = 0;
      foreach (recalls[i]) begin
        if (!recalls[i].sent) n++;
      end
      return n;
    endfunction

  endclass

endpackage
