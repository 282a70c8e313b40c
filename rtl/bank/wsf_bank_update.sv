// Write word of the changed macro, error log and result pins.
module wsf_bank_update
  import wsf_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,
  input  logic         test_mode,

  // FROM SEL
  input  logic         upd_valid,
  input  logic [7:0]   upd_set,
  input  logic [7:0]   upd_txn,
  input  logic [1:0]   upd_status,
  input  logic [1:0]   upd_state,
  input  logic [31:0]  upd_sharers,
  input  logic         upd_recall,
  input  logic [4:0]   upd_recall_slot,
  input  logic [22:0]  upd_recall_tag,
  input  logic [31:0]  upd_recall_targets,
  input  logic         upd_recall_dirty,
  input  logic [1:0]   upd_lane_new,
  input  logic [1:0]   upd_lane_partner,
  input  logic [22:0]  upd_new_tag,
  input  logic [1:0]   upd_new_state,
  input  logic [31:0]  upd_new_presence,
  input  logic         upd_new_parity,
  input  logic [5:0]   upd_base_count,
  input  logic [5:0]   upd_count_offset,
  input  logic [56:0]  upd_partner_fields,
  input  logic [5:0]   upd_partner_count,
  input  logic         upd_count_error,
  input  logic [2:0]   upd_count_way,
  input  logic         upd_parity_error,
  input  logic [2:0]   upd_parity_way,
  input  logic         upd_inject,

  // WRITE WORD
  output logic [127:0] write_word,

  // RESULT PINS
  output logic         res_valid,
  output logic [7:0]   res_txn,
  output logic [1:0]   res_status,
  output logic [1:0]   res_state,
  output logic [31:0]  res_sharers,
  output logic         res_err,
  output logic         res_rcl_valid,
  output logic [4:0]   res_rcl_slot,
  output logic [7:0]   res_rcl_set,
  output logic [22:0]  res_rcl_tag,
  output logic [31:0]  res_rcl_targets,
  output logic         res_rcl_dirty,

  // ERROR PINS
  output logic         cfg_inject_done,
  output logic         log_parity,
  output logic         log_count,
  output logic [7:0]   log_set,
  output logic [2:0]   log_way
);

  // NEW COUNT
  logic [5:0] new_count;

  assign new_count = upd_base_count + upd_count_offset;

  // WRITE WORD
  // Each lane is the new word, the partner word or zero. Both selects are
  // clear after reset and between writes, which gives the zero words of the
  // initialization.
  logic [63:0] new_word;
  logic [63:0] partner_word;

  assign new_word = {upd_new_parity ^ (^new_count), new_count, upd_new_presence, upd_new_state, upd_new_tag};
  assign partner_word = {(^upd_partner_fields) ^ (^upd_partner_count), upd_partner_count, upd_partner_fields};

  for (genvar lane = 0; lane < 2; lane++) begin : g_lane
    assign write_word[lane*64 +: 64] = (new_word & {64{upd_lane_new[lane]}}) | (partner_word & {64{upd_lane_partner[lane]}});
  end

  // CONTROL PINS
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      res_valid <= 1'b0;
      res_rcl_valid <= 1'b0;
      cfg_inject_done <= 1'b0;
      log_parity <= 1'b0;
      log_count <= 1'b0;
    end else begin
      res_valid <= upd_valid;
      res_rcl_valid <= upd_recall;
      cfg_inject_done <= upd_inject;
      log_parity <= upd_valid && upd_parity_error;
      log_count <= upd_valid && !upd_parity_error && upd_count_error;
    end
  end

  // DATA PINS
  logic out_clk;

  wsf_clock_gate u_out_gate (
    .clk      (clk),
    .enable   (upd_valid),
    .test_mode(test_mode),
    .gated_clk(out_clk)
  );

  always_ff @(posedge out_clk) begin
    res_txn <= upd_txn;
    res_status <= upd_status;
    res_state <= upd_state;
    res_sharers <= upd_sharers;
    res_err <= upd_parity_error;
    res_rcl_slot <= upd_recall_slot;
    res_rcl_set <= upd_set;
    res_rcl_tag <= upd_recall_tag;
    res_rcl_targets <= upd_recall_targets;
    res_rcl_dirty <= upd_recall_dirty;
    log_set <= upd_set;
    log_way <= upd_parity_error ? upd_parity_way : upd_count_way;
  end

endmodule
