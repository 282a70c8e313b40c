// Bank queue with the same-set interlock and the read-slot issue.
module wsf_bank_queue
  import wsf_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_mode,

  // REQUEST PINS
  input  logic        req_valid,
  input  logic [7:0]  req_set,
  input  logic [22:0] req_tag,
  input  logic [1:0]  req_op,
  input  logic [4:0]  req_core,
  input  logic [7:0]  req_txn,
  output logic        req_credit,
  input  logic        res_credit,

  // ISSUE
  output logic        issue,
  output logic [7:0]  issue_set,
  output logic [22:0] issue_tag,
  output logic [1:0]  issue_op,
  output logic [4:0]  issue_core,
  output logic [7:0]  issue_txn
);

  localparam int DEPTH = BANK_QUEUE_DEPTH;
  localparam int REST_BITS = 38;  // txn, core, op and tag
  localparam int PAIRS = DEPTH * (DEPTH - 1) / 2;

  // INPUT REGISTER
  logic                 in_valid;
  logic [7:0]           in_set;
  logic [REST_BITS-1:0] in_rest;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      in_valid <= 1'b0;
    end else begin
      in_valid <= req_valid;
    end
  end

  // Loaded in every cycle, so the request pins see only flip-flop inputs
  always_ff @(posedge clk) begin
    in_set <= req_set;
    in_rest <= {req_txn, req_core, req_op, req_tag};
  end

  // SLOT PHASE AND MERGE CREDITS
  logic       read_slot;
  logic       credit_return;
  logic [2:0] credits;
  logic       has_credit;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_slot <= 1'b0;
      credit_return <= 1'b0;
      credits <= 3'(MERGE_DEPTH);
      req_credit <= 1'b0;
    end else begin
      read_slot <= !read_slot;
      credit_return <= res_credit;
      credits <= credits - 3'(issue) + 3'(credit_return);
      req_credit <= issue;
    end
  end

  assign has_credit = credits != 3'd0;

  // SETS IN FLIGHT
  // The two previous read slots hold the only requests that are issued and
  // not yet written, so the shift happens on read slots alone.
  logic [1:0] flight_valid;
  logic [7:0] flight_set [2];
  logic       flight_clk;

  wsf_clock_gate u_flight_gate (
    .clk      (clk),
    .enable   (read_slot || !rst_n),
    .test_mode(test_mode),
    .gated_clk(flight_clk)
  );

  always_ff @(posedge flight_clk) begin
    if (!rst_n) begin
      flight_valid <= 2'b00;
    end else begin
      flight_valid <= {flight_valid[0], issue};
    end
  end

  always_ff @(posedge flight_clk) begin
    flight_set[0] <= issue_set;
    flight_set[1] <= flight_set[0];
  end

  // QUEUE ENTRIES
  logic [DEPTH-1:0]     entry_valid;
  logic [7:0]           entry_set [DEPTH];
  logic [REST_BITS-1:0] entry_rest [DEPTH];
  logic [PAIRS-1:0] older;  // lower entry of the pair is older
  logic [DEPTH-1:0] entry_in_flight;
  logic [DEPTH-1:0] entry_eligible;
  logic [DEPTH-1:0] entry_oldest;
  logic [DEPTH-1:0] free_entry;
  logic [DEPTH-1:0] load;
  logic [DEPTH-1:0] clear;
  logic             input_in_flight;
  logic             input_eligible;
  logic             move;
  logic             issue_queue;
  logic             issue_direct;

  // Entries of one set share their in-flight state and the oldest eligible
  // entry is issued first, so requests to a set keep their order without a
  // comparison between queued entries.
  for (genvar e = 0; e < DEPTH; e++) begin : g_eligible
    assign entry_in_flight[e] = (flight_valid[0] && entry_set[e] == flight_set[0]) || (flight_valid[1] && entry_set[e] == flight_set[1]);
    assign entry_eligible[e] = entry_valid[e] && !entry_in_flight[e];
  end

  assign input_in_flight = (flight_valid[0] && in_set == flight_set[0]) || (flight_valid[1] && in_set == flight_set[1]);
  assign input_eligible = in_valid && !input_in_flight;

  // Oldest eligible entry, by the age bit of each pair.
  for (genvar e = 0; e < DEPTH; e++) begin : g_oldest
    logic [DEPTH-1:0] passed_by;

    for (genvar o = 0; o < DEPTH; o++) begin : g_other
      if (o < e) begin : g_lower
        assign passed_by[o] = entry_eligible[o] && older[pair_index(DEPTH, o, e)];
      end else if (o > e) begin : g_upper
        assign passed_by[o] = entry_eligible[o] && !older[pair_index(DEPTH, e, o)];
      end else begin : g_self
        assign passed_by[o] = 1'b0;
      end
    end

    assign entry_oldest[e] = entry_eligible[e] && passed_by == '0;
  end

  always_comb begin
    free_entry = '0;
    for (int e = DEPTH - 1; e >= 0; e--) begin
      if (!entry_valid[e]) begin
        free_entry = '0;
        free_entry[e] = 1'b1;
      end
    end
  end

  // PICK
  // The pick loaded in a write slot is the one issued in the next read slot.
  // Nothing leaves the queue in a write slot, so it is exact.
  logic             pick_valid;
  logic [DEPTH-1:0] pick_entry;
  logic [7:0]       pick_set;
  logic [7:0]       oldest_set;

  always_comb begin
    oldest_set = '0;
    for (int e = 0; e < DEPTH; e++) begin
      oldest_set = oldest_set | (entry_set[e] & {8{entry_oldest[e]}});
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pick_valid <= 1'b0;
    end else begin
      pick_valid <= entry_eligible != '0 || input_eligible;
    end
  end

  always_ff @(posedge clk) begin
    if (entry_eligible != '0) begin
      pick_entry <= entry_oldest;
      pick_set <= oldest_set;
    end else begin
      pick_entry <= free_entry;
      pick_set <= in_set;
    end
  end

  // ISSUE
  // The set comes from the pick register, so only the rest of the entry is
  // multiplexed here.
  logic [REST_BITS-1:0] picked;
  logic [REST_BITS-1:0] issued;

  assign issue_queue = read_slot && has_credit && pick_valid;
  assign issue_direct = read_slot && has_credit && !pick_valid && input_eligible;
  assign issue = issue_queue || issue_direct;

  always_comb begin
    picked = '0;
    for (int e = 0; e < DEPTH; e++) begin
      picked = picked | (entry_rest[e] & {REST_BITS{pick_entry[e]}});
    end
  end

  assign issued = pick_valid ? picked : in_rest;
  assign issue_set = pick_valid ? pick_set : in_set;
  assign {issue_txn, issue_core, issue_op, issue_tag} = issued;

  // ENTRY UPDATE
  assign move = in_valid && !issue_direct;
  assign load = move ? free_entry : '0;
  assign clear = issue_queue ? pick_entry : '0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      entry_valid <= '0;
    end else begin
      entry_valid <= (entry_valid & ~clear) | load;
    end
  end

  for (genvar e = 0; e < DEPTH; e++) begin : g_entry
    logic [7:0]           stored_set;
    logic [REST_BITS-1:0] stored_rest;
    logic                 entry_clk;

    wsf_clock_gate u_entry_gate (
      .clk      (clk),
      .enable   (load[e]),
      .test_mode(test_mode),
      .gated_clk(entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      stored_set <= in_set;
      stored_rest <= in_rest;
    end

    assign entry_set[e] = stored_set;
    assign entry_rest[e] = stored_rest;
  end

  // AGE OF EACH PAIR
  for (genvar lower = 0; lower < DEPTH; lower++) begin : g_age
    for (genvar upper = lower + 1; upper < DEPTH; upper++) begin : g_upper
      always_ff @(posedge clk) begin
        older[pair_index(DEPTH, lower, upper)] <= load[upper] || (older[pair_index(DEPTH, lower, upper)] && !load[lower]);
      end
    end
  end

endmodule
