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

  // RESET REGISTER
  // Every flip-flop of the bank is reset from this register, so that the
  // reset pin has a single load and the reset tree gets a whole cycle.
  logic rst_n;

  always_ff @(posedge core_clk) begin
    rst_n <= core_rst_n;
  end

  // ISSUE
  logic        issue;
  logic [7:0]  issue_set;
  logic [22:0] issue_tag;
  logic [1:0]  issue_op;
  logic [4:0]  issue_core;
  logic [7:0]  issue_txn;

  wsf_bank_queue u_queue (
    .clk       (core_clk),
    .rst_n     (rst_n),
    .test_mode (test_mode),
    .req_valid (req_valid),
    .req_set   (req_set),
    .req_tag   (req_tag),
    .req_op    (req_op),
    .req_core  (req_core),
    .req_txn   (req_txn),
    .req_credit(req_credit),
    .res_credit(res_credit),
    .issue     (issue),
    .issue_set (issue_set),
    .issue_tag (issue_tag),
    .issue_op  (issue_op),
    .issue_core(issue_core),
    .issue_txn (issue_txn)
  );

  // ARRAY
  logic [MACROS*128-1:0] read_word;
  logic [MACROS-1:0]     upd_macro;
  logic [7:0]            upd_set;
  logic [127:0]          write_word;
  logic                  init_write;
  logic [7:0]            wr_set;

  wsf_bank_array u_array (
    .clk        (core_clk),
    .rst_n      (rst_n),
    .test_mode  (test_mode),
    .issue      (issue),
    .issue_set  (issue_set),
    .read_word  (read_word),
    .write_macro(upd_macro),
    .write_set  (upd_set),
    .write_word (write_word),
    .init_write (init_write),
    .wr_set     (wr_set),
    .init_done  (init_done)
  );

  // PSEUDO-LRU
  logic [7:0] plru_set;
  logic [PLRU_NODES-1:0] plru_bits;
  logic       upd_plru;
  logic [PLRU_NODES-1:0] upd_plru_bits;

  wsf_bank_plru u_plru (
    .clk        (core_clk),
    .rst_n      (rst_n),
    .test_mode  (test_mode),
    .read_set   (plru_set),
    .read_bits  (plru_bits),
    .update     (upd_plru),
    .update_bits(upd_plru_bits),
    .init_write (init_write),
    .wr_set     (wr_set)
  );

  // RECALL SLOTS
  logic [7:0]  slot_set;
  logic [22:0] slot_tag;
  logic        slot_match;
  logic        slot_free;
  logic [4:0]  slot_free_index;
  logic        slot_allocate;
  logic [22:0] slot_victim_tag;
  logic [7:0]  sel_set;
  logic [4:0]  sel_slot_index;

  wsf_bank_slots u_slots (
    .clk           (core_clk),
    .rst_n         (rst_n),
    .test_mode     (test_mode),
    .ack_valid     (ack_valid),
    .ack_slot      (ack_slot),
    .query_set     (slot_set),
    .query_tag     (slot_tag),
    .match         (slot_match),
    .free          (slot_free),
    .free_index    (slot_free_index),
    .allocate      (slot_allocate),
    .allocate_index(sel_slot_index),
    .allocate_set  (sel_set),
    .allocate_tag  (slot_victim_tag)
  );

  // RD AND CHK
  logic [WAYS*64-1:0]         chk_word;
  logic                       sel_valid;
  logic [22:0]                sel_tag;
  logic [1:0]                 sel_op;
  logic [4:0]                 sel_core;
  logic [7:0]                 sel_txn;
  logic [WAYS-1:0]            sel_hit;
  logic [1:0]                 sel_hit_state;
  logic [31:0]                sel_hit_presence;
  logic                       sel_core_present;
  logic                       sel_core_alone;
  logic                       sel_presence_parity;
  logic                       sel_tag_parity;
  logic [WAYS-1:0]            sel_invalid;
  logic                       sel_parity_error;
  logic [2:0]                 sel_parity_way;
  logic [WAYS*(WAYS-1)/2-1:0] sel_order;
  logic [WAYS-1:0][3:0][3:0]  sel_partial;
  logic                       sel_slot_match;
  logic                       sel_slot_free;
  logic [PLRU_NODES-1:0]      sel_plru;

  wsf_bank_lookup u_lookup (
    .clk                (core_clk),
    .rst_n              (rst_n),
    .test_mode          (test_mode),
    .issue              (issue),
    .issue_set          (issue_set),
    .issue_tag          (issue_tag),
    .issue_op           (issue_op),
    .issue_core         (issue_core),
    .issue_txn          (issue_txn),
    .read_word          (read_word),
    .plru_set           (plru_set),
    .plru_bits          (plru_bits),
    .slot_set           (slot_set),
    .slot_tag           (slot_tag),
    .slot_match         (slot_match),
    .slot_free          (slot_free),
    .slot_free_index    (slot_free_index),
    .cfg_penalty        (cfg_penalty),
    .chk_word           (chk_word),
    .sel_valid          (sel_valid),
    .sel_set            (sel_set),
    .sel_tag            (sel_tag),
    .sel_op             (sel_op),
    .sel_core           (sel_core),
    .sel_txn            (sel_txn),
    .sel_hit            (sel_hit),
    .sel_hit_state      (sel_hit_state),
    .sel_hit_presence   (sel_hit_presence),
    .sel_core_present   (sel_core_present),
    .sel_core_alone     (sel_core_alone),
    .sel_presence_parity(sel_presence_parity),
    .sel_tag_parity     (sel_tag_parity),
    .sel_invalid        (sel_invalid),
    .sel_parity_error   (sel_parity_error),
    .sel_parity_way     (sel_parity_way),
    .sel_order          (sel_order),
    .sel_partial        (sel_partial),
    .sel_slot_match     (sel_slot_match),
    .sel_slot_free      (sel_slot_free),
    .sel_slot_index     (sel_slot_index),
    .sel_plru           (sel_plru)
  );

  // SEL
  logic                  upd_valid;
  logic [7:0]            upd_txn;
  logic [1:0]            upd_status;
  logic [1:0]            upd_state;
  logic [31:0]           upd_sharers;
  logic                  upd_recall;
  logic [4:0]            upd_recall_slot;
  logic [22:0]           upd_recall_tag;
  logic [31:0]           upd_recall_targets;
  logic                  upd_recall_dirty;
  logic [1:0]            upd_lane_new;
  logic [1:0]            upd_lane_partner;
  logic [22:0]           upd_new_tag;
  logic [1:0]            upd_new_state;
  logic [31:0]           upd_new_presence;
  logic                  upd_new_parity;
  logic [5:0]            upd_base_count;
  logic [5:0]            upd_count_offset;
  logic [56:0]           upd_partner_fields;
  logic [5:0]            upd_partner_count;
  logic                  upd_count_error;
  logic [2:0]            upd_count_way;
  logic                  upd_parity_error;
  logic [2:0]            upd_parity_way;
  logic                  upd_inject;

  wsf_bank_select u_select (
    .clk                (core_clk),
    .rst_n              (rst_n),
    .test_mode          (test_mode),
    .chk_word           (chk_word),
    .sel_valid          (sel_valid),
    .sel_set            (sel_set),
    .sel_tag            (sel_tag),
    .sel_op             (sel_op),
    .sel_core           (sel_core),
    .sel_txn            (sel_txn),
    .sel_hit            (sel_hit),
    .sel_hit_state      (sel_hit_state),
    .sel_hit_presence   (sel_hit_presence),
    .sel_core_present   (sel_core_present),
    .sel_core_alone     (sel_core_alone),
    .sel_presence_parity(sel_presence_parity),
    .sel_tag_parity     (sel_tag_parity),
    .sel_invalid        (sel_invalid),
    .sel_parity_error   (sel_parity_error),
    .sel_parity_way     (sel_parity_way),
    .sel_order          (sel_order),
    .sel_partial        (sel_partial),
    .sel_slot_match     (sel_slot_match),
    .sel_slot_free      (sel_slot_free),
    .sel_slot_index     (sel_slot_index),
    .sel_plru           (sel_plru),
    .cfg_inject_arm     (cfg_inject_arm),
    .cfg_inject_count   (cfg_inject_count),
    .slot_allocate      (slot_allocate),
    .slot_tag           (slot_victim_tag),
    .upd_valid          (upd_valid),
    .upd_set            (upd_set),
    .upd_txn            (upd_txn),
    .upd_status         (upd_status),
    .upd_state          (upd_state),
    .upd_sharers        (upd_sharers),
    .upd_recall         (upd_recall),
    .upd_recall_slot    (upd_recall_slot),
    .upd_recall_tag     (upd_recall_tag),
    .upd_recall_targets (upd_recall_targets),
    .upd_recall_dirty   (upd_recall_dirty),
    .upd_macro          (upd_macro),
    .upd_lane_new       (upd_lane_new),
    .upd_lane_partner   (upd_lane_partner),
    .upd_new_tag        (upd_new_tag),
    .upd_new_state      (upd_new_state),
    .upd_new_presence   (upd_new_presence),
    .upd_new_parity     (upd_new_parity),
    .upd_base_count     (upd_base_count),
    .upd_count_offset   (upd_count_offset),
    .upd_partner_fields (upd_partner_fields),
    .upd_partner_count  (upd_partner_count),
    .upd_count_error    (upd_count_error),
    .upd_count_way      (upd_count_way),
    .upd_parity_error   (upd_parity_error),
    .upd_parity_way     (upd_parity_way),
    .upd_inject         (upd_inject),
    .upd_plru           (upd_plru),
    .upd_plru_bits      (upd_plru_bits)
  );

  // UPD AND OUT
  wsf_bank_update u_update (
    .clk               (core_clk),
    .rst_n             (rst_n),
    .test_mode         (test_mode),
    .upd_valid         (upd_valid),
    .upd_set           (upd_set),
    .upd_txn           (upd_txn),
    .upd_status        (upd_status),
    .upd_state         (upd_state),
    .upd_sharers       (upd_sharers),
    .upd_recall        (upd_recall),
    .upd_recall_slot   (upd_recall_slot),
    .upd_recall_tag    (upd_recall_tag),
    .upd_recall_targets(upd_recall_targets),
    .upd_recall_dirty  (upd_recall_dirty),
    .upd_lane_new      (upd_lane_new),
    .upd_lane_partner  (upd_lane_partner),
    .upd_new_tag       (upd_new_tag),
    .upd_new_state     (upd_new_state),
    .upd_new_presence  (upd_new_presence),
    .upd_new_parity    (upd_new_parity),
    .upd_base_count    (upd_base_count),
    .upd_count_offset  (upd_count_offset),
    .upd_partner_fields(upd_partner_fields),
    .upd_partner_count (upd_partner_count),
    .upd_count_error   (upd_count_error),
    .upd_count_way     (upd_count_way),
    .upd_parity_error  (upd_parity_error),
    .upd_parity_way    (upd_parity_way),
    .upd_inject        (upd_inject),
    .write_word        (write_word),
    .res_valid         (res_valid),
    .res_txn           (res_txn),
    .res_status        (res_status),
    .res_state         (res_state),
    .res_sharers       (res_sharers),
    .res_err           (res_err),
    .res_rcl_valid     (res_rcl_valid),
    .res_rcl_slot      (res_rcl_slot),
    .res_rcl_set       (res_rcl_set),
    .res_rcl_tag       (res_rcl_tag),
    .res_rcl_targets   (res_rcl_targets),
    .res_rcl_dirty     (res_rcl_dirty),
    .cfg_inject_done   (cfg_inject_done),
    .log_parity        (log_parity),
    .log_count         (log_count),
    .log_set           (log_set),
    .log_way           (log_way)
  );

  // TEST
  // Scan chains are stitched by the flow.
  assign scan_out = '0;

endmodule
