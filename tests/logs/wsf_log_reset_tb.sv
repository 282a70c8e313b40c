`timescale 1ns/1ps

module wsf_log_reset_tb;

  import wsf_pkg::*;

  localparam int CORE_RESET_CYCLES = 8;
  localparam int REG_RESET_CYCLES = 3;
  localparam int INIT_LIMIT = 400;           // ready is due 261 cycles after release
  localparam int RESPONSE_LIMIT = 40;
  localparam int LATENCY_LIMIT = 12;
  localparam int FIRST_OFFSET = -1;
  localparam int OFFSETS_PAST_RESPONSE = 4;  // 3-cycle reset pipeline and one spare
  localparam int TIMEOUT_CYCLES = 40000;

  localparam logic [7:0] STATUS = 8'h03;
  localparam logic [7:0] INJECT = 8'h04;
  localparam logic [7:0] PARITY_LOG = 8'h05;

  localparam logic [22:0] FIRST_TAG = 23'd100;
  localparam logic [22:0] SECOND_TAG = 23'd200;
  localparam logic [1:0] PARITY_BANK = 2'd1;
  localparam logic [7:0] PARITY_SET = 8'h5A;
  localparam logic [1:0] COUNT_BANK = 2'd2;
  localparam logic [7:0] COUNT_SET = 8'hA5;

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

  int cycle = 0;

  always @(posedge core_clk) begin
    cycle++;
  end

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
    .snp_credit     (1'b0),
    .rcl_ack_valid  (1'b0),
    .rcl_ack_tag    (7'd0),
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

  // REGISTER ACCESSES
  realtime access_end = -1.0;

  // A following access starts at the edge that saw reg_ack low, which the
  // port allows, to save a reg_clk cycle of simulation per access.
  task automatic access(input logic write, input logic [7:0] address, input logic [31:0] data,
                        output logic [31:0] result);
    if ($realtime != access_end) begin
      @(negedge reg_clk);
    end
    reg_write = write;
    reg_addr = address;
    reg_wdata = data;
    reg_req = 1'b1;
    do begin
      @(negedge reg_clk);
    end while (reg_ack !== 1'b1);
    result = reg_rdata;
    reg_req = 1'b0;
    do begin
      @(negedge reg_clk);
    end while (reg_ack !== 1'b0);
    access_end = $realtime;
  endtask

  // Icarus cannot pass an element of a packed array as a task output, so
  // each value goes through a variable of its own.
  task automatic read_logs(output logic [3:0][31:0] logs);
    logic [31:0] value;
    for (int i = 0; i < 4; i++) begin
      access(1'b0, PARITY_LOG + 8'(i), '0, value);
      logs[i] = value;
    end
  endtask

  // TEXT
  // Literals of unequal length in a conditional come out padded under Icarus,
  // so these names are returned from branches.
  function automatic string mode_name(input logic count_mode);
    if (count_mode) begin
      return "count";
    end
    return "parity";
  endfunction

  function automatic string verdict(input logic passed);
    if (passed) begin
      return "ok";
    end
    return "FAIL";
  endfunction

  function automatic string register_name(input int index);
    case (index)
      0: return "PARITY_LOG";
      1: return "PARITY_COUNT";
      2: return "COUNT_LOG";
      default: return "COUNT_COUNT";
    endcase
  endfunction

  function automatic string log_text(input logic [3:0][31:0] logs);
    string text;
    text = "";
    for (int i = 0; i < 4; i++) begin
      text = {text, $sformatf(" %s %h", register_name(i), logs[i])};
    end
    return text;
  endfunction

  function automatic string nonzero_text(input logic [3:0][31:0] logs);
    string text;
    text = "";
    for (int i = 0; i < 4; i++) begin
      if (logs[i] !== 32'd0) begin
        text = {text, $sformatf(" %s=%h", register_name(i), logs[i])};
      end
    end
    return text;
  endfunction

  // MESH REQUESTS
  task automatic offer(input logic [32:0] address, input logic [4:0] core, input logic [7:0] txn);
    mesh_req_valid = 1'b1;
    mesh_req_addr = address;
    mesh_req_op = OP_RD_SHARED;
    mesh_req_core = core;
    mesh_req_txn = txn;
  endtask

  task automatic send(input logic [32:0] address, input logic [4:0] core, input logic [7:0] txn,
                      output logic [1:0] status, output logic err, output int latency);
    int accept_cycle;
    @(negedge core_clk);
    offer(address, core, txn);
    while (mesh_req_ready !== 1'b1) begin
      @(negedge core_clk);
    end
    accept_cycle = cycle + 1;
    @(negedge core_clk);
    mesh_req_valid = 1'b0;
    while (!(llc_rsp_valid === 1'b1 && llc_rsp_txn === txn) && cycle - accept_cycle < RESPONSE_LIMIT) begin
      @(negedge core_clk);
    end
    latency = -1;
    status = 2'bxx;
    err = 1'bx;
    if (llc_rsp_valid === 1'b1 && llc_rsp_txn === txn) begin
      latency = cycle - accept_cycle;
      status = llc_rsp_status;
      err = llc_rsp_err;
    end
  endtask

  // FAILURE RECORD
  int    points = 0;
  int    failures = 0;
  string failed_points = "";
  string first_reason = "";

  task automatic record(input string point, input string reason, inout logic passed);
    $display("%-12s %s", point, reason);
    if (first_reason == "") begin
      first_reason = {point, " ", reason};
    end
    passed = 1'b0;
  endtask

  task automatic close_point(input string point, input logic passed);
    points++;
    if (!passed) begin
      failures++;
      failed_points = {failed_points, " ", point};
    end
  endtask

  // STEPS OF A POINT
  // Corrupted write to way 0
  task automatic prepare(input string point, input logic count_mode, input logic [1:0] bank,
                         input logic [7:0] set, input logic [7:0] txn, inout logic passed);
    logic [31:0] unused;
    logic [1:0]  status;
    logic        err;
    int          latency;

    access(1'b1, INJECT, {28'd0, bank, count_mode, 1'b1}, unused);
    send(addr_of(bank, set, FIRST_TAG), 5'd3, txn, status, err, latency);
    if (latency < 0 || status !== ST_MISS || err !== 1'b0) begin
      record(point, $sformatf("first request: latency %0d status %b err %b", latency, status, err), passed);
    end
  endtask

  // Initialization and cleared logs
  task automatic check_cleared(input string point, output logic [3:0][31:0] cleared, inout logic passed);
    int   waited = 0;
    logic quiet = 1'b1;

    do begin
      @(negedge core_clk);
      waited++;
      if (llc_rsp_valid !== 1'b0 || snp_valid !== 1'b0) begin
        quiet = 1'b0;
      end
    end while (mesh_req_ready !== 1'b1 && waited < INIT_LIMIT);
    if (mesh_req_ready !== 1'b1) begin
      record(point, "mesh_req_ready did not rise after the reset", passed);
    end
    if (!quiet) begin
      record(point, "response or snoop after the reset", passed);
    end

    read_logs(cleared);
    if (nonzero_text(cleared) != "") begin
      record(point, {"after reset", nonzero_text(cleared)}, passed);
    end
  endtask

  // REFERENCE POINT
  // The reset comes long after the response, and the logs are read before it
  // as well, so that a sweep that makes no error cannot pass.
  task automatic reference(input logic count_mode, input logic [1:0] bank, input logic [7:0] set,
                           input logic [7:0] txn, output int latency);
    string            point = {mode_name(count_mode), ":late"};
    logic             passed = 1'b1;
    logic [31:0]      status_value;
    logic [1:0]       status;
    logic             err;
    logic [3:0][31:0] expected = '0;
    logic [3:0][31:0] logged;
    logic [3:0][31:0] cleared;

    access(1'b0, STATUS, '0, status_value);
    if (status_value !== 32'h00080003) begin
      record(point, $sformatf("STATUS %h after the initialization", status_value), passed);
    end

    prepare(point, count_mode, bank, set, txn, passed);
    send(addr_of(bank, set, SECOND_TAG), 5'd5, txn + 8'd1, status, err, latency);
    if (latency < 0 || status !== ST_MISS || err !== !count_mode) begin
      record(point, $sformatf("second request: latency %0d status %b err %b", latency, status, err), passed);
    end

    // Logs before the reset
    expected[count_mode ? 2 : 0] = {21'd0, set, bank, 1'b1};
    expected[count_mode ? 3 : 1] = 32'd1;
    read_logs(logged);
    if (logged !== expected) begin
      record(point, {"before reset", log_text(logged), ", expected", log_text(expected)}, passed);
    end

    // Logs after the reset
    @(negedge core_clk);
    core_rst_n = 1'b0;
    repeat (CORE_RESET_CYCLES) @(negedge core_clk);
    core_rst_n = 1'b1;
    check_cleared(point, cleared, passed);

    $display("%-12s latency %0d, before reset%s", point, latency, log_text(logged));
    $display("%-12s after reset%s %s", point, log_text(cleared), verdict(passed));
    close_point(point, passed);
  endtask

  // SWEEP POINT
  // The second request is offered at the falling edge before rising edge P,
  // and the first rising edge that samples core_rst_n low is P + offset. From
  // offset 1 on the request is accepted at P. At step s the outputs of edge
  // P + s - 1 are seen.
  task automatic sweep(input logic count_mode, input logic [1:0] bank, input logic [7:0] set,
                       input int offset, input logic [7:0] txn);
    string            point = $sformatf("%s:%0d", mode_name(count_mode), offset);
    logic             passed = 1'b1;
    logic             accepted = 1'b0;
    logic             responded = 1'b0;
    int               response_step;
    logic             response_err;
    string            response = "none";
    logic [3:0][31:0] cleared;

    prepare(point, count_mode, bank, set, txn, passed);

    // Second request and the reset
    for (int step = offset < 0 ? offset : 0; step <= offset + CORE_RESET_CYCLES || step < 2; step++) begin
      @(negedge core_clk);
      if (llc_rsp_valid !== 1'b0) begin
        if (step - 1 >= offset) begin
          record(point, $sformatf("llc_rsp_valid %b at %0d, in reset", llc_rsp_valid, step - 1), passed);
        end else if (llc_rsp_txn === txn + 8'd1) begin
          responded = 1'b1;
          response_step = step - 1;
          response_err = llc_rsp_err;
        end
      end
      if (step == offset) begin
        core_rst_n = 1'b0;
      end
      if (step == offset + CORE_RESET_CYCLES) begin
        core_rst_n = 1'b1;
      end
      if (step == 0) begin
        offer(addr_of(bank, set, SECOND_TAG), 5'd5, txn + 8'd1);
        accepted = mesh_req_ready === 1'b1 && offset >= 1;
      end
      if (step == 1) begin
        mesh_req_valid = 1'b0;
      end
    end
    if (offset >= 1 && !accepted) begin
      record(point, "second request not accepted", passed);
    end
    if (responded) begin
      response = $sformatf("at %0d err %b", response_step, response_err);
      if (response_err !== !count_mode) begin
        record(point, $sformatf("second response err %b", response_err), passed);
      end
    end

    // Logs after the reset
    check_cleared(point, cleared, passed);

    $display("%-12s accepted %b, response %s, after reset%s %s", point, accepted, response,
             log_text(cleared), verdict(passed));
    close_point(point, passed);
  endtask

  // RUN
  // Either mode can run alone (+mode=parity or +mode=count), so that the
  // two sweeps can run side by side.
  initial begin
    string      mode;
    int         first_mode;
    int         last_mode;
    logic       passed;
    logic [1:0] bank;
    logic [7:0] set;
    int         txn;
    int         latency;
    int         last_offset;

    first_mode = 0;
    last_mode = 1;
    if ($value$plusargs("mode=%s", mode)) begin
      if (mode == "parity") begin
        last_mode = 0;
      end else if (mode == "count") begin
        first_mode = 1;
      end else begin
        $display("LOG RESET FAIL: unknown mode %s", mode);
        $finish;
      end
    end

    fork
      begin
        repeat (REG_RESET_CYCLES) @(negedge reg_clk);
        reg_rst_n = 1'b1;
      end
      begin
        repeat (CORE_RESET_CYCLES) @(negedge core_clk);
        core_rst_n = 1'b1;
      end
    join
    wait (mesh_req_ready === 1'b1);

    txn = 0;
    for (int count_mode = first_mode; count_mode <= last_mode; count_mode++) begin
      bank = count_mode ? COUNT_BANK : PARITY_BANK;
      set = count_mode ? COUNT_SET : PARITY_SET;
      reference(count_mode, bank, set, 8'(txn), latency);
      txn += 2;

      // Latency out of range
      if (latency < 0 || latency > LATENCY_LIMIT) begin
        passed = 1'b1;
        record(mode_name(count_mode), $sformatf("latency %0d, sweep runs to the limit", latency), passed);
        failures++;
        failed_points = {failed_points, " ", mode_name(count_mode)};
        latency = LATENCY_LIMIT;
      end

      last_offset = latency + OFFSETS_PAST_RESPONSE;
      $display("%s sweep from offset %0d to %0d", mode_name(count_mode), FIRST_OFFSET, last_offset);
      for (int offset = FIRST_OFFSET; offset <= last_offset; offset++) begin
        sweep(count_mode, bank, set, offset, 8'(txn));
        txn += 2;
      end
    end

    if (failures == 0) begin
      $display("%0d points", points);
      $display("LOG RESET PASS");
    end else begin
      $display("failing points:%s", failed_points);
      $display("LOG RESET FAIL: %0d of %0d points, first %s", failures, points, first_reason);
    end
    $finish;
  end

  initial begin
    repeat (TIMEOUT_CYCLES) @(posedge core_clk);
    $display("LOG RESET FAIL: time-out after %0d cycles, %0d points run", TIMEOUT_CYCLES, points);
    $finish;
  end

endmodule
