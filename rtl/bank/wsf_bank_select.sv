// Hit way or victim, the action taken and the response.
module wsf_bank_select
  import wsf_pkg::*;
(
  input  logic                       clk,
  input  logic                       rst_n,
  input  logic                       test_mode,

  // FROM CHK
  input  logic [WAYS*64-1:0]         chk_word,
  input  logic                       sel_valid,
  input  logic [7:0]                 sel_set,
  input  logic [22:0]                sel_tag,
  input  logic [1:0]                 sel_op,
  input  logic [4:0]                 sel_core,
  input  logic [7:0]                 sel_txn,
  input  logic [WAYS-1:0]            sel_hit,
  input  logic [1:0]                 sel_hit_state,
  input  logic [31:0]                sel_hit_presence,
  input  logic                       sel_core_present,
  input  logic                       sel_core_alone,
  input  logic                       sel_presence_parity,
  input  logic                       sel_tag_parity,
  input  logic [WAYS-1:0]            sel_invalid,
  input  logic                       sel_parity_error,
  input  logic [2:0]                 sel_parity_way,
  input  logic [WAYS*(WAYS-1)/2-1:0] sel_order,
  input  logic [WAYS-1:0][3:0][3:0]  sel_partial,
  input  logic                       sel_slot_match,
  input  logic                       sel_slot_free,
  input  logic [4:0]                 sel_slot_index,
  input  logic [PLRU_NODES-1:0]      sel_plru,

  // INJECTION PINS
  input  logic                       cfg_inject_arm,
  input  logic                       cfg_inject_count,

  // SLOT ALLOCATION
  output logic                       slot_allocate,
  output logic [22:0]                slot_tag,

  // TO UPD AND OUT
  output logic                       upd_valid,
  output logic [7:0]                 upd_set,
  output logic [7:0]                 upd_txn,
  output logic [1:0]                 upd_status,
  output logic [1:0]                 upd_state,
  output logic [31:0]                upd_sharers,
  output logic                       upd_recall,
  output logic [4:0]                 upd_recall_slot,
  output logic [22:0]                upd_recall_tag,
  output logic [31:0]                upd_recall_targets,
  output logic                       upd_recall_dirty,
  output logic [MACROS-1:0]          upd_macro,
  output logic [1:0]                 upd_lane_new,
  output logic [1:0]                 upd_lane_partner,
  output logic [22:0]                upd_new_tag,
  output logic [1:0]                 upd_new_state,
  output logic [31:0]                upd_new_presence,
  output logic                       upd_new_parity,
  output logic [5:0]                 upd_base_count,
  output logic [5:0]                 upd_count_offset,
  output logic [56:0]                upd_partner_fields,
  output logic [5:0]                 upd_partner_count,
  output logic                       upd_count_error,
  output logic [2:0]                 upd_count_way,
  output logic                       upd_parity_error,
  output logic [2:0]                 upd_parity_way,
  output logic                       upd_inject,
  output logic                       upd_plru,
  output logic [PLRU_NODES-1:0]      upd_plru_bits
);

  // INJECTION CONTROL
  // The arm pin stays high for a few cycles after the corrupted write, so a
  // second injection waits until the pin has been seen low.
  logic inject_arm;
  logic inject_count_mode;
  logic inject_block;
  logic inject;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      inject_arm <= 1'b0;
      inject_block <= 1'b0;
    end else begin
      inject_arm <= cfg_inject_arm;
      inject_block <= (sel_valid && inject) || (inject_block && inject_arm);
    end
  end

  always_ff @(posedge clk) begin
    inject_count_mode <= cfg_inject_count;
  end

  // ACTION
  logic       is_read;
  logic       is_unique;
  logic       is_shared;
  logic       is_clean_evict;
  logic       hit;
  logic       any_invalid;
  logic       clean;
  logic       read_miss;
  logic       allocate;
  logic       recall;
  logic       write;
  logic       retry;
  logic       hit_status;
  logic       leaves;
  logic [1:0] status;

  assign is_read = !sel_op[1];
  assign is_unique = sel_op == OP_RD_UNIQUE;
  assign is_shared = sel_op == OP_RD_SHARED;
  assign is_clean_evict = sel_op == OP_CLEAN_EVICT;
  assign hit = sel_hit != '0;
  assign any_invalid = sel_invalid != '0;
  assign clean = !sel_parity_error && !sel_slot_match;
  assign read_miss = is_read && !hit;
  assign allocate = clean && read_miss && (any_invalid || sel_slot_free);
  assign recall = allocate && !any_invalid;
  assign write = clean && (hit || allocate);
  assign retry = !sel_parity_error && (sel_slot_match ? !is_clean_evict : read_miss && !any_invalid && !sel_slot_free);
  assign hit_status = clean && ((is_read && hit) || sel_core_present);
  assign leaves = !is_read && sel_core_present && (sel_hit_state != LS_SHARED || sel_core_alone);
  assign inject = write && inject_arm && !inject_block;

  always_comb begin
    if (retry) begin
      status = ST_RETRY;
    end else if (hit_status) begin
      status = ST_HIT;
    end else begin
      status = ST_MISS;
    end
  end

  // VICTIM AND TARGET WAY
  logic [WAYS-1:0]   victim;
  logic [WAYS-1:0]   target;
  logic [WAYS-1:0]   partner;
  logic [2:0]        target_way;
  logic [MACROS-1:0] target_macro;

  for (genvar w = 0; w < WAYS; w++) begin : g_victim
    logic [WAYS-1:0] beats;

    for (genvar o = 0; o < WAYS; o++) begin : g_other
      if (o < w) begin : g_lower
        assign beats[o] = !sel_order[pair_index(WAYS, o, w)];
      end else if (o > w) begin : g_upper
        assign beats[o] = sel_order[pair_index(WAYS, w, o)];
      end else begin : g_self
        assign beats[o] = 1'b1;
      end
    end

    assign victim[w] = beats == '1;
  end

  always_comb begin
    if (hit) begin
      target = sel_hit;
    end else if (any_invalid) begin
      target = sel_invalid;
    end else begin
      target = victim;
    end
  end

  for (genvar w = 0; w < WAYS; w++) begin : g_partner
    if ((w ^ 1) < WAYS) begin : g_present
      assign partner[w] = target[w ^ 1];
    end else begin : g_absent
      assign partner[w] = 1'b0;
    end
  end

  always_comb begin
    target_way = '0;
    target_macro = '0;
    for (int w = 0; w < WAYS; w++) begin
      target_way = target_way | (3'(w) & {3{target[w]}});
      target_macro[w / 2] = target_macro[w / 2] | target[w];
    end
  end

  // VICTIM AND PARTNER WORDS
  logic [56:0] victim_fields;
  logic [56:0] partner_fields;

  always_comb begin
    victim_fields = '0;
    partner_fields = '0;
    for (int w = 0; w < WAYS; w++) begin
      victim_fields = victim_fields | (chk_word[w*64 +: 57] & {57{victim[w]}});
      partner_fields = partner_fields | (chk_word[w*64 +: 57] & {57{partner[w]}});
    end
  end

  assign slot_allocate = sel_valid && recall;
  assign slot_tag = victim_fields[W_TAG_LSB +: TAG_BITS];

  // NEW WORD OF THE TARGET WAY
  logic [31:0] core_bit;
  logic [22:0] new_tag;
  logic [1:0]  new_state;
  logic [31:0] new_presence;
  logic        presence_parity;
  logic        single_core;
  logic        count_from_way;
  logic        plus_one;
  logic        minus_one;
  logic [5:0]  count_offset;

  assign core_bit = 32'd1 << sel_core;
  assign single_core = is_unique || !hit;

  always_comb begin
    if (leaves) begin
      new_state = LS_INVALID;
    end else if (is_unique) begin
      new_state = LS_MODIFIED;
    end else if (!hit) begin
      new_state = LS_EXCLUSIVE;
    end else if (is_shared && !sel_core_present) begin
      new_state = LS_SHARED;
    end else begin
      new_state = sel_hit_state;
    end
  end

  always_comb begin
    if (leaves) begin
      new_presence = '0;
    end else if (single_core) begin
      new_presence = core_bit;
    end else if (is_shared) begin
      new_presence = sel_hit_presence | core_bit;
    end else begin
      new_presence = sel_hit_presence & ~core_bit;
    end
  end

  assign new_tag = leaves ? '0 : sel_tag;

  // Parity of the new presence vector follows from the old one, because at
  // most the requesting core's bit changes.
  always_comb begin
    if (single_core) begin
      presence_parity = 1'b1;
    end else if (is_shared) begin
      presence_parity = sel_presence_parity ^ !sel_core_present;
    end else begin
      presence_parity = sel_presence_parity ^ sel_core_present;
    end
  end

  // The new count is the fresh count of the old vector plus an offset, or
  // the offset alone when the vector is rebuilt.
  assign count_from_way = !single_core && !leaves;
  assign plus_one = single_core || (is_shared && !sel_core_present);
  assign minus_one = !is_read && sel_core_present && !leaves;
  assign count_offset = 6'(plus_one) - 6'(minus_one) + 6'(inject && inject_count_mode);

  // PSEUDO-LRU UPDATE
  // The three nodes on the target's path are set to point away from it.
  logic [PLRU_NODES-1:0] plru_next;
  logic [2:0]            upper_node;
  logic [2:0]            lower_node;
  logic                  root_bit;
  logic                  upper_bit;
  logic                  lower_bit;

  assign upper_node = 3'd1 + 3'(target_way[2]);
  assign lower_node = 3'd3 + 3'(target_way[2:1]);
  assign root_bit = !target_way[2];
  assign upper_bit = !target_way[1];
  assign lower_bit = !target_way[0];

  always_comb begin
    for (int n = 0; n < PLRU_NODES; n++) begin
      if (n == 0) begin
        plru_next[n] = root_bit;
      end else if (3'(n) == upper_node) begin
        plru_next[n] = upper_bit;
      end else if (3'(n) == lower_node) begin
        plru_next[n] = lower_bit;
      end else begin
        plru_next[n] = sel_plru[n];
      end
    end
  end

  // POPULATION COUNT CHECK
  logic [5:0] fresh_count [WAYS];
  logic [5:0] base_count;
  logic [5:0] partner_count;
  logic       count_error;
  logic [2:0] count_way;

  for (genvar w = 0; w < WAYS; w++) begin : g_count
    logic [4:0] low;
    logic [4:0] high;

    assign low = {1'b0, sel_partial[w][0]} + {1'b0, sel_partial[w][1]};
    assign high = {1'b0, sel_partial[w][2]} + {1'b0, sel_partial[w][3]};
    assign fresh_count[w] = {1'b0, low} + {1'b0, high};
  end

  always_comb begin
    base_count = '0;
    partner_count = '0;
    count_error = 1'b0;
    count_way = '0;
    for (int w = WAYS - 1; w >= 0; w--) begin
      base_count = base_count | (fresh_count[w] & {6{target[w] && count_from_way}});
      partner_count = partner_count | (fresh_count[w] & {6{partner[w]}});
      if (fresh_count[w] != chk_word[w*64 + W_COUNT_LSB +: 6]) begin
        count_error = 1'b1;
        count_way = 3'(w);
      end
    end
  end

  // UPD STAGE REGISTERS
  logic upd_clk;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      upd_valid <= 1'b0;
      upd_recall <= 1'b0;
      upd_macro <= '0;
      upd_lane_new <= '0;
      upd_lane_partner <= '0;
      upd_inject <= 1'b0;
      upd_plru <= 1'b0;
    end else begin
      upd_valid <= sel_valid;
      upd_recall <= sel_valid && recall;
      upd_macro <= target_macro & {MACROS{sel_valid && write}};
      upd_lane_new <= {target_way[0], !target_way[0]} & {2{sel_valid && write}};
      upd_lane_partner <= {!target_way[0], target_way[0]} & {2{sel_valid && write}};
      upd_inject <= sel_valid && inject;
      upd_plru <= sel_valid && write && is_read;
    end
  end

  wsf_clock_gate u_upd_gate (
    .clk      (clk),
    .enable   (sel_valid),
    .test_mode(test_mode),
    .gated_clk(upd_clk)
  );

  always_ff @(posedge upd_clk) begin
    upd_set <= sel_set;
    upd_txn <= sel_txn;
    upd_status <= status;
    upd_state <= sel_parity_error ? LS_INVALID : sel_hit_state;
    upd_sharers <= sel_parity_error ? '0 : sel_hit_presence;
    upd_recall_slot <= sel_slot_index;
    upd_recall_tag <= victim_fields[W_TAG_LSB +: TAG_BITS];
    upd_recall_targets <= victim_fields[W_PRESENCE_LSB +: CORES];
    upd_recall_dirty <= victim_fields[W_STATE_LSB +: 2] == LS_MODIFIED;
    upd_new_tag <= new_tag;
    upd_new_state <= new_state;
    upd_new_presence <= new_presence;
    upd_new_parity <= (!leaves && (sel_tag_parity ^ (^new_state) ^ presence_parity)) ^ (inject && !inject_count_mode);
    upd_base_count <= base_count;
    upd_count_offset <= count_offset;
    upd_partner_fields <= partner_fields;
    upd_partner_count <= partner_count;
    upd_count_error <= count_error;
    upd_count_way <= count_way;
    upd_parity_error <= sel_parity_error;
    upd_parity_way <= sel_parity_way;
    upd_plru_bits <= plru_next;
  end

endmodule
