// Tag compare, parity and the way checks that feed victim selection.
module wsf_bank_lookup
  import wsf_pkg::*;
(
  input  logic                       clk,
  input  logic                       rst_n,
  input  logic                       test_mode,

  // ISSUE
  input  logic                       issue,
  input  logic [7:0]                 issue_set,
  input  logic [22:0]                issue_tag,
  input  logic [1:0]                 issue_op,
  input  logic [4:0]                 issue_core,
  input  logic [7:0]                 issue_txn,

  // ARRAY AND PSEUDO-LRU READ
  input  logic [MACROS*128-1:0]      read_word,
  output logic [7:0]                 plru_set,
  input  logic [PLRU_NODES-1:0]      plru_bits,

  // RECALL SLOTS
  output logic [7:0]                 slot_set,
  output logic [22:0]                slot_tag,
  input  logic                       slot_match,
  input  logic                       slot_free,
  input  logic [4:0]                 slot_free_index,

  input  logic [5:0]                 cfg_penalty,

  // HELD WAY WORDS
  output logic [WAYS*64-1:0]         chk_word,

  // TO SEL
  output logic                       sel_valid,
  output logic [7:0]                 sel_set,
  output logic [22:0]                sel_tag,
  output logic [1:0]                 sel_op,
  output logic [4:0]                 sel_core,
  output logic [7:0]                 sel_txn,
  output logic [WAYS-1:0]            sel_hit,
  output logic [1:0]                 sel_hit_state,
  output logic [31:0]                sel_hit_presence,
  output logic                       sel_core_present,
  output logic                       sel_core_alone,
  output logic                       sel_presence_parity,
  output logic                       sel_tag_parity,
  output logic [WAYS-1:0]            sel_invalid,
  output logic                       sel_parity_error,
  output logic [2:0]                 sel_parity_way,
  output logic [WAYS*(WAYS-1)/2-1:0] sel_order,
  output logic [WAYS-1:0][3:0][3:0]  sel_partial,
  output logic                       sel_slot_match,
  output logic                       sel_slot_free,
  output logic [4:0]                 sel_slot_index,
  output logic [PLRU_NODES-1:0]      sel_plru
);

  function automatic logic [3:0] count_byte(input logic [7:0] bits);
    logic [1:0] pairs [4];
    logic [2:0] halves [2];
    for (int i = 0; i < 4; i++) begin
      pairs[i] = {1'b0, bits[2*i]} + {1'b0, bits[2*i+1]};
    end
    for (int i = 0; i < 2; i++) begin
      halves[i] = {1'b0, pairs[2*i]} + {1'b0, pairs[2*i+1]};
    end
    return {1'b0, halves[0]} + {1'b0, halves[1]};
  endfunction

  // RD STAGE REQUEST
  logic        rd_valid;
  logic [7:0]  rd_set;
  logic [22:0] rd_tag;
  logic [1:0]  rd_op;
  logic [4:0]  rd_core;
  logic [7:0]  rd_txn;
  logic        rd_clk;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rd_valid <= 1'b0;
    end else begin
      rd_valid <= issue;
    end
  end

  wsf_clock_gate u_rd_gate (
    .clk      (clk),
    .enable   (issue),
    .test_mode(test_mode),
    .gated_clk(rd_clk)
  );

  always_ff @(posedge rd_clk) begin
    rd_set <= issue_set;
    rd_tag <= issue_tag;
    rd_op <= issue_op;
    rd_core <= issue_core;
    rd_txn <= issue_txn;
  end

  // RD: TAG COMPARE AND PARITY
  logic [WAYS-1:0] rd_hit;
  logic [WAYS-1:0] rd_parity_error;

  for (genvar w = 0; w < WAYS; w++) begin : g_rd_way
    logic [63:0] word;

    assign word = read_word[w*64 +: 64];
    assign rd_hit[w] = word[W_STATE_LSB +: 2] != LS_INVALID && word[W_TAG_LSB +: TAG_BITS] == rd_tag;
    assign rd_parity_error[w] = ^word;
  end

  assign plru_set = rd_set;

  // CHK STAGE REGISTERS
  logic                  chk_valid;
  logic [7:0]            chk_set;
  logic [22:0]           chk_tag;
  logic [1:0]            chk_op;
  logic [4:0]            chk_core;
  logic [7:0]            chk_txn;
  logic [WAYS-1:0]       chk_hit;
  logic [WAYS-1:0]       chk_parity_error;
  logic [PLRU_NODES-1:0] chk_plru;
  logic [5:0]            penalty;
  logic                  chk_clk;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      chk_valid <= 1'b0;
    end else begin
      chk_valid <= rd_valid;
    end
  end

  always_ff @(posedge clk) begin
    penalty <= cfg_penalty;
  end

  wsf_clock_gate u_chk_gate (
    .clk      (clk),
    .enable   (rd_valid),
    .test_mode(test_mode),
    .gated_clk(chk_clk)
  );

  always_ff @(posedge chk_clk) begin
    chk_set <= rd_set;
    chk_tag <= rd_tag;
    chk_op <= rd_op;
    chk_core <= rd_core;
    chk_txn <= rd_txn;
    chk_hit <= rd_hit;
    chk_parity_error <= rd_parity_error;
    chk_plru <= plru_bits;
  end

  // The read word is held through CHK and SEL, one gate per macro.
  for (genvar m = 0; m < MACROS; m++) begin : g_held
    localparam int LOW = m * 128;
    localparam int WIDTH = (WAYS * 64 - LOW) < 128 ? (WAYS * 64 - LOW) : 128;
    logic [WIDTH-1:0] held;
    logic             held_clk;

    wsf_clock_gate u_gate (
      .clk      (clk),
      .enable   (rd_valid),
      .test_mode(test_mode),
      .gated_clk(held_clk)
    );

    always_ff @(posedge held_clk) begin
      held <= read_word[LOW +: WIDTH];
    end

    assign chk_word[LOW +: WIDTH] = held;
  end

  // CHK: FIELDS OF EACH WAY
  logic [1:0]  state [WAYS];
  logic [31:0] presence [WAYS];
  logic [5:0]  count [WAYS];

  for (genvar w = 0; w < WAYS; w++) begin : g_fields
    assign state[w] = chk_word[w*64 + W_STATE_LSB +: 2];
    assign presence[w] = chk_word[w*64 + W_PRESENCE_LSB +: CORES];
    assign count[w] = chk_word[w*64 + W_COUNT_LSB +: 6];
  end

  // CHK: HIT WAY
  logic [1:0]  hit_state;
  logic [31:0] hit_presence;
  logic [31:0] core_bit;

  always_comb begin
    hit_state = '0;
    hit_presence = '0;
    for (int w = 0; w < WAYS; w++) begin
      hit_state = hit_state | (state[w] & {2{chk_hit[w]}});
      hit_presence = hit_presence | (presence[w] & {CORES{chk_hit[w]}});
    end
  end

  assign core_bit = 32'd1 << chk_core;

  // CHK: LOWEST INVALID WAY AND LOWEST PARITY ERROR
  logic [WAYS-1:0] invalid;
  logic            parity_error;
  logic [2:0]      parity_way;

  always_comb begin
    invalid = '0;
    parity_error = 1'b0;
    parity_way = '0;
    for (int w = WAYS - 1; w >= 0; w--) begin
      if (state[w] == LS_INVALID) begin
        invalid = '0;
        invalid[w] = 1'b1;
      end
      if (chk_parity_error[w]) begin
        parity_error = 1'b1;
        parity_way = 3'(w);
      end
    end
  end

  // CHK: WAY COST, AGE AND PAIRWISE ORDER
  // A way's key is its cost, then its pseudo-LRU youth. The lower way of a
  // pair wins a tie, so exactly one way beats all others.
  logic [8:0] key [WAYS];
  logic [WAYS*(WAYS-1)/2-1:0] order;

  for (genvar w = 0; w < WAYS; w++) begin : g_key
    localparam logic [2:0] WAY = 3'(w);
    logic [6:0] cost;
    logic [1:0] age;

    assign cost = {1'b0, count[w]} + (state[w] == LS_MODIFIED ? {1'b0, penalty} : 7'd0);
    assign age = 2'(chk_plru[0] == WAY[2]) + 2'(chk_plru[1 + WAY[2]] == WAY[1]) + 2'(chk_plru[3 + WAY[2:1]] == WAY[0]);
    assign key[w] = {cost, ~age};
  end

  for (genvar lower = 0; lower < WAYS; lower++) begin : g_order
    for (genvar upper = lower + 1; upper < WAYS; upper++) begin : g_upper
      assign order[pair_index(WAYS, lower, upper)] = key[lower] <= key[upper];
    end
  end

  // CHK: POPULATION COUNT BY BYTES
  logic [WAYS-1:0][3:0][3:0] partial;

  for (genvar w = 0; w < WAYS; w++) begin : g_partial
    for (genvar b = 0; b < 4; b++) begin : g_byte
      assign partial[w][b] = count_byte(presence[w][b*8 +: 8]);
    end
  end

  // RECALL SLOT QUERY
  assign slot_set = chk_set;
  assign slot_tag = chk_tag;

  // SEL STAGE REGISTERS
  logic sel_clk;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sel_valid <= 1'b0;
    end else begin
      sel_valid <= chk_valid;
    end
  end

  wsf_clock_gate u_sel_gate (
    .clk      (clk),
    .enable   (chk_valid),
    .test_mode(test_mode),
    .gated_clk(sel_clk)
  );

  always_ff @(posedge sel_clk) begin
    sel_set <= chk_set;
    sel_tag <= chk_tag;
    sel_op <= chk_op;
    sel_core <= chk_core;
    sel_txn <= chk_txn;
    sel_hit <= chk_hit;
    sel_hit_state <= hit_state;
    sel_hit_presence <= hit_presence;
    sel_core_present <= (hit_presence & core_bit) != '0;
    sel_core_alone <= (hit_presence & ~core_bit) == '0;
    sel_presence_parity <= ^hit_presence;
    sel_tag_parity <= ^chk_tag;
    sel_invalid <= invalid;
    sel_parity_error <= parity_error;
    sel_parity_way <= parity_way;
    sel_order <= order;
    sel_partial <= partial;
    sel_slot_match <= slot_match;
    sel_slot_free <= slot_free;
    sel_slot_index <= slot_free_index;
    sel_plru <= chk_plru;
  end

endmodule
