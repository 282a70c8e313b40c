// One snoop filter bank: 256 sets of WAYS ways with recall slots.
module wsf_bank
  import wsf_pkg::*;
(
  input  logic        core_clk,
  input  logic        core_rst_n,

  // REQUEST
  input  logic        req_valid,
  input  logic [7:0]  req_set,
  input  logic [22:0] req_tag,
  input  logic [1:0]  req_op,
  input  logic [4:0]  req_core,
  input  logic [7:0]  req_txn,
  output logic        req_credit,

  // RESULT
  output logic        res_valid,
  output logic [7:0]  res_txn,
  output logic [1:0]  res_status,
  output logic [1:0]  res_state,
  output logic [31:0] res_sharers,
  output logic        res_err,
  output logic        res_rcl_valid,
  output logic [4:0]  res_rcl_slot,
  output logic [7:0]  res_rcl_set,
  output logic [22:0] res_rcl_tag,
  output logic [31:0] res_rcl_targets,
  output logic        res_rcl_dirty,
  input  logic        res_credit,

  // SLOT RELEASE
  input  logic        ack_valid,
  input  logic [4:0]  ack_slot,

  // CONFIGURATION AND ERRORS
  input  logic [5:0]  cfg_penalty,
  input  logic        cfg_inject_arm,
  input  logic        cfg_inject_count,
  output logic        cfg_inject_done,
  output logic        log_parity,
  output logic        log_count,
  output logic [7:0]  log_set,
  output logic [2:0]  log_way,
  output logic        init_done,

  // TEST
  input  logic        scan_en,
  input  logic        test_mode,
  input  logic [3:0]  scan_in,
  output logic [3:0]  scan_out
);

endmodule
