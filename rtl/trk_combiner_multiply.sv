// Combiner multiply-add

module trk_combiner_multiply #(
  parameter int A_WIDTH = 18,
  parameter int B_WIDTH = 16,
  parameter int C_WIDTH = 32,
  parameter int P_WIDTH = 34,
  parameter int BLOCK   = 12
) (
  input  logic                      clk,
  input  logic                      rst_n,
  input  logic                      load,
  input  logic                      enable,
  input  logic                      negate,
  input  logic signed [A_WIDTH-1:0] a,
  input  logic signed [B_WIDTH-1:0] b,
  input  logic signed [C_WIDTH-1:0] c,
  output logic signed [P_WIDTH-1:0] p,
  output logic signed [P_WIDTH-1:0] p_next
);

  localparam int DIGITS = B_WIDTH / 2;
  localparam int ROWS = DIGITS + 2;
  localparam int BLOCKS = (P_WIDTH + BLOCK - 1) / BLOCK;
  localparam int WIDTH = BLOCK * BLOCKS;

  // Rows left after each level of 3:2 compression
  function automatic int rows_after(input int level);
    int count;
    count = ROWS;
    for (int l = 0; l < level; l++) begin
      count = 2 * (count / 3) + count % 3;
    end
    return count;
  endfunction

  function automatic int tree_levels();
    int level;
    level = 0;
    while (rows_after(level) > 2) begin
      level++;
    end
    return level;
  endfunction

  localparam int LEVELS = tree_levels();

  // Fold the sign bits of every row into one constant
  // Each row is stored with its sign bit inverted, which adds 2^(w-1) to it, so
  // the constant takes those offsets back out and no row needs sign extension.
  function automatic logic [WIDTH-1:0] sign_constant();
    logic [WIDTH-1:0] constant;
    constant = '0;
    for (int d = 0; d < DIGITS; d++) begin
      constant = constant - (WIDTH'(1) << (A_WIDTH + 2 * d));
    end
    constant = constant - (WIDTH'(1) << (C_WIDTH - 1));
    return constant;
  endfunction

  logic signed [A_WIDTH-1:0] a_q;
  logic [DIGITS-1:0]         one_q;
  logic [DIGITS-1:0]         two_q;
  logic [DIGITS-1:0]         negative_q;
  logic signed [C_WIDTH-1:0] c_q;

  // Recode the second operand into radix-4 Booth digits as it is loaded
  // The digit selects then come straight from flip-flops into the partial
  // products. Negating every digit negates the product.
  logic [DIGITS-1:0] one;
  logic [DIGITS-1:0] two;
  logic [DIGITS-1:0] negative;

  always_comb begin
    for (int d = 0; d < DIGITS; d++) begin
      logic high;
      logic middle;
      logic low;
      high = b[2*d+1];
      middle = b[2*d];
      low = d == 0 ? 1'b0 : b[2*d-1];
      one[d] = middle ^ low;
      two[d] = (high ^ middle) & ~(middle ^ low);
      negative[d] = high ^ negate;
    end
  end

  // Hold the operands between issues so that the array does not toggle
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      a_q <= '0;
      one_q <= '0;
      two_q <= '0;
      negative_q <= '0;
      c_q <= '0;
    end else if (load) begin
      a_q <= a;
      one_q <= one;
      two_q <= two;
      negative_q <= negative;
      c_q <= c;
    end
  end

  // Form the partial products, the addend and the constant, then compress
  // three rows into two until two are left
  logic [WIDTH-1:0] sum_row;
  logic [WIDTH-1:0] carry_row;

  always_comb begin
    logic [WIDTH-1:0] rows [ROWS];
    logic [WIDTH-1:0] next [ROWS];
    logic [WIDTH-1:0] increment;
    increment = '0;
    for (int d = 0; d < DIGITS; d++) begin
      logic [A_WIDTH:0] row;
      row = ({(A_WIDTH+1){one_q[d]}} & {a_q[A_WIDTH-1], a_q}) | ({(A_WIDTH+1){two_q[d]}} & {a_q, 1'b0});
      row = row ^ {(A_WIDTH+1){negative_q[d]}};
      row[A_WIDTH] = ~row[A_WIDTH];
      rows[d] = WIDTH'(row) << (2 * d);
      increment[2*d] = negative_q[d];
    end
    rows[DIGITS] = sign_constant() | increment;
    rows[DIGITS+1] = WIDTH'({~c_q[C_WIDTH-1], c_q[C_WIDTH-2:0]});

    for (int l = 0; l < LEVELS; l++) begin
      for (int r = 0; r < ROWS; r++) begin
        next[r] = '0;
      end
      for (int g = 0; g < ROWS / 3; g++) begin
        if (g < rows_after(l) / 3) begin
          next[2*g] = rows[3*g] ^ rows[3*g+1] ^ rows[3*g+2];
          next[2*g+1] = ((rows[3*g] & rows[3*g+1]) | (rows[3*g] & rows[3*g+2]) | (rows[3*g+1] & rows[3*g+2])) << 1;
        end
      end
      for (int r = 0; r < ROWS; r++) begin
        if (r >= 3 * (rows_after(l) / 3) && r < rows_after(l)) begin
          next[r - rows_after(l) / 3] = rows[r];
        end
      end
      rows = next;
    end
    sum_row = rows[0];
    carry_row = rows[1];
  end

  // Add the two rows in short blocks, keeping the carry out of each
  // The blocks keep every carry chain short enough for an area-mapped adder. A
  // block also notes whether it would pass a carry on, so that the next stage
  // resolves the carries without looking at the sums again.
  logic [WIDTH-1:0]  block_sum;
  logic [BLOCKS-1:0] block_carry;
  logic [BLOCKS-1:0] block_pass;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      block_sum <= '0;
      block_carry <= '0;
      block_pass <= '0;
    end else if (enable) begin
      for (int k = 0; k < BLOCKS; k++) begin
        automatic logic [BLOCK:0] sum;
        sum = {1'b0, sum_row[BLOCK*k +: BLOCK]} + {1'b0, carry_row[BLOCK*k +: BLOCK]};
        block_sum[BLOCK*k +: BLOCK] <= sum[BLOCK-1:0];
        block_carry[k] <= sum[BLOCK];
        block_pass[k] <= &(sum_row[BLOCK*k +: BLOCK] ^ carry_row[BLOCK*k +: BLOCK]);
      end
    end
  end

  // Pass the block carries on
  logic [WIDTH-1:0] total;

  always_comb begin
    logic carry;
    carry = 1'b0;
    for (int k = 0; k < BLOCKS; k++) begin
      total[BLOCK*k +: BLOCK] = block_sum[BLOCK*k +: BLOCK] + BLOCK'(carry);
      carry = block_carry[k] | (carry & block_pass[k]);
    end
  end

  assign p_next = P_WIDTH'(total);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      p <= '0;
    end else if (enable) begin
      p <= p_next;
    end
  end

endmodule
