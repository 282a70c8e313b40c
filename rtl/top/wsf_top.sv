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

  // BANK SIGNALS
  logic [3:0]       req_valid;
  logic [7:0]       req_set;
  logic [22:0]      req_tag;
  logic [1:0]       req_op;
  logic [4:0]       req_core;
  logic [7:0]       req_txn;
  logic [3:0]       req_credit;
  logic [3:0]       res_valid;
  logic [3:0][7:0]  res_txn;
  logic [3:0][1:0]  res_status;
  logic [3:0][1:0]  res_state;
  logic [3:0][31:0] res_sharers;
  logic [3:0]       res_err;
  logic [3:0]       res_rcl_valid;
  logic [3:0][4:0]  res_rcl_slot;
  logic [3:0][7:0]  res_rcl_set;
  logic [3:0][22:0] res_rcl_tag;
  logic [3:0][31:0] res_rcl_targets;
  logic [3:0]       res_rcl_dirty;
  logic [3:0]       res_credit;
  logic [3:0]       ack_valid;
  logic [4:0]       ack_slot;
  logic [5:0]       cfg_penalty;
  logic [3:0]       cfg_inject_arm;
  logic             cfg_inject_count;
  logic [3:0]       cfg_inject_done;
  logic [3:0]       log_parity;
  logic [3:0]       log_count;
  logic [3:0][7:0]  log_set;
  logic [3:0][2:0]  log_way;
  logic [3:0]       init_done;

  // INTERNAL SIGNALS
  logic [3:0]       bank_rst_n;
  logic             centre_rst_n;
  logic             ready;
  logic [3:0]       bank_room;
  logic             accepted;
  logic             rcl_valid;
  logic [6:0]       rcl_entry;
  logic [7:0]       rcl_set;
  logic [22:0]      rcl_tag;
  logic [31:0]      rcl_targets;
  logic             rcl_dirty;
  logic             retried;
  logic [7:0]       occupancy;
  logic [3:0]       snoop_credits;
  logic             recalled;
  logic             drop_ack;
  logic             drop_credit;
  logic [7:0]       threshold;
  logic             request;
  logic             request_write;
  logic [7:0]       request_address;
  logic [7:0]       request_data;
  logic             core_ack;
  logic [31:0]      core_rdata;

  // RESET PIPELINE
  // The port flip-flops take core_rst_n directly. Everything else sees it
  // through these registers, and each bank registers it once more inside.
  wsf_reset u_reset (
    .core_clk    (core_clk),
    .core_rst_n  (core_rst_n),
    .bank_rst_n  (bank_rst_n),
    .centre_rst_n(centre_rst_n)
  );

  // INGRESS
  wsf_ingress u_ingress (
    .core_clk      (core_clk),
    .port_rst_n    (core_rst_n),
    .rst_n         (centre_rst_n),
    .test_mode     (test_mode),
    .ready         (ready),
    .mesh_req_valid(mesh_req_valid),
    .mesh_req_addr (mesh_req_addr),
    .mesh_req_op   (mesh_req_op),
    .mesh_req_core (mesh_req_core),
    .mesh_req_txn  (mesh_req_txn),
    .accepted      (accepted),
    .bank_room     (bank_room),
    .req_valid     (req_valid),
    .req_set       (req_set),
    .req_tag       (req_tag),
    .req_op        (req_op),
    .req_core      (req_core),
    .req_txn       (req_txn),
    .req_credit    (req_credit)
  );

  wsf_throttle u_throttle (
    .core_clk      (core_clk),
    .port_rst_n    (core_rst_n),
    .init_done     (init_done),
    .bank_room     (bank_room),
    .occupancy     (occupancy),
    .threshold     (threshold),
    .mesh_req_ready(mesh_req_ready),
    .ready         (ready)
  );

  // BANKS
  wsf_bank u_bank0 (
    .core_clk        (core_clk),
    .core_rst_n      (bank_rst_n[0]),
    .req_valid       (req_valid[0]),
    .req_set         (req_set),
    .req_tag         (req_tag),
    .req_op          (req_op),
    .req_core        (req_core),
    .req_txn         (req_txn),
    .req_credit      (req_credit[0]),
    .res_valid       (res_valid[0]),
    .res_txn         (res_txn[0]),
    .res_status      (res_status[0]),
    .res_state       (res_state[0]),
    .res_sharers     (res_sharers[0]),
    .res_err         (res_err[0]),
    .res_rcl_valid   (res_rcl_valid[0]),
    .res_rcl_slot    (res_rcl_slot[0]),
    .res_rcl_set     (res_rcl_set[0]),
    .res_rcl_tag     (res_rcl_tag[0]),
    .res_rcl_targets (res_rcl_targets[0]),
    .res_rcl_dirty   (res_rcl_dirty[0]),
    .res_credit      (res_credit[0]),
    .ack_valid       (ack_valid[0]),
    .ack_slot        (ack_slot),
    .cfg_penalty     (cfg_penalty),
    .cfg_inject_arm  (cfg_inject_arm[0]),
    .cfg_inject_count(cfg_inject_count),
    .cfg_inject_done (cfg_inject_done[0]),
    .log_parity      (log_parity[0]),
    .log_count       (log_count[0]),
    .log_set         (log_set[0]),
    .log_way         (log_way[0]),
    .init_done       (init_done[0]),
    .scan_en         (scan_en),
    .test_mode       (test_mode),
    .scan_in         (scan_in[3:0]),
    .scan_out        (scan_out[3:0])
  );

  wsf_bank u_bank1 (
    .core_clk        (core_clk),
    .core_rst_n      (bank_rst_n[1]),
    .req_valid       (req_valid[1]),
    .req_set         (req_set),
    .req_tag         (req_tag),
    .req_op          (req_op),
    .req_core        (req_core),
    .req_txn         (req_txn),
    .req_credit      (req_credit[1]),
    .res_valid       (res_valid[1]),
    .res_txn         (res_txn[1]),
    .res_status      (res_status[1]),
    .res_state       (res_state[1]),
    .res_sharers     (res_sharers[1]),
    .res_err         (res_err[1]),
    .res_rcl_valid   (res_rcl_valid[1]),
    .res_rcl_slot    (res_rcl_slot[1]),
    .res_rcl_set     (res_rcl_set[1]),
    .res_rcl_tag     (res_rcl_tag[1]),
    .res_rcl_targets (res_rcl_targets[1]),
    .res_rcl_dirty   (res_rcl_dirty[1]),
    .res_credit      (res_credit[1]),
    .ack_valid       (ack_valid[1]),
    .ack_slot        (ack_slot),
    .cfg_penalty     (cfg_penalty),
    .cfg_inject_arm  (cfg_inject_arm[1]),
    .cfg_inject_count(cfg_inject_count),
    .cfg_inject_done (cfg_inject_done[1]),
    .log_parity      (log_parity[1]),
    .log_count       (log_count[1]),
    .log_set         (log_set[1]),
    .log_way         (log_way[1]),
    .init_done       (init_done[1]),
    .scan_en         (scan_en),
    .test_mode       (test_mode),
    .scan_in         (scan_in[7:4]),
    .scan_out        (scan_out[7:4])
  );

  wsf_bank u_bank2 (
    .core_clk        (core_clk),
    .core_rst_n      (bank_rst_n[2]),
    .req_valid       (req_valid[2]),
    .req_set         (req_set),
    .req_tag         (req_tag),
    .req_op          (req_op),
    .req_core        (req_core),
    .req_txn         (req_txn),
    .req_credit      (req_credit[2]),
    .res_valid       (res_valid[2]),
    .res_txn         (res_txn[2]),
    .res_status      (res_status[2]),
    .res_state       (res_state[2]),
    .res_sharers     (res_sharers[2]),
    .res_err         (res_err[2]),
    .res_rcl_valid   (res_rcl_valid[2]),
    .res_rcl_slot    (res_rcl_slot[2]),
    .res_rcl_set     (res_rcl_set[2]),
    .res_rcl_tag     (res_rcl_tag[2]),
    .res_rcl_targets (res_rcl_targets[2]),
    .res_rcl_dirty   (res_rcl_dirty[2]),
    .res_credit      (res_credit[2]),
    .ack_valid       (ack_valid[2]),
    .ack_slot        (ack_slot),
    .cfg_penalty     (cfg_penalty),
    .cfg_inject_arm  (cfg_inject_arm[2]),
    .cfg_inject_count(cfg_inject_count),
    .cfg_inject_done (cfg_inject_done[2]),
    .log_parity      (log_parity[2]),
    .log_count       (log_count[2]),
    .log_set         (log_set[2]),
    .log_way         (log_way[2]),
    .init_done       (init_done[2]),
    .scan_en         (scan_en),
    .test_mode       (test_mode),
    .scan_in         (scan_in[11:8]),
    .scan_out        (scan_out[11:8])
  );

  wsf_bank u_bank3 (
    .core_clk        (core_clk),
    .core_rst_n      (bank_rst_n[3]),
    .req_valid       (req_valid[3]),
    .req_set         (req_set),
    .req_tag         (req_tag),
    .req_op          (req_op),
    .req_core        (req_core),
    .req_txn         (req_txn),
    .req_credit      (req_credit[3]),
    .res_valid       (res_valid[3]),
    .res_txn         (res_txn[3]),
    .res_status      (res_status[3]),
    .res_state       (res_state[3]),
    .res_sharers     (res_sharers[3]),
    .res_err         (res_err[3]),
    .res_rcl_valid   (res_rcl_valid[3]),
    .res_rcl_slot    (res_rcl_slot[3]),
    .res_rcl_set     (res_rcl_set[3]),
    .res_rcl_tag     (res_rcl_tag[3]),
    .res_rcl_targets (res_rcl_targets[3]),
    .res_rcl_dirty   (res_rcl_dirty[3]),
    .res_credit      (res_credit[3]),
    .ack_valid       (ack_valid[3]),
    .ack_slot        (ack_slot),
    .cfg_penalty     (cfg_penalty),
    .cfg_inject_arm  (cfg_inject_arm[3]),
    .cfg_inject_count(cfg_inject_count),
    .cfg_inject_done (cfg_inject_done[3]),
    .log_parity      (log_parity[3]),
    .log_count       (log_count[3]),
    .log_set         (log_set[3]),
    .log_way         (log_way[3]),
    .init_done       (init_done[3]),
    .scan_en         (scan_en),
    .test_mode       (test_mode),
    .scan_in         (scan_in[15:12]),
    .scan_out        (scan_out[15:12])
  );

  // MERGE AND RESPONSES
  wsf_merge u_merge (
    .core_clk       (core_clk),
    .port_rst_n     (core_rst_n),
    .rst_n          (centre_rst_n),
    .test_mode      (test_mode),
    .res_valid      (res_valid),
    .res_txn        (res_txn),
    .res_status     (res_status),
    .res_state      (res_state),
    .res_sharers    (res_sharers),
    .res_err        (res_err),
    .res_rcl_valid  (res_rcl_valid),
    .res_rcl_slot   (res_rcl_slot),
    .res_rcl_set    (res_rcl_set),
    .res_rcl_tag    (res_rcl_tag),
    .res_rcl_targets(res_rcl_targets),
    .res_rcl_dirty  (res_rcl_dirty),
    .res_credit     (res_credit),
    .rcl_valid      (rcl_valid),
    .rcl_entry      (rcl_entry),
    .rcl_set        (rcl_set),
    .rcl_tag        (rcl_tag),
    .rcl_targets    (rcl_targets),
    .rcl_dirty      (rcl_dirty),
    .llc_rsp_valid  (llc_rsp_valid),
    .llc_rsp_txn    (llc_rsp_txn),
    .llc_rsp_status (llc_rsp_status),
    .llc_rsp_state  (llc_rsp_state),
    .llc_rsp_sharers(llc_rsp_sharers),
    .llc_rsp_err    (llc_rsp_err),
    .retried        (retried)
  );

  // RECALL QUEUE AND SNOOPS
  wsf_recall_queue u_recall_queue (
    .core_clk     (core_clk),
    .port_rst_n   (core_rst_n),
    .rst_n        (centre_rst_n),
    .test_mode    (test_mode),
    .rcl_valid    (rcl_valid),
    .rcl_entry    (rcl_entry),
    .rcl_set      (rcl_set),
    .rcl_tag      (rcl_tag),
    .rcl_targets  (rcl_targets),
    .rcl_dirty    (rcl_dirty),
    .snp_valid    (snp_valid),
    .snp_addr     (snp_addr),
    .snp_targets  (snp_targets),
    .snp_dirty    (snp_dirty),
    .snp_tag      (snp_tag),
    .snp_credit   (snp_credit),
    .rcl_ack_valid(rcl_ack_valid),
    .rcl_ack_tag  (rcl_ack_tag),
    .ack_valid    (ack_valid),
    .ack_slot     (ack_slot),
    .occupancy    (occupancy),
    .snoop_credits(snoop_credits),
    .recalled     (recalled),
    .drop_ack     (drop_ack),
    .drop_credit  (drop_credit)
  );

  // REGISTERS
  wsf_reg_port u_reg_port (
    .reg_clk   (reg_clk),
    .reg_rst_n (reg_rst_n),
    .test_mode (test_mode),
    .reg_req   (reg_req),
    .reg_write (reg_write),
    .reg_addr  (reg_addr),
    .reg_wdata (reg_wdata[7:0]),
    .request   (request),
    .request_write  (request_write),
    .request_address(request_address),
    .request_data   (request_data),
    .core_ack  (core_ack),
    .core_rdata(core_rdata),
    .reg_ack   (reg_ack),
    .reg_rdata (reg_rdata)
  );

  wsf_regs u_regs (
    .core_clk        (core_clk),
    .rst_n           (centre_rst_n),
    .test_mode       (test_mode),
    .request         (request),
    .port_write      (request_write),
    .port_address    (request_address),
    .port_data       (request_data),
    .acknowledge     (core_ack),
    .read_data       (core_rdata),
    .init_done       (init_done),
    .ready           (ready),
    .occupancy       (occupancy),
    .snoop_credits   (snoop_credits),
    .accepted        (accepted),
    .retried         (retried),
    .recalled        (recalled),
    .drop_ack        (drop_ack),
    .drop_credit     (drop_credit),
    .cfg_penalty     (cfg_penalty),
    .threshold       (threshold),
    .cfg_inject_arm  (cfg_inject_arm),
    .cfg_inject_count(cfg_inject_count),
    .cfg_inject_done (cfg_inject_done),
    .log_parity      (log_parity),
    .log_count       (log_count),
    .log_set         (log_set),
    .log_way         (log_way)
  );

  // UNUSED INPUTS
  // Register fields are at most 8 bits wide, and chains 16 to 18 are
  // stitched in the flow, so these inputs have no load in the RTL.
  logic [23:0] unused_wdata;
  logic [2:0]  unused_scan_in;

  assign unused_wdata = reg_wdata[31:8];
  assign unused_scan_in = scan_in[18:16];
  assign scan_out[18:16] = '0;

endmodule
