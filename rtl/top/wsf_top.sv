// Home-node snoop filter: ingress, four banks, merge, recall queue and registers.
module wsf_top
  import wsf_pkg::*;
(
  input  logic        core_clk,
  input  logic        core_rst_n,
  input  logic        reg_clk,
  input  logic        reg_rst_n,

  // MESH REQUESTS
  input  logic        mesh_req_valid,
  output logic        mesh_req_ready,
  input  logic [32:0] mesh_req_addr,
  input  logic [1:0]  mesh_req_op,
  input  logic [4:0]  mesh_req_core,
  input  logic [7:0]  mesh_req_txn,

  // RECALL SNOOPS
  output logic        snp_valid,
  output logic [32:0] snp_addr,
  output logic [31:0] snp_targets,
  output logic        snp_dirty,
  output logic [6:0]  snp_tag,
  input  logic        snp_credit,

  // RECALL ACKNOWLEDGES
  input  logic        rcl_ack_valid,
  input  logic [6:0]  rcl_ack_tag,

  // LLC RESPONSES
  output logic        llc_rsp_valid,
  output logic [7:0]  llc_rsp_txn,
  output logic [1:0]  llc_rsp_status,
  output logic [1:0]  llc_rsp_state,
  output logic [31:0] llc_rsp_sharers,
  output logic        llc_rsp_err,

  // REGISTER PORT
  input  logic        reg_req,
  input  logic        reg_write,
  input  logic [7:0]  reg_addr,
  input  logic [31:0] reg_wdata,
  output logic        reg_ack,
  output logic [31:0] reg_rdata,

  // TEST
  input  logic        scan_en,
  input  logic        test_mode,
  input  logic [18:0] scan_in,
  output logic [18:0] scan_out
);

endmodule
