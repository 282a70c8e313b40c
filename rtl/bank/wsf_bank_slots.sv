// Recall slots: victims whose recalls have not been acknowledged.
module wsf_bank_slots
  import wsf_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_mode,

  // RELEASE PINS
  input  logic        ack_valid,
  input  logic [4:0]  ack_slot,

  // MATCH AND FREE SLOT IN CHK
  input  logic [7:0]  query_set,
  input  logic [22:0] query_tag,
  output logic        match,
  output logic        free,
  output logic [4:0]  free_index,

  // ALLOCATION IN SEL
  input  logic        allocate,
  input  logic [4:0]  allocate_index,
  input  logic [7:0]  allocate_set,
  input  logic [22:0] allocate_tag
);

  logic             release_valid;
  logic [4:0]       release_index;
  logic [SLOTS-1:0] busy;
  logic [SLOTS-1:0] busy_next;
  logic [SLOTS-1:0] hits;
  logic             busy_clk;

  // RELEASE REGISTER
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      release_valid <= 1'b0;
    end else begin
      release_valid <= ack_valid;
    end
  end

  always_ff @(posedge clk) begin
    release_index <= ack_slot;
  end

  // BUSY BITS
  always_comb begin
    busy_next = busy;
    if (allocate) begin
      busy_next[allocate_index] = 1'b1;
    end
    if (release_valid) begin
      busy_next[release_index] = 1'b0;
    end
  end

  wsf_clock_gate u_busy_gate (
    .clk      (clk),
    .enable   (allocate || release_valid || !rst_n),
    .test_mode(test_mode),
    .gated_clk(busy_clk)
  );

  always_ff @(posedge busy_clk) begin
    if (!rst_n) begin
      busy <= '0;
    end else begin
      busy <= busy_next;
    end
  end

  // SLOT CONTENTS
  for (genvar s = 0; s < SLOTS; s++) begin : g_slot
    logic [7:0]  slot_set;
    logic [22:0] slot_tag;
    logic        slot_clk;

    wsf_clock_gate u_gate (
      .clk      (clk),
      .enable   (allocate && allocate_index == 5'(s)),
      .test_mode(test_mode),
      .gated_clk(slot_clk)
    );

    always_ff @(posedge slot_clk) begin
      slot_set <= allocate_set;
      slot_tag <= allocate_tag;
    end

    assign hits[s] = busy[s] && slot_set == query_set && slot_tag == query_tag;
  end

  assign match = hits != '0;

  // LOWEST FREE SLOT
  always_comb begin
    free = 1'b0;
    free_index = '0;
    for (int s = SLOTS - 1; s >= 0; s--) begin
      if (!busy[s]) begin
        free = 1'b1;
        free_index = 5'(s);
      end
    end
  end

endmodule
