// Mesh ready flip-flop and its duplicate for the internal enables.
module wsf_throttle (
  input  logic       core_clk,
  input  logic       port_rst_n,     // core_rst_n at the port, not pipelined
  input  logic [3:0] init_done,
  input  logic [3:0] bank_room,
  input  logic [7:0] occupancy,
  input  logic [7:0] threshold,
  output logic       mesh_req_ready,
  output logic       ready
);

  // RESET DRAIN
  // The ready flip-flops leave reset three cycles before the banks, and
  // init_done keeps its old value until the banks' own reset has arrived.
  // Ready therefore also waits as many cycles as the reset pipeline is long.
  logic [2:0] drain;

  always_ff @(posedge core_clk) begin
    if (!port_rst_n) begin
      drain <= '0;
    end else begin
      drain <= {drain[1:0], 1'b1};
    end
  end

  // The term is kept as one net so that the port reset, which arrives late
  // from the west edge, meets it in the last gate before the flip-flops.
  (* keep *)
  logic ready_next;

  assign ready_next = drain[2] & (&init_done) & (&bank_room) & (occupancy <= threshold);

  // Both flip-flops are kept so that the port flip-flop drives the pin alone.
  logic port_ready;
  logic internal_ready;

  (* keep *)
  always_ff @(posedge core_clk) begin
    if (!port_rst_n) begin
      port_ready <= 1'b0;
    end else begin
      port_ready <= ready_next;
    end
  end

  (* keep *)
  always_ff @(posedge core_clk) begin
    if (!port_rst_n) begin
      internal_ready <= 1'b0;
    end else begin
      internal_ready <= ready_next;
    end
  end

  assign mesh_req_ready = port_ready;
  assign ready = internal_ready;

endmodule
