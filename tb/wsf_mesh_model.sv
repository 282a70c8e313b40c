package wsf_mesh_model_pkg;

  import wsf_ref_model_pkg::*;

  typedef struct {
    bit [31:0] holds;    // core has the line, or its fill on the way
    bit [31:0] owner;    // exclusive or modified grant
    bit [31:0] dirty;    // core has written its copy
    bit [31:0] pending;  // request offered, outstanding or waiting for replay
    bit [31:0] wb_live;  // write-back buffer holds data nobody has taken
  } line_t;

  typedef struct {
    longint     due;
    logic [6:0] tag;
    int         bank;
  } ack_t;

  class wsf_mesh_model;

    line_t       lines [logic [32:0]];
    longint      fill_done [logic [37:0]];
    logic [32:0] held [CORES][$];
    ack_t        acks [$];
    longint      credits [$];
    wsf_random   random;

    // MESH TIMING
    int          fill_min;
    int          fill_max;
    int          ack_min;
    int          ack_max;
    int          credit_min;
    int          credit_max;
    int          silent_write_percent;
    int          fill_override [logic [32:0]];

    // WITHHELD ACKNOWLEDGES AND CREDITS
    bit          hold_acks;
    int          ack_release;
    int          release_tag;    // with hold_acks, the one tag to let through
    bit          hold_credits;
    int          credit_release;

    // WHAT THE RUN REACHED
    int          data_from_buffer;
    int          fill_waits;

    function new(wsf_random generator);
      random = generator;
      fill_min = 8;
      fill_max = 30;
      ack_min = 2;
      ack_max = 12;
      credit_min = 1;
      credit_max = 6;
      silent_write_percent = 30;
      data_from_buffer = 0;
      fill_waits = 0;
      reset();
    endfunction

    // The system reset that asserts core_rst_n invalidates every copy and
    // resets the mesh stop's snoop buffer, credits and acknowledges.
    function void reset();
      lines.delete();
      fill_done.delete();
      for (int c = 0; c < CORES; c++) begin
        held[c].delete();
      end
      acks.delete();
      credits.delete();
      hold_acks = 0;
      ack_release = 0;
      release_tag = -1;
      hold_credits = 0;
      credit_release = 0;
    endfunction

    function line_t get(logic [32:0] addr);
      line_t record;
      if (lines.exists(addr)) return lines[addr];
      record.holds = '0;
      record.owner = '0;
      record.dirty = '0;
      record.pending = '0;
      record.wb_live = '0;
      return record;
    endfunction

    function void put(logic [32:0] addr, line_t record);
      if (record.holds == 0 && record.pending == 0 && record.wb_live == 0) begin
        if (lines.exists(addr)) lines.delete(addr);
      end else begin
        lines[addr] = record;
      end
    endfunction

    function bit pending(int c, logic [32:0] addr);
      line_t record;
      record = get(addr);
      return record.pending[c];
    endfunction

    function bit holds(int c, logic [32:0] addr);
      line_t record;
      record = get(addr);
      return record.holds[c];
    endfunction

    function bit dirty(int c, logic [32:0] addr);
      line_t record;
      record = get(addr);
      return record.dirty[c];
    endfunction

    function bit owner(int c, logic [32:0] addr);
      line_t record;
      record = get(addr);
      return record.owner[c];
    endfunction

    function int held_count(int c);
      return held[c].size();
    endfunction

    // A core has dropped its copy when it sends the eviction; dirty data
    // stays in its write-back buffer until the eviction's final answer.
    function void note_request(request_t req);
      line_t record;
      int c;
      c = int'(req.core);
      record = get(req.addr);
      record.pending[c] = 1;
      if (req.op == CLEAN_EVICT || req.op == WRITE_BACK) begin
        if (record.holds[c] && record.dirty[c]) record.wb_live[c] = 1;
        record.holds[c] = 0;
        record.owner[c] = 0;
        record.dirty[c] = 0;
      end
      put(req.addr, record);
    endfunction

    // The eviction a core would send for a line it holds.
    function logic [1:0] eviction_op(int c, logic [32:0] addr);
      return dirty(c, addr) ? WRITE_BACK : CLEAN_EVICT;
    endfunction

    function void grant(int c, logic [32:0] addr, longint now);
      int delay;
      delay = random.range(fill_min, fill_max);
      if (fill_override.exists(addr)) begin
        delay = fill_override[addr];
        fill_override.delete(addr);
      end
      fill_done[{addr, 5'(c)}] = now + delay;
      held[c].push_back(addr);
    endfunction

    // A random line that core c holds and may evict.
    function bit pick_held(int c, output logic [32:0] addr);
      addr = '0;
      for (int tries = 0; tries < 8 && held[c].size() > 0; tries++) begin
        int i;
        logic [32:0] candidate;
        i = random.below(held[c].size());
        candidate = held[c][i];
        if (!holds(c, candidate)) begin
          held[c][i] = held[c][held[c].size() - 1];
          void'(held[c].pop_back());
        end else if (!pending(c, candidate)) begin
          addr = candidate;
          return 1;
        end
      end
      return 0;
    endfunction

    // RESPONSES
    function string on_response(request_t req, response_t got, longint now, output bit replay);
      line_t record;
      int c;
      logic [31:0] core_bit;
      logic [31:0] others;
      c = int'(req.core);
      core_bit = 32'h1 << c;
      replay = 0;
      if (got.status == RETRY) begin
        replay = 1;
        return "";
      end
      record = get(req.addr);
      record.pending[c] = 0;
      others = record.holds & ~core_bit;
      if (got.err) begin
        // The home node grants no line and keeps any write-back data.
        record.wb_live[c] = 0;
        put(req.addr, record);
        return "";
      end
      case (req.op)
        RD_SHARED: begin
          if (got.status == MISS) begin
            if (others != 0) return $sformatf("RD_SHARED of %09h answered MISS while cores %08h hold it", req.addr, others);
            record.holds[c] = 1;
            record.owner[c] = 1;
            record.dirty[c] = random.percent(silent_write_percent);
            grant(c, req.addr, now);
          end else begin
            if ((others & ~got.sharers) != 0) begin
              return $sformatf("RD_SHARED of %09h: cores %08h hold it but are not in sharers %08h", req.addr, others, got.sharers);
            end
            // Downgrade of the previous owner, whose data may come from its write-back buffer.
            for (int o = 0; o < CORES; o++) begin
              if (o != c && got.sharers[o] && (got.state == EXCLUSIVE || got.state == MODIFIED)) begin
                record.owner[o] = 0;
                record.dirty[o] = 0;
                record.wb_live[o] = 0;
              end
            end
            if (!record.holds[c]) begin
              record.holds[c] = 1;
              record.owner[c] = 0;
              record.dirty[c] = 0;
              grant(c, req.addr, now);
            end
          end
        end
        RD_UNIQUE: begin
          if (got.status == MISS && others != 0) begin
            return $sformatf("RD_UNIQUE of %09h answered MISS while cores %08h hold it", req.addr, others);
          end
          if (got.status == HIT && (others & ~got.sharers) != 0) begin
            return $sformatf("RD_UNIQUE of %09h: cores %08h hold it but are not in sharers %08h", req.addr, others, got.sharers);
          end
          // The home node invalidates the other holders.
          for (int o = 0; o < CORES; o++) begin
            if (o != c && got.sharers[o]) begin
              record.holds[o] = 0;
              record.owner[o] = 0;
              record.dirty[o] = 0;
              record.wb_live[o] = 0;
            end
          end
          if (!record.holds[c]) grant(c, req.addr, now);
          record.holds[c] = 1;
          record.owner[c] = 1;
          record.dirty[c] = 1;
        end
        default: begin
          if (req.op == WRITE_BACK && got.status == MISS && record.wb_live[c]) begin
            return $sformatf("WRITE_BACK of %09h by core %0d answered MISS but no snoop took its data", req.addr, c);
          end
          record.wb_live[c] = 0;
        end
      endcase
      put(req.addr, record);
      return "";
    endfunction

    // RECALL SNOOPS
    // Every target completes a fill it was granted, invalidates, hands over
    // dirty data from its cache or write-back buffer, and only then acknowledges.
    function string on_snoop(logic [32:0] addr, logic [31:0] targets, logic [6:0] tag, longint now);
      line_t record;
      longint ready;
      ack_t ack;
      record = get(addr);
      if ((record.holds & ~targets) != 0) begin
        return $sformatf("snoop of %09h leaves cores %08h holding it, targets %08h", addr, record.holds & ~targets, targets);
      end
      ready = now + random.range(ack_min, ack_max);
      for (int o = 0; o < CORES; o++) begin
        if (targets[o]) begin
          logic [37:0] key;
          key = {addr, 5'(o)};
          if (fill_done.exists(key)) begin
            if (fill_done[key] >= ready) begin
              ready = fill_done[key] + 1;
              fill_waits++;
            end
            fill_done.delete(key);
          end
          if (record.wb_live[o]) data_from_buffer++;
          record.holds[o] = 0;
          record.owner[o] = 0;
          record.dirty[o] = 0;
          record.wb_live[o] = 0;
        end
      end
      put(addr, record);
      ack.due = ready;
      ack.tag = tag;
      ack.bank = int'(tag[6:5]);
      acks.push_back(ack);
      credits.push_back(now + random.range(credit_min, credit_max));
      return "";
    endfunction

    // PORT EVENTS
    function bit next_ack(longint now, output logic [6:0] tag, output longint due);
      int best;
      tag = '0;
      due = 0;
      best = -1;
      foreach (acks[i]) begin
        if (acks[i].due <= now && (!hold_acks || release_tag < 0 || acks[i].tag == 7'(release_tag))) begin
          if (best < 0 || acks[i].due < acks[best].due) best = i;
        end
      end
      if (best < 0) return 0;
      if (hold_acks) begin
        if (release_tag >= 0) begin
          release_tag = -1;
        end else begin
          if (ack_release == 0) return 0;
          ack_release--;
        end
      end
      tag = acks[best].tag;
      due = acks[best].due;
      acks.delete(best);
      return 1;
    endfunction

    function bit next_credit(longint now);
      if (credits.size() == 0 || credits[0] > now) return 0;
      if (hold_credits) begin
        if (credit_release == 0) return 0;
        credit_release--;
      end
      void'(credits.pop_front());
      return 1;
    endfunction

  endclass

endpackage
