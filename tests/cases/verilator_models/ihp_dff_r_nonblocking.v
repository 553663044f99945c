// Flip-flop primitive of the kit as a module with a nonblocking update

module ihp_dff_r (q, v, clk, d, r, xcr);

  output reg q;
  input v;
  input clk;
  input d;
  input r;
  input xcr;

  always @(posedge clk or posedge r)
    if (r)
      q <= 1'b0;
    else
      q <= d;

endmodule
