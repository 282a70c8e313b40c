// Recall queue: entry store, waiting and outstanding maps, snoop issue and acknowledges.
module wsf_recall_queue
  import wsf_pkg::*;
(
  input  logic        core_clk,
  input  logic        port_rst_n,     // core_rst_n at the port, not pipelined
  input  logic        rst_n,          // core_rst_n through the reset pipeline
  input  logic        test_mode,

  // RECALLS FROM THE MERGE
  input  logic        rcl_valid,
  input  logic [6:0]  rcl_entry,
  input  logic [7:0]  rcl_set,
  input  logic [22:0] rcl_tag,
  input  logic [31:0] rcl_targets,
  input  logic        rcl_dirty,

  // SNOOPS
  output logic        snp_valid,
  output logic [32:0] snp_addr,
  output logic [31:0] snp_targets,
  output logic        snp_dirty,
  output logic [6:0]  snp_tag,
  input  logic        snp_credit,

  // ACKNOWLEDGES
  input  logic        rcl_ack_valid,
  input  logic [6:0]  rcl_ack_tag,
  output logic [3:0]  ack_valid,
  output logic [4:0]  ack_slot,

  // STATUS AND EVENTS
  output logic [7:0]  occupancy,
  output logic [3:0]  snoop_credits,
  output logic        recalled,
  output logic        drop_ack,
  output logic        drop_credit
);

  localparam int ENTRIES = 4 * SLOTS;
  localparam int GROUPS = ENTRIES / 8;

  // INPUT REGISTERS
  // Both valid flip-flops take the port reset, so credits and acknowledges
  // are ignored from the first cycle of a reset.
  logic       credit_in;
  logic       ack_in_valid;
  logic [6:0] ack_in_entry;

  always_ff @(posedge core_clk) begin
    if (!port_rst_n) begin
      credit_in <= 1'b0;
      ack_in_valid <= 1'b0;
    end else begin
      credit_in <= snp_credit;
      ack_in_valid <= rcl_ack_valid;
    end
  end

  always_ff @(posedge core_clk) begin
    ack_in_entry <= rcl_ack_tag;
  end

  // ROUND-ROBIN PICK
  // The next entry to read is picked a cycle ahead and held in a register
  // that drives the macros' read address. The search runs over the eligible
  // entries twice, first above the entry picked last and then from entry 0,
  // so the lowest index found is the next in turn. The held entry and the
  // entry read in the previous cycle are still in the waiting map, so both
  // are masked here, which keeps the map update off this path.
  logic [ENTRIES-1:0] waiting;
  logic [ENTRIES-1:0] in_flight;
  logic [ENTRIES-1:0] held;
  logic [ENTRIES-1:0] eligible;
  logic [ENTRIES-1:0] after_last;
  logic               held_valid;
  logic [6:0]         held_entry;     // also the last entry picked
  logic               reading;
  logic [6:0]         read_entry;
  logic               found;
  logic [6:0]         pick;

  // The masks are built from decoded upper and lower index fields, so that
  // each map bit sees two levels of logic.
  logic [3:0]        held_high;
  logic [2:0]        held_low;
  logic [3:0]        read_high;
  logic [2:0]        read_low;
  logic [GROUPS-1:0] held_above;
  logic [GROUPS-1:0] held_group;
  logic [7:0]        held_offset_above;
  logic [7:0]        held_offset;
  logic [GROUPS-1:0] read_group;
  logic [7:0]        read_offset;

  assign {held_high, held_low} = held_entry;
  assign {read_high, read_low} = read_entry;

  always_comb begin
    for (int group = 0; group < GROUPS; group++) begin
      held_above[group] = 4'(group) > held_high;
      held_group[group] = 4'(group) == held_high;
      read_group[group] = reading & (4'(group) == read_high);
    end
    for (int offset = 0; offset < 8; offset++) begin
      held_offset_above[offset] = 3'(offset) > held_low;
      held_offset[offset] = held_valid & (3'(offset) == held_low);
      read_offset[offset] = 3'(offset) == read_low;
    end
    for (int entry = 0; entry < ENTRIES; entry++) begin
      in_flight[entry] = read_group[entry / 8] & read_offset[entry % 8];
      held[entry] = held_group[entry / 8] & held_offset[entry % 8];
      after_last[entry] = held_above[entry / 8] | (held_group[entry / 8] & held_offset_above[entry % 8]);
    end
  end

  assign eligible = waiting & ~in_flight & ~held;
  assign {found, pick} = lowest_set({eligible, eligible & after_last});

  function automatic logic [7:0] lowest_set(input logic [2*ENTRIES-1:0] bits);
    logic [2*ENTRIES-1:0] any;
    logic [7:0]           index [2*ENTRIES];
    any = bits;
    for (int leaf = 0; leaf < 2 * ENTRIES; leaf++) begin
      index[leaf] = 8'(leaf);
    end
    for (int level = 1; level <= 8; level++) begin
      for (int node = 0; node < (2 * ENTRIES) >> level; node++) begin
        index[node] = any[2 * node] ? index[2 * node] : index[2 * node + 1];
        any[node] = any[2 * node] | any[2 * node + 1];
      end
    end
    return {any[0], index[0][6:0]};
  endfunction

  // ISSUE AND BYPASS
  // The held entry is read when a credit is free, and a new pick is held
  // whenever the register is empty or being read. A recall bypasses the
  // store only when nothing waits and a credit is free. An entry stays in
  // the waiting map until its read data loads the snoop register, so an
  // empty map also means that nothing is held and no read is in flight.
  // Whether the map will be empty is registered from this cycle's store,
  // search and held entry, which keeps a 128-input OR off the bypass path.
  logic credit_free;
  logic issue;
  logic pick_load;
  logic bypass;
  logic store;
  logic waiting_empty;

  assign credit_free = snoop_credits != 4'd0;
  assign issue = held_valid & credit_free;
  assign pick_load = !held_valid | issue;
  assign bypass = rcl_valid & waiting_empty & credit_free;
  assign store = rcl_valid & !bypass;

  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      held_valid <= 1'b0;
      held_entry <= 7'(ENTRIES - 1);
      reading <= 1'b0;
      waiting_empty <= 1'b1;
    end else begin
      held_valid <= pick_load ? found : held_valid;
      held_entry <= (pick_load & found) ? pick : held_entry;
      reading <= issue;
      waiting_empty <= !store & !found & !held_valid;
    end
  end

  always_ff @(posedge core_clk) begin
    read_entry <= held_entry;
  end

  // ENTRY STORE
  logic [32:0] rcl_addr;
  /* verilator lint_off UNUSEDSIGNAL */
  logic [63:0] address_word;
  logic [63:0] target_word;
  /* verilator lint_on UNUSEDSIGNAL */

  assign rcl_addr = addr_of(rcl_entry[6:5], rcl_set, rcl_tag);

  wsf_rf_128x64 u_address_store (
    .clk  (core_clk),
    .read (issue),
    .raddr(held_entry),
    .rdata(address_word),
    .write(store),
    .waddr(rcl_entry),
    .wdata({30'd0, rcl_dirty, rcl_addr})
  );

  wsf_rf_128x64 u_target_store (
    .clk  (core_clk),
    .read (issue),
    .raddr(held_entry),
    .rdata(target_word),
    .write(store),
    .waddr(rcl_entry),
    .wdata({32'd0, rcl_targets})
  );

  // SNOOP REGISTER
  logic snoop_load;
  logic snoop_clk;

  assign snoop_load = bypass | reading;

  // The valid flip-flop takes the port reset, so no snoop leaves from the
  // first cycle of a reset.
  always_ff @(posedge core_clk) begin
    if (!port_rst_n) begin
      snp_valid <= 1'b0;
    end else begin
      snp_valid <= snoop_load;
    end
  end

  wsf_clock_gate u_snoop_gate (
    .clk      (core_clk),
    .enable   (snoop_load | !rst_n),
    .test_mode(test_mode),
    .gated_clk(snoop_clk)
  );

  always_ff @(posedge snoop_clk) begin
    if (!rst_n) begin
      snp_addr <= '0;
      snp_targets <= '0;
      snp_dirty <= 1'b0;
      snp_tag <= '0;
    end else if (reading) begin
      snp_addr <= address_word[32:0];
      snp_targets <= target_word[31:0];
      snp_dirty <= address_word[33];
      snp_tag <= read_entry;
    end else begin
      snp_addr <= rcl_addr;
      snp_targets <= rcl_targets;
      snp_dirty <= rcl_dirty;
      snp_tag <= rcl_entry;
    end
  end

  // SNOOP CREDITS
  logic spend;
  logic credit_full;
  logic credit_drop;

  assign spend = issue | bypass;
  assign credit_full = snoop_credits == 4'(SNOOP_CREDITS);
  assign credit_drop = credit_in & !spend & credit_full;

  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      snoop_credits <= 4'(SNOOP_CREDITS);
    end else begin
      snoop_credits <= snoop_credits - 4'(spend) + 4'(credit_in & !credit_drop);
    end
  end

  // ACKNOWLEDGE CHECK
  // An acknowledge counts only for an entry whose snoop has been on the port.
  logic [ENTRIES-1:0] outstanding;
  logic               ack_hit;

  assign ack_hit = ack_in_valid & outstanding[ack_in_entry];

  always_ff @(posedge core_clk) begin
    for (int bank = 0; bank < 4; bank++) begin
      if (!rst_n) begin
        ack_valid[bank] <= 1'b0;
      end else begin
        ack_valid[bank] <= ack_hit & (ack_in_entry[6:5] == 2'(bank));
      end
    end
  end

  always_ff @(posedge core_clk) begin
    ack_slot <= ack_in_entry[4:0];
  end

  // WAITING AND OUTSTANDING MAPS
  // A group of 8 map bits is clocked when a recall arrives for it, whether
  // or not it bypasses, because the bypass decision comes too late for the
  // clock gate.
  logic [ENTRIES-1:0] waiting_set;
  logic [ENTRIES-1:0] outstanding_set;
  logic [ENTRIES-1:0] outstanding_clear;

  always_comb begin
    for (int entry = 0; entry < ENTRIES; entry++) begin
      waiting_set[entry] = store & (rcl_entry == 7'(entry));
      outstanding_set[entry] = snp_valid & (snp_tag == 7'(entry));
      outstanding_clear[entry] = ack_hit & (ack_in_entry == 7'(entry));
    end
  end

  for (genvar group = 0; group < GROUPS; group++) begin : g_map
    logic [7:0] waiting_bits;
    logic [7:0] outstanding_bits;
    logic       waiting_change;
    logic       outstanding_change;
    logic       waiting_clk;
    logic       outstanding_clk;

    assign waiting_change = (rcl_valid & (rcl_entry[6:3] == 4'(group))) | (reading & (read_entry[6:3] == 4'(group)));
    assign outstanding_change = (snp_valid & (snp_tag[6:3] == 4'(group))) | (ack_hit & (ack_in_entry[6:3] == 4'(group)));

    wsf_clock_gate u_waiting_gate (
      .clk      (core_clk),
      .enable   (waiting_change | !rst_n),
      .test_mode(test_mode),
      .gated_clk(waiting_clk)
    );

    always_ff @(posedge waiting_clk) begin
      if (!rst_n) begin
        waiting_bits <= '0;
      end else begin
        waiting_bits <= (waiting_bits | waiting_set[group*8 +: 8]) & ~in_flight[group*8 +: 8];
      end
    end

    wsf_clock_gate u_outstanding_gate (
      .clk      (core_clk),
      .enable   (outstanding_change | !rst_n),
      .test_mode(test_mode),
      .gated_clk(outstanding_clk)
    );

    always_ff @(posedge outstanding_clk) begin
      if (!rst_n) begin
        outstanding_bits <= '0;
      end else begin
        outstanding_bits <= (outstanding_bits | outstanding_set[group*8 +: 8]) & ~outstanding_clear[group*8 +: 8];
      end
    end

    assign waiting[group*8 +: 8] = waiting_bits;
    assign outstanding[group*8 +: 8] = outstanding_bits;
  end

  // OCCUPANCY
  logic occupancy_clk;

  wsf_clock_gate u_occupancy_gate (
    .clk      (core_clk),
    .enable   (rcl_valid | ack_hit | !rst_n),
    .test_mode(test_mode),
    .gated_clk(occupancy_clk)
  );

  always_ff @(posedge occupancy_clk) begin
    if (!rst_n) begin
      occupancy <= '0;
    end else begin
      occupancy <= occupancy + 8'(rcl_valid) - 8'(ack_hit);
    end
  end

  // EVENTS
  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      recalled <= 1'b0;
      drop_ack <= 1'b0;
      drop_credit <= 1'b0;
    end else begin
      recalled <= rcl_valid;
      drop_ack <= ack_in_valid & !ack_hit;
      drop_credit <= credit_drop;
    end
  end

endmodule
