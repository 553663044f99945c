// Two clock gates, one enabled straight from a flip-flop and one through six cells
module deep_enable (clk, rst_n, a, b, c, y, z);
  input clk, rst_n, a, b, c;
  output y, z;
  wire zero, ready, near_clk, far_clk, n1, n2, n3, n4, n5, n6;

  sg13g2_tielo u_zero (.L_LO(zero));
  sg13g2_dfrbpq_1 u_ready (.CLK(clk), .D(a), .RESET_B(rst_n), .Q(ready));

  // Enable from the flip-flop
  sg13g2_slgcp_1 u_gate_near (.CLK(clk), .GATE(ready), .SCE(zero), .GCLK(near_clk));
  sg13g2_dfrbpq_1 u_near (.CLK(near_clk), .D(b), .RESET_B(rst_n), .Q(y));

  // Enable through six cells
  sg13g2_inv_1 u_chain1 (.A(ready), .Y(n1));
  sg13g2_nand2_1 u_chain2 (.A(n1), .B(b), .Y(n2));
  sg13g2_nor2_1 u_chain3 (.A(n2), .B(c), .Y(n3));
  sg13g2_xor2_1 u_chain4 (.A(n3), .B(b), .X(n4));
  sg13g2_nand2_1 u_chain5 (.A(n4), .B(a), .Y(n5));
  sg13g2_inv_1 u_chain6 (.A(n5), .Y(n6));
  sg13g2_slgcp_1 u_gate_far (.CLK(clk), .GATE(n6), .SCE(zero), .GCLK(far_clk));
  sg13g2_dfrbpq_1 u_far (.CLK(far_clk), .D(c), .RESET_B(rst_n), .Q(z));
endmodule
