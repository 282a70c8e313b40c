// Core-side register block with error logs, counters and error injection.
module wsf_regs
  import wsf_pkg::*;
(
  input  logic            core_clk,
  input  logic            rst_n,          // core_rst_n through the reset pipeline
  input  logic            test_mode,

  // REGISTER ACCESS
  input  logic            request,        // request register on reg_clk
  input  logic            port_write,     // reg_clk copies, stable while requested
  input  logic [7:0]      port_address,
  input  logic [7:0]      port_data,      // no register field is wider
  output logic            acknowledge,
  output logic [31:0]     read_data,

  // STATUS AND EVENTS
  input  logic [3:0]      init_done,
  input  logic            ready,
  input  logic [7:0]      occupancy,
  input  logic [3:0]      snoop_credits,
  input  logic            accepted,
  input  logic            retried,
  input  logic            recalled,
  input  logic            drop_ack,
  input  logic            drop_credit,

  // BANK CONFIGURATION AND LOGS
  output logic [5:0]      cfg_penalty,
  output logic [7:0]      threshold,
  output logic [3:0]      cfg_inject_arm,
  output logic            cfg_inject_count,
  input  logic [3:0]      cfg_inject_done,
  input  logic [3:0]      log_parity,
  input  logic [3:0]      log_count,
  input  logic [3:0][7:0] log_set,
  input  logic [3:0][2:0] log_way
);

  localparam logic [7:0] ADDR_ID           = 8'h00;
  localparam logic [7:0] ADDR_CONTROL      = 8'h01;
  localparam logic [7:0] ADDR_THRESHOLD    = 8'h02;
  localparam logic [7:0] ADDR_STATUS       = 8'h03;
  localparam logic [7:0] ADDR_INJECT       = 8'h04;
  localparam logic [7:0] ADDR_PARITY_LOG   = 8'h05;
  localparam logic [7:0] ADDR_PARITY_COUNT = 8'h06;
  localparam logic [7:0] ADDR_COUNT_LOG    = 8'h07;
  localparam logic [7:0] ADDR_COUNT_COUNT  = 8'h08;
  localparam logic [7:0] ADDR_DROPS        = 8'h09;
  localparam logic [7:0] ADDR_CLEAR        = 8'h0A;
  localparam logic [7:0] ADDR_ACCEPTED     = 8'h0B;
  localparam logic [7:0] ADDR_RETRIED      = 8'h0C;
  localparam logic [7:0] ADDR_RECALLED     = 8'h0D;

  // HANDSHAKE
  // No access is performed or acknowledged until every bank has finished
  // its initialization, so a request held through a core reset waits. The
  // access fields are taken into core_clk flip-flops once, in the cycle the
  // synchronized request rises, and kept until it falls. The reg_clk copies
  // are then stable when taken, and a reg_rst_n that clears them later, while
  // the request waits, cannot mix them into the access.
  logic       request_sync;
  logic       request_seen;
  logic       take;
  logic       init_all;
  logic       captured;
  logic       perform;
  logic       register_write;
  logic       register_read;
  logic       clear;
  logic       write;
  logic [7:0] address;
  logic [7:0] write_data;

  wsf_sync u_request_sync (
    .clk     (core_clk),
    .rst_n   (rst_n),
    .async_in(request),
    .sync_out(request_sync)
  );

  assign init_all = &init_done;

  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      request_seen <= 1'b0;
      captured <= 1'b0;
      acknowledge <= 1'b0;
    end else begin
      request_seen <= request_sync;
      captured <= request_sync & init_all;
      acknowledge <= captured & request_sync;
    end
  end

  assign take = request_sync & !request_seen;

  always_ff @(posedge core_clk) begin
    if (take) begin
      write <= port_write;
      address <= port_address;
      write_data <= port_data;
    end
  end

  assign perform = captured & !acknowledge;

  // FIELD STABILITY
  // An access is performed with the fields of its last take. Each take keeps
  // whether the fields changed in the core cycle before it, and the assertion
  // checks that flag in the cycle in which the access is performed. A take
  // that is never performed is not checked: a request held through a core
  // reset is taken again as the core side leaves reset, and the master may
  // end it and change the fields in that cycle. The flag and the copy of the
  // fields serve the assertion only, so synthesis does not read them.
`ifndef SYNTHESIS
  logic [16:0] port_fields_last;
  logic        take_changed;

  always_ff @(posedge core_clk) begin
    port_fields_last <= {port_write, port_address, port_data};
    if (take) begin
      take_changed <= {port_write, port_address, port_data} != port_fields_last;
    end
    if (rst_n && perform) begin
      field_stable: assert (!take_changed)
        else $error("wsf_regs: access performed with fields taken in a core cycle in which they changed");
    end
  end
`endif

  assign register_write = perform & write;
  assign register_read = perform & !write;
  assign clear = register_write & (address == ADDR_CLEAR) & write_data[0];

  // CONTROL AND THRESHOLD
  logic threshold_clk;

  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      cfg_penalty <= 6'd4;
    end else if (register_write & (address == ADDR_CONTROL)) begin
      cfg_penalty <= write_data[5:0];
    end
  end

  wsf_clock_gate u_threshold_gate (
    .clk      (core_clk),
    .enable   ((register_write & (address == ADDR_THRESHOLD)) | !rst_n),
    .test_mode(test_mode),
    .gated_clk(threshold_clk)
  );

  always_ff @(posedge threshold_clk) begin
    if (!rst_n) begin
      threshold <= 8'h60;
    end else begin
      threshold <= write_data[7:0];
    end
  end

  // ERROR INJECTION
  // A bank that has corrupted a write injects again only after it has seen
  // its arm pin low. The pin therefore falls in the cycle after every
  // cfg_inject_done, also when an INJECT write in that cycle keeps the
  // register armed, and rises again in the cycle after.
  logic [3:0] inject_armed;
  logic [3:0] inject_armed_next;
  logic [1:0] inject_bank;

  always_comb begin
    if (register_write & (address == ADDR_INJECT)) begin
      inject_armed_next = 4'(write_data[0]) << write_data[3:2];
    end else begin
      inject_armed_next = inject_armed & ~cfg_inject_done;
    end
  end

  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      inject_armed <= '0;
      cfg_inject_arm <= '0;
      cfg_inject_count <= 1'b0;
      inject_bank <= '0;
    end else begin
      inject_armed <= inject_armed_next;
      cfg_inject_arm <= inject_armed_next & ~cfg_inject_done;
      if (register_write & (address == ADDR_INJECT)) begin
        cfg_inject_count <= write_data[1];
        inject_bank <= write_data[3:2];
      end
    end
  end

  // BANK LOG REGISTERS
  // The log pulses are registered here first, because bank 3 lies most of
  // the block's length away.
  logic [3:0]      parity_seen;
  logic [3:0]      count_seen;
  logic [3:0][7:0] seen_set;
  logic [3:0][2:0] seen_way;
  logic            seen_clk;

  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      parity_seen <= '0;
      count_seen <= '0;
    end else begin
      parity_seen <= log_parity;
      count_seen <= log_count;
    end
  end

  wsf_clock_gate u_seen_gate (
    .clk      (core_clk),
    .enable   (|{log_parity, log_count}),
    .test_mode(test_mode),
    .gated_clk(seen_clk)
  );

  always_ff @(posedge seen_clk) begin
    seen_set <= log_set;
    seen_way <= log_way;
  end

  // Log word of the lowest bank that reported an error.
  function automatic logic [13:0] first_error(input logic [3:0] seen, input logic [3:0][7:0] set, input logic [3:0][2:0] way);
    logic [13:0] entry;
    entry = '0;
    for (int bank = 3; bank >= 0; bank--) begin
      if (seen[bank]) begin
        entry = {way[bank], set[bank], 2'(bank), 1'b1};
      end
    end
    return entry;
  endfunction

  function automatic logic [15:0] add_saturating(input logic [15:0] value, input logic [2:0] amount);
    logic [16:0] sum;
    sum = {1'b0, value} + 17'(amount);
    return sum[16] ? 16'hFFFF : sum[15:0];
  endfunction

  function automatic logic [2:0] ones(input logic [3:0] bits);
    return 3'(bits[0]) + 3'(bits[1]) + 3'(bits[2]) + 3'(bits[3]);
  endfunction

  // ERROR LOGS
  logic [13:0] parity_log;
  logic [15:0] parity_count;
  logic [13:0] count_log;
  logic [15:0] count_count;
  logic        parity_log_clk;
  logic        parity_count_clk;
  logic        count_log_clk;
  logic        count_count_clk;

  wsf_clock_gate u_parity_log_gate (
    .clk      (core_clk),
    .enable   ((|parity_seen & !parity_log[0]) | clear | !rst_n),
    .test_mode(test_mode),
    .gated_clk(parity_log_clk)
  );

  always_ff @(posedge parity_log_clk) begin
    if (!rst_n || clear) begin
      parity_log <= '0;
    end else begin
      parity_log <= first_error(parity_seen, seen_set, seen_way);
    end
  end

  wsf_clock_gate u_parity_count_gate (
    .clk      (core_clk),
    .enable   (|parity_seen | clear | !rst_n),
    .test_mode(test_mode),
    .gated_clk(parity_count_clk)
  );

  always_ff @(posedge parity_count_clk) begin
    if (!rst_n || clear) begin
      parity_count <= '0;
    end else begin
      parity_count <= add_saturating(parity_count, ones(parity_seen));
    end
  end

  wsf_clock_gate u_count_log_gate (
    .clk      (core_clk),
    .enable   ((|count_seen & !count_log[0]) | clear | !rst_n),
    .test_mode(test_mode),
    .gated_clk(count_log_clk)
  );

  always_ff @(posedge count_log_clk) begin
    if (!rst_n || clear) begin
      count_log <= '0;
    end else begin
      count_log <= first_error(count_seen, seen_set, seen_way);
    end
  end

  wsf_clock_gate u_count_count_gate (
    .clk      (core_clk),
    .enable   (|count_seen | clear | !rst_n),
    .test_mode(test_mode),
    .gated_clk(count_count_clk)
  );

  always_ff @(posedge count_count_clk) begin
    if (!rst_n || clear) begin
      count_count <= '0;
    end else begin
      count_count <= add_saturating(count_count, ones(count_seen));
    end
  end

  // DROPS
  logic [15:0] dropped_acks;
  logic [15:0] dropped_credits;
  logic        dropped_acks_clk;
  logic        dropped_credits_clk;

  wsf_clock_gate u_dropped_acks_gate (
    .clk      (core_clk),
    .enable   (drop_ack | clear | !rst_n),
    .test_mode(test_mode),
    .gated_clk(dropped_acks_clk)
  );

  always_ff @(posedge dropped_acks_clk) begin
    if (!rst_n || clear) begin
      dropped_acks <= '0;
    end else begin
      dropped_acks <= add_saturating(dropped_acks, 3'd1);
    end
  end

  wsf_clock_gate u_dropped_credits_gate (
    .clk      (core_clk),
    .enable   (drop_credit | clear | !rst_n),
    .test_mode(test_mode),
    .gated_clk(dropped_credits_clk)
  );

  always_ff @(posedge dropped_credits_clk) begin
    if (!rst_n || clear) begin
      dropped_credits <= '0;
    end else begin
      dropped_credits <= add_saturating(dropped_credits, 3'd1);
    end
  end

  // TRAFFIC COUNTERS
  logic [31:0] accepted_count;
  logic [31:0] retried_count;
  logic [31:0] recalled_count;
  logic        accepted_clk;
  logic        retried_clk;
  logic        recalled_clk;

  wsf_clock_gate u_accepted_gate (
    .clk      (core_clk),
    .enable   (accepted | !rst_n),
    .test_mode(test_mode),
    .gated_clk(accepted_clk)
  );

  always_ff @(posedge accepted_clk) begin
    if (!rst_n) begin
      accepted_count <= '0;
    end else begin
      accepted_count <= accepted_count + 32'd1;
    end
  end

  wsf_clock_gate u_retried_gate (
    .clk      (core_clk),
    .enable   (retried | !rst_n),
    .test_mode(test_mode),
    .gated_clk(retried_clk)
  );

  always_ff @(posedge retried_clk) begin
    if (!rst_n) begin
      retried_count <= '0;
    end else begin
      retried_count <= retried_count + 32'd1;
    end
  end

  wsf_clock_gate u_recalled_gate (
    .clk      (core_clk),
    .enable   (recalled | !rst_n),
    .test_mode(test_mode),
    .gated_clk(recalled_clk)
  );

  always_ff @(posedge recalled_clk) begin
    if (!rst_n) begin
      recalled_count <= '0;
    end else begin
      recalled_count <= recalled_count + 32'd1;
    end
  end

  // READ DATA
  // The read-data register has no reset and loads only on a read, so a
  // read acknowledged just before a core reset still returns its value.
  logic [31:0] read_value;
  logic        read_clk;

  always_comb begin
    case (address)
      ADDR_ID:           read_value = {24'h575346, 8'(WAYS)};
      ADDR_CONTROL:      read_value = {26'd0, cfg_penalty};
      ADDR_THRESHOLD:    read_value = {24'd0, threshold};
      ADDR_STATUS:       read_value = {12'd0, snoop_credits, occupancy, 6'd0, ready, init_all};
      ADDR_INJECT:       read_value = {28'd0, inject_bank, cfg_inject_count, |inject_armed};
      ADDR_PARITY_LOG:   read_value = {18'd0, parity_log};
      ADDR_PARITY_COUNT: read_value = {16'd0, parity_count};
      ADDR_COUNT_LOG:    read_value = {18'd0, count_log};
      ADDR_COUNT_COUNT:  read_value = {16'd0, count_count};
      ADDR_DROPS:        read_value = {dropped_credits, dropped_acks};
      ADDR_ACCEPTED:     read_value = accepted_count;
      ADDR_RETRIED:      read_value = retried_count;
      ADDR_RECALLED:     read_value = recalled_count;
      default:           read_value = '0;
    endcase
  end

  wsf_clock_gate u_read_gate (
    .clk      (core_clk),
    .enable   (register_read),
    .test_mode(test_mode),
    .gated_clk(read_clk)
  );

  always_ff @(posedge read_clk) begin
    read_data <= read_value;
  end

endmodule
