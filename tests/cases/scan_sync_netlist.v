// Two reset-gated synchronizers from reg_clk to core_clk, flattened as synthesis leaves them.
module scan_sync_case (
  input        core_clk,
  input        reg_clk,
  input        rst_n,
  input        ack_in,
  input        request_in,
  input        data_in,
  input        scan_en,
  input  [3:0] scan_in,
  output [3:0] scan_out,
  output       ack_out,
  output       request_out,
  output       data_out
);

  wire low;
  wire ack_n;
  wire request_n;
  wire ack_gated;
  wire request_gated;
  wire ack_stage1_n;
  wire request_stage1_n;
  wire ack_stage1_gated;
  wire request_stage1_gated;
  wire data_a_n;

  TIELOx1_ASAP7_75t_L tie (.L(low));

  // reg_clk sources
  SDFHx1_ASAP7_75t_L ack_reg (.CLK(reg_clk), .D(ack_in), .SE(scan_en), .SI(low), .QN(ack_n));
  SDFHx1_ASAP7_75t_L request_reg (.CLK(reg_clk), .D(request_in), .SE(scan_en), .SI(low), .QN(request_n));

  // Synchronous reset in front of each first stage
  AND2x2_ASAP7_75t_L ack_gate (.A(rst_n), .B(ack_n), .Y(ack_gated));
  AND2x2_ASAP7_75t_L request_gate (.A(rst_n), .B(request_n), .Y(request_gated));
  SDFHx1_ASAP7_75t_L \u_ack_sync.stage1$_SDFF_PN0_  (.CLK(core_clk), .D(ack_gated), .SE(scan_en), .SI(low), .QN(ack_stage1_n));
  SDFHx1_ASAP7_75t_L \u_request_sync.stage1$_SDFF_PN0_  (.CLK(core_clk), .D(request_gated), .SE(scan_en), .SI(low), .QN(request_stage1_n));

  // Second stages, named after the wrapper outputs
  AND2x2_ASAP7_75t_L ack_stage1_gate (.A(rst_n), .B(ack_stage1_n), .Y(ack_stage1_gated));
  AND2x2_ASAP7_75t_L request_stage1_gate (.A(rst_n), .B(request_stage1_n), .Y(request_stage1_gated));
  SDFHx1_ASAP7_75t_L \ack_sync$_SDFF_PN0_  (.CLK(core_clk), .D(ack_stage1_gated), .SE(scan_en), .SI(low), .QN(ack_out));
  SDFHx1_ASAP7_75t_L \request_sync$_SDFF_PN0_  (.CLK(core_clk), .D(request_stage1_gated), .SE(scan_en), .SI(low), .QN(request_out));

  // core_clk data
  SDFHx1_ASAP7_75t_L data_a_reg (.CLK(core_clk), .D(data_in), .SE(scan_en), .SI(low), .QN(data_a_n));
  SDFHx1_ASAP7_75t_L data_b_reg (.CLK(core_clk), .D(data_a_n), .SE(scan_en), .SI(low), .QN(data_out));

endmodule
