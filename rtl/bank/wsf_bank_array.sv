// Array macros with their initialization, read slots and write slots.
module wsf_bank_array
  import wsf_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  test_mode,

  // READ SLOT
  input  logic                  issue,
  input  logic [7:0]            issue_set,
  output logic [MACROS*128-1:0] read_word,

  // WRITE FROM UPD
  input  logic [MACROS-1:0]     write_macro,
  input  logic [7:0]            write_set,
  input  logic [127:0]          write_word,

  // WRITE STAGE
  output logic                  init_write,
  output logic [7:0]            wr_set,
  output logic                  init_done
);

  logic [MACROS-1:0] wr_enable;
  logic [127:0]      wr_word;
  logic              wr_clk;
  logic              done_next;
  logic [7:0]        address;

  // INITIALIZATION AND WRITE STAGE
  // The first cycle after reset writes nothing, so that the write word has
  // been loaded from the cleared UPD lane selects before set 0 is written.
  assign done_next = init_done || (init_write && wr_set == 8'hff);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      init_done <= 1'b0;
      init_write <= 1'b0;
      wr_enable <= '0;
      wr_set <= '0;
    end else begin
      init_done <= done_next;
      init_write <= !done_next;
      wr_enable <= write_macro | {MACROS{!done_next}};
      wr_set <= init_done ? write_set : wr_set + 8'(init_write);
    end
  end

  wsf_clock_gate u_word_gate (
    .clk      (clk),
    .enable   (write_macro != '0 || !init_done),
    .test_mode(test_mode),
    .gated_clk(wr_clk)
  );

  always_ff @(posedge wr_clk) begin
    wr_word <= write_word;
  end

  // MACROS
  assign address = issue ? issue_set : wr_set;

  for (genvar m = 0; m < MACROS; m++) begin : g_macro
    wsf_sram_256x128 u_sram (
      .clk   (clk),
      .enable(issue || wr_enable[m]),
      .write (wr_enable[m]),
      .addr  (address),
      .wdata (wr_word),
      .rdata (read_word[m*128 +: 128])
    );
  end

endmodule
