// Reset release testbench

`timescale 1ns/1ps

module reset_release_tb;

  logic clk = 1'b0;
  logic rst_n = 1'b0;
  wire  synchronized;
  wire  released;
  int   errors = 0;

  reset_release dut (.*);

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
    // Release the reset between edges
    repeat (2) @(negedge clk);
    rst_n = 1'b1;

    // Check each edge after the release
    @(negedge clk);
    $display("edge 1 after the release");
    expect_bit("synchronizer output", synchronized, 1'b0);
    @(negedge clk);
    $display("edge 2, the synchronizer output rises");
    expect_bit("synchronizer output", synchronized, 1'b1);
    expect_bit("register behind the synchronizer", released, 1'b0);
    @(negedge clk);
    $display("edge 3, the register leaves reset");
    expect_bit("register behind the synchronizer", released, 1'b1);

    if (errors == 0) begin
      $display("SAME EDGE PASS");
    end else begin
      $display("SAME EDGE FAIL: %0d checks failed", errors);
    end
    $finish;
  end

endmodule
