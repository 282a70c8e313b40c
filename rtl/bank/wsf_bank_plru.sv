// Pseudo-LRU tree bits of every set, held in flip-flops.
module wsf_bank_plru
  import wsf_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  test_mode,

  // READ IN RD
  input  logic [7:0]            read_set,
  output logic [PLRU_NODES-1:0] read_bits,

  // UPDATE FROM SEL
  input  logic                  update,
  input  logic [PLRU_NODES-1:0] update_bits,

  // WRITE STAGE
  input  logic                  init_write,
  input  logic [7:0]            wr_set
);

  logic                  write_valid;
  logic [PLRU_NODES-1:0] write_bits;
  logic [PLRU_NODES-1:0] tree [SETS];

  // WRITE STAGE
  // The bits are written in the cycle of the array write, at its set. The
  // write bits are zero without an update, and initialization writes them.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_valid <= 1'b0;
    end else begin
      write_valid <= update;
    end
  end

  always_ff @(posedge clk) begin
    write_bits <= update_bits & {PLRU_NODES{update}};
  end

  // SETS
  for (genvar s = 0; s < SETS; s++) begin : g_set
    logic [PLRU_NODES-1:0] bits;
    logic                  set_clk;

    wsf_clock_gate u_gate (
      .clk      (clk),
      .enable   ((init_write || write_valid) && wr_set == 8'(s)),
      .test_mode(test_mode),
      .gated_clk(set_clk)
    );

    always_ff @(posedge set_clk) begin
      bits <= write_bits;
    end

    assign tree[s] = bits;
  end

  assign read_bits = tree[read_set];

endmodule
