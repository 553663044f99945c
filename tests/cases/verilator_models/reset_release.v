// Register behind a kit reset synchronizer

module reset_release (
  input  clk,
  input  rst_n,
  output synchronized,
  output released
);

  wire high;
  wire low;
  wire meta;
  wire synchronized_buffered;

  sg13g2_tiehi u_high (.L_HI(high));
  sg13g2_tielo u_low (.L_LO(low));

  // Synchronize the reset release with two scan flip-flops
  sg13g2_sdfrbpq_1 u_meta (.Q(meta), .CLK(clk), .D(high), .RESET_B(rst_n), .SCD(low), .SCE(low));
  sg13g2_sdfrbpq_1 u_sync (.Q(synchronized), .CLK(clk), .D(meta), .RESET_B(rst_n), .SCD(low), .SCE(low));

  // Release one register through a buffer, as the reset tree does
  sg13g2_buf_1 u_reset_buffer (.X(synchronized_buffered), .A(synchronized));
  sg13g2_sdfrbpq_1 u_released (.Q(released), .CLK(clk), .D(high), .RESET_B(synchronized_buffered), .SCD(low), .SCE(low));

endmodule
