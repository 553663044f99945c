// Small scan design with known redundant, tied and blocked faults
module scan_small (clk, rst_n, scan_en, test_mode, scan_in, a, b, c, d, e, y, z, scan_out);
  input clk, rst_n, scan_en, test_mode, scan_in, a, b, c, d, e;
  output y, z, scan_out;
  wire one, zero, meta, sync, rst, na, ab, nac, bc, f, blk, x, gclk, g, q;

  // Reset synchronizer, bypassed in test mode
  sg13g2_tiehi u_one (.L_HI(one));
  sg13g2_sdfrbpq_1 u_meta (.CLK(clk), .D(one), .RESET_B(rst_n), .SCD(scan_in), .SCE(scan_en), .Q(meta));
  sg13g2_sdfrbpq_1 u_sync (.CLK(clk), .D(meta), .RESET_B(rst_n), .SCD(meta), .SCE(scan_en), .Q(sync));
  sg13g2_mux2_1 u_bypass (.A0(sync), .A1(rst_n), .S(test_mode), .X(rst));

  // Majority with its consensus term bc, which is redundant
  sg13g2_inv_1 u_na (.A(a), .Y(na));
  sg13g2_and2_1 u_ab (.A(a), .B(b), .X(ab));
  sg13g2_and2_1 u_nac (.A(na), .B(c), .X(nac));
  sg13g2_and2_1 u_bc (.A(b), .B(c), .X(bc));
  sg13g2_or3_1 u_f (.A(ab), .B(nac), .C(bc), .X(f));

  // The branch of d into u_blk is blocked by a tied-low input
  sg13g2_tielo u_zero (.L_LO(zero));
  sg13g2_and2_1 u_blk (.A(zero), .B(d), .X(blk));
  sg13g2_xor2_1 u_x (.A(f), .B(blk), .X(x));
  sg13g2_sdfrbpq_1 u_y (.CLK(clk), .D(x), .RESET_B(rst), .SCD(sync), .SCE(scan_en), .Q(y));

  // Toggle register behind a clock gate
  sg13g2_slgcp_1 u_gate (.GATE(e), .SCE(scan_en), .CLK(clk), .GCLK(gclk));
  sg13g2_xor2_1 u_dz (.A(d), .B(q), .X(g));
  sg13g2_sdfrbpq_1 u_z (.CLK(gclk), .D(g), .RESET_B(rst), .SCD(y), .SCE(scan_en), .Q(q));
  sg13g2_buf_1 u_zo (.A(q), .X(z));
  sg13g2_buf_1 u_so (.A(q), .X(scan_out));
endmodule
