// Sample stream input testbench

`timescale 1ns / 1ps

module trk_sample_in_tb;

  localparam realtime HALF_PERIOD = 3.65ns;

  logic        clk = 1'b0;
  logic        rst_n = 1'b0;
  logic [7:0]  smp_data [3];
  logic [2:0]  smp_valid;
  logic [2:0]  wr_valid;
  logic [23:0] wr_addr;
  logic [95:0] wr_data;
  logic [47:0] band_blk;
  logic [2:0]  band_start;
  logic [2:0]  band_resync;
  logic [2:0]  band_running;

  int cycle = 0;
  int errors = 0;

  // Stream schedule: word n of a band is due at base + n x 13.392 cycles
  int   base [3];
  bit   enabled [3];
  int   next_word [3];
  int   gap_from [3];
  int   gap_to [3];

  // What the bench presented and what the units wrote
  typedef struct {
    int         cycle;
    logic [7:0] data;
  } word_t;

  typedef struct {
    int          cycle;
    logic [7:0]  addr;
    logic [31:0] data;
  } ring_write_t;

  typedef struct {
    int          cycle;
    logic [15:0] blk;
    logic        resync;
  } start_t;

  localparam int LOG_SIZE = 4096;

  word_t       presented [3][LOG_SIZE];
  ring_write_t writes [3][LOG_SIZE];
  start_t      starts [3][LOG_SIZE];
  int          presented_count [3];
  int          write_count [3];
  int          start_count [3];
  int          running_fell [3];

  always #(HALF_PERIOD) clk = ~clk;

  for (genvar b = 0; b < 3; b++) begin : band
    trk_sample_in #(
      .BAND (b)
    ) u_dut (
      .clk          (clk),
      .rst_n        (rst_n),
      .smp_data     (smp_data[b]),
      .smp_valid    (smp_valid[b]),
      .wr_valid     (wr_valid[b]),
      .wr_addr      (wr_addr[8*b +: 8]),
      .wr_data      (wr_data[32*b +: 32]),
      .blk          (band_blk[16*b +: 16]),
      .blk_start    (band_start[b]),
      .resync       (band_resync[b]),
      .running      (band_running[b]),
      .band_running (band_running),
      .band_start   (band_start),
      .band_blk     (band_blk)
    );
  end

  // Count rising edges
  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  // Present the words due at the next edge
  always @(negedge clk) begin
    for (int b = 0; b < 3; b++) begin
      int due;
      due = base[b] + (next_word[b] * 13392) / 1000;
      smp_valid[b] = 1'b0;
      if (enabled[b] && cycle + 1 >= due) begin
        if (cycle + 1 < gap_from[b] || cycle + 1 >= gap_to[b]) begin
          smp_valid[b] = 1'b1;
          smp_data[b] = 8'($urandom);
          presented[b][presented_count[b]] = '{cycle + 1, smp_data[b]};
          presented_count[b]++;
        end
        next_word[b]++;
      end
    end
  end

  // Record the outputs after each edge
  logic [2:0] running_before = '0;

  always @(negedge clk) begin
    for (int b = 0; b < 3; b++) begin
      if (wr_valid[b]) begin
        writes[b][write_count[b]] = '{cycle, wr_addr[8*b +: 8], wr_data[32*b +: 32]};
        write_count[b]++;
      end
      if (band_start[b]) begin
        starts[b][start_count[b]] = '{cycle, band_blk[16*b +: 16], band_resync[b]};
        start_count[b]++;
      end
      if (band_resync[b] && !band_start[b]) begin
        fail($sformatf("band %0d resync without blk_start", b));
      end
      if (running_before[b] && !band_running[b]) begin
        running_fell[b] = cycle;
      end
    end
    running_before = band_running;
  end

  task automatic fail(string message);
    $display("FAIL cycle %0d: %s", cycle, message);
    errors++;
  endtask

  task automatic start_stream(int b, int at);
    base[b] = at;
    next_word[b] = 0;
    enabled[b] = 1'b1;
    gap_from[b] = 0;
    gap_to[b] = 0;
  endtask

  // Act just after an edge, so that the stream driver sees the change before the next edge
  task automatic wait_cycles(int n);
    repeat (n) @(posedge clk);
    #1ns;
  endtask

  task automatic wait_until(int at);
    while (cycle < at) begin
      wait_cycles(1);
    end
  endtask

  task automatic clear_logs();
    for (int b = 0; b < 3; b++) begin
      presented_count[b] = 0;
      write_count[b] = 0;
      start_count[b] = 0;
      running_fell[b] = -1;
    end
  endtask

  // Compare ring writes from write index skip on with the presented words from word first, written from block blk
  task automatic check_words(int b, int skip, int first, int blk, int words, string what);
    if (write_count[b] - skip < words) begin
      fail($sformatf("%s: band %0d wrote %0d ring words, expected at least %0d", what, b, write_count[b] - skip, words));
      return;
    end
    for (int m = 0; m < words; m++) begin
      logic [31:0] expect_data;
      logic [7:0]  expect_addr;
      for (int j = 0; j < 4; j++) begin
        expect_data[8*j +: 8] = presented[b][first + 4*m + j].data;
      end
      expect_addr = 8'((blk * 8 + m) % 256);
      if (writes[b][skip + m].addr !== expect_addr || writes[b][skip + m].data !== expect_data) begin
        fail($sformatf("%s: band %0d ring word %0d at %02h = %08h, expected %02h = %08h",
                       what, b, m, writes[b][skip + m].addr, writes[b][skip + m].data, expect_addr, expect_data));
        return;
      end
    end
    $display("  %s: band %0d wrote %0d ring words from word %0d into block %0d", what, b, words, first, blk);
  endtask

  // Find the first presented word after a cycle
  function automatic int first_after(int b, int at);
    for (int n = 0; n < presented_count[b]; n++) begin
      if (presented[b][n].cycle > at) begin
        return n;
      end
    end
    return -1;
  endfunction

  // Find the earliest block start among some bands at or after a cycle
  function automatic start_t earliest_start(logic [2:0] among, int at);
    start_t found;
    found = '{-1, '0, 1'b0};
    for (int b = 0; b < 3; b++) begin
      if (among[b]) begin
        for (int s = 0; s < start_count[b]; s++) begin
          if (starts[b][s].cycle >= at && (found.cycle < 0 || starts[b][s].cycle < found.cycle)) begin
            found = starts[b][s];
          end
        end
      end
    end
    return found;
  endfunction

  task automatic reset_all();
    rst_n = 1'b0;
    for (int b = 0; b < 3; b++) begin
      enabled[b] = 1'b0;
    end
    wait_cycles(4);
    rst_n = 1'b1;
    clear_logs();
  endtask

  initial begin
    int at;
    int first;
    int skip;
    start_t joined;
    start_t rejoined;

    for (int b = 0; b < 3; b++) begin
      smp_data[b] = '0;
      enabled[b] = 1'b0;
      next_word[b] = 0;
      base[b] = 0;
    end
    smp_valid = '0;

    // Pack a lone band from the first cycle after reset
    $display("packing: E1 alone from the first cycle after reset");
    wait_cycles(3);
    rst_n = 1'b1;
    clear_logs();
    start_stream(0, cycle + 1);
    while (presented_count[0] < 83) begin
      wait_cycles(1);
    end
    enabled[0] = 1'b0;
    wait_cycles(4);
    check_words(0, 0, 0, 0, 20, "packing");
    if (start_count[0] != 2 || starts[0][0].blk != 16'd1 || starts[0][1].blk != 16'd2 || starts[0][0].resync || starts[0][1].resync) begin
      fail("packing: expected blk_start for blocks 1 and 2 without resync");
    end
    if (band_blk[15:0] != 16'd2 || !band_running[0] || band_running[2:1] != 2'b00) begin
      fail($sformatf("packing: blk %0d running %b", band_blk[15:0], band_running));
    end

    // Stop mid-block and resume alone at the start of the same block
    $display("stop: E1 pauses in the middle of a ring word and resumes alone");
    at = presented[0][presented_count[0] - 1].cycle;
    wait_cycles(200);
    if (running_fell[0] != at + 65) begin
      fail($sformatf("stop: running fell in cycle %0d, expected %0d", running_fell[0], at + 65));
    end else begin
      $display("  stop: running fell 64 cycles after the last word was taken");
    end
    clear_logs();
    start_stream(0, cycle + 3);
    wait_cycles(14 * 40);
    check_words(0, 0, 0, 2, 8, "stop");
    if (start_count[0] != 1 || starts[0][0].blk != 16'd3 || starts[0][0].resync) begin
      fail("stop: expected one blk_start to block 3 without resync");
    end

    // Join a running band at its next block
    $display("join: E6 starts while E1 runs");
    clear_logs();
    start_stream(1, cycle + 100);
    wait_cycles(14 * 100);
    joined = earliest_start(3'b001, presented[1][0].cycle);
    first = first_after(1, joined.cycle - 1);
    check_words(1, 0, first, int'(joined.blk), 16, "join");
    if (start_count[1] == 0 || !starts[1][0].resync || starts[1][0].blk != joined.blk || starts[1][0].cycle != joined.cycle + 1) begin
      fail("join: E6 did not resync to E1's block in the cycle after its start");
    end else begin
      $display("  join: E6 resynchronized to block %0d, %0d words discarded", starts[1][0].blk, first);
    end

    // Keep packing across a short pause
    $display("pause: E6 misses two words but keeps running");
    clear_logs();
    gap_from[1] = cycle + 20;
    gap_to[1] = cycle + 48;
    wait_cycles(14 * 70);
    if (running_fell[1] != -1) begin
      fail("pause: E6 stopped running");
    end
    for (int s = 0; s < start_count[1]; s++) begin
      if (starts[1][s].resync) begin
        fail("pause: E6 resynchronized");
      end
    end
    if (16'(band_blk[15:0] - band_blk[31:16]) > 16'd1) begin
      fail($sformatf("pause: E6 at block %0d, E1 at %0d", band_blk[31:16], band_blk[15:0]));
    end

    // Rejoin after a long gap
    $display("gap: E6 stops for 10 us and rejoins E1 and L5");
    start_stream(2, cycle + 7);
    wait_cycles(14 * 60);
    clear_logs();
    gap_from[1] = cycle + 10;
    gap_to[1] = cycle + 1370;
    wait_until(gap_to[1] + 14 * 110);
    if (running_fell[1] < 0) begin
      fail("gap: E6 kept running");
    end
    joined = earliest_start(3'b101, presented[1][first_after(1, gap_to[1] - 1)].cycle);
    first = first_after(1, joined.cycle - 1);
    skip = 0;
    while (skip < write_count[1] && writes[1][skip].cycle <= gap_to[1]) begin
      skip++;
    end
    check_words(1, skip, first, int'(joined.blk), 16, "gap");
    rejoined = earliest_start(3'b010, gap_to[1]);
    if (rejoined.cycle != joined.cycle + 1 || !rejoined.resync || rejoined.blk != joined.blk) begin
      fail("gap: E6 did not resync to the running bands' block in the cycle after their start");
    end else begin
      $display("  gap: E6 resynchronized to block %0d", rejoined.blk);
    end
    if (band_blk[31:16] != band_blk[15:0] || band_blk[47:32] != band_blk[15:0]) begin
      fail($sformatf("gap: blocks %0d %0d %0d", band_blk[15:0], band_blk[31:16], band_blk[47:32]));
    end

    // Align to the latest of two bands that start a block together
    $display("latest: L5 joins E1 and E6, which run different blocks in step");
    reset_all();
    start_stream(1, cycle + 2);
    wait_cycles(14 * 100);
    enabled[1] = 1'b0;
    wait_cycles(100);
    at = cycle + 5;
    start_stream(0, at);
    start_stream(1, at);
    wait_cycles(14 * 10);
    start_stream(2, cycle + 3);
    wait_cycles(14 * 60);
    if (band_blk[31:16] == band_blk[15:0]) begin
      fail("latest: E1 and E6 should run different blocks");
    end
    if (band_blk[47:32] != band_blk[31:16]) begin
      fail($sformatf("latest: L5 at block %0d, E1 at %0d, E6 at %0d", band_blk[47:32], band_blk[15:0], band_blk[31:16]));
    end else begin
      $display("  latest: L5 follows E6 at block %0d, E1 is at block %0d", band_blk[31:16], band_blk[15:0]);
    end

    // Drop everything on a core reset in mid-traffic
    $display("reset: core reset in mid-traffic");
    rst_n = 1'b0;
    wait_cycles(1);
    if (wr_valid != 3'b000 || band_running != 3'b000 || band_blk != '0 || band_start != 3'b000) begin
      fail("reset: outputs not cleared");
    end
    wait_cycles(3);
    rst_n = 1'b1;
    clear_logs();
    wait_cycles(14 * 40);
    if (band_blk[15:0] != 16'd1 || band_blk[31:16] != 16'd1 || band_blk[47:32] != 16'd1) begin
      fail($sformatf("reset: blocks %0d %0d %0d after one block", band_blk[15:0], band_blk[31:16], band_blk[47:32]));
    end

    // Start on the own block when the band being waited for stops
    $display("orphan: E6 waits for E1, which stops before its next block");
    reset_all();
    start_stream(0, cycle + 2);
    wait_until(cycle + 14 * 40);
    clear_logs();
    start_stream(1, cycle + 3);
    wait_cycles(14 * 5);
    enabled[0] = 1'b0;
    wait_cycles(14 * 60);
    first = first_after(1, running_fell[0] - 1);
    check_words(1, 0, first, 0, 8, "orphan");
    if (start_count[1] != 1 || starts[1][0].resync || starts[1][0].blk != 16'd1 || !band_running[1]) begin
      fail("orphan: E6 should run alone from block 0");
    end

    // Align without a jump when the block is the own one
    $display("equal: L5 rejoins E1 at the block it had stopped in");
    reset_all();
    start_stream(2, cycle + 2);
    while (presented_count[2] < 70) begin
      wait_cycles(1);
    end
    enabled[2] = 1'b0;
    wait_cycles(100);
    start_stream(0, cycle + 2);
    wait_cycles(500);
    clear_logs();
    start_stream(2, cycle + 5);
    wait_cycles(14 * 80);
    joined = earliest_start(3'b001, 0);
    first = first_after(2, joined.cycle - 1);
    check_words(2, 0, first, 2, 8, "equal");
    if (joined.blk != 16'd2 || start_count[2] == 0 || starts[2][0].blk != 16'd3 || starts[2][0].resync) begin
      fail("equal: L5 should continue block 2 without a start or resync");
    end

    // Abandon the wait when the own stream stops
    $display("abandon: E6 waits for E1 and stops before E1's next block");
    reset_all();
    start_stream(0, cycle + 2);
    while (start_count[0] == 0) begin
      wait_cycles(1);
    end
    start_stream(1, cycle + 3);
    wait_cycles(30);
    enabled[1] = 1'b0;
    wait_cycles(14 * 40);
    if (start_count[1] != 0 || band_running[1] || band_blk[31:16] != 16'd0) begin
      fail("abandon: E6 aligned although its stream had stopped");
    end

    if (errors == 0) begin
      $display("PASS trk_sample_in");
    end else begin
      $display("FAIL trk_sample_in: %0d errors", errors);
    end
    $finish;
  end

  // Stop a run that hangs
  initial begin
    #2ms;
    $fatal(1, "watchdog");
  end

endmodule
