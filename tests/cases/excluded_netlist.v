module excluded_netlist (
  input  clk,
  input  scan_en,
  input  a,
  input  b,
  input  c,
  input  d,
  output q_n
);

  wire nand_ab;
  wire inv_c;
  wire aoi;
  wire tie_low;

  NAND2xp5_ASAP7_75t_R u_nand (.A(a), .B(b), .Y(nand_ab));
  INVx1_ASAP7_75t_R u_inv (.A(c), .Y(inv_c));
  TIELOx1_ASAP7_75t_L u_tie (.L(tie_low));

  // three inputs in the AND group
  AOI31xp67_ASAP7_75t_R u_aoi (.A1(nand_ab), .A2(inv_c), .A3(d), .B(a), .Y(aoi));

  SDFHx1_ASAP7_75t_L \state_q_reg[0] (.CLK(clk), .D(aoi), .SE(scan_en), .SI(tie_low), .QN(q_n));

endmodule
