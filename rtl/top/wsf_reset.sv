// Core reset pipeline from the west edge to the banks and the centre logic.
module wsf_reset (
  input  logic       core_clk,
  input  logic       core_rst_n,
  output logic [3:0] bank_rst_n,     // to each bank's reset pin
  output logic       centre_rst_n
);

  // WEST EDGE STAGE
  logic edge_rst_n;

  always_ff @(posedge core_clk) begin
    edge_rst_n <= core_rst_n;
  end

  // SECOND STAGE
  // The copies share one input, so each is kept to stop synthesis merging
  // them. Placement can then put every bank's copy beside that bank.
  for (genvar bank = 0; bank < 4; bank++) begin : g_bank
    (* keep *)
    always_ff @(posedge core_clk) begin
      bank_rst_n[bank] <= edge_rst_n;
    end
  end

  (* keep *)
  always_ff @(posedge core_clk) begin
    centre_rst_n <= edge_rst_n;
  end

endmodule
