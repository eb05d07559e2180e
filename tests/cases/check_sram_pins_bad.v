module bad (clk, rst_n, addr_in, din, q);
  input clk;
  input rst_n;
  input [8:0] addr_in;
  input [15:0] din;
  output q;
  wire [8:0] addr;
  wire [15:0] dout;
  wire one;
  wire zero;
  wire enable;
  wire mixed;
  wire address_q2;
  sg13g2_tiehi tie_high (.L_HI(one));
  sg13g2_tielo tie_low (.L_LO(zero));
  sg13g2_dfrbpq_1 enable_reg (.Q(enable), .CLK(clk), .D(one), .RESET_B(one));
  sg13g2_dfrbpq_1 address_reg0 (.Q(addr[0]), .CLK(clk), .D(addr_in[0]), .RESET_B(rst_n));
  sg13g2_nand2_1 address_gate1 (.Y(addr[1]), .A(addr_in[1]), .B(enable));
  sg13g2_dfrbpq_1 address_reg2 (.Q(address_q2), .CLK(clk), .D(addr_in[2]), .RESET_B(one));
  sg13g2_inv_1 address_inverter2 (.Y(addr[2]), .A(address_q2));
  sg13g2_nand2_1 read_gate (.Y(mixed), .A(dout[3]), .B(enable));
  sg13g2_dfrbpq_1 read_reg (.Q(q), .CLK(clk), .D(mixed), .RESET_B(one));
  RM_IHPSG13_1P_512x16_c2_bm_bist u_macro (
    .A_CLK(clk),
    .A_MEN(enable),
    .A_WEN(zero),
    .A_REN(enable),
    .A_ADDR({ zero, zero, zero, zero, zero, zero, addr[2], addr[1], addr[0] }),
    .A_DIN({ din[15], din[14], din[13], din[12], din[11], din[10], din[9], din[8], din[7], din[6], din[5], din[4], din[3], din[2], din[1], din[0] }),
    .A_DLY(one),
    .A_DOUT({ dout[15], dout[14], dout[13], dout[12], dout[11], dout[10], dout[9], dout[8], dout[7], dout[6], dout[5], dout[4], dout[3], dout[2], dout[1], dout[0] }),
    .A_BM({ one, one, one, one, one, one, one, one, one, one, one, one, one, one, one, one })
  );
endmodule
