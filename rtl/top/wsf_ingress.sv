// Mesh input register, bank hash, dispatch register and bank queue credits.
module wsf_ingress
  import wsf_pkg::*;
(
  input  logic            core_clk,
  input  logic            port_rst_n,     // core_rst_n at the port, not pipelined
  input  logic            rst_n,          // core_rst_n through the reset pipeline
  input  logic            test_mode,
  input  logic            ready,          // duplicate of mesh_req_ready

  // MESH REQUESTS
  input  logic            mesh_req_valid,
  input  logic [32:0]     mesh_req_addr,
  input  logic [1:0]      mesh_req_op,
  input  logic [4:0]      mesh_req_core,
  input  logic [7:0]      mesh_req_txn,
  output logic            accepted,
  output logic [3:0]      bank_room,

  // BANK REQUESTS
  output logic [3:0]      req_valid,
  output logic [7:0]      req_set,
  output logic [22:0]     req_tag,
  output logic [1:0]      req_op,
  output logic [4:0]      req_core,
  output logic [7:0]      req_txn,
  input  logic [3:0]      req_credit
);

  // INPUT REGISTER
  logic        in_load;
  logic        in_clk;
  logic        in_valid;
  logic [32:0] in_addr;
  logic [1:0]  in_op;
  logic [4:0]  in_core;
  logic [7:0]  in_txn;

  assign in_load = mesh_req_valid & ready;

  // The valid flip-flop takes the port reset, so no request is taken from
  // the first cycle of a reset.
  always_ff @(posedge core_clk) begin
    if (!port_rst_n) begin
      in_valid <= 1'b0;
    end else begin
      in_valid <= in_load;
    end
  end

  wsf_clock_gate u_in_gate (
    .clk      (core_clk),
    .enable   (in_load),
    .test_mode(test_mode),
    .gated_clk(in_clk)
  );

  always_ff @(posedge in_clk) begin
    in_addr <= mesh_req_addr;
    in_op <= mesh_req_op;
    in_core <= mesh_req_core;
    in_txn <= mesh_req_txn;
  end

  assign accepted = in_valid;

  // BANK HASH
  logic [1:0] in_bank;
  logic [3:0] dispatch;

  assign in_bank = bank_of(in_addr);

  always_comb begin
    for (int bank = 0; bank < 4; bank++) begin
      dispatch[bank] = in_valid & (in_bank == 2'(bank));
    end
  end

  // DISPATCH REGISTER
  logic dispatch_clk;

  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      req_valid <= '0;
    end else begin
      req_valid <= dispatch;
    end
  end

  wsf_clock_gate u_dispatch_gate (
    .clk      (core_clk),
    .enable   (in_valid),
    .test_mode(test_mode),
    .gated_clk(dispatch_clk)
  );

  always_ff @(posedge dispatch_clk) begin
    req_set <= set_of(in_addr);
    req_tag <= tag_of(in_addr);
    req_op <= in_op;
    req_core <= in_core;
    req_txn <= in_txn;
  end

  // BANK QUEUE CREDITS
  // A bank has room when its credits, with one returning now, cover the
  // request in the input register, the one the port may accept in this cycle
  // and the one it may accept in the next.
  logic [3:0] credits [4];
  logic [3:0] credits_held [4];
  logic [3:0] credits_needed [4];

  always_ff @(posedge core_clk) begin
    for (int bank = 0; bank < 4; bank++) begin
      if (!rst_n) begin
        credits[bank] <= 4'(BANK_QUEUE_DEPTH);
      end else begin
        credits[bank] <= credits[bank] - 4'(dispatch[bank]) + 4'(req_credit[bank]);
      end
    end
  end

  always_comb begin
    for (int bank = 0; bank < 4; bank++) begin
      credits_held[bank] = credits[bank] + 4'(req_credit[bank]);
      credits_needed[bank] = 4'd1 + 4'(ready) + 4'(dispatch[bank]);
      bank_room[bank] = credits_held[bank] >= credits_needed[bank];
    end
  end

endmodule
