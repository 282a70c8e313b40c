// Bank result queues, oldest-first merge and the LLC response register.
module wsf_merge
  import wsf_pkg::*;
(
  input  logic             core_clk,
  input  logic             port_rst_n,        // core_rst_n at the port, not pipelined
  input  logic             rst_n,             // core_rst_n through the reset pipeline
  input  logic             test_mode,

  // BANK RESULTS
  input  logic [3:0]       res_valid,
  input  logic [3:0][7:0]  res_txn,
  input  logic [3:0][1:0]  res_status,
  input  logic [3:0][1:0]  res_state,
  input  logic [3:0][31:0] res_sharers,
  input  logic [3:0]       res_err,
  input  logic [3:0]       res_rcl_valid,
  input  logic [3:0][4:0]  res_rcl_slot,
  input  logic [3:0][7:0]  res_rcl_set,
  input  logic [3:0][22:0] res_rcl_tag,
  input  logic [3:0][31:0] res_rcl_targets,
  input  logic [3:0]       res_rcl_dirty,
  output logic [3:0]       res_credit,

  // RECALL TO THE QUEUE
  output logic             rcl_valid,
  output logic [6:0]       rcl_entry,        // {bank, slot}
  output logic [7:0]       rcl_set,
  output logic [22:0]      rcl_tag,
  output logic [31:0]      rcl_targets,
  output logic             rcl_dirty,

  // LLC RESPONSES
  output logic             llc_rsp_valid,
  output logic [7:0]       llc_rsp_txn,
  output logic [1:0]       llc_rsp_status,
  output logic [1:0]       llc_rsp_state,
  output logic [31:0]      llc_rsp_sharers,
  output logic             llc_rsp_err,
  output logic             retried
);

  typedef struct packed {
    logic [7:0]  txn;
    logic [1:0]  status;
    logic [1:0]  state;
    logic [31:0] sharers;
    logic        err;
    logic        rcl_valid;
    logic [4:0]  rcl_slot;
    logic [7:0]  rcl_set;
    logic [22:0] rcl_tag;
    logic [31:0] rcl_targets;
    logic        rcl_dirty;
  } result_t;

  localparam int STAMP_BITS = 5;

  // ARRIVAL STAMP
  // Every cycle sends the oldest result and the queues hold 24, so no result
  // waits 32 cycles and a 5-bit stamp orders them.
  logic [STAMP_BITS-1:0] now;

  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      now <= '0;
    end else begin
      now <= now + 1'b1;
    end
  end

  // RESULT QUEUES
  result_t               incoming [4];
  result_t               stored [4][MERGE_DEPTH];
  logic [STAMP_BITS-1:0] stored_stamp [4][MERGE_DEPTH];
  logic [2:0]            write_pointer [4];
  logic [2:0]            read_pointer [4];
  logic [2:0]            count [4];
  logic [3:0]            pick;

  always_comb begin
    for (int bank = 0; bank < 4; bank++) begin
      incoming[bank] = {res_txn[bank], res_status[bank], res_state[bank], res_sharers[bank], res_err[bank],
                        res_rcl_valid[bank], res_rcl_slot[bank], res_rcl_set[bank], res_rcl_tag[bank],
                        res_rcl_targets[bank], res_rcl_dirty[bank]};
    end
  end

  for (genvar bank = 0; bank < 4; bank++) begin : g_bank
    for (genvar entry = 0; entry < MERGE_DEPTH; entry++) begin : g_entry
      logic                  entry_clk;
      result_t               data;
      logic [STAMP_BITS-1:0] stamp;

      wsf_clock_gate u_gate (
        .clk      (core_clk),
        .enable   (res_valid[bank] & (write_pointer[bank] == 3'(entry))),
        .test_mode(test_mode),
        .gated_clk(entry_clk)
      );

      always_ff @(posedge entry_clk) begin
        data <= incoming[bank];
        stamp <= now;
      end

      assign stored[bank][entry] = data;
      assign stored_stamp[bank][entry] = stamp;
    end
  end

  always_ff @(posedge core_clk) begin
    for (int bank = 0; bank < 4; bank++) begin
      if (!rst_n) begin
        write_pointer[bank] <= '0;
        read_pointer[bank] <= '0;
        count[bank] <= '0;
      end else begin
        write_pointer[bank] <= next_pointer(write_pointer[bank], res_valid[bank]);
        read_pointer[bank] <= next_pointer(read_pointer[bank], pick[bank]);
        count[bank] <= count[bank] + 3'(res_valid[bank]) - 3'(pick[bank]);
      end
    end
  end

  function automatic logic [2:0] next_pointer(input logic [2:0] pointer, input logic step);
    if (!step) begin
      return pointer;
    end
    return (pointer == 3'(MERGE_DEPTH - 1)) ? 3'd0 : pointer + 3'd1;
  endfunction

  // OLDEST HEAD
  // The entry to send in the next cycle is registered as a one-hot select.
  // It is chosen among the heads that remain after this cycle's pop, where
  // a result arriving now is younger than any stored one. Results of one
  // cycle from several banks go lowest bank first.
  logic [2:0]              next_read [4];
  logic [2:0]              remaining [4];
  logic [3:0]              candidate;
  logic [STAMP_BITS-1:0]   candidate_age [4];
  logic [3:0]              pick_next;
  logic                    beats;
  logic [MERGE_DEPTH-1:0]  take [4];

  always_comb begin
    for (int bank = 0; bank < 4; bank++) begin
      pick[bank] = |take[bank];
      next_read[bank] = next_pointer(read_pointer[bank], pick[bank]);
      remaining[bank] = count[bank] - 3'(pick[bank]);
      candidate[bank] = (remaining[bank] != 3'd0) | res_valid[bank];
      candidate_age[bank] = (remaining[bank] != 3'd0) ? now - stored_stamp[bank][next_read[bank]] : '0;
    end
    for (int bank = 0; bank < 4; bank++) begin
      pick_next[bank] = candidate[bank];
      for (int other = 0; other < 4; other++) begin
        beats = (other < bank) ? (candidate_age[bank] > candidate_age[other]) : (candidate_age[bank] >= candidate_age[other]);
        pick_next[bank] &= (other == bank) | !candidate[other] | beats;
      end
    end
  end

  always_ff @(posedge core_clk) begin
    for (int bank = 0; bank < 4; bank++) begin
      for (int entry = 0; entry < MERGE_DEPTH; entry++) begin
        if (!rst_n) begin
          take[bank][entry] <= 1'b0;
        end else begin
          take[bank][entry] <= pick_next[bank] & (next_read[bank] == 3'(entry));
        end
      end
    end
  end

  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      res_credit <= '0;
    end else begin
      res_credit <= pick;
    end
  end

  // MERGED RESULT
  result_t chosen;
  logic    chosen_valid;

  always_comb begin
    chosen = '0;
    for (int bank = 0; bank < 4; bank++) begin
      for (int entry = 0; entry < MERGE_DEPTH; entry++) begin
        chosen |= take[bank][entry] ? stored[bank][entry] : '0;
      end
    end
  end

  assign chosen_valid = |pick;
  assign rcl_valid = chosen.rcl_valid;
  assign rcl_entry = {pick[3] | pick[2], pick[3] | pick[1], chosen.rcl_slot};
  assign rcl_set = chosen.rcl_set;
  assign rcl_tag = chosen.rcl_tag;
  assign rcl_targets = chosen.rcl_targets;
  assign rcl_dirty = chosen.rcl_dirty;

  // RESPONSE REGISTER
  // The valid flip-flop takes the port reset, so that results still leaving
  // the banks before the pipelined reset reaches the merge are not sent.
  logic response_clk;

  always_ff @(posedge core_clk) begin
    if (!port_rst_n) begin
      llc_rsp_valid <= 1'b0;
    end else begin
      llc_rsp_valid <= chosen_valid;
    end
  end

  wsf_clock_gate u_response_gate (
    .clk      (core_clk),
    .enable   (chosen_valid | !rst_n),
    .test_mode(test_mode),
    .gated_clk(response_clk)
  );

  always_ff @(posedge response_clk) begin
    if (!rst_n) begin
      llc_rsp_txn <= '0;
      llc_rsp_status <= '0;
      llc_rsp_state <= '0;
      llc_rsp_sharers <= '0;
      llc_rsp_err <= 1'b0;
    end else begin
      llc_rsp_txn <= chosen.txn;
      llc_rsp_status <= chosen.status;
      llc_rsp_state <= chosen.state;
      llc_rsp_sharers <= chosen.sharers;
      llc_rsp_err <= chosen.err;
    end
  end

  assign retried = llc_rsp_valid & (llc_rsp_status == ST_RETRY);

endmodule
