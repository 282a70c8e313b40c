// Register port flip-flops on reg_clk.
module wsf_reg_port (
  input  logic        reg_clk,
  input  logic        reg_rst_n,
  input  logic        test_mode,
  input  logic        reg_req,
  input  logic        reg_write,
  input  logic [7:0]  reg_addr,
  input  logic [7:0]  reg_wdata,
  output logic        request,
  output logic        request_write,
  output logic [7:0]  request_address,
  output logic [7:0]  request_data,
  input  logic        core_ack,
  input  logic [31:0] core_rdata,
  output logic        reg_ack,
  output logic [31:0] reg_rdata
);

  // REQUEST REGISTER
  always_ff @(posedge reg_clk) begin
    if (!reg_rst_n) begin
      request <= 1'b0;
    end else begin
      request <= reg_req;
    end
  end

  // ACCESS REGISTER
  // Taken in every cycle: the master holds these from the cycle its request
  // rises until the acknowledge, so the copy is stable whenever the core side
  // reads it.
  always_ff @(posedge reg_clk) begin
    if (!reg_rst_n) begin
      request_write <= 1'b0;
      request_address <= '0;
      request_data <= '0;
    end else begin
      request_write <= reg_write;
      request_address <= reg_addr;
      request_data <= reg_wdata;
    end
  end

  // ACKNOWLEDGE
  logic ack_sync;

  wsf_sync u_ack_sync (
    .clk     (reg_clk),
    .rst_n   (reg_rst_n),
    .async_in(core_ack),
    .sync_out(ack_sync)
  );

  always_ff @(posedge reg_clk) begin
    if (!reg_rst_n) begin
      reg_ack <= 1'b0;
    end else begin
      reg_ack <= ack_sync;
    end
  end

  // READ DATA
  // The core-side read data is stable from before its acknowledge rises
  // until the request falls, so it is taken as the synchronized acknowledge
  // of a read rises. A write leaves the last value read in place.
  logic rdata_load;
  logic rdata_clk;

  assign rdata_load = ack_sync & !reg_ack & !request_write;

  wsf_clock_gate u_rdata_gate (
    .clk      (reg_clk),
    .enable   (rdata_load | !reg_rst_n),
    .test_mode(test_mode),
    .gated_clk(rdata_clk)
  );

  always_ff @(posedge rdata_clk) begin
    if (!reg_rst_n) begin
      reg_rdata <= '0;
    end else begin
      reg_rdata <= core_rdata;
    end
  end

endmodule
