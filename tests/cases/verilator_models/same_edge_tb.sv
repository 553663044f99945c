// Same-edge reader testbench

`timescale 1ns/1ps

module same_edge_tb;

  localparam logic [31:0] WORD0 = 32'h0000_AAAA;
  localparam logic [31:0] WORD1 = 32'h0000_5555;

  logic        clk = 1'b0;
  logic        rst_n = 1'b0;
  logic        d = 1'b0;
  wire         launched;
  wire         scan_reader;
  wire         plain_reader;
  wire  [31:0] sram_reader;
  int          errors = 0;

  same_edge dut (.*);

  always #5 clk = !clk;

  task automatic expect_bit(input string name, input logic got, input logic want);
    if (got === want) begin
      $display("pass  %s is %b", name, got);
    end else begin
      $display("FAIL  %s is %b, expected %b", name, got, want);
      errors++;
    end
  endtask

  initial begin
    // Fill the two SRAM words that the launched bit selects
    dut.u_sram.i_SRAM_1P_behavioral_bm_bist.memory[0] = WORD0;
    dut.u_sram.i_SRAM_1P_behavioral_bm_bist.memory[1] = WORD1;

    // Leave reset between edges
    repeat (2) @(negedge clk);
    rst_n = 1'b1;
    @(negedge clk);

    // Launch a one at the next edge, which no reader may take before the edge after it
    d = 1'b1;
    @(negedge clk);
    $display("launch edge");
    expect_bit("launching flip-flop", launched, 1'b1);
    expect_bit("scan flip-flop reader", scan_reader, 1'b0);
    expect_bit("plain flip-flop reader", plain_reader, 1'b0);
    expect_bit("SRAM read of the old address", sram_reader === WORD0, 1'b1);
    @(negedge clk);
    $display("edge after the launch");
    expect_bit("scan flip-flop reader", scan_reader, 1'b1);
    expect_bit("plain flip-flop reader", plain_reader, 1'b1);
    expect_bit("SRAM read of the new address", sram_reader === WORD1, 1'b1);

    if (errors == 0) begin
      $display("SAME EDGE PASS");
    end else begin
      $display("SAME EDGE FAIL: %0d checks failed", errors);
    end
    $finish;
  end

endmodule
