module small_block (clk,
    d,
    spare,
    q);
 input clk;
 input d;
 input spare;
 output q;

 wire one;

 sg13g2_tiehi tie (.L_HI(one));
 sg13g2_dfrbpq_1 \u_capture.value$_DFF_PN0_  (.CLK(clk),
    .D(d),
    .RESET_B(one),
    .Q(q));
endmodule
