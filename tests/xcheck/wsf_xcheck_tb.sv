`timescale 1ns/1ps

module wsf_xcheck_tb;

  import wsf_pkg::*;

  localparam int CORE_RESET_CYCLES = 8;
  localparam int REG_RESET_CYCLES = 3;
  localparam int SET_REQUESTS = WAYS + 2;    // fills one set, then two recalls
  localparam int RANDOM_REQUESTS = 160;
  localparam int REQUESTS = SET_REQUESTS + 4 + RANDOM_REQUESTS;
  localparam int SNOOP_DELAY = 6;
  localparam int ACK_DELAY = 20;
  localparam int TIMEOUT_CYCLES = 5000;
  localparam int REPORT_LIMIT = 20;

  // CLOCKS AND RESETS
  logic core_clk = 1'b0;
  logic reg_clk = 1'b0;
  logic core_rst_n = 1'b0;
  logic reg_rst_n = 1'b0;

  always begin
    #0.454 core_clk = 1'b1;
    #0.455 core_clk = 1'b0;
  end

  always #5 reg_clk = !reg_clk;

  // PORTS
  logic        mesh_req_valid = 1'b0;
  logic        mesh_req_ready;
  logic [32:0] mesh_req_addr = '0;
  logic [1:0]  mesh_req_op = '0;
  logic [4:0]  mesh_req_core = '0;
  logic [7:0]  mesh_req_txn = '0;
  logic        snp_valid;
  logic [32:0] snp_addr;
  logic [31:0] snp_targets;
  logic        snp_dirty;
  logic [6:0]  snp_tag;
  logic        snp_credit = 1'b0;
  logic        rcl_ack_valid = 1'b0;
  logic [6:0]  rcl_ack_tag = '0;
  logic        llc_rsp_valid;
  logic [7:0]  llc_rsp_txn;
  logic [1:0]  llc_rsp_status;
  logic [1:0]  llc_rsp_state;
  logic [31:0] llc_rsp_sharers;
  logic        llc_rsp_err;
  logic        reg_req = 1'b0;
  logic        reg_write = 1'b0;
  logic [7:0]  reg_addr = '0;
  logic [31:0] reg_wdata = '0;
  logic        reg_ack;
  logic [31:0] reg_rdata;
  logic [18:0] scan_out;

  wsf_top dut (
    .core_clk       (core_clk),
    .core_rst_n     (core_rst_n),
    .reg_clk        (reg_clk),
    .reg_rst_n      (reg_rst_n),
    .mesh_req_valid (mesh_req_valid),
    .mesh_req_ready (mesh_req_ready),
    .mesh_req_addr  (mesh_req_addr),
    .mesh_req_op    (mesh_req_op),
    .mesh_req_core  (mesh_req_core),
    .mesh_req_txn   (mesh_req_txn),
    .snp_valid      (snp_valid),
    .snp_addr       (snp_addr),
    .snp_targets    (snp_targets),
    .snp_dirty      (snp_dirty),
    .snp_tag        (snp_tag),
    .snp_credit     (snp_credit),
    .rcl_ack_valid  (rcl_ack_valid),
    .rcl_ack_tag    (rcl_ack_tag),
    .llc_rsp_valid  (llc_rsp_valid),
    .llc_rsp_txn    (llc_rsp_txn),
    .llc_rsp_status (llc_rsp_status),
    .llc_rsp_state  (llc_rsp_state),
    .llc_rsp_sharers(llc_rsp_sharers),
    .llc_rsp_err    (llc_rsp_err),
    .reg_req        (reg_req),
    .reg_write      (reg_write),
    .reg_addr       (reg_addr),
    .reg_wdata      (reg_wdata),
    .reg_ack        (reg_ack),
    .reg_rdata      (reg_rdata),
    .scan_en        (1'b0),
    .test_mode      (1'b0),
    .scan_in        (19'd0),
    .scan_out       (scan_out)
  );

  // UNKNOWN VALUES
  int unknowns = 0;
  int core_checks = 0;
  int reg_checks = 0;

  task automatic flag(input string name, input logic unknown);
    if (unknown) begin
      unknowns++;
      if (unknowns <= REPORT_LIMIT) begin
        $display("%0.3f ns: %s is unknown", $realtime, name);
      end
    end
  endtask

  logic core_checking = 1'b0;
  logic reg_checking = 1'b0;
  int   responses = 0;
  int   snoops = 0;

  // Outputs are sampled half a cycle after the edge that launched them.
  always @(negedge core_clk) begin
    if (core_checking) begin
      core_checks++;
      flag("mesh_req_ready", $isunknown(mesh_req_ready));
      flag("snp_valid", $isunknown(snp_valid));
      flag("llc_rsp_valid", $isunknown(llc_rsp_valid));
      flag("scan_out", $isunknown(scan_out));
      if (llc_rsp_valid === 1'b1) begin
        responses++;
        flag("llc_rsp_status", $isunknown(llc_rsp_status));
        flag("llc_rsp_err", $isunknown(llc_rsp_err));
      end
      if (snp_valid === 1'b1) begin
        snoops++;
        flag("snp_tag", $isunknown(snp_tag));
      end
    end
  end

  always @(negedge reg_clk) begin
    if (reg_checking) begin
      reg_checks++;
      flag("reg_ack", $isunknown(reg_ack));
    end
  end

  // RESETS
  initial begin
    repeat (CORE_RESET_CYCLES) @(negedge core_clk);
    core_rst_n = 1'b1;
    @(negedge core_clk);
    core_checking = 1'b1;
  end

  initial begin
    repeat (REG_RESET_CYCLES) @(negedge reg_clk);
    reg_rst_n = 1'b1;
    @(negedge reg_clk);
    reg_checking = 1'b1;
  end

  // REQUEST LIST
  // One set of bank 1 gets WAYS + 2 lines so that two victims are recalled,
  // and the rest is spread over every bank with a few tags, so that hits,
  // upgrades and evictions occur as well.
  logic [32:0] request_addr [REQUESTS];
  logic [1:0]  request_op [REQUESTS];
  logic [4:0]  request_core [REQUESTS];
  int          seed = 7;

  initial begin
    for (int i = 0; i < SET_REQUESTS; i++) begin
      request_addr[i] = addr_of(2'd1, 8'd5, 23'(100 + i));
      request_op[i] = OP_RD_SHARED;
      request_core[i] = 5'(i);
    end
    request_addr[SET_REQUESTS] = addr_of(2'd1, 8'd5, 23'(100 + WAYS + 1));
    request_op[SET_REQUESTS] = OP_RD_UNIQUE;
    request_core[SET_REQUESTS] = 5'd20;
    request_addr[SET_REQUESTS + 1] = addr_of(2'd2, 8'd9, 23'd40);
    request_op[SET_REQUESTS + 1] = OP_RD_SHARED;
    request_core[SET_REQUESTS + 1] = 5'd3;
    request_addr[SET_REQUESTS + 2] = addr_of(2'd2, 8'd9, 23'd40);
    request_op[SET_REQUESTS + 2] = OP_CLEAN_EVICT;
    request_core[SET_REQUESTS + 2] = 5'd3;
    request_addr[SET_REQUESTS + 3] = addr_of(2'd1, 8'd5, 23'(100 + WAYS + 1));
    request_op[SET_REQUESTS + 3] = OP_WRITE_BACK;
    request_core[SET_REQUESTS + 3] = 5'd20;
    for (int i = SET_REQUESTS + 4; i < REQUESTS; i++) begin
      request_addr[i] = addr_of(2'($random(seed)), 8'({$random(seed)} % 16), 23'({$random(seed)} % 8));
      request_op[i] = 2'($random(seed));
      request_core[i] = 5'($random(seed));
    end
  end

  // MESH REQUESTS
  int cycle = 0;
  int sent = 0;

  always @(posedge core_clk) begin
    cycle++;
    if (core_rst_n) begin
      if (mesh_req_valid && mesh_req_ready) begin
        sent++;
      end
      if (sent < REQUESTS) begin
        mesh_req_valid <= 1'b1;
        mesh_req_addr <= request_addr[sent];
        mesh_req_op <= request_op[sent];
        mesh_req_core <= request_core[sent];
        mesh_req_txn <= 8'(sent);
      end else begin
        mesh_req_valid <= 1'b0;
      end
    end
  end

  // CREDITS AND ACKNOWLEDGES
  // Every snoop returns its credit and then its acknowledge after a fixed
  // delay, so both queues stay in time order.
  int         credit_due [$];
  int         ack_due [$];
  logic [6:0] ack_tags [$];
  int         extra_credits = 0;
  int         extra_acks = 0;
  logic [6:0] first_tag;
  logic       first_seen = 1'b0;

  always @(posedge core_clk) begin
    if (snp_valid === 1'b1) begin
      credit_due.push_back(cycle + SNOOP_DELAY);
      ack_due.push_back(cycle + ACK_DELAY);
      ack_tags.push_back(snp_tag);
      if (!first_seen) begin
        first_tag <= snp_tag;
        first_seen <= 1'b1;
      end
    end

    if (credit_due.size() != 0 && credit_due[0] <= cycle) begin
      snp_credit <= 1'b1;
      void'(credit_due.pop_front());
    end else if (extra_credits != 0) begin
      snp_credit <= 1'b1;
      extra_credits--;
    end else begin
      snp_credit <= 1'b0;
    end

    if (ack_due.size() != 0 && ack_due[0] <= cycle) begin
      rcl_ack_valid <= 1'b1;
      rcl_ack_tag <= ack_tags.pop_front();
      void'(ack_due.pop_front());
    end else if (extra_acks != 0) begin
      rcl_ack_valid <= 1'b1;
      rcl_ack_tag <= first_tag;
      extra_acks--;
    end else begin
      rcl_ack_valid <= 1'b0;
    end
  end

  // REGISTER ACCESSES
  int register_accesses = 0;

  task automatic access(input logic write, input logic [7:0] address, input logic [31:0] data);
    @(negedge reg_clk);
    reg_write = write;
    reg_addr = address;
    reg_wdata = data;
    reg_req = 1'b1;
    do begin
      @(negedge reg_clk);
    end while (reg_ack !== 1'b1);
    if (!write) begin
      flag("reg_rdata", $isunknown(reg_rdata));
    end
    reg_req = 1'b0;
    do begin
      @(negedge reg_clk);
    end while (reg_ack !== 1'b0);
    register_accesses++;
  endtask

  logic registers_done = 1'b0;

  initial begin
    @(posedge reg_checking);
    access(1'b0, 8'h00, '0);
    access(1'b0, 8'h03, '0);
    access(1'b1, 8'h02, 32'h40);
    access(1'b1, 8'h01, 32'h06);
    access(1'b0, 8'h02, '0);
    wait (snoops != 0);
    access(1'b0, 8'h03, '0);
    access(1'b0, 8'h0D, '0);
    wait (sent == REQUESTS);
    access(1'b0, 8'h0B, '0);
    access(1'b0, 8'h09, '0);
    access(1'b1, 8'h0A, 32'h1);
    access(1'b0, 8'h09, '0);
    registers_done = 1'b1;
  end

  // END OF RUN
  initial begin
    @(posedge core_checking);
    wait (sent == REQUESTS && registers_done);
    wait (responses == REQUESTS && ack_due.size() == 0);
    extra_credits = 2;
    extra_acks = 1;
    repeat (100) @(posedge core_clk);

    $display("core cycles checked %0d, reg_clk cycles checked %0d", core_checks, reg_checks);
    $display("requests %0d, responses %0d, snoops %0d, register accesses %0d",
             sent, responses, snoops, register_accesses);
    if (unknowns != 0) begin
      $display("XCHECK FAIL: %0d unknown control output samples", unknowns);
    end else if (snoops == 0) begin
      $display("XCHECK FAIL: no snoop was sent, so snp_tag was never checked");
    end else begin
      $display("XCHECK PASS");
    end
    $finish;
  end

  initial begin
    repeat (TIMEOUT_CYCLES) @(posedge core_clk);
    $display("time-out after %0d cycles: requests %0d, responses %0d, snoops %0d, register accesses %0d",
             TIMEOUT_CYCLES, sent, responses, snoops, register_accesses);
    $display("XCHECK FAIL: time-out, %0d unknown control output samples before it", unknowns);
    $finish;
  end

endmodule
