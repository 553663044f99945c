// Correlator lane testbench

`timescale 1ns / 1ps

module lane_tb;

  parameter int BAND = 2;
  parameter int LANE = 1;
  parameter bit BOC = 1'b0;

  localparam int L = 3;
  localparam int BANKS = BOC ? 2 : 1;
  localparam int VALUES = BOC ? 32 : 16;
  localparam int INTERVAL = 16;
  localparam int RUN_LINES = 17;
  localparam int BURST_LINES = 80;
  localparam int BLOCK_MILLICYCLES = 428540;
  localparam realtime HALF_PERIOD = 3.65ns;

  // Hold the case files

  string       cases = "build/lane/cases/l5_four";
  logic [31:0] params [32];
  logic [31:0] sample_words [16384];
  logic [31:0] chip_words [32768];
  logic [31:0] run_lines [1024];
  logic [31:0] burst_lines [81920];
  logic [31:0] update_lines [1024];
  logic [31:0] skip_lines [256];

  int blocks;
  int port_free;
  int code_ready;
  int code_latency;
  int update_delay;
  int run_count;
  int skip_count;
  int resync_block;
  int resync_gap;
  int expected_loads;

  function automatic logic [31:0] run_field(int run, int field);
    return run_lines[RUN_LINES * run + field];
  endfunction

  function automatic logic [31:0] burst_field(int burst, int field);
    return burst_lines[BURST_LINES * burst + field];
  endfunction

  function automatic logic [63:0] burst_word(int burst, int field);
    return {burst_lines[BURST_LINES * burst + field + 1], burst_lines[BURST_LINES * burst + field]};
  endfunction

  function automatic logic [15:0] next_congruent(logic [15:0] at_least, int residue);
    return at_least + 16'((residue - int'(at_least[3:0]) + 16) % 16);
  endfunction

  // Instantiate the lane

  logic clk = 1'b0;
  logic rst_n = 1'b0;
  logic scan_en = 1'b0;
  int   cycle = 0;
  int   errors = 0;
  bit   done = 1'b0;

  always #(HALF_PERIOD) clk = ~clk;

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  logic [2:0]          slot;
  logic                rd_req;
  logic [7:0]          rd_addr;
  logic [31:0]         rd_data;
  logic                rd_valid;
  logic [15:0]         blk;
  logic                blk_start;
  logic                resync;
  logic [3:0]          ch_en;
  logic [3:0]          ch_ready;
  logic [63:0]         ch_start;
  logic [3:0]          ch_ahead;
  logic [63:0]         ch_next_dump;
  logic [3:0]          ch_restart;
  logic [3:0]          dump_shift;
  logic [BANKS-1:0]    sp_req;
  logic [BANKS-1:0]    sp_we;
  logic [8*BANKS-1:0]  sp_addr;
  logic [64*BANKS-1:0] sp_wdata;
  logic [64*BANKS-1:0] sp_wmask;
  logic [BANKS-1:0]    sp_gnt;
  logic [BANKS-1:0]    sp_rvalid;
  logic [64*BANKS-1:0] sp_rdata;
  logic                chip_req_valid;
  logic [1:0]          chip_req_slot;
  logic                chip_req_ready;
  logic                chip_rsp_valid;
  logic [1:0]          chip_rsp_slot;
  logic [31:0]         chip_rsp_chips;
  logic                dump_valid;
  logic [3:0]          dump_ch;
  logic [15:0]         dump_blk;
  logic                dump_slot;
  logic                dump_request;
  logic                dump_permit;
  logic                skip_valid;
  logic [3:0]          skip_mask;
  logic                overrun;
  logic [31:0]         samples;
  logic [31:0]         busy;

  trk_lane #(
    .BAND (BAND),
    .LANE (LANE),
    .L    (L),
    .BOC  (BOC)
  ) dut (
    .clk            (clk),
    .rst_n          (rst_n),
    .scan_en        (scan_en),
    .slot           (slot),
    .rd_req         (rd_req),
    .rd_addr        (rd_addr),
    .rd_data        (rd_data),
    .rd_valid       (rd_valid),
    .blk            (blk),
    .blk_start      (blk_start),
    .resync         (resync),
    .ch_en          (ch_en),
    .ch_ready       (ch_ready),
    .ch_start       (ch_start),
    .ch_ahead       (ch_ahead),
    .ch_next_dump   (ch_next_dump),
    .ch_restart     (ch_restart),
    .dump_shift     (dump_shift),
    .sp_req         (sp_req),
    .sp_we          (sp_we),
    .sp_addr        (sp_addr),
    .sp_wdata       (sp_wdata),
    .sp_wmask       (sp_wmask),
    .sp_gnt         (sp_gnt),
    .sp_rvalid      (sp_rvalid),
    .sp_rdata       (sp_rdata),
    .chip_req_valid (chip_req_valid),
    .chip_req_slot  (chip_req_slot),
    .chip_req_ready (chip_req_ready),
    .chip_rsp_valid (chip_rsp_valid),
    .chip_rsp_slot  (chip_rsp_slot),
    .chip_rsp_chips (chip_rsp_chips),
    .dump_valid     (dump_valid),
    .dump_ch        (dump_ch),
    .dump_blk       (dump_blk),
    .dump_slot      (dump_slot),
    .dump_request   (dump_request),
    .dump_permit    (dump_permit),
    .skip_valid     (skip_valid),
    .skip_mask      (skip_mask),
    .overrun        (overrun),
    .samples        (samples),
    .busy           (busy)
  );

  // Permit every dump a cycle after the request, as a quiet combiner does
  always_ff @(posedge clk) begin
    dump_permit <= dump_request;
  end

  // The combiner's flag of a start block after blk_common + 2, registered as
  // there, with the band's blk standing for blk_common
  always @(posedge clk) begin
    for (int s = 0; s < 4; s++) begin
      ch_ahead[s] <= rst_n && $signed(ch_start[16*s +: 16] - blk - 16'd2) > 0;
    end
  end

  task automatic fail(string message);
    errors++;
    $display("FAIL cycle %0d: %s", cycle, message);
    if (errors > 20) begin
      $display("FAIL lane: too many errors");
      $finish;
    end
  endtask

  // Serve ring reads in the lane's own slot, three cycles later

  logic [31:0] ring [256];
  logic [2:0]  ring_valid;
  logic [31:0] ring_data [3];

  always @(posedge clk) begin
    if (!rst_n) begin
      slot       <= 3'd0;
      ring_valid <= '0;
      rd_valid   <= 1'b0;
    end else begin
      slot <= slot + 3'd1;
      if (rd_req && slot != 3'(LANE)) begin
        fail($sformatf("ring read in slot %0d", slot));
      end
      ring_valid[0] <= rd_req;
      ring_data[0]  <= ring[rd_addr];
      ring_valid[1] <= ring_valid[0];
      ring_data[1]  <= ring_data[0];
      rd_valid      <= ring_valid[1];
      rd_data       <= ring_valid[1] ? ring_data[1] : $urandom;
    end
  end

  // Write the blocks word by word, one every 428.54 cycles on average. A
  // resync case stops the stream for a few blocks.

  int block_cycle;
  int block_length;
  int stopped_for;
  bit stream_done;

  function automatic int length_of(int k);
    longint first;
    longint next;
    first = longint'(k) * BLOCK_MILLICYCLES / 1000;
    next = (longint'(k) + 64'sd1) * BLOCK_MILLICYCLES / 1000;
    return int'(next - first);
  endfunction

  always @(posedge clk) begin
    blk_start <= 1'b0;
    resync    <= 1'b0;
    if (!rst_n) begin
      blk          <= '0;
      block_cycle  = 0;
      block_length = length_of(0);
      stopped_for  = 0;
      stream_done  = 1'b0;
    end else if (stream_done) begin
    end else if (stopped_for > 0) begin
      stopped_for--;
      if (stopped_for == 0) begin
        blk          <= 16'(resync_block + 1 + resync_gap);
        blk_start    <= 1'b1;
        resync       <= 1'b1;
        block_cycle  = 0;
        block_length = length_of(resync_block + 1 + resync_gap);
        $display("  stream: resumes at block %0d", resync_block + 1 + resync_gap);
      end
    end else begin
      block_cycle++;
      for (int w = 0; w < 8; w++) begin
        if (block_cycle == 53 * (w + 1)) begin
          ring[{blk[4:0], 3'(w)}] <= sample_words[8 * int'(blk) + w];
        end
      end
      if (block_cycle == block_length) begin
        blk          <= blk + 16'd1;
        blk_start    <= 1'b1;
        block_cycle  = 0;
        block_length = length_of(int'(blk) + 1);
        if (int'(blk) + 1 == blocks) begin
          stream_done = 1'b1;
        end else if (int'(blk) == resync_block) begin
          stopped_for = resync_gap * 428;
          $display("  stream: stops after block %0d", resync_block);
        end
        if ((int'(blk) + 1) % 8 == 0) begin
          $display("  block %0d complete at cycle %0d, %0d samples correlated", blk, cycle, samples);
        end
      end
    end
  end

  // Model the state port. The combiner stand-in has priority, other clients
  // take the port at random, and a read returns three cycles after its grant.

  typedef struct {
    int          bank;
    logic [7:0]  addr;
    logic [63:0] data;
    int          slot;
    int          kind;
  } access_t;

  localparam int ACCESS_INIT = 0;
  localparam int ACCESS_UPDATE = 1;

  logic [63:0]      state [BANKS][256];
  access_t          combiner_queue [$];
  logic [BANKS-1:0] combiner_busy;
  logic [BANKS-1:0] other_busy;
  logic [BANKS-1:0] read_pipe [3];
  logic [63:0]      read_data [BANKS][3];

  for (genvar b = 0; b < BANKS; b++) begin : port
    assign sp_gnt[b] = sp_req[b] && !combiner_busy[b] && !other_busy[b];
  end

  // Track the expected results, one run per channel start

  int run_of [4];
  int loads_of [4];
  int load_seen [4];
  int phase_seen [4];
  int partial_seen [4];
  int acc_seen [4][2];
  int acc_word [4][2];
  int dump_seen [4][2];
  int dump_word [4][2];
  int notice_seen [4];
  int update_seen [4];
  int init_left [4];
  bit update_pending [4];
  int update_due [4];
  logic [15:0] update_block [4];
  int skip_seen;
  int next_trigger;
  int restart_due;
  int restart_slot;
  int dumps_checked;
  int bursts_checked;
  int gate_closed;
  int pass_began;
  int longest_pass;
  int pass_total;
  int pass_count;

  function automatic int first_burst(int slot);
    return int'(run_field(run_of[slot], 8));
  endfunction

  function automatic int burst_count(int slot);
    return int'(run_field(run_of[slot], 9));
  endfunction

  // Find the n-th dump burst of a run
  function automatic int dump_burst(int slot, int n);
    int seen;
    seen = 0;
    for (int i = 0; i < burst_count(slot); i++) begin
      if (burst_field(first_burst(slot) + i, 1)[0]) begin
        if (seen == n) begin
          return first_burst(slot) + i;
        end
        seen++;
      end
    end
    return -1;
  endfunction

  function automatic int dumps_in_run(int slot);
    int count;
    count = 0;
    for (int i = 0; i < burst_count(slot); i++) begin
      count += int'(burst_field(first_burst(slot) + i, 1) & 1);
    end
    return count;
  endfunction

  // Check that every burst of an ending run was seen whole
  task automatic check_run_complete(int slot, int bursts);
    string where;
    where = $sformatf("slot %0d run %0d", slot, run_of[slot]);
    if (phase_seen[slot] != bursts) begin
      fail($sformatf("%s: %0d phase writes, expected %0d", where, phase_seen[slot], bursts));
    end
    if (partial_seen[slot] != bursts) begin
      fail($sformatf("%s: %0d holding loads, expected %0d", where, partial_seen[slot], bursts));
    end
    for (int b = 0; b < BANKS; b++) begin
      if (acc_seen[slot][b] != bursts) begin
        fail($sformatf("%s: bank %0d wrote accumulators of %0d bursts, expected %0d", where, b,
                       acc_seen[slot][b], bursts));
      end
    end
  endtask

  task automatic start_run(int run);
    int s;
    s = int'(run_field(run, 0));
    run_of[s]         = run;
    loads_of[s]       = 0;
    phase_seen[s]     = 0;
    partial_seen[s]   = 0;
    notice_seen[s]    = 0;
    update_seen[s]    = 0;
    update_pending[s] = 1'b0;
    for (int b = 0; b < 2; b++) begin
      acc_seen[s][b]  = 0;
      acc_word[s][b]  = 0;
      dump_seen[s][b] = 0;
      dump_word[s][b] = 0;
    end
    init_left[s] = 2;
    combiner_queue.push_back('{0, {2'(LANE), 2'(s), 4'd0}, {run_field(run, 3), run_field(run, 2)}, s,
                              ACCESS_INIT});
    combiner_queue.push_back('{0, {2'(LANE), 2'(s), 4'd1}, {run_field(run, 5), run_field(run, 4)}, s,
                              ACCESS_INIT});
    $display("  channel %0d: run %0d starts, start field %0d", 4 * LANE + s, run, run_field(run, 1));
  endtask

  // Model the code port: random readiness, and responses in order after a
  // random latency, each with the channel's next 32 chips

  typedef struct {
    int slot;
    int due;
  } chip_request_t;

  chip_request_t chip_queue [$];
  int            chip_next [4];
  int            chip_rewind [4];
  int            last_due;

  task automatic code_port();
    // a rewind asked for in the previous cycle applies to responses from now on
    for (int s = 0; s < 4; s++) begin
      if (chip_rewind[s] >= 0) begin
        chip_next[s]   = chip_rewind[s];
        chip_rewind[s] = -1;
      end
    end
    if (chip_req_valid && chip_req_ready) begin
      int due;
      due = cycle + 2 + int'($urandom_range(0, code_latency));
      if (due <= last_due) begin
        due = last_due + 1;
      end
      last_due = due;
      chip_queue.push_back('{int'(chip_req_slot), due});
    end
    chip_req_ready <= ($urandom_range(0, 99) < code_ready) && (chip_queue.size() < 3);
    if (chip_queue.size() > 0 && chip_queue[0].due <= cycle) begin
      int s;
      s = chip_queue[0].slot;
      void'(chip_queue.pop_front());
      chip_rsp_valid <= 1'b1;
      chip_rsp_slot  <= 2'(s);
      chip_rsp_chips <= chip_words[chip_next[s]];
      chip_next[s]++;
    end else begin
      chip_rsp_valid <= 1'b0;
      chip_rsp_chips <= $urandom;
    end
  endtask

  // Play the combiner and check every state write of the lane

  bit begin_runs = 1'b0;

  always @(posedge clk) begin
    if (!rst_n) begin
      chip_req_ready <= 1'b0;
      chip_rsp_valid <= 1'b0;
      last_due = 0;
      for (int s = 0; s < 4; s++) begin
        chip_rewind[s] = -1;
      end
      combiner_busy <= '0;
      other_busy    <= '0;
      sp_rvalid     <= '0;
      ch_en         <= '0;
      ch_ready      <= '0;
      ch_start      <= '0;
      ch_next_dump  <= '0;
      ch_restart    <= '0;
      for (int i = 0; i < 3; i++) begin
        read_pipe[i] = '0;
      end
    end else begin
      ch_restart <= '0;
      code_port();

      // start the first runs
      if (begin_runs) begin
        begin_runs = 1'b0;
        while (next_trigger < run_count && run_field(next_trigger, 12) == 0) begin
          int s;
          s = int'(run_field(next_trigger, 0));
          chip_next[s] = int'(run_field(next_trigger, 6));
          ch_restart[s] <= 1'b1;
          ch_en[s]      <= 1'b1;
          start_run(next_trigger);
          next_trigger++;
        end
      end

      // serve the combiner, the lane, then track the reads
      for (int b = 0; b < BANKS; b++) begin
        if (combiner_busy[b]) begin
          access_t access;
          access = combiner_queue.pop_front();
          state[b][access.addr] = access.data;
          if (access.kind == ACCESS_INIT) begin
            init_left[access.slot]--;
          end else begin
            ch_next_dump[16 * access.slot +: 16] <= update_block[access.slot] + 16'(INTERVAL);
            update_pending[access.slot] = 1'b0;
          end
        end
      end
      read_pipe[2] = read_pipe[1];
      read_pipe[1] = read_pipe[0];
      read_pipe[0] = '0;
      for (int b = 0; b < BANKS; b++) begin
        read_data[b][2] = read_data[b][1];
        read_data[b][1] = read_data[b][0];
        if (sp_gnt[b]) begin
          logic [7:0]  addr;
          logic [63:0] data;
          logic [63:0] mask;
          addr = sp_addr[8*b +: 8];
          data = sp_wdata[64*b +: 64];
          mask = sp_wmask[64*b +: 64];
          if (addr[7:6] != 2'(LANE)) begin
            fail($sformatf("bank %0d access to channel %0d", b, addr[7:4]));
          end
          if (sp_we[b]) begin
            state[b][addr] = (state[b][addr] & ~mask) | (data & mask);
            check_write(b, int'(addr[5:4]), int'(addr[3:0]), data, mask);
          end else begin
            read_pipe[0][b] = 1'b1;
            read_data[b][0] = state[b][addr];
          end
        end
      end
      for (int b = 0; b < BANKS; b++) begin
        sp_rvalid[b] <= read_pipe[2][b];
        sp_rdata[64*b +: 64] <= read_pipe[2][b] ? read_data[b][2] : {$urandom, $urandom};
      end

      // give the combiner the port when it has work, others at random
      for (int b = 0; b < BANKS; b++) begin
        combiner_busy[b] <= (b == 0) && (combiner_queue.size() > 0) && !combiner_busy[b];
        other_busy[b] <= $urandom_range(0, 99) >= port_free;
      end

      // finish init passes
      for (int s = 0; s < 4; s++) begin
        if (init_left[s] == 0) begin
          logic [15:0] start_block;
          int          c;
          c = 4 * LANE + s;
          init_left[s] = -1;
          start_block = next_congruent(16'(run_field(run_of[s], 1)) > blk + 16'd2
                                       ? 16'(run_field(run_of[s], 1)) : blk + 16'd2, (c + 1) % 16);
          if (start_block != 16'(run_field(run_of[s], 15))) begin
            fail($sformatf("channel %0d starts at block %0d, the case expects %0d", c, start_block,
                           run_field(run_of[s], 15)));
          end
          ch_start[16*s +: 16]     <= start_block;
          ch_next_dump[16*s +: 16] <= start_block + 16'(INTERVAL - 1);
          ch_ready[s]              <= 1'b1;
        end
      end

      // dump notices
      if (dump_valid) begin
        check_notice();
      end

      // updates after dumps
      for (int s = 0; s < 4; s++) begin
        if (update_pending[s] && update_due[s] == cycle) begin
          int u;
          u = int'(run_field(run_of[s], 10)) + update_seen[s] - 1;
          combiner_queue.push_back('{0, {2'(LANE), 2'(s), 4'd1}, {update_lines[3*u+1], update_lines[3*u]}, s,
                                    ACCESS_UPDATE});
        end
      end

      // skips
      if (skip_valid) begin
        check_skip();
      end

      // partial sums as they reach the holding bank
      if (dut.start_pass) begin
        check_partials();
      end

      // restarts
      trigger_restarts();

      // count loads of each slot
      if (dut.load) begin
        loads_of[dut.decided_slot]++;
        load_seen[dut.decided_slot] = cycle;
      end
      if (!dut.gate_enable && !scan_en) begin
        gate_closed++;
      end
      if (dut.start_pass) begin
        pass_began = cycle;
      end
      if (dut.pass_done && cycle - pass_began > longest_pass) begin
        longest_pass = cycle - pass_began;
      end
      if (dut.pass_done) begin
        pass_total += cycle - pass_began;
        pass_count++;
      end
    end
  end

  task automatic check_write(int b, int s, int word, logic [63:0] data, logic [63:0] mask);
    int    n;
    string where;
    where = $sformatf("channel %0d bank %0d word %0d", 4 * LANE + s, b, word);
    if (run_of[s] < 0) begin
      fail($sformatf("%s: write to a channel that never started", where));
      return;
    end
    if (word == 0) begin
      if (b != 0) begin
        fail($sformatf("%s: the lane writes loop state", where));
      end else if (mask != '0) begin
        n = first_burst(s) + phase_seen[s];
        if (phase_seen[s] >= burst_count(s)) begin
          fail($sformatf("%s: phase write beyond the run", where));
        end else if (data != burst_word(n, 2) || mask != '1) begin
          fail($sformatf("%s: phase %h, expected %h for block %0d", where, data, burst_word(n, 2),
                         burst_field(n, 0)));
        end
        phase_seen[s]++;
      end
    end else if (word == 1) begin
      fail($sformatf("%s: the lane writes word 1", where));
    end else if (word < 8) begin
      n = first_burst(s) + acc_seen[s][b];
      if (acc_seen[s][b] >= burst_count(s)) begin
        fail($sformatf("%s: accumulator write beyond the run", where));
      end else if (word != 2 + acc_word[s][b]) begin
        fail($sformatf("%s: accumulator write out of order, expected word %0d", where, 2 + acc_word[s][b]));
      end else if (data != burst_word(n, 4 + 2 * (6 * b + acc_word[s][b])) || mask != '1) begin
        fail($sformatf("%s: accumulators %h, expected %h after block %0d", where, data,
                       burst_word(n, 4 + 2 * (6 * b + acc_word[s][b])), burst_field(n, 0)));
      end
      acc_word[s][b]++;
      if (acc_word[s][b] == 6) begin
        acc_word[s][b] = 0;
        acc_seen[s][b]++;
        if (run_field(run_of[s], 16) == 32'(acc_seen[s][b] - 1)) begin
          preset(s, b);
        end
      end
    end else begin
      n = dump_burst(s, dump_seen[s][b]);
      if (n < 0) begin
        fail($sformatf("%s: dump write beyond the run", where));
      end else if (word != 8 + 4 * int'(burst_field(n, 1) >> 2 & 1) + dump_word[s][b]) begin
        fail($sformatf("%s: dump write out of order", where));
      end else if (data != burst_word(n, 28 + 2 * (4 * b + dump_word[s][b])) || mask != '1) begin
        fail($sformatf("%s: dump %h, expected %h for block %0d", where, data,
                       burst_word(n, 28 + 2 * (4 * b + dump_word[s][b])), burst_field(n, 0)));
      end
      dump_word[s][b]++;
      if (dump_word[s][b] == 4) begin
        dump_word[s][b] = 0;
        dump_seen[s][b]++;
      end
    end
  endtask

  // Write accumulators close to both 24-bit limits, as a ring state write
  // would, so that the next bursts saturate
  task automatic preset(int s, int b);
    logic [383:0] vector;
    for (int v = 0; v < 16; v++) begin
      int magnitude;
      magnitude = (1 << 23) - 1 - 37 * v;
      vector[24*v +: 24] = 24'(((v + b) % 2 == 0) ? magnitude : -magnitude);
    end
    for (int w = 0; w < 6; w++) begin
      state[b][{2'(LANE), 2'(s), 4'(w + 2)}] = vector[64*w +: 64];
    end
    $display("  channel %0d: bank %0d accumulators preset near the limits", 4 * LANE + s, b);
  endtask

  task automatic check_notice();
    int s;
    int n;
    int u;
    s = int'(dump_ch[1:0]);
    if (dump_ch[3:2] != 2'(LANE) || run_of[s] < 0) begin
      fail($sformatf("dump notice for channel %0d", dump_ch));
      return;
    end
    n = dump_burst(s, notice_seen[s]);
    if (n < 0) begin
      fail($sformatf("channel %0d: dump notice beyond the run", dump_ch));
      return;
    end
    if (dump_blk != 16'(burst_field(n, 0)) || dump_slot != burst_field(n, 1)[2]) begin
      fail($sformatf("channel %0d: notice for block %0d slot %0d, expected block %0d slot %0d", dump_ch,
                     dump_blk, dump_slot, burst_field(n, 0), burst_field(n, 1)[2]));
    end
    for (int b = 0; b < BANKS; b++) begin
      if (dump_seen[s][b] != notice_seen[s] + 1) begin
        fail($sformatf("channel %0d: notice before the dump writes of bank %0d", dump_ch, b));
      end
    end
    notice_seen[s]++;
    dumps_checked++;
    u = int'(run_field(run_of[s], 10)) + update_seen[s];
    update_seen[s]++;
    if (update_lines[3*u+2] != 0) begin
      $display("  channel %0d: dump of block %0d, update withheld", dump_ch, dump_blk);
    end else begin
      update_pending[s] = 1'b1;
      update_due[s]     = cycle + 4 + int'($urandom_range(0, update_delay));
      update_block[s]   = dump_blk;
      $display("  channel %0d: dump of block %0d into slot %0d", dump_ch, dump_blk, dump_slot);
    end
  endtask

  task automatic check_skip();
    if (skip_seen >= skip_count) begin
      fail("unexpected skip");
      return;
    end
    if (overrun != skip_lines[2*skip_seen+1][0] || dut.block != 16'(skip_lines[2*skip_seen])) begin
      fail($sformatf("skip to block %0d overrun %0d, expected block %0d overrun %0d", dut.block, overrun,
                     skip_lines[2*skip_seen], skip_lines[2*skip_seen+1]));
    end
    if (overrun) begin
      $display("  skip to block %0d after an overrun", dut.block);
    end else begin
      $display("  skip to block %0d after a resync", dut.block);
    end
    skip_seen++;
    for (int s = 0; s < 4; s++) begin
      if (skip_mask[s]) begin
        ch_next_dump[16*s +: 16] <= next_congruent(blk + 16'd2, (4 * LANE + s) % 16);
        update_pending[s] = 1'b0;
      end
    end
  endtask

  // Rebuild the partial sums from the lane's sums. An E1 lane keeps one sum
  // per code unit q and window chip k, valid once the unit has a sample, and
  // tap t takes chip (2U + q + 4 - t) / U at unit q with the subcarrier of
  // its set. E6 and L5 lanes keep one sum per tap, carrying 12 per sample.
  int rebuilt [32];

  if (BOC) begin : unit_view
    always_comb begin
      for (int v = 0; v < 32; v++) begin
        int set;
        int tap;
        int part;
        set = v / 16;
        tap = (v % 16) / 2;
        part = v % 2;
        rebuilt[v] = 0;
        for (int q = 0; q < 4; q++) begin
          int chip;
          int quarter;
          int term;
          chip = (12 + q - tap) / 4;
          quarter = (q + 8 - tap) % 4;
          term = dut.unit_sums.sum_valid[q] ? int'($signed(dut.unit_sums.sums[q][chip - 1][part])) : 0;
          if ((set == 0) ? (quarter >= 2) : (quarter == 1 || quarter == 2)) begin
            term = -term;
          end
          rebuilt[v] += term;
        end
      end
    end
  end else begin : tap_view
    always_comb begin
      for (int v = 0; v < 32; v++) begin
        rebuilt[v] = int'(dut.tap_sums.partial[v % 16]) - 64 * 12;
      end
    end
  end

  function automatic int tap_value(int v);
    return rebuilt[v];
  endfunction

  task automatic check_partials();
    int s;
    int n;
    s = int'(dut.tail_slot);
    n = first_burst(s) + partial_seen[s];
    if (partial_seen[s] >= burst_count(s)) begin
      fail($sformatf("channel %0d: holding bank loaded beyond the run", 4 * LANE + s));
      return;
    end
    if (dut.tail_dump != burst_field(n, 1)[0] || dut.tail_fresh != burst_field(n, 1)[1]) begin
      fail($sformatf("channel %0d block %0d: dump %0d fresh %0d, expected %0d %0d", 4 * LANE + s,
                     burst_field(n, 0), dut.tail_dump, dut.tail_fresh, burst_field(n, 1)[0],
                     burst_field(n, 1)[1]));
    end
    for (int v = 0; v < VALUES; v++) begin
      if (32'(tap_value(v)) != burst_field(n, 44 + v)) begin
        fail($sformatf("channel %0d block %0d: partial sum %0d is %0d, expected %0d", 4 * LANE + s,
                       burst_field(n, 0), v, tap_value(v), $signed(burst_field(n, 44 + v))));
      end
    end
    partial_seen[s]++;
    bursts_checked++;
  endtask

  // Restart a channel when the lane is idle after a block, or in the middle
  // of one of its bursts
  task automatic restart(int s, int run);
    int c;
    c = 4 * LANE + s;
    ch_restart[s] <= 1'b1;
    ch_ready[s]   <= 1'b0;
    ch_en[s]      <= 1'b1;
    chip_rewind[s] = int'(run_field(run, 6));
    start_run(run);
    $display("  channel %0d: restarted at cycle %0d", c, cycle);
  endtask

  task automatic trigger_restarts();
    int kind;
    int s;
    int x;
    if (next_trigger >= run_count) begin
      return;
    end
    kind = int'(run_field(next_trigger, 12));
    s = int'(run_field(next_trigger, 0));
    x = int'(run_field(next_trigger, 13));
    if (kind == 1) begin
      if (dut.block == 16'(x + 1) && dut.slot_next == 3'd0 && !dut.load_pending && !dut.reading
          && !dut.in_valid && !dut.s1_valid && !dut.sums_ready
          && !dut.hold_busy && !dut.phase_next && !dut.phase_nco && !update_pending[s]) begin
        check_run_complete(s, burst_count(s));
        restart(s, next_trigger);
        next_trigger++;
      end else if (int'(blk) > x + 2) begin
        fail($sformatf("the lane was never idle after block %0d", x));
        next_trigger++;
      end
    end else if (kind == 2) begin
      if (loads_of[s] == int'(run_field(next_trigger, 14)) + 1 && cycle == load_seen[s] + 10) begin
        check_run_complete(s, int'(run_field(next_trigger, 14)));
        restart(s, next_trigger);
        next_trigger++;
      end
    end
  endtask

  // Run the case

  initial begin
    void'($value$plusargs("cases=%s", cases));
    if ($test$plusargs("scan_en")) begin
      scan_en = 1'b1;
      $display("lane: test enable held high, so the lane clock never stops");
    end
    $readmemh({cases, "/params.hex"}, params);
    $readmemh({cases, "/samples.hex"}, sample_words);
    $readmemh({cases, "/chips.hex"}, chip_words);
    $readmemh({cases, "/runs.hex"}, run_lines);
    $readmemh({cases, "/bursts.hex"}, burst_lines);
    $readmemh({cases, "/updates.hex"}, update_lines);
    $readmemh({cases, "/skips.hex"}, skip_lines);
    if (params[0] != BAND || params[1] != LANE || params[2] != 32'(BOC)) begin
      $display("FAIL lane: case %s is for band %0d lane %0d, the bench is built for band %0d lane %0d",
               cases, params[0], params[1], BAND, LANE);
      $finish;
    end
    dump_shift     = 4'(params[4]);
    blocks         = int'(params[5]);
    void'($urandom(params[6]));
    port_free      = int'(params[7]);
    code_ready     = int'(params[8]);
    code_latency   = int'(params[9]);
    run_count      = int'(params[10]);
    skip_count     = int'(params[12]);
    resync_block   = params[13] == 32'hffffffff ? -1 : int'(params[13]);
    resync_gap     = int'(params[14]);
    update_delay   = int'(params[15]);
    expected_loads = int'(params[16]);
    for (int s = 0; s < 4; s++) begin
      run_of[s] = -1;
      init_left[s] = -1;
      chip_next[s] = 0;
    end
    $display("lane: case %s, band %0d lane %0d, %0d blocks, %0d channel runs, port free %0d%%",
             cases, BAND, LANE, blocks, run_count, port_free);

    // release reset at a falling edge, then start the first runs
    repeat (16) @(posedge clk);
    @(negedge clk);
    rst_n = 1'b1;
    repeat (4) @(posedge clk);
    begin_runs = 1'b1;

    // run every block, then let the lane finish
    wait (stream_done);
    repeat (3000) @(posedge clk);
    finish_case();
  end

  initial begin
    #(1ms);
    $display("FAIL lane: watchdog at cycle %0d", cycle);
    $finish;
  end

  task automatic finish_case();
    for (int s = 0; s < 4; s++) begin
      if (run_of[s] >= 0) begin
        check_run_complete(s, burst_count(s));
        if (notice_seen[s] != dumps_in_run(s)) begin
          fail($sformatf("channel %0d: %0d dump notices, expected %0d", 4 * LANE + s, notice_seen[s],
                         dumps_in_run(s)));
        end
      end
    end
    if (next_trigger != run_count) begin
      fail($sformatf("%0d of %0d channel runs started", next_trigger, run_count));
    end
    if (skip_seen != skip_count) begin
      fail($sformatf("%0d skips, expected %0d", skip_seen, skip_count));
    end
    if (samples != 32'(64 * expected_loads)) begin
      fail($sformatf("sample counter %0d, expected %0d", samples, 64 * expected_loads));
    end
    if (busy < samples) begin
      fail($sformatf("busy counter %0d below the sample counter %0d", busy, samples));
    end
    $display("lane: %0d bursts and %0d dumps checked, %0d skips, lane clock stopped in %0d of %0d cycles",
             bursts_checked, dumps_checked, skip_seen, gate_closed, cycle);
    $display("lane: accumulator pass %0d cycles at most, %0d on average", longest_pass,
             pass_total / (pass_count > 0 ? pass_count : 1));
    if (errors == 0) begin
      $display("PASS lane");
    end else begin
      $display("FAIL lane: %0d errors", errors);
    end
    $finish;
  endtask

endmodule
