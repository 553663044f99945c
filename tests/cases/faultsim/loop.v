// Netlist with a combinational loop
module loop (a, y);
  input a;
  output y;
  wire n1, n2;

  sg13g2_nand2_1 u_first (.A(a), .B(n2), .Y(n1));
  sg13g2_inv_1 u_second (.A(n1), .Y(n2));
  sg13g2_buf_1 u_out (.A(n1), .X(y));
endmodule
