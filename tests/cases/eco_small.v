module eco_small (clk, rst_n, a, b, y);
  input clk;
  input rst_n;
  input a;
  input b;
  output y;
  wire \u_regs.first ;
  wire \u_regs.second ;
  wire both_n;

  sg13g2_dfrbp_1 \u_regs.first$_DFF_PN0_ (.CLK(clk), .RESET_B(rst_n), .D(a), .Q(\u_regs.first ));
  sg13g2_dfrbp_1 \u_regs.second$_DFF_PN0_ (.CLK(clk), .RESET_B(rst_n), .D(b), .Q(\u_regs.second ));
  sg13g2_nand2_1 _1_ (.A(\u_regs.first ), .B(\u_regs.second ), .Y(both_n));
  sg13g2_inv_1 _2_ (.A(both_n), .Y(y));
endmodule
