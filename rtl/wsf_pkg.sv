// Shared types and encodings of the snoop filter.
package wsf_pkg;

  // REQUEST OPERATIONS
  localparam logic [1:0] OP_RD_SHARED  = 2'd0;
  localparam logic [1:0] OP_RD_UNIQUE  = 2'd1;
  localparam logic [1:0] OP_CLEAN_EVICT = 2'd2;
  localparam logic [1:0] OP_WRITE_BACK = 2'd3;

  // RESPONSE STATUS
  localparam logic [1:0] ST_HIT   = 2'd0;
  localparam logic [1:0] ST_MISS  = 2'd1;
  localparam logic [1:0] ST_RETRY = 2'd2;

  // LINE STATES
  localparam logic [1:0] LS_INVALID   = 2'd0;
  localparam logic [1:0] LS_SHARED    = 2'd1;
  localparam logic [1:0] LS_EXCLUSIVE = 2'd2;
  localparam logic [1:0] LS_MODIFIED  = 2'd3;

  // SIZES
  localparam int WAYS = 8;                 // 6 to 8
  localparam int MACROS = (WAYS + 1) / 2;
  localparam int PLRU_NODES = 4 + (WAYS - 1) / 2;  // tree nodes above a present way
  localparam int CORES = 32;
  localparam int SETS = 256;
  localparam int TAG_BITS = 23;
  localparam int SLOTS = 32;
  localparam int BANK_QUEUE_DEPTH = 8;
  localparam int MERGE_DEPTH = 6;
  localparam int SNOOP_CREDITS = 8;
  localparam int BANK_SCAN_CHAINS = 4;
  localparam int TOP_SCAN_CHAINS = 3;
  localparam int SCAN_CHAINS = 4 * BANK_SCAN_CHAINS + TOP_SCAN_CHAINS;

  // WAY WORD FIELDS
  localparam int W_TAG_LSB = 0;
  localparam int W_STATE_LSB = 23;
  localparam int W_PRESENCE_LSB = 25;
  localparam int W_COUNT_LSB = 57;
  localparam int W_PARITY = 63;

  // Bit of the pair (lower, upper) in a flat vector of all pairs of size items.
  function automatic int pair_index(input int size, input int lower, input int upper);
    return lower * size - lower * (lower + 1) / 2 + upper - lower - 1;
  endfunction

  // Bank of a line address: A[1:0] XOR the tag folded two bits at a time.
  function automatic logic [1:0] bank_of(input logic [32:0] addr);
    logic [1:0] fold;
    fold = addr[1:0];
    for (int i = 10; i < 32; i += 2) begin
      fold ^= addr[i +: 2];
    end
    fold[0] ^= addr[32];
    return fold;
  endfunction

  function automatic logic [7:0] set_of(input logic [32:0] addr);
    return addr[9:2] ^ addr[17:10];
  endfunction

  function automatic logic [22:0] tag_of(input logic [32:0] addr);
    return addr[32:10];
  endfunction

  // Line address rebuilt from bank, set and tag.
  function automatic logic [32:0] addr_of(input logic [1:0] bank, input logic [7:0] set, input logic [22:0] tag);
    logic [32:0] addr;
    logic [1:0] fold;
    addr = '0;
    addr[32:10] = tag;
    addr[9:2] = set ^ tag[7:0];
    fold = bank;
    for (int i = 10; i < 32; i += 2) begin
      fold ^= addr[i +: 2];
    end
    fold[0] ^= addr[32];
    addr[1:0] = fold;
    return addr;
  endfunction

endpackage
