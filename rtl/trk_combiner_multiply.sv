// Combiner multiply-add

module trk_combiner_multiply #(
  parameter int A_WIDTH = 18,
  parameter int B_WIDTH = 17,
  parameter int C_WIDTH = 32,
  parameter int SPLIT   = 8,
  localparam int P_WIDTH = A_WIDTH + B_WIDTH + 1
) (
  input  logic                      clk,
  input  logic                      rst_n,
  input  logic                      load,
  input  logic                      enable,
  input  logic signed [A_WIDTH-1:0] a,
  input  logic signed [B_WIDTH-1:0] b,
  input  logic signed [C_WIDTH-1:0] c,
  output logic signed [P_WIDTH-1:0] p
);

  localparam int HIGH = B_WIDTH - SPLIT;

  logic signed [A_WIDTH-1:0]      a_q;
  logic signed [B_WIDTH-1:0]      b_q;
  logic signed [C_WIDTH-1:0]      c_q;
  logic signed [P_WIDTH-1:0]      low_sum;
  logic signed [A_WIDTH+HIGH-1:0] high_product;

  // Hold the operands between issues so that the array does not toggle
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      a_q <= '0;
      b_q <= '0;
      c_q <= '0;
    end else if (load) begin
      a_q <= a;
      b_q <= b;
      c_q <= c;
    end
  end

  // Form the two partial products, the addend with the low one
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      low_sum      <= '0;
      high_product <= '0;
    end else if (enable) begin
      low_sum      <= P_WIDTH'(a_q * $signed({1'b0, b_q[SPLIT-1:0]})) + P_WIDTH'(c_q);
      high_product <= a_q * $signed(b_q[B_WIDTH-1:SPLIT]);
    end
  end

  // Add the partial products
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      p <= '0;
    end else if (enable) begin
      p <= (P_WIDTH'(high_product) <<< SPLIT) + low_sum;
    end
  end

endmodule
