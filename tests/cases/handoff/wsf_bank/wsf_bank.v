module wsf_bank (core_clk,
    req_valid,
    res_valid);
 input core_clk;
 input req_valid;
 output res_valid;

 wire req_valid_n;

 INVx1_ASAP7_75t_R u_inv (.A(req_valid),
    .Y(req_valid_n));
 SDFHx1_ASAP7_75t_L \res_valid_q$_DFF_P_  (.CLK(core_clk),
    .D(req_valid_n),
    .QN(res_valid));
 // written as the routing stage wrote it, with fill and taps left in
 FILLER_ASAP7_75t_R FILLER_0_10 ();
 TAPCELL_ASAP7_75t_R PHY_EDGE_ROW_0_Left_320 ();
endmodule
