// Netlist with a cell that no library describes
module unknown_cell (a, b, y);
  input a, b;
  output y;
  wire n;

  sg13g2_nand2_1 u_nand (.A(a), .B(b), .Y(n));
  sg13g2_majority_1 u_odd (.A(n), .B(a), .C(b), .X(y));
endmodule
