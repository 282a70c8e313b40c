module slvt_netlist (
  input  clk,
  input  scan_en,
  input  a,
  input  b,
  input  c,
  input  [7:0] addr,
  output q_n,
  output [127:0] rdata
);

  wire nand_ab;
  wire inv_c;
  wire nor_out;
  wire fast_a;
  wire fast_b;
  wire tie_low;

  // seven standard cells, three of them SLVT
  NAND2xp5_ASAP7_75t_SL u_nand (.A(a), .B(b), .Y(nand_ab));
  INVx1_ASAP7_75t_SL u_inv (.A(c), .Y(inv_c));
  NOR2xp67_ASAP7_75t_R u_nor (.A(nand_ab), .B(inv_c), .Y(nor_out));
  BUFx2_ASAP7_75t_SL u_fast_a (.A(a), .Y(fast_a));
  BUFx2_ASAP7_75t_L u_fast_b (.A(b), .Y(fast_b));
  TIELOx1_ASAP7_75t_L u_tie (.L(tie_low));
  SDFHx1_ASAP7_75t_L \state_q_reg[0] (.CLK(clk), .D(nor_out), .SE(scan_en), .SI(tie_low), .QN(q_n));

  // left out of the share
  DECAPx1_ASAP7_75t_SL u_decap ();
  FILLERxp5_ASAP7_75t_R u_fill ();
  TAPCELL_ASAP7_75t_L u_tap ();
  fakeram_256x128 u_macro (.clk(clk), .ce_in(fast_a), .we_in(fast_b), .addr_in(addr), .wd_in(128'b0), .rd_out(rdata));

endmodule
