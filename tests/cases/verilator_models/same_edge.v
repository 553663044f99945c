// Same-edge readers of kit flip-flops

module same_edge (
  input         clk,
  input         rst_n,
  input         d,
  output        launched,
  output        scan_reader,
  output        plain_reader,
  output [31:0] sram_reader
);

  wire high;
  wire low;

  sg13g2_tiehi u_high (.L_HI(high));
  sg13g2_tielo u_low (.L_LO(low));

  // Launch a value at one edge
  sg13g2_sdfrbpq_1 u_launch (.Q(launched), .CLK(clk), .D(d), .RESET_B(rst_n), .SCD(low), .SCE(low));

  // Read it through the scan multiplexer of a scan flip-flop
  sg13g2_sdfrbpq_1 u_scan_reader (.Q(scan_reader), .CLK(clk), .D(launched), .RESET_B(rst_n), .SCD(low), .SCE(low));

  // Read it with a plain flip-flop, as in the synthesized netlist
  sg13g2_dfrbpq_1 u_plain_reader (.Q(plain_reader), .CLK(clk), .D(launched), .RESET_B(rst_n));

  // Read it as the address of an SRAM macro
  RM_IHPSG13_1P_256x32_c2_bm_bist u_sram (
    .A_CLK       (clk),
    .A_MEN       (high),
    .A_WEN       (low),
    .A_REN       (high),
    .A_ADDR      ({low, low, low, low, low, low, low, launched}),
    .A_DIN       ({32{low}}),
    .A_DLY       (high),
    .A_DOUT      (sram_reader),
    .A_BM        ({32{low}}),
    .A_BIST_CLK  (low),
    .A_BIST_EN   (low),
    .A_BIST_MEN  (low),
    .A_BIST_WEN  (low),
    .A_BIST_REN  (low),
    .A_BIST_ADDR ({8{low}}),
    .A_BIST_DIN  ({32{low}}),
    .A_BIST_BM   ({32{low}})
  );

endmodule
