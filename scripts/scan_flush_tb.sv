// Scan flush testbench

`timescale 1ns/1ps

module scan_flush_tb;

  localparam int CHAINS = 8;
  localparam real PERIOD = 40.0;
  // Cycles by which the pattern outlasts the longest chain
  localparam int EXTRA = 256;
  localparam int MAX_CYCLES = 16384;

  logic        core_clk = 1'b0;
  logic        ring_clk = 1'b0;
  logic        core_rst_n = 1'b1;
  logic        ring_rst_n = 1'b1;
  logic        scan_en = 1'b1;
  logic        test_mode = 1'b1;
  logic [7:0]  scan_in = '0;
  logic [7:0]  scan_out;

  logic        code_req_valid;
  logic [5:0]  code_req_channel;
  logic        code_rsp_ready;
  logic [63:0] m_axis_tdata;
  logic        m_axis_tvalid;
  logic        m_axis_tlast;
  logic [7:0]  ring_out_data;
  logic        ring_out_valid;

  // Hold every functional input still, as the tester does while the chains shift
  tisdale_trk dut (
    .core_clk         (core_clk),
    .core_rst_n       (core_rst_n),
    .smp_e1_data      (8'd0),
    .smp_e1_valid     (1'b0),
    .smp_e6_data      (8'd0),
    .smp_e6_valid     (1'b0),
    .smp_l5_data      (8'd0),
    .smp_l5_valid     (1'b0),
    .code_req_valid   (code_req_valid),
    .code_req_ready   (1'b0),
    .code_req_channel (code_req_channel),
    .code_rsp_valid   (1'b0),
    .code_rsp_ready   (code_rsp_ready),
    .code_rsp_chips   (32'd0),
    .m_axis_tdata     (m_axis_tdata),
    .m_axis_tvalid    (m_axis_tvalid),
    .m_axis_tlast     (m_axis_tlast),
    .m_axis_tready    (1'b0),
    .ring_clk         (ring_clk),
    .ring_rst_n       (ring_rst_n),
    .ring_in_data     (8'd0),
    .ring_in_valid    (1'b0),
    .ring_out_data    (ring_out_data),
    .ring_out_valid   (ring_out_valid),
    .scan_en          (scan_en),
    .test_mode        (test_mode),
    .scan_in          (scan_in),
    .scan_out         (scan_out)
  );

  int length [CHAINS];
  int parity [CHAINS];
  logic [CHAINS-1:0] sent [MAX_CYCLES];
  logic [CHAINS-1:0] seen [MAX_CYCLES];

  // Read the chain lengths that the database gives
  task automatic read_chains(input string path);
    int file;
    int index;
    int chain_length;
    int chain_parity;
    file = $fopen(path, "r");
    if (file == 0) begin
      $display("FAIL cannot open chain list %s", path);
      $finish;
    end
    for (int c = 0; c < CHAINS; c++) begin
      length[c] = -1;
    end
    while ($fscanf(file, "%d %d %d", index, chain_length, chain_parity) == 3) begin
      length[index] = chain_length;
      parity[index] = chain_parity;
    end
    $fclose(file);
    for (int c = 0; c < CHAINS; c++) begin
      if (length[c] < 1) begin
        $display("FAIL chain %0d has no length in %s", c, path);
        $finish;
      end
    end
  endtask

  // Find the delay at which a chain's output repeats its input, or -1
  function automatic int lag_of(input int c, input int cycles);
    for (int lag = 1; lag < cycles - EXTRA; lag++) begin
      bit same = 1'b1;
      for (int k = lag; k < cycles && same; k++) begin
        same = seen[k][c] === (sent[k - lag][c] ^ 1'(parity[c]));
      end
      if (same) begin
        return lag;
      end
    end
    return -1;
  endfunction

  // Run both clocks at the shift period, in phase
  always #(PERIOD / 2) core_clk = !core_clk;
  always #(PERIOD / 2) ring_clk = !ring_clk;

  initial begin
    string path;
    int longest;
    int cycles;
    int failures;
    logic [31:0] lfsr [CHAINS];

    if (!$value$plusargs("chains=%s", path)) begin
      $display("FAIL no +chains=FILE given");
      $finish;
    end
    read_chains(path);
    longest = 0;
    for (int c = 0; c < CHAINS; c++) begin
      longest = length[c] > longest ? length[c] : longest;
    end
    cycles = 2 * longest + EXTRA;
    if (cycles > MAX_CYCLES) begin
      $display("FAIL chains of %0d flip-flops exceed the testbench's %0d cycles", longest, MAX_CYCLES);
      $finish;
    end
    $display("flush: %0d shift cycles, longest chain %0d flip-flops", cycles, longest);

    // Seed one maximal-length sequence a chain
    for (int c = 0; c < CHAINS; c++) begin
      lfsr[c] = 32'h1 + 32'h9E3779B9 * (c + 1);
    end

    // Shift, taking scan_out and changing scan_in at each falling edge
    for (int k = 0; k < cycles; k++) begin
      @(negedge core_clk);
      seen[k] = scan_out;
      for (int c = 0; c < CHAINS; c++) begin
        lfsr[c] = {lfsr[c][30:0], lfsr[c][31] ^ lfsr[c][21] ^ lfsr[c][1] ^ lfsr[c][0]};
        sent[k][c] = lfsr[c][0];
      end
      scan_in = sent[k];
      if (k % 1000 == 0) begin
        $display("flush: cycle %0d", k);
      end
    end

    // Compare each chain's output with its input delayed by the chain's length
    failures = 0;
    for (int c = 0; c < CHAINS; c++) begin
      int wrong;
      int first;
      wrong = 0;
      first = -1;
      for (int k = length[c]; k < cycles; k++) begin
        if (seen[k][c] !== (sent[k - length[c]][c] ^ 1'(parity[c]))) begin
          wrong++;
          first = first < 0 ? k : first;
        end
      end
      if (wrong == 0) begin
        $display("pass  chain %0d: %0d bits out after exactly %0d shifts", c, cycles - length[c], length[c]);
      end else begin
        int lag;
        lag = lag_of(c, cycles);
        failures++;
        $display("FAIL  chain %0d: %0d of %0d bits wrong after %0d shifts, first in cycle %0d", c, wrong,
                 cycles - length[c], length[c], first);
        if (lag > 0) begin
          $display("      the pattern comes out after %0d shifts instead", lag);
        end else begin
          $display("      the pattern does not come out at any delay");
        end
      end
    end

    if (failures == 0) begin
      $display("SCAN FLUSH PASS");
    end else begin
      $display("SCAN FLUSH FAIL: %0d of %0d chains", failures, CHAINS);
    end
    $finish;
  end

endmodule
