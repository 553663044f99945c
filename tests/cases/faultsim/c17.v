// ISCAS-85 c17 in IHP SG13G2 two-input NAND gates
module c17 (N1, N2, N3, N6, N7, N22, N23);
  input N1, N2, N3, N6, N7;
  output N22, N23;
  wire N10, N11, N16, N19;

  sg13g2_nand2_1 g10 (.A(N1), .B(N3), .Y(N10));
  sg13g2_nand2_1 g11 (.A(N3), .B(N6), .Y(N11));
  sg13g2_nand2_1 g16 (.A(N2), .B(N11), .Y(N16));
  sg13g2_nand2_1 g19 (.A(N11), .B(N7), .Y(N19));
  sg13g2_nand2_1 g22 (.A(N10), .B(N16), .Y(N22));
  sg13g2_nand2_1 g23 (.A(N16), .B(N19), .Y(N23));
endmodule
