// Mesh ready flip-flop and its duplicate for the internal enables.
module wsf_throttle (
  input  logic       core_clk,
  input  logic       core_rst_n,
  input  logic [3:0] init_done,
  input  logic [3:0] bank_room,
  input  logic [7:0] occupancy,
  input  logic [7:0] threshold,
  output logic       mesh_req_ready,
  output logic       ready
);

  logic ready_next;

  assign ready_next = (&init_done) & (&bank_room) & (occupancy <= threshold);

  // Both flip-flops are kept so that the port flip-flop drives the pin alone.
  logic port_ready;
  logic internal_ready;

  (* keep *)
  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      port_ready <= 1'b0;
    end else begin
      port_ready <= ready_next;
    end
  end

  (* keep *)
  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      internal_ready <= 1'b0;
    end else begin
      internal_ready <= ready_next;
    end
  end

  assign mesh_req_ready = port_ready;
  assign ready = internal_ready;

endmodule
