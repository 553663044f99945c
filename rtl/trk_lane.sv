// Correlator lane

module trk_lane #(
  parameter int BAND = 0,
  parameter int LANE = 0,
  parameter int L = 3,
  parameter bit BOC = 1'b0,
  localparam int BANKS = BOC ? 2 : 1
) (
  input  logic                clk,
  // Assertions sample the reset to stay quiet while it is applied
  /* verilator lint_off SYNCASYNCNET */
  input  logic                rst_n,
  /* verilator lint_on SYNCASYNCNET */
  input  logic                scan_en,

  input  logic [2:0]          slot,
  output logic                rd_req,
  output logic [7:0]          rd_addr,
  input  logic [31:0]         rd_data,
  input  logic                rd_valid,

  input  logic [15:0]         blk,
  input  logic                blk_start,
  input  logic                resync,

  input  logic [3:0]          ch_en,
  input  logic [3:0]          ch_ready,
  input  logic [63:0]         ch_start,
  input  logic [3:0]          ch_ahead,
  input  logic [63:0]         ch_next_dump,
  input  logic [3:0]          ch_restart,
  input  logic [3:0]          dump_shift,

  output logic [BANKS-1:0]    sp_req,
  output logic [BANKS-1:0]    sp_we,
  output logic [8*BANKS-1:0]  sp_addr,
  output logic [64*BANKS-1:0] sp_wdata,
  output logic [64*BANKS-1:0] sp_wmask,
  input  logic [BANKS-1:0]    sp_gnt,
  input  logic [BANKS-1:0]    sp_rvalid,
  input  logic [64*BANKS-1:0] sp_rdata,

  output logic                chip_req_valid,
  output logic [1:0]          chip_req_slot,
  input  logic                chip_req_ready,
  input  logic                chip_rsp_valid,
  input  logic [1:0]          chip_rsp_slot,
  input  logic [31:0]         chip_rsp_chips,

  output logic                dump_valid,
  output logic [3:0]          dump_ch,
  output logic [15:0]         dump_blk,
  output logic                dump_slot,
  output logic                dump_request,
  input  logic                dump_permit,
  output logic                skip_valid,
  output logic [3:0]          skip_mask,
  output logic                overrun,
  output logic [31:0]         samples,
  output logic [31:0]         busy
);

  localparam int UNIT_BITS = (BAND == 2) ? 1 : 2;
  localparam int UNITS = 1 << UNIT_BITS;
  localparam int BURST_CHIPS = (BAND == 0) ? 6 : ((BAND == 1) ? 19 : 35);
  localparam int START_CHIPS = BURST_CHIPS + 3;
  localparam int LANE_OFFSET = 428 / L;
  localparam int OFFSET = LANE * LANE_OFFSET;
  localparam int OFFSET_BITS = (OFFSET > 1) ? $clog2(OFFSET + 1) : 1;
  localparam logic [2:0] SLOT_AHEAD = 3'((LANE + 6) % 8);
  localparam logic [1:0] LANE_BITS = 2'(LANE);

  // E1 sums collect the samples of one code unit against one chip of the
  // window, chips 1 to 3, so that each tap value is a sum of one sum per
  // unit. E6 and L5 keep a sum per tap.
  localparam int SUM_WIDTH = 11;
  localparam int FIRST_CHIP = (UNITS == 2) ? 0 : 1;
  localparam int CHIPS = (UNITS == 2) ? 5 : 3;
  localparam int CHIP_INDEX_BITS = (CHIPS > 4) ? 3 : 2;

  localparam logic [SUM_WIDTH-1:0] EXCESS_TOTAL = SUM_WIDTH'(64 * 12);

  // A response arrives while fewer than START_CHIPS chips are held, so the
  // buffer needs one 32-chip word more than that, rounded up to whole words
  localparam int CHIP_WORDS = (START_CHIPS + 63) / 32;
  localparam int CHIP_BITS = 32 * CHIP_WORDS;

  // A decision for the slot that is still bursting comes while five of its
  // samples have yet to advance the code phase, so five chips more are needed
  localparam int SAME_SLOT_CHIPS = START_CHIPS + 5;

  // End phases are written from next_phase or from the NCO, and the two
  // sources differ only in where the data comes from
  localparam logic [2:0] SOURCE_NONE = 3'd0;
  localparam logic [2:0] SOURCE_PHASE_NEXT = 3'd1;
  localparam logic [2:0] SOURCE_WORD0 = 3'd2;
  localparam logic [2:0] SOURCE_WORD1 = 3'd3;
  localparam logic [2:0] SOURCE_READ = 3'd4;
  localparam logic [2:0] SOURCE_WRITE = 3'd5;
  localparam logic [2:0] SOURCE_ZERO = 3'd6;
  localparam logic [2:0] SOURCE_PHASE_NCO = 3'd7;

  localparam logic [2:0] TAG_NONE = 3'd0;
  localparam logic [2:0] TAG_DISCARD = 3'd1;
  localparam logic [2:0] TAG_WORD0 = 3'd2;
  localparam logic [2:0] TAG_WORD1 = 3'd3;
  localparam logic [2:0] TAG_ACC = 3'd4;

  // Tell whether a state port source writes end phases
  function automatic logic phase_source(input logic [2:0] source);
    return (source == SOURCE_PHASE_NEXT) || (source == SOURCE_PHASE_NCO);
  endfunction

  // Tell whether a lies before b in the wrapping block count
  function automatic logic earlier(input logic [15:0] a, input logic [15:0] b);
    return $signed(a - b) < 16'sd0;
  endfunction

  // Add a tap value to an accumulator, or subtract it when negative is set,
  // and saturate
  function automatic logic [23:0] add_saturate(input logic [23:0] value, input logic [10:0] tap,
                                               input logic negative);
    logic [24:0] sum;
    sum = {value[23], value} + (25'($signed(tap)) ^ {25{negative}}) + 25'(negative);
    if (sum[24] != sum[23]) begin
      return sum[24] ? 24'h800000 : 24'h7fffff;
    end
    return sum[23:0];
  endfunction

  // Round half to even after the shift, then saturate to 16 bits. The
  // guard bit is the highest bit shifted out and the sticky bit tells
  // whether any bit below it is set.
  function automatic logic [15:0] round_dump(input logic [23:0] value, input logic [3:0] shift);
    logic [23:0] quotient;
    logic [13:0] seen;
    logic        guard;
    logic        sticky;
    logic        up;
    quotient = $signed(value) >>> shift;
    seen[0] = value[0];
    for (int i = 1; i < 14; i++) begin
      seen[i] = seen[i-1] || value[i];
    end
    guard = (shift != 4'd0) && value[5'(shift - 4'd1)];
    sticky = (shift > 4'd1) && seen[shift - 4'd2];
    up = guard && (sticky || quotient[0]);
    if (quotient[23:15] != '0 && quotient[23:15] != '1) begin
      return quotient[23] ? 16'h8000 : 16'h7fff;
    end
    if (!quotient[23] && quotient[14:0] == '1 && up) begin
      return 16'h7fff;
    end
    return quotient[15:0] + 16'(up);
  endfunction

  // Give the index of the accumulator word that holds the last bits of a
  // value, counting from the first word of the pass
  function automatic logic [2:0] word_needed(input logic [4:0] value);
    return (value[3] ? 3'd3 : 3'd0) + ((value[2:0] < 3'd2) ? 3'd0 : ((value[2:0] < 3'd5) ? 3'd1 : 3'd2));
  endfunction

  // Tell whether a bank can add its next value, apart from the packer
  function automatic logic add_possible(input logic served, input logic running, input logic gathered,
                                        input logic [4:0] value, input logic fresh, input logic [2:0] words);
    return served && running && gathered && !value[4] && (fresh || (words == word_needed(value) + 3'd1));
  endfunction

  // Tell whether the packed value can move on without waiting for a write
  function automatic logic pack_free(input logic dump, input logic served, input logic dump_ready,
                                     input logic [2:0] ends);
    return dump ? (served && !dump_ready) : !(|ends);
  endfunction

  // Multiply two values of magnitude 1 or 3, given as the sign of the product
  // and whether each magnitude is 3
  function automatic logic [4:0] product(input logic negative, input logic three_a, input logic three_b);
    logic [4:0] magnitude;
    magnitude = (three_a && three_b) ? 5'd9 : ((three_a || three_b) ? 5'd3 : 5'd1);
    return negative ? -magnitude : magnitude;
  endfunction

  // Find the window chip that tap t uses at code unit q
  function automatic int chip_of(input int unit, input int tap);
    return (2 * UNITS + 4 + unit - tap) / UNITS;
  endfunction

  // Tell whether any tap uses chip k at code unit q
  function automatic bit sum_used(input int unit, input int chip);
    for (int t = 0; t < 8; t++) begin
      if (chip_of(unit, t) == chip) begin
        return 1'b1;
      end
    end
    return 1'b0;
  endfunction

  // Tell whether the E1 subcarrier of a set is -1 for tap t at code unit q
  function automatic logic subcarrier_negative(input int set, input logic [1:0] unit, input logic [1:0] tap);
    logic [1:0] quarter;
    quarter = unit - tap;
    return (set == 0) ? quarter[1] : (quarter[1] ^ quarter[0]);
  endfunction

  // Gate the lane clock

  logic                   gate_enable;
  logic                   gclk;
  logic                   wake;
  logic                   resync_seen;
  logic [3:0]             restart_seen;
  logic [OFFSET_BITS-1:0] offset_count;
  logic                   offset_pending;
  logic                   at_slot;

  trk_clock_gate u_clock_gate (
    .clk     (clk),
    .enable  (gate_enable),
    .scan_en (scan_en),
    .gclk    (gclk)
  );

  logic pending_seen;
  logic offset_running;

  // Count down the lane offset after each finished block. A flag tells
  // whether the count runs, so that the count's clock gate enable is no
  // comparison.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      offset_count   <= '0;
      offset_running <= 1'b0;
    end else if (resync) begin
      offset_count   <= '0;
      offset_running <= 1'b0;
    end else if (blk_start) begin
      offset_count   <= OFFSET_BITS'(OFFSET);
      offset_running <= OFFSET != 0;
    end else if (offset_running) begin
      offset_count   <= offset_count - 1'b1;
      offset_running <= offset_count != OFFSET_BITS'(1);
    end
  end

  assign offset_pending = offset_running || (blk_start && OFFSET != 0);

  // Hold the pulses for one cycle, because the lane clock starts a cycle
  // after them. The gate is open in reset, so that the gated registers take
  // their reset values in a simulation whose reset is asserted from time zero.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      resync_seen  <= 1'b0;
      restart_seen <= '0;
      pending_seen <= 1'b0;
      gate_enable  <= 1'b1;
    end else begin
      resync_seen  <= resync;
      restart_seen <= ch_restart;
      pending_seen <= offset_pending;
      gate_enable  <= wake;
    end
  end

  // Flag a cycle ahead that the slot before the lane's own comes next, so
  // that the ring's counter reaches only this flip-flop
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      at_slot <= 1'b0;
    end else begin
      at_slot <= slot == SLOT_AHEAD;
    end
  end

  // Choose the next block and slot

  logic [15:0] block;
  logic [2:0]  slot_next;
  logic [5:0]  lag;
  logic        clock_edge;
  logic        moving;
  logic [1:0]  judge;
  logic [2:0]  judged_count;
  logic        judged;
  logic [15:0] judge_start;
  logic [15:0] judge_dump;
  logic [15:0] ahead;
  logic        settled;
  logic        lap_early;
  logic        lap;
  logic        eligible_early;
  logic        eligible;
  logic        advance;
  logic        block_change;
  logic [3:0]  active;
  logic [3:0]  dump_ok;
  logic [3:0]  dump_here;
  logic [3:0]  waiting;
  logic        candidate_valid;
  logic [1:0]  candidate;
  logic        lock_ok;
  logic        dump_now;
  logic        start;

  // Decide nothing until all four channels are judged against the block,
  // nor in the cycle in which a resync moves it
  assign judged = judged_count[2];
  assign settled = judged && !resync_seen;
  assign lap = settled && lap_early;
  assign eligible = settled && eligible_early;

  always_comb begin
    for (int j = 0; j < 4; j++) begin
      waiting[j] = active[j] && (3'(j) >= slot_next);
    end
  end

  always_comb begin
    candidate_valid = |waiting;
    candidate = 2'd0;
    for (int j = 3; j >= 0; j--) begin
      if (waiting[j]) begin
        candidate = 2'(j);
      end
    end
  end

  assign lock_ok = dump_ok[candidate];
  assign dump_now = dump_here[candidate];
  assign advance = !candidate_valid && eligible && !lap;
  assign block_change = resync_seen || lap || advance;

  // Move the block; it moves only on an edge of the lane clock
  assign clock_edge = gate_enable || scan_en;
  assign moving = clock_edge && block_change;

  // Step the block by zero when it stays, so that the late move decision
  // reaches only the adder and not a clock gate enable
  logic [15:0] block_step;

  assign block_step = lap ? 16'(lag) - 16'd1 : 16'(advance);

  always_ff @(posedge gclk or negedge rst_n) begin
    if (!rst_n) begin
      block <= '0;
    end else begin
      block <= resync_seen ? blk : block + block_step;
    end
  end

  always_ff @(posedge gclk or negedge rst_n) begin
    if (!rst_n) begin
      slot_next <= '0;
    end else begin
      if (block_change) begin
        slot_next <= '0;
      end else if (start) begin
        slot_next <= {1'b0, candidate} + 3'd1;
      end
    end
  end

  // Count the blocks by which the lane lags the band, so that the block
  // count and the resync pulse reach no comparison. The count follows blk
  // a cycle late, is lost while a resync moves blk, and restarts when the
  // lane takes the new block. It loads on every block start and lane clock
  // edge, because the move decision is too late for a clock gate enable.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      lag <= '0;
    end else if (blk_start || clock_edge) begin
      if (moving && resync_seen) begin
        lag <= '0;
      end else if (moving && lap) begin
        lag <= 6'd1 + 6'(blk_start);
      end else begin
        lag <= lag + 6'(blk_start) - 6'(moving && advance);
      end
    end
  end

  // Judge one channel per cycle in turn against the block, because the
  // start blocks and dump blocks reach the lane from far away. These flags
  // run on the ungated clock so that they follow their inputs while the lane
  // sleeps. Block blk - 1 is released once the lane offset has passed, that
  // is when the lag exceeds the pending offset.
  assign judge_start = ch_start[16*judge +: 16];
  assign judge_dump = ch_next_dump[16*judge +: 16];
  assign ahead = judge_dump - block;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      judge          <= '0;
      judged_count   <= '0;
      active         <= '0;
      dump_ok        <= '0;
      dump_here      <= '0;
      eligible_early <= 1'b0;
      lap_early      <= 1'b0;
    end else begin
      judge <= judge + 2'd1;
      if (moving) begin
        judged_count <= '0;
      end else if (!judged) begin
        judged_count <= judged_count + 3'd1;
      end
      for (int j = 0; j < 4; j++) begin
        if (judge == 2'(j)) begin
          active[j]    <= ch_en[j] && ch_ready[j] && !earlier(block, judge_start);
          dump_ok[j]   <= !ahead[15];
          dump_here[j] <= ahead == '0;
        end else begin
          active[j] <= active[j] && ch_en[j] && ch_ready[j];
        end
      end
      eligible_early <= lag > {5'd0, pending_seen};
      lap_early      <= lag > 6'd30;
    end
  end

  // Report skips and overruns. The mask is taken whenever a lap may come,
  // to keep the judging off its clock gate enable, and again in the cycle
  // after a CHANNEL write, and is read only along with skip_valid. It leaves
  // out a channel whose start block lies after blk_common + 2 (ch_ahead,
  // registered in the combiner from the written start block), which the skip
  // cannot have cost anything. A skip reported in the cycle after a CHANNEL
  // write carries the mask taken before it; the combiner applies the flag
  // again to every skip, and leaves out as well a channel from its CHANNEL
  // write to the end of its init pass.
  always_ff @(posedge gclk or negedge rst_n) begin
    if (!rst_n) begin
      skip_valid <= 1'b0;
      overrun    <= 1'b0;
      skip_mask  <= '0;
    end else begin
      skip_valid <= resync_seen || lap;
      overrun    <= lap;
      if (resync_seen || lap_early || |restart_seen) begin
        skip_mask <= ch_en & ~ch_ahead;
      end
    end
  end

  // Describe each burst as decided, feeding and finished

  logic        reading;
  logic [2:0]  read_word;
  logic [4:0]  read_block;
  logic        load_pending;
  logic        load;

  logic [1:0]  decided_slot;
  logic        decided_dump;
  logic        decided_fresh;
  logic        decided_same;
  logic        decided_cancel;

  logic        in_valid;
  logic [5:0]  in_index;
  logic        burst_end;
  logic [1:0]  feed_slot;
  logic        feed_dump;
  logic        feed_fresh;
  logic        feed_cancel;
  logic        feed_cancel_now;

  logic [1:0]  tail_slot;
  logic        tail_dump;
  logic        tail_fresh;
  logic        tail_cancel;

  logic [3:0]  fresh;
  logic        last_valid;
  logic [1:0]  last_slot;
  logic        same_candidate;

  logic        prefetch_target;
  logic [1:0]  prefetch_slot;
  logic        prefetch_same;
  logic        prefetch_word0;
  logic        prefetch_word1;
  logic        prefetch_ready;
  logic        phase_next;
  logic        phase_nco;

  logic        hold_busy;
  logic        sums_coming;
  logic        chips_ok;
  logic [3:0][6:0] chip_count;

  // Know a cycle ahead that the first ring word of the decided burst
  // arrives, from the ring's fixed read latency of three cycles, because
  // the load enables the clock gates of the NCO registers
  logic [1:0] read_delay;
  logic       loading;
  logic       loading_after;

  assign loading_after = read_delay[1] && (start || (load_pending && !loading));

  always_ff @(posedge gclk or negedge rst_n) begin
    if (!rst_n) begin
      read_delay <= '0;
      loading    <= 1'b0;
    end else begin
      read_delay <= {read_delay[0], rd_req};
      loading    <= loading_after;
    end
  end

  assign load = loading;
  assign feed_cancel_now = feed_cancel || restart_seen[feed_slot];
  assign same_candidate = last_valid && (last_slot == candidate);

  // Start only when chips, NCO words and the holding bank are all ready,
  // because a burst never stalls once its first ring word is requested. The
  // holding bank may still be busy with the pass of the last burst if no
  // other sums are on their way to it, because the new sums then wait in
  // place for that pass. End phases that wait in the NCO are written first,
  // because the load takes the NCO over.
  always_comb begin
    if (in_valid && (feed_slot == candidate)) begin
      chips_ok = chip_count[candidate] >= 7'(SAME_SLOT_CHIPS);
    end else begin
      chips_ok = chip_count[candidate] >= 7'(START_CHIPS);
    end
  end

  assign start = at_slot && !reading && !load_pending
                 && candidate_valid && eligible && !lap && lock_ok && prefetch_ready && chips_ok
                 && !(hold_busy && sums_coming) && !(prefetch_same && phase_next) && !phase_nco
                 && !restart_seen[candidate];

  // Read the eight ring words in the lane's own slot
  always_ff @(posedge gclk or negedge rst_n) begin
    if (!rst_n) begin
      rd_req    <= 1'b0;
      reading   <= 1'b0;
      read_word <= '0;
    end else begin
      rd_req <= start || (at_slot && reading);
      if (start) begin
        read_word <= 3'd1;
        reading   <= 1'b1;
      end else if (at_slot && reading) begin
        read_word <= read_word + 3'd1;
        if (read_word == 3'd7) begin
          reading <= 1'b0;
        end
      end
    end
  end

  // Present an address before every slot of the lane's own, and follow the
  // block while no read runs. Start is decided too late for a clock gate
  // enable, and the ring takes the address only along with rd_req.
  always_ff @(posedge gclk or negedge rst_n) begin
    if (!rst_n) begin
      rd_addr <= '0;
    end else if (at_slot) begin
      rd_addr <= reading ? {read_block, read_word} : {block[4:0], 3'd0};
    end
  end

  always_ff @(posedge gclk or negedge rst_n) begin
    if (!rst_n) begin
      read_block <= '0;
    end else if (!reading) begin
      read_block <= block[4:0];
    end
  end

  // Follow the candidate until a burst is decided, which then holds it
  // until its load
  always_ff @(posedge gclk or negedge rst_n) begin
    if (!rst_n) begin
      decided_slot  <= '0;
      decided_dump  <= 1'b0;
      decided_fresh <= 1'b0;
      decided_same  <= 1'b0;
    end else if (!load_pending) begin
      decided_slot  <= candidate;
      decided_dump  <= dump_now;
      decided_fresh <= fresh[candidate];
      decided_same  <= prefetch_same;
    end
  end

  // Latch the decided burst
  always_ff @(posedge gclk or negedge rst_n) begin
    if (!rst_n) begin
      load_pending   <= 1'b0;
      decided_cancel <= 1'b0;
    end else if (start) begin
      load_pending   <= 1'b1;
      decided_cancel <= 1'b0;
    end else begin
      if (load) begin
        load_pending <= 1'b0;
      end
      if (restart_seen[decided_slot]) begin
        decided_cancel <= 1'b1;
      end
    end
  end

  // Flag the last sample of a burst a cycle ahead, because the tail
  // registers load on it through a clock gate
  logic in_last;

  always_ff @(posedge gclk or negedge rst_n) begin
    if (!rst_n) begin
      in_last <= 1'b0;
    end else begin
      in_last <= !load && in_valid && (in_index == 6'd62);
    end
  end

  assign burst_end = in_last;

  // Feed the burst when its first ring word arrives
  always_ff @(posedge gclk or negedge rst_n) begin
    if (!rst_n) begin
      in_valid    <= 1'b0;
      in_index    <= '0;
      feed_slot   <= '0;
      feed_dump   <= 1'b0;
      feed_fresh  <= 1'b0;
      feed_cancel <= 1'b0;
    end else if (load) begin
      in_valid    <= 1'b1;
      in_index    <= '0;
      feed_slot   <= decided_slot;
      feed_dump   <= decided_dump;
      feed_fresh  <= decided_fresh;
      feed_cancel <= decided_cancel || restart_seen[decided_slot];
    end else begin
      if (burst_end) begin
        in_valid <= 1'b0;
      end
      if (in_valid) begin
        in_index <= in_index + 6'd1;
      end
      if (restart_seen[feed_slot]) begin
        feed_cancel <= 1'b1;
      end
    end
  end

  // Keep the finished burst until its sums move on
  always_ff @(posedge gclk or negedge rst_n) begin
    if (!rst_n) begin
      tail_slot   <= '0;
      tail_dump   <= 1'b0;
      tail_fresh  <= 1'b0;
      tail_cancel <= 1'b0;
    end else if (burst_end) begin
      tail_slot   <= feed_slot;
      tail_dump   <= feed_dump;
      tail_fresh  <= feed_fresh;
      tail_cancel <= feed_cancel_now;
    end else if (restart_seen[tail_slot]) begin
      tail_cancel <= 1'b1;
    end
  end

  // Keep the block of the dump. One register is enough, because only one
  // channel of a lane dumps in any block. Its low four bits are the channel,
  // because channel c dumps only in blocks congruent to c modulo 16. It
  // loads in the cycle after the start, from a flip-flop enable, and the
  // block cannot move in the start cycle.
  logic [15:4] dump_block;
  logic        started;

  always_ff @(posedge gclk or negedge rst_n) begin
    if (!rst_n) begin
      started <= 1'b0;
    end else begin
      started <= start;
    end
  end

  always_ff @(posedge gclk or negedge rst_n) begin
    if (!rst_n) begin
      dump_block <= '0;
    end else if (started && decided_dump) begin
      dump_block <= block[15:4];
    end
  end

  // Track fresh starts and the last slot
  always_ff @(posedge gclk or negedge rst_n) begin
    if (!rst_n) begin
      fresh      <= '1;
      last_valid <= 1'b0;
      last_slot  <= '0;
    end else begin
      for (int j = 0; j < 4; j++) begin
        if (restart_seen[j] || resync_seen || lap) begin
          fresh[j] <= 1'b1;
        end else if (start && (candidate == 2'(j))) begin
          fresh[j] <= 1'b0;
        end
      end
      if (start) begin
        last_valid <= 1'b1;
        last_slot  <= candidate;
      end else if (restart_seen[last_slot]) begin
        last_valid <= 1'b0;
      end
    end
  end

  // Prefetch, load and write back the NCO words

  logic [63:0] nco_phase;
  logic [63:0] nco_rate;
  logic [63:0] next_phase;
  logic [63:0] next_rate;
  logic [31:0] carrier_advanced;
  logic [32:0] code_sum;
  logic [31:0] code_advanced;
  logic        code_carry;
  logic [63:0] phase_advanced;

  logic        target_match;
  logic        retarget;
  logic        kill;
  logic        prefetch_busy0;
  logic        prefetch_busy1;
  logic        want_word0;
  logic        want_word1;
  logic        want_phase;
  logic [1:0]  phase_next_slot;
  logic [1:0]  phase_nco_slot;
  logic [1:0]  phase_slot;
  logic        take_word0;
  logic        take_word1;
  logic        phase_granted;
  logic        return_word0;
  logic        return_word1;

  assign carrier_advanced = nco_phase[31:0] + nco_rate[31:0];
  assign {code_carry, code_advanced} = code_sum;
  assign phase_advanced = {code_advanced, carrier_advanced};

  // Follow the next burst and drop words read for an old target
  assign target_match = prefetch_target && candidate_valid && (prefetch_slot == candidate)
                        && (prefetch_same == same_candidate);
  assign retarget = block_change || ((candidate_valid || prefetch_target) && !target_match)
                    || (prefetch_target && restart_seen[prefetch_slot]);
  assign kill = retarget && !start;
  assign prefetch_ready = target_match && prefetch_word1 && (prefetch_same || prefetch_word0);

  // Read words 0 and 1 only when no update of the channel is pending, as
  // judged against the current block
  assign want_word0 = target_match && !retarget && judged && lock_ok && !load_pending
                      && !restart_seen[candidate] && !prefetch_same && !prefetch_word0 && !prefetch_busy0
                      && !phase_next;
  assign want_word1 = target_match && !retarget && judged && lock_ok && !load_pending
                      && !restart_seen[candidate] && !prefetch_word1 && !prefetch_busy1;
  assign want_phase = phase_next || phase_nco;
  assign phase_slot = phase_next ? phase_next_slot : phase_nco_slot;

  always_ff @(posedge gclk or negedge rst_n) begin
    if (!rst_n) begin
      prefetch_target <= 1'b0;
      prefetch_slot   <= '0;
      prefetch_same   <= 1'b0;
      prefetch_word0  <= 1'b0;
      prefetch_word1  <= 1'b0;
      prefetch_busy0  <= 1'b0;
      prefetch_busy1  <= 1'b0;
    end else if (start) begin
      prefetch_target <= 1'b0;
      prefetch_word0  <= 1'b0;
      prefetch_word1  <= 1'b0;
    end else if (retarget) begin
      prefetch_target <= candidate_valid && !block_change;
      prefetch_slot   <= candidate;
      prefetch_same   <= same_candidate;
      prefetch_word0  <= 1'b0;
      prefetch_word1  <= 1'b0;
      prefetch_busy0  <= 1'b0;
      prefetch_busy1  <= 1'b0;
    end else begin
      if (take_word0) begin
        prefetch_busy0 <= 1'b1;
      end
      if (take_word1) begin
        prefetch_busy1 <= 1'b1;
      end
      if (return_word0) begin
        prefetch_word0 <= 1'b1;
        prefetch_busy0 <= 1'b0;
      end
      if (return_word1) begin
        prefetch_word1 <= 1'b1;
        prefetch_busy1 <= 1'b0;
      end
    end
  end

  // Run the NCOs
  always_ff @(posedge gclk or negedge rst_n) begin
    if (!rst_n) begin
      nco_phase <= '0;
    end else if (load && !decided_same) begin
      nco_phase <= next_phase;
    end else if (in_valid) begin
      nco_phase <= phase_advanced;
    end
  end

  always_ff @(posedge gclk or negedge rst_n) begin
    if (!rst_n) begin
      nco_rate <= '0;
    end else if (load) begin
      nco_rate <= next_rate;
    end
  end

  // Keep the code NCO's next sum and carry in a register, so that the carry,
  // which advances the chip pointer, comes from a flip-flop. The register
  // loads the sum of the values that the code phase and rate registers take,
  // so it always holds the sum of what they hold.
  //
  // Choose the phase operand with flags registered a cycle ahead, apart
  // from the NCO's own choice, because that choice loads about a hundred
  // multiplexer inputs and stood ahead of the adder on the worst path after
  // the clock tree.
  logic        sum_of_next;
  logic        sum_of_sum;
  logic        next_after;
  logic        in_valid_after;
  logic [31:0] code_phase_after;
  logic [31:0] code_rate_after;

  assign next_after = loading_after && !(load_pending ? decided_same : prefetch_same);
  assign in_valid_after = load || (in_valid && !burst_end);

  always_ff @(posedge gclk or negedge rst_n) begin
    if (!rst_n) begin
      sum_of_next <= 1'b0;
      sum_of_sum  <= 1'b0;
    end else begin
      sum_of_next <= next_after;
      sum_of_sum  <= in_valid_after && !next_after;
    end
  end

  always_comb begin
    if (sum_of_next) begin
      code_phase_after = next_phase[63:32];
    end else if (sum_of_sum) begin
      code_phase_after = code_sum[31:0];
    end else begin
      code_phase_after = nco_phase[63:32];
    end
  end

  assign code_rate_after = load ? next_rate[63:32] : nco_rate[63:32];

  always_ff @(posedge gclk or negedge rst_n) begin
    if (!rst_n) begin
      code_sum <= '0;
    end else if (load || in_valid) begin
      code_sum <= {1'b0, code_phase_after} + {1'b0, code_rate_after};
    end
  end

  // Hand the end phases over when the next burst loads as this one ends.
  // They wait in next_phase until their write is granted, and word 0 is
  // only prefetched into a free next_phase. End phases of a burst that ends
  // alone are written from the NCO, and no burst starts before that write.
  //
  // The word registers load on every load and every returning word, and only
  // the flags tell whether they hold anything. This keeps the retarget and
  // cancel decisions, which come late, off their clock gate enables. At a
  // load neither register holds a word that is still needed, and a word is
  // never read while the end phases wait.
  logic hand_over_end;
  logic word0_arrives;
  logic word1_arrives;

  assign hand_over_end = load && burst_end && !feed_cancel_now;

  always_ff @(posedge gclk or negedge rst_n) begin
    if (!rst_n) begin
      next_phase <= '0;
    end else if (load || word0_arrives) begin
      next_phase <= load_pending ? phase_advanced : sp_rdata[63:0];
    end
  end

  always_ff @(posedge gclk or negedge rst_n) begin
    if (!rst_n) begin
      next_rate <= '0;
    end else if (word1_arrives) begin
      next_rate <= sp_rdata[63:0];
    end
  end

  always_ff @(posedge gclk or negedge rst_n) begin
    if (!rst_n) begin
      phase_next      <= 1'b0;
      phase_next_slot <= '0;
    end else if (hand_over_end) begin
      phase_next      <= 1'b1;
      phase_next_slot <= feed_slot;
    end else if ((phase_granted || restart_seen[phase_next_slot]) && phase_next) begin
      phase_next <= 1'b0;
    end
  end

  always_ff @(posedge gclk or negedge rst_n) begin
    if (!rst_n) begin
      phase_nco      <= 1'b0;
      phase_nco_slot <= '0;
    end else if (load) begin
      phase_nco <= 1'b0;
    end else if (burst_end) begin
      phase_nco      <= !feed_cancel_now;
      phase_nco_slot <= feed_slot;
    end else if ((phase_granted && !phase_next) || restart_seen[phase_nco_slot]) begin
      phase_nco <= 1'b0;
    end
  end

  // Unpack the ring word, one sample per cycle

  logic [31:0] ring_word;

  always_ff @(posedge gclk or negedge rst_n) begin
    if (!rst_n) begin
      ring_word <= '0;
    end else if (rd_valid) begin
      ring_word <= rd_data;
    end else if (in_valid) begin
      ring_word <= {4'd0, ring_word[31:4]};
    end
  end

  // Wipe off the carrier and take the chips of the window. In carrier octant
  // k the cosine and sine have magnitudes 3 and 1, swapped when k[0] and
  // k[1] differ. The cosine is negative when k[2] and k[1] differ and the
  // sine when k[2] is set. Sample bit 1 of each part is its sign and bit 0
  // marks magnitude 3.

  logic                 s1_valid;
  logic                 s1_first;
  logic                 s1_last;
  logic signed [4:0]    s1_wipe_i;
  logic signed [4:0]    s1_wipe_q;
  logic [4:0]           s1_window;
  logic [4:0]           window;
  logic                 swap;
  logic                 cos_negative;
  logic                 sin_negative;

  assign swap = nco_phase[29] ^ nco_phase[30];
  assign cos_negative = nco_phase[31] ^ nco_phase[30];
  assign sin_negative = nco_phase[31];

  always_ff @(posedge gclk or negedge rst_n) begin
    if (!rst_n) begin
      s1_valid <= 1'b0;
      s1_first <= 1'b0;
      s1_last  <= 1'b0;
    end else begin
      s1_valid <= in_valid;
      s1_first <= in_index == 6'd0;
      s1_last  <= in_index == 6'd63;
    end
  end

  always_ff @(posedge gclk or negedge rst_n) begin
    if (!rst_n) begin
      s1_wipe_i <= '0;
      s1_wipe_q <= '0;
      s1_window <= '0;
    end else if (in_valid) begin
      s1_wipe_i <= product(ring_word[1] ^ cos_negative, ring_word[0], !swap)
                   + product(ring_word[3] ^ sin_negative, ring_word[2], swap);
      s1_wipe_q <= product(ring_word[3] ^ cos_negative, ring_word[2], !swap)
                   - product(ring_word[1] ^ sin_negative, ring_word[0], swap);
      s1_window <= window;
    end
  end

  // Add the sample to the sums, which move to the holding bank once it is
  // free. Both sum layouts start from zero at the first sample of a burst.

  logic [UNITS-1:0][CHIPS-1:0][1:0][SUM_WIDTH-1:0] hold;
  logic [UNITS-1:0]                                hold_valid;
  logic [15:0][SUM_WIDTH-1:0]                      tap_partial;
  logic [15:0][SUM_WIDTH-1:0]                      tap_hold;
  logic                                            first_gather_go;
  logic                                            sums_ready;
  logic                                            move;

  assign move = sums_ready && !hold_busy;
  assign sums_coming = in_valid || s1_valid || sums_ready;

  if (BOC) begin : unit_sums
    // Keep one sum per code unit and window chip, for I and Q, because an E1
    // unit lasts about five samples and a sample then updates only the six
    // sums of its own unit. A unit's sums count only once it has a sample in
    // the burst, so the first sample clears the valid flags, not the sums.
    logic [UNITS-1:0][CHIPS-1:0][1:0][SUM_WIDTH-1:0] sums;
    logic [CHIPS-1:0][1:0][SUM_WIDTH-1:0]            sum_next;
    logic [UNITS-1:0]                                sum_valid;
    logic [UNITS-1:0]                                valid_after;
    logic [UNITS-1:0]                                unit_hot;
    logic                                            unit_fresh;

    // Decode the unit of the next sample and whether its sums start from
    // zero a cycle ahead, to keep both off the adders' path
    always_comb begin
      valid_after = sum_valid;
      if (s1_valid) begin
        valid_after = (s1_first ? '0 : sum_valid) | unit_hot;
      end
    end

    always_ff @(posedge gclk or negedge rst_n) begin
      if (!rst_n) begin
        unit_hot   <= '0;
        unit_fresh <= 1'b0;
      end else if (in_valid) begin
        unit_hot   <= UNITS'(1) << nco_phase[63 -: UNIT_BITS];
        unit_fresh <= (in_index == 6'd0) || !valid_after[nco_phase[63 -: UNIT_BITS]];
      end
    end

    always_comb begin
      for (int k = 0; k < CHIPS; k++) begin
        for (int part = 0; part < 2; part++) begin
          logic [4:0]           wiped;
          logic                 chip;
          logic [SUM_WIDTH-1:0] base;
          wiped = (part == 0) ? s1_wipe_i : s1_wipe_q;
          chip = s1_window[FIRST_CHIP + k];
          base = '0;
          for (int q = 0; q < UNITS; q++) begin
            base = base | (sums[q][k][part] & {SUM_WIDTH{unit_hot[q] && !unit_fresh}});
          end
          sum_next[k][part] = base + SUM_WIDTH'($signed(wiped ^ {5{chip}})) + SUM_WIDTH'(chip);
        end
      end
    end

    for (genvar q = 0; q < UNITS; q++) begin : code_unit
      for (genvar k = 0; k < CHIPS; k++) begin : chip
        if (sum_used(q, FIRST_CHIP + k)) begin : used
          logic [1:0][SUM_WIDTH-1:0] value;
          logic [1:0][SUM_WIDTH-1:0] held;

          always_ff @(posedge gclk or negedge rst_n) begin
            if (!rst_n) begin
              value <= '0;
            end else if (s1_valid && unit_hot[q]) begin
              value <= sum_next[k];
            end
          end

          always_ff @(posedge gclk or negedge rst_n) begin
            if (!rst_n) begin
              held <= '0;
            end else if (move) begin
              held <= value;
            end
          end

          assign sums[q][k] = value;
          assign hold[q][k] = held;
        end else begin : unused
          assign sums[q][k] = '0;
          assign hold[q][k] = '0;
        end
      end
    end

    always_ff @(posedge gclk or negedge rst_n) begin
      if (!rst_n) begin
        sum_valid  <= '0;
        hold_valid <= '0;
      end else begin
        sum_valid <= valid_after;
        if (move) begin
          hold_valid <= sum_valid;
        end
      end
    end

    assign tap_partial = '0;
  end else begin : tap_sums
    // Keep one sum per tap, for I and Q, because the code unit moves on at
    // every E6 and L5 sample. The sums add 12 + w or 12 - w, which is never
    // negative, so they need no sign extension and carry 64 x 12 too much.
    logic [15:0][SUM_WIDTH-1:0] partial;
    logic [15:0][SUM_WIDTH-1:0] partial_next;
    logic [1:0][4:0]            plus;
    logic [1:0][4:0]            minus;
    logic [UNIT_BITS-1:0]       unit;

    always_ff @(posedge gclk or negedge rst_n) begin
      if (!rst_n) begin
        unit <= '0;
      end else if (in_valid) begin
        unit <= nco_phase[63 -: UNIT_BITS];
      end
    end

    assign plus[0] = 5'd12 + s1_wipe_i;
    assign plus[1] = 5'd12 + s1_wipe_q;
    assign minus[0] = 5'd12 - s1_wipe_i;
    assign minus[1] = 5'd12 - s1_wipe_q;

    always_comb begin
      for (int v = 0; v < 16; v++) begin
        logic [3:0]           position;
        logic                 chip;
        logic [SUM_WIDTH-1:0] base;
        position = 4'(2 * UNITS + 4 - v / 2) + 4'(unit);
        chip = s1_window[3'(position >> UNIT_BITS)];
        base = s1_first ? '0 : partial[v];
        partial_next[v] = base + SUM_WIDTH'(chip ? minus[v % 2] : plus[v % 2]);
      end
    end

    always_ff @(posedge gclk or negedge rst_n) begin
      if (!rst_n) begin
        partial <= '0;
      end else if (s1_valid) begin
        partial <= partial_next;
      end
    end

    assign tap_partial = partial;
    assign hold = '0;
    assign hold_valid = '0;
  end

  // Hand the E6 and L5 sums to the pass in order, one per gather
  always_ff @(posedge gclk or negedge rst_n) begin
    if (!rst_n) begin
      tap_hold <= '0;
    end else if (move) begin
      tap_hold <= tap_partial;
    end else if (first_gather_go) begin
      tap_hold <= {SUM_WIDTH'(0), tap_hold[15:1]};
    end
  end

  always_ff @(posedge gclk or negedge rst_n) begin
    if (!rst_n) begin
      sums_ready <= 1'b0;
    end else if (s1_valid && s1_last) begin
      sums_ready <= 1'b1;
    end else if (move) begin
      sums_ready <= 1'b0;
    end
  end

  // Keep each channel's chips as 32-chip words in a circle, read from a
  // pointer that every code carry advances

  localparam int WORD_BITS = (CHIP_WORDS > 2) ? 2 : 1;
  localparam int POINTER_BITS = 5 + WORD_BITS;

  logic [3:0][CHIP_WORDS-1:0][31:0] chip_word;
  logic [3:0][1:0]                  chip_write;
  logic [3:0][POINTER_BITS-1:0]     chip_read;
  logic [3:0][1:0]                  chip_pending;
  logic [3:0][1:0]                  write_next;
  logic [3:0][POINTER_BITS-1:0]     read_next;
  logic [3:0][1:0]                  pending_next;
  logic [3:0]                       chip_need;
  logic                             chip_taken;
  logic [POINTER_BITS-1:0]          read_pointer;
  logic [WORD_BITS-1:0]             read_index;
  logic [WORD_BITS-1:0]             follow_index;
  logic [35:0]                      chip_pair;

  assign chip_taken = chip_req_valid && chip_req_ready;

  always_comb begin
    for (int j = 0; j < 4; j++) begin
      logic [7:0] written;
      logic [7:0] held;
      written = {1'b0, chip_write[j], 5'd0};
      held = written - 8'(chip_read[j]);
      if (held[7]) begin
        held = held + 8'(CHIP_BITS);
      end
      chip_count[j] = 7'(held);
    end
  end

  // Read five chips at the pointer of the bursting slot, from its word and
  // the first four chips of the word after it
  assign read_pointer = chip_read[feed_slot];
  assign read_index = read_pointer[5 +: WORD_BITS];
  assign follow_index = (read_index == WORD_BITS'(CHIP_WORDS - 1)) ? '0 : read_index + 1'b1;
  assign chip_pair = {chip_word[feed_slot][follow_index][3:0], chip_word[feed_slot][read_index]};
  assign window = 5'(chip_pair >> read_pointer[4:0]);

  // Ask for 32 chips when the buffer, with what is on its way, runs short
  always_comb begin
    for (int j = 0; j < 4; j++) begin
      logic [7:0] fill;
      fill = {1'b0, chip_count[j]} + {1'b0, chip_pending[j], 5'd0};
      chip_need[j] = ch_en[j] && (fill < 8'(START_CHIPS));
    end
  end

  always_ff @(posedge gclk or negedge rst_n) begin
    if (!rst_n) begin
      chip_req_valid <= 1'b0;
      chip_req_slot  <= '0;
    end else if (chip_req_valid) begin
      if (chip_req_ready) begin
        chip_req_valid <= 1'b0;
      end
    end else if (|chip_need) begin
      chip_req_valid <= 1'b1;
      chip_req_slot  <= chip_need[0] ? 2'd0 : (chip_need[1] ? 2'd1 : (chip_need[2] ? 2'd2 : 2'd3));
    end
  end

  // Store each response whole. A restart empties the buffer first, and a
  // burst cut short by the restart takes no chips from it.
  always_ff @(posedge gclk or negedge rst_n) begin
    if (!rst_n) begin
      chip_word <= '0;
    end else if (chip_rsp_valid) begin
      for (int j = 0; j < 4; j++) begin
        for (int w = 0; w < CHIP_WORDS; w++) begin
          if (chip_rsp_slot == 2'(j) && (restart_seen[j] ? 2'd0 : chip_write[j]) == 2'(w)) begin
            chip_word[j][w] <= chip_rsp_chips;
          end
        end
      end
    end
  end

  // Step each read pointer by zero or one instead of holding it, so that
  // the late shift decision reaches only the adder and not a clock gate
  // enable
  always_comb begin
    for (int j = 0; j < 4; j++) begin
      logic                  append;
      logic                  shift;
      logic                  asked;
      logic [POINTER_BITS:0] stepped;
      append = chip_rsp_valid && (chip_rsp_slot == 2'(j));
      shift = in_valid && (feed_slot == 2'(j)) && code_carry && !feed_cancel_now && (chip_count[j] != '0);
      asked = chip_taken && (chip_req_slot == 2'(j));
      write_next[j] = restart_seen[j] ? 2'd0 : chip_write[j];
      if (append) begin
        write_next[j] = (write_next[j] == 2'(CHIP_WORDS - 1)) ? 2'd0 : write_next[j] + 2'd1;
      end
      stepped = {1'b0, chip_read[j]} + (POINTER_BITS + 1)'(shift);
      if (restart_seen[j] || stepped == (POINTER_BITS + 1)'(CHIP_BITS)) begin
        read_next[j] = '0;
      end else begin
        read_next[j] = stepped[POINTER_BITS-1:0];
      end
      pending_next[j] = chip_pending[j];
      if (asked && !append) begin
        pending_next[j] = chip_pending[j] + 2'd1;
      end else if (append && !asked) begin
        pending_next[j] = chip_pending[j] - 2'd1;
      end
    end
  end

  always_ff @(posedge gclk or negedge rst_n) begin
    if (!rst_n) begin
      chip_write   <= '0;
      chip_read    <= '0;
      chip_pending <= '0;
    end else begin
      chip_write   <= write_next;
      chip_read    <= read_next;
      chip_pending <= pending_next;
    end
  end

  // Start a pass over the running accumulators

  logic [1:0] hold_slot;
  logic       hold_dump;
  logic       hold_fresh;
  logic       hold_cancel;
  logic       hold_dump_slot;
  logic [3:0] hold_shift;
  logic [3:0] dump_toggle;
  logic [BANKS-1:0] bank_done;
  logic [BANKS-1:0] bank_last;
  logic       pass_done;
  logic       start_pass;

  logic       hold_fresh_after;
  logic       hold_dump_after;

  assign start_pass = move && !tail_cancel && !restart_seen[tail_slot];
  assign pass_done = hold_busy && (&bank_done);
  assign hold_fresh_after = move ? tail_fresh : hold_fresh;
  assign hold_dump_after = move ? tail_dump : hold_dump;

  // Take the burst's description whenever sums move, because a cancelled
  // burst is known too late for a clock gate enable. Nothing reads it
  // before the next pass starts, and the dump notice, which reads it, comes
  // only at the end of a pass.
  always_ff @(posedge gclk or negedge rst_n) begin
    if (!rst_n) begin
      hold_slot      <= '0;
      hold_dump      <= 1'b0;
      hold_fresh     <= 1'b0;
      hold_dump_slot <= 1'b0;
      hold_shift     <= '0;
    end else if (move) begin
      hold_slot      <= tail_slot;
      hold_dump      <= tail_dump;
      hold_fresh     <= tail_fresh;
      hold_dump_slot <= dump_toggle[tail_slot];
      hold_shift     <= dump_shift;
    end
  end

  always_ff @(posedge gclk or negedge rst_n) begin
    if (!rst_n) begin
      hold_busy   <= 1'b0;
      hold_cancel <= 1'b0;
    end else if (start_pass) begin
      hold_busy   <= 1'b1;
      hold_cancel <= 1'b0;
    end else begin
      if (pass_done) begin
        hold_busy <= 1'b0;
      end
      if (restart_seen[hold_slot]) begin
        hold_cancel <= 1'b1;
      end
    end
  end

  // Alternate the dump slots, slot 0 first after a restart
  always_ff @(posedge gclk or negedge rst_n) begin
    if (!rst_n) begin
      dump_toggle <= '0;
    end else begin
      for (int j = 0; j < 4; j++) begin
        if (restart_seen[j]) begin
          dump_toggle[j] <= 1'b0;
        end else if (start_pass && tail_dump && (tail_slot == 2'(j))) begin
          dump_toggle[j] <= !dump_toggle[j];
        end
      end
    end
  end

  // Send the dump notice once the last dump write is granted. The channel,
  // block and slot registers hold until the next pass or dump starts.
  always_ff @(posedge gclk or negedge rst_n) begin
    if (!rst_n) begin
      dump_valid <= 1'b0;
    end else begin
      dump_valid <= pass_done && hold_dump && !hold_cancel && !restart_seen[hold_slot];
    end
  end

  // Ask for the combiner's permit once a last dump word waits, and hold it
  // until the notice. These two registers run on the ungated clock, because a
  // permit may end while the lane clock is stopped.
  logic permit_seen;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      dump_request <= 1'b0;
      permit_seen  <= 1'b0;
    end else begin
      dump_request <= !pass_done && ((hold_busy && hold_dump && |bank_last) || dump_request);
      permit_seen  <= dump_permit;
    end
  end

  assign dump_ch = {LANE_BITS, hold_slot};
  assign dump_blk = {dump_block, LANE_BITS, hold_slot};
  assign dump_slot = hold_dump_slot;

  // Run the accumulator pass and the state port requests, one bank per
  // SRAM. Each request is presented straight from the registers of its
  // source and held there until it is granted.

  logic [BANKS-1:0][2:0] source;
  logic [BANKS-1:0]      source_free;
  logic [2:0]            nco_choice;
  logic [BANKS-1:0][2:0] tag0;
  logic [BANKS-1:0][2:0] tag1;
  logic [BANKS-1:0][2:0] tag2;
  logic [BANKS-1:0]      tags_busy;
  logic                  word_killed;
  logic                  phase_masked;

  assign phase_granted = sp_gnt[0] && phase_source(source[0]) && !phase_masked;
  assign word0_arrives = sp_rvalid[0] && (tag2[0] == TAG_WORD0);
  assign word1_arrives = sp_rvalid[0] && (tag2[0] == TAG_WORD1);
  assign return_word0 = word0_arrives && !kill;
  assign return_word1 = word1_arrives && !kill;
  assign take_word0 = source_free[0] && (nco_choice == SOURCE_WORD0);
  assign take_word1 = source_free[0] && (nco_choice == SOURCE_WORD1);

  // Share the gather, add and round logic between the banks. It serves one
  // bank per cycle from registers, taking turns while both banks run, and
  // each bank takes its results in the cycles that serve it.

  logic                            serving;
  logic                            serving_next;
  logic [3:0]                      gather_index;
  logic [1:0]                      bank_running;
  logic [1:0][3:0]                 bank_lookahead_next;
  logic                            operand_bank_n;
  logic                            operand_bank;
  logic [1:0][23:0]                bank_old;
  logic [1:0][SUM_WIDTH-1:0]       bank_tap;
  logic [1:0]                      bank_tap_negative;
  logic [1:0][23:0]                bank_pack_sum;
  logic [UNITS-1:0][SUM_WIDTH-1:0] term;
  logic [UNITS-1:0]                negative;
  logic [SUM_WIDTH-1:0]            gathered_value;
  logic                            gathered_negative;
  logic [23:0]                     shared_sum;
  logic [15:0]                     shared_rounded;

  // Copy the served bank's next gather index into a register of its own,
  // because the bank choice fans out to every shared multiplexer
  assign serving_next = (bank_running[0] && bank_running[1]) ? !serving : bank_running[1];

  always_ff @(posedge gclk or negedge rst_n) begin
    if (!rst_n) begin
      serving      <= 1'b0;
      gather_index <= '0;
    end else begin
      serving      <= serving_next;
      gather_index <= bank_lookahead_next[serving_next];
    end
  end

  // Keep a second copy of the bank choice for the add operands, inverted so
  // that synthesis does not merge it with the first
  always_ff @(posedge gclk or negedge rst_n) begin
    if (!rst_n) begin
      operand_bank_n <= 1'b1;
    end else begin
      operand_bank_n <= !serving_next;
    end
  end

  assign operand_bank = !operand_bank_n;

  if (BANKS == 1) begin : single
    assign bank_running[1] = 1'b0;
    assign bank_old[1] = '0;
    assign bank_lookahead_next[1] = '0;
    assign bank_tap[1] = '0;
    assign bank_tap_negative[1] = 1'b0;
    assign bank_pack_sum[1] = '0;
  end

  // Gather the next tap value of the served bank, to be registered ahead of
  // its add. An E1 tap is one sum per code unit, with the subcarrier of the
  // bank's set. The terms are added or subtracted relative to the first,
  // whose sign is applied in the accumulator add, and the four terms go
  // through two carry-save stages to a single carry-propagate add, to keep
  // the path short. E6 and L5 taps keep their own sums.
  always_comb begin
    logic [2:0] tap;
    logic       part;
    tap = gather_index[3:1];
    part = gather_index[0];
    for (int q = 0; q < UNITS; q++) begin
      logic [3:0]                 position;
      logic [CHIP_INDEX_BITS-1:0] chip;
      position = 4'(2 * UNITS + 4 + q) - 4'(tap);
      chip = CHIP_INDEX_BITS'((position >> UNIT_BITS) - 4'(FIRST_CHIP));
      term[q] = hold_valid[q] ? hold[q][chip][part] : '0;
      negative[q] = subcarrier_negative(int'(serving), 2'(q), tap[1:0]);
    end
    if (BOC) begin
      logic [UNITS-1:0]                relative;
      logic [UNITS-1:0][SUM_WIDTH-1:0] operand;
      logic [SUM_WIDTH-1:0]            partial_sum;
      logic [SUM_WIDTH-1:0]            partial_carry;
      logic [SUM_WIDTH-1:0]            last_sum;
      logic [SUM_WIDTH-1:0]            last_carry;
      for (int q = 0; q < UNITS; q++) begin
        relative[q] = negative[q] ^ negative[0];
        operand[q] = term[q] ^ {SUM_WIDTH{relative[q]}};
      end
      partial_sum = operand[0] ^ operand[1] ^ operand[UNITS-2];
      partial_carry = (operand[0] & operand[1]) | (operand[0] & operand[UNITS-2]) | (operand[1] & operand[UNITS-2]);
      partial_carry = {partial_carry[SUM_WIDTH-2:0], relative[1]};
      last_sum = partial_sum ^ partial_carry ^ operand[UNITS-1];
      last_carry = (partial_sum & partial_carry) | (partial_sum & operand[UNITS-1])
                   | (partial_carry & operand[UNITS-1]);
      last_carry = {last_carry[SUM_WIDTH-2:0], relative[UNITS-2]};
      gathered_value = last_sum + last_carry + SUM_WIDTH'(relative[UNITS-1]);
      gathered_negative = negative[0];
    end else begin
      gathered_value = tap_hold[0] - EXCESS_TOTAL;
      gathered_negative = 1'b0;
    end
  end

  // Add the served bank's tap value to its old accumulator
  assign shared_sum = add_saturate(bank_old[operand_bank], bank_tap[operand_bank],
                                   bank_tap_negative[operand_bank]);
  assign shared_rounded = round_dump(bank_pack_sum[serving], hold_shift);

  for (genvar b = 0; b < BANKS; b++) begin : bank
    logic        served;
    logic        running;
    logic [4:0]  value;
    logic [2:0]  reads;
    logic [2:0]  words;
    logic [2:0]  zeros;
    logic [63:0] word;
    logic [15:0] low;
    logic [2:0]  unit;
    logic [23:0] old_value;
    logic [2:0]  need;
    logic        add_go;
    logic        pack_valid;
    logic [3:0]  pack_value;
    logic [23:0] pack_sum;
    logic [2:0]  pack_ends;
    logic        pack_complete;
    logic        pack_go;
    logic [63:0] out;
    logic        dump_ready;
    logic [1:0]  dump_index;
    logic        write_last;
    logic [63:0] complete_word;
    logic [3:0]  complete_index;
    logic        granted;
    logic        return_acc;
    logic        want_read;
    logic [4:0]  read_after;
    logic        read_early;
    logic        want_write;
    logic        want_zero;
    logic [2:0]  choice;
    logic [3:0]  lookahead;
    logic [SUM_WIDTH-1:0] tap_value;
    logic        tap_negative;
    logic        gathered;
    logic        gather_go;
    logic        write_done;
    logic [2:0]  source_after;
    logic        data_next;
    logic        data_nco;
    logic        data_write;
    logic        add_now;
    logic        add_after_write;
    logic        pack_now;
    logic        pack_after_write;
    logic        gather_now;
    logic        low_due;

    assign served = serving == 1'(b);
    assign granted = sp_gnt[b] && (source[b] != SOURCE_NONE);

    assign bank_running[b] = running;
    assign bank_old[b] = old_value;
    assign bank_tap[b] = tap_value;
    assign bank_tap_negative[b] = tap_negative;
    assign bank_pack_sum[b] = pack_sum;

    // Register the next tap value ahead of its add. The index runs one value
    // ahead, so the late add decision only loads the register, and the first
    // value waits a cycle for the holding bank.
    assign gather_go = gather_now || (add_after_write && write_done);
    if (b == 0) begin : first_bank
      assign first_gather_go = gather_go;
    end
    assign bank_lookahead_next[b] = start_pass ? '0 : lookahead + 4'(gather_go);

    always_ff @(posedge gclk or negedge rst_n) begin
      if (!rst_n) begin
        lookahead <= '0;
        gathered  <= 1'b0;
      end else begin
        lookahead <= bank_lookahead_next[b];
        gathered  <= !start_pass && (gathered || gather_go);
      end
    end

    always_ff @(posedge gclk or negedge rst_n) begin
      if (!rst_n) begin
        tap_value    <= '0;
        tap_negative <= 1'b0;
      end else if (gather_go) begin
        tap_value    <= gathered_value;
        tap_negative <= gathered_negative;
      end
    end

    // Add one old accumulator to its tap value in each cycle that serves
    // the bank, taking values 2 and 5 of each group of eight from two words
    assign unit = value[2:0];

    always_comb begin
      case (unit)
        3'd0: old_value = word[23:0];
        3'd1: old_value = word[47:24];
        3'd2: old_value = {word[7:0], low};
        3'd3: old_value = word[31:8];
        3'd4: old_value = word[55:32];
        3'd5: old_value = {word[15:0], low[7:0]};
        3'd6: old_value = word[39:16];
        default: old_value = word[63:40];
      endcase
      if (hold_fresh) begin
        old_value = '0;
      end
    end

    assign need = word_needed(value);
    assign add_go = add_now || (add_after_write && write_done);

    // Clear the value count whenever sums move, because a cancelled burst is
    // known too late for a clock gate enable, and no pass runs then
    always_ff @(posedge gclk or negedge rst_n) begin
      if (!rst_n) begin
        value <= '0;
      end else if (move) begin
        value <= '0;
      end else if (add_go) begin
        value <= value + 5'd1;
      end
    end

    always_ff @(posedge gclk or negedge rst_n) begin
      if (!rst_n) begin
        low <= '0;
      end else if (add_go && low_due) begin
        low <= (unit == 3'd1) ? word[63:48] : {8'd0, word[63:56]};
      end
    end

    // Pack the values into 64-bit words by shifting them into out from the
    // top, so that a finished word is a fixed slice of out and the value that
    // completes it. Values 2, 5 and 7 of a group complete a word, and are
    // flagged when added, to keep the decoding off the path to the port. A
    // dump word is rounded into out and written from there, to keep the
    // rounder off that path too.
    assign pack_complete = !hold_dump && (|pack_ends);
    assign pack_go = pack_now || (pack_after_write && write_done);
    assign write_last = hold_dump ? (dump_index == 2'd3) : (pack_value == 4'd15);

    always_comb begin
      if (hold_dump) begin
        complete_word = out;
        complete_index = {1'b1, hold_dump_slot, dump_index};
      end else if (pack_ends[0]) begin
        complete_word = {pack_sum[15:0], out[63:16]};
        complete_index = pack_value[3] ? 4'd5 : 4'd2;
      end else if (pack_ends[1]) begin
        complete_word = {pack_sum[7:0], out[63:8]};
        complete_index = pack_value[3] ? 4'd6 : 4'd3;
      end else begin
        complete_word = {pack_sum, out[63:24]};
        complete_index = pack_value[3] ? 4'd7 : 4'd4;
      end
    end

    always_ff @(posedge gclk or negedge rst_n) begin
      if (!rst_n) begin
        pack_valid <= 1'b0;
      end else if (start_pass) begin
        pack_valid <= 1'b0;
      end else if (add_go) begin
        pack_valid <= 1'b1;
      end else if (pack_go) begin
        pack_valid <= 1'b0;
      end
    end

    always_ff @(posedge gclk or negedge rst_n) begin
      if (!rst_n) begin
        pack_value <= '0;
        pack_ends  <= '0;
        pack_sum   <= '0;
      end else if (add_go) begin
        pack_value <= value[3:0];
        pack_ends  <= {unit == 3'd7, unit == 3'd5, unit == 3'd2};
        pack_sum   <= shared_sum;
      end
    end

    always_ff @(posedge gclk or negedge rst_n) begin
      if (!rst_n) begin
        out <= '0;
      end else if (pack_go) begin
        out <= hold_dump ? {shared_rounded, out[63:16]} : {pack_sum, out[63:24]};
      end
    end

    always_ff @(posedge gclk or negedge rst_n) begin
      if (!rst_n) begin
        dump_ready <= 1'b0;
        dump_index <= '0;
      end else if (start_pass) begin
        dump_ready <= 1'b0;
      end else if (pack_go && hold_dump && pack_value[1:0] == 2'd3) begin
        dump_ready <= 1'b1;
        dump_index <= pack_value[3:2];
      end else if (write_done) begin
        dump_ready <= 1'b0;
      end
    end

    // Decide the add, gather and pack moves a cycle ahead. Each flag is
    // registered from the next values of the registers that it depends on,
    // because the conditions are too deep for clock gate enables. A move
    // either goes now or waits only for the noted write grant, which comes
    // from a flip-flop, so every move is one gate from flip-flops.
    logic       served_after;
    logic       running_after;
    logic       gathered_after;
    logic [4:0] value_after;
    logic [2:0] words_after;
    logic       pack_valid_after;
    logic [2:0] pack_ends_after;
    logic       dump_ready_after;

    assign served_after = serving_next == 1'(b);
    assign running_after = start_pass || (running && !(write_done && write_last));
    assign gathered_after = !start_pass && (gathered || gather_go);
    assign value_after = move ? '0 : value + 5'(add_go);
    assign words_after = start_pass ? '0 : words + 3'(return_acc);
    assign pack_valid_after = !start_pass && (add_go || (pack_valid && !pack_go));
    assign pack_ends_after = add_go ? {unit == 3'd7, unit == 3'd5, unit == 3'd2} : pack_ends;
    assign dump_ready_after = !start_pass && ((pack_go && hold_dump && pack_value[1:0] == 2'd3)
                                              || (dump_ready && !write_done));

    logic add_ready_after;
    logic pack_free_after;

    assign add_ready_after = add_possible(served_after, running_after, gathered_after, value_after,
                                          hold_fresh_after, words_after);
    assign pack_free_after = pack_free(hold_dump_after, served_after, dump_ready_after, pack_ends_after);

    always_ff @(posedge gclk or negedge rst_n) begin
      if (!rst_n) begin
        add_now          <= 1'b0;
        add_after_write  <= 1'b0;
        pack_now         <= 1'b0;
        pack_after_write <= 1'b0;
        gather_now       <= 1'(b == 0);
        low_due          <= 1'b0;
      end else begin
        add_now          <= add_ready_after && (!pack_valid_after || pack_free_after);
        add_after_write  <= add_ready_after && !hold_dump_after;
        pack_now         <= pack_valid_after && pack_free_after;
        pack_after_write <= pack_valid_after && !hold_dump_after;
        gather_now       <= (served_after && !gathered_after)
                            || (add_ready_after && (!pack_valid_after || pack_free_after));
        low_due          <= (value_after[2:0] == 3'd1) || (value_after[2:0] == 3'd4);
      end
    end

    // Read each word once the values of the one before are added, and zero
    // the accumulators of a dump after their reads. Outside a dump the next
    // word is read early, once the values still to come from this one can no
    // longer wait for a write, because they are then added before the next
    // word lands in the same register.
    always_comb begin
      case (words)
        3'd1: read_after = 5'd0;
        3'd2: read_after = 5'd3;
        3'd3: read_after = 5'd6;
        3'd4: read_after = 5'd8;
        3'd5: read_after = 5'd11;
        default: read_after = 5'd14;
      endcase
    end

    assign read_early = !hold_dump && !(pack_valid && pack_complete) && (value >= read_after);
    assign want_read = running && !hold_fresh && (reads < 3'd6) && (reads == words)
                       && (words == 3'd0 || need == words || read_early);
    // The last dump word waits for the permit, so that the notice finds no
    // update running or waiting in the combiner
    assign bank_last[b] = running && hold_dump && dump_ready && write_last && zeros == 3'd6 && !write_done;
    assign want_write = !write_done && (hold_dump ? (dump_ready && !(write_last && (zeros != 3'd6 || !permit_seen)))
                                                  : (pack_valid && pack_complete));
    assign want_zero = running && hold_dump && (zeros < 3'd6) && (hold_fresh || zeros < reads);
    assign return_acc = sp_rvalid[b] && (tag2[b] == TAG_ACC);

    always_ff @(posedge gclk or negedge rst_n) begin
      if (!rst_n) begin
        word <= '0;
      end else if (return_acc) begin
        word <= sp_rdata[64*b +: 64];
      end
    end

    always_ff @(posedge gclk or negedge rst_n) begin
      if (!rst_n) begin
        running      <= 1'b0;
        reads        <= '0;
        words        <= '0;
        zeros        <= '0;
        bank_done[b] <= 1'b0;
      end else if (start_pass) begin
        running      <= 1'b1;
        reads        <= '0;
        words        <= '0;
        zeros        <= '0;
        bank_done[b] <= 1'b0;
      end else begin
        if (granted && source[b] == SOURCE_READ) begin
          reads <= reads + 3'd1;
        end
        if (granted && source[b] == SOURCE_ZERO) begin
          zeros <= zeros + 3'd1;
        end
        if (return_acc) begin
          words <= words + 3'd1;
        end
        if (write_done && write_last) begin
          running      <= 1'b0;
          bank_done[b] <= 1'b1;
        end
      end
    end

    // Choose the next source once the current one is granted, NCO words on
    // bank 0 first. The choice leaves out the source being presented, so it
    // does not wait for the grant, and a source is not chosen again in its
    // own grant cycle, because its counters and flags move only at the grant.
    assign source_free[b] = (source[b] == SOURCE_NONE) || granted;
    if (b == 0) begin : nco_side
      assign nco_choice = choice;
    end

    always_comb begin
      choice = SOURCE_NONE;
      if (b == 0 && want_phase && !phase_source(source[b])) begin
        choice = phase_next ? SOURCE_PHASE_NEXT : SOURCE_PHASE_NCO;
      end else if (b == 0 && want_word0 && source[b] != SOURCE_WORD0) begin
        choice = SOURCE_WORD0;
      end else if (b == 0 && want_word1 && source[b] != SOURCE_WORD1) begin
        choice = SOURCE_WORD1;
      end else if (want_read && source[b] != SOURCE_READ) begin
        choice = SOURCE_READ;
      end else if (want_write && source[b] != SOURCE_WRITE) begin
        choice = SOURCE_WRITE;
      end else if (want_zero && source[b] != SOURCE_ZERO) begin
        choice = SOURCE_ZERO;
      end
    end

    // Note a write grant a cycle late, so that the state port's late grant
    // drives no wide enable. The write is not chosen again meanwhile.
    always_ff @(posedge gclk or negedge rst_n) begin
      if (!rst_n) begin
        write_done <= 1'b0;
      end else begin
        write_done <= granted && (source[b] == SOURCE_WRITE);
      end
    end

    assign source_after = source_free[b] ? choice : source[b];

    always_ff @(posedge gclk or negedge rst_n) begin
      if (!rst_n) begin
        source[b] <= SOURCE_NONE;
      end else begin
        source[b] <= source_after;
      end
    end

    // Follow each read to its data three cycles after the grant
    always_ff @(posedge gclk or negedge rst_n) begin
      if (!rst_n) begin
        tag0[b] <= TAG_NONE;
        tag1[b] <= TAG_NONE;
        tag2[b] <= TAG_NONE;
      end else begin
        if (granted && source[b] == SOURCE_READ) begin
          tag0[b] <= TAG_ACC;
        end else if (granted && (source[b] == SOURCE_WORD0 || source[b] == SOURCE_WORD1)) begin
          if (kill || word_killed) begin
            tag0[b] <= TAG_DISCARD;
          end else begin
            tag0[b] <= (source[b] == SOURCE_WORD1) ? TAG_WORD1 : TAG_WORD0;
          end
        end else begin
          tag0[b] <= TAG_NONE;
        end
        tag1[b] <= (kill && (tag0[b] == TAG_WORD0 || tag0[b] == TAG_WORD1)) ? TAG_DISCARD : tag0[b];
        tag2[b] <= (kill && (tag1[b] == TAG_WORD0 || tag1[b] == TAG_WORD1)) ? TAG_DISCARD : tag1[b];
      end
    end

    assign tags_busy[b] = (tag0[b] != TAG_NONE) || (tag1[b] != TAG_NONE) || (tag2[b] != TAG_NONE);

    // Pick the write data with flags decoded from the next source, to keep
    // the decoding off the path to the port. They load in every cycle, so
    // that the state port's late grant drives no clock gate enable.
    always_ff @(posedge gclk or negedge rst_n) begin
      if (!rst_n) begin
        data_next  <= 1'b0;
        data_nco   <= 1'b0;
        data_write <= 1'b0;
      end else begin
        data_next  <= source_after == SOURCE_PHASE_NEXT;
        data_nco   <= source_after == SOURCE_PHASE_NCO;
        data_write <= source_after == SOURCE_WRITE;
      end
    end

    // Present the request of the chosen source
    always_comb begin
      sp_req[b] = source[b] != SOURCE_NONE;
      sp_we[b] = 1'b1;
      sp_addr[8*b +: 8] = {LANE_BITS, hold_slot, 4'(zeros) + 4'd2};
      sp_wdata[64*b +: 64] = ({64{data_next}} & next_phase) | ({64{data_nco}} & nco_phase)
                             | ({64{data_write}} & complete_word);
      sp_wmask[64*b +: 64] = '1;
      case (source[b])
        SOURCE_PHASE_NEXT, SOURCE_PHASE_NCO: begin
          sp_addr[8*b +: 8] = {LANE_BITS, phase_slot, 4'd0};
          sp_wmask[64*b +: 64] = phase_masked ? '0 : '1;
        end
        SOURCE_WORD0, SOURCE_WORD1: begin
          sp_we[b] = 1'b0;
          sp_addr[8*b +: 8] = {LANE_BITS, prefetch_slot, 3'd0, source[b] == SOURCE_WORD1};
          sp_wmask[64*b +: 64] = '0;
        end
        SOURCE_READ: begin
          sp_we[b] = 1'b0;
          sp_addr[8*b +: 8] = {LANE_BITS, hold_slot, 4'(reads) + 4'd2};
          sp_wmask[64*b +: 64] = '0;
        end
        SOURCE_WRITE: begin
          sp_addr[8*b +: 8] = {LANE_BITS, hold_slot, complete_index};
        end
        default: begin
        end
      endcase
    end
  end

  // Discard a pending word read whose target changed. A pending phase write
  // whose channel restarts must not land after the init pass, so it goes out
  // with an empty mask and clears no flag.
  always_ff @(posedge gclk or negedge rst_n) begin
    if (!rst_n) begin
      word_killed  <= 1'b0;
      phase_masked <= 1'b0;
    end else if (source_free[0]) begin
      word_killed  <= 1'b0;
      phase_masked <= phase_source(nco_choice) && restart_seen[phase_slot];
    end else begin
      if (kill && (source[0] == SOURCE_WORD0 || source[0] == SOURCE_WORD1)) begin
        word_killed <= 1'b1;
      end
      if (phase_source(source[0]) && restart_seen[phase_slot]) begin
        phase_masked <= 1'b1;
      end
    end
  end

  // Count samples and busy cycles

  always_ff @(posedge gclk or negedge rst_n) begin
    if (!rst_n) begin
      samples <= '0;
      busy    <= '0;
    end else begin
      if (in_valid) begin
        samples <= samples + 32'd1;
      end
      if (load_pending || in_valid) begin
        busy <= busy + 32'd1;
      end
    end
  end

  // Keep the clock running while anything is pending or can make progress

  logic source_busy;

  always_comb begin
    source_busy = 1'b0;
    for (int b = 0; b < BANKS; b++) begin
      source_busy = source_busy || (source[b] != SOURCE_NONE);
    end
  end

  assign wake = resync || (|ch_restart) || blk_start || resync_seen || (|restart_seen)
                || lap || eligible || retarget || want_word0 || want_word1
                || reading || rd_req || load_pending || in_valid
                || s1_valid || sums_ready || hold_busy
                || source_busy || (|tags_busy) || prefetch_busy0 || prefetch_busy1 || phase_next || phase_nco
                || chip_req_valid || (|chip_pending) || (|chip_need)
                || dump_valid || skip_valid;

  // Check the lane's own hazards, out of reset only, because the flip-flops
  // hold random values in simulation until reset reaches them

  // A finished burst reaches the holding bank before the next one adds
  no_sum_overwrite: assert property (@(posedge gclk) disable iff (!rst_n)
    !(s1_valid && s1_first && sums_ready && !move));

  // A burst never runs short of chips unless its channel restarted
  no_chip_underflow: assert property (@(posedge gclk) disable iff (!rst_n)
    !(in_valid && code_carry && chip_count[feed_slot] == '0 && !feed_cancel_now));

  // A response never lands on chips still held
  no_chip_overflow: assert property (@(posedge gclk) disable iff (!rst_n)
    !(chip_rsp_valid && !restart_seen[chip_rsp_slot] && chip_count[chip_rsp_slot] > 7'(CHIP_BITS - 32)));

  // Ring data arrive only for a burst, and the first word in the cycle
  // that the load flag foresaw
  ring_on_time: assert property (@(posedge gclk) disable iff (!rst_n)
    !(rd_valid && !load_pending && !in_valid));
  load_on_time: assert property (@(posedge gclk) disable iff (!rst_n)
    loading == (rd_valid && load_pending));

  // End phases never overwrite a pending write
  phase_free: assert property (@(posedge gclk) disable iff (!rst_n)
    !(load && phase_next));

  // A second dump is never decided before the notice of the first
  one_dump: assert property (@(posedge gclk) disable iff (!rst_n)
    !(start && dump_now && (decided_dump && load_pending || feed_dump && in_valid
                            || tail_dump && sums_ready || hold_busy && hold_dump)));

  // A word never lands on one still needed
  word0_free: assert property (@(posedge gclk) disable iff (!rst_n)
    !(word0_arrives && (load_pending || prefetch_word0 || phase_next)));
  word1_free: assert property (@(posedge gclk) disable iff (!rst_n)
    !(word1_arrives && (load_pending || prefetch_word1)));

  // Sums move only while no pass runs
  move_idle: assert property (@(posedge gclk) disable iff (!rst_n)
    !(move && (|bank_running)));

  // The flags decided a cycle ahead follow their registers
  offset_follows: assert property (@(posedge clk) disable iff (!rst_n)
    offset_running == (offset_count != '0));
  last_sample_follows: assert property (@(posedge gclk) disable iff (!rst_n)
    in_last == (in_valid && (in_index == 6'd63)));
  code_sum_follows: assert property (@(posedge gclk) disable iff (!rst_n)
    code_sum == {1'b0, nco_phase[63:32]} + {1'b0, nco_rate[63:32]});
  code_operand_follows: assert property (@(posedge gclk) disable iff (!rst_n)
    sum_of_next == (load && !decided_same) && sum_of_sum == (in_valid && !(load && !decided_same)));

  for (genvar b = 0; b < BANKS; b++) begin : check
    // State data arrive exactly three cycles after each read grant
    state_on_time: assert property (@(posedge gclk) disable iff (!rst_n)
      sp_rvalid[b] == (tag2[b] != TAG_NONE));

    // Accumulator words arrive only during a pass
    word_in_pass: assert property (@(posedge gclk) disable iff (!rst_n)
      !(start_pass && bank[b].return_acc));

    // The moves decided a cycle ahead follow the bank's registers
    add_follows: assert property (@(posedge gclk) disable iff (!rst_n)
      bank[b].add_go == (add_possible(bank[b].served, bank[b].running, bank[b].gathered, bank[b].value,
                                      hold_fresh, bank[b].words)
                         && (!bank[b].pack_valid || bank[b].pack_go)));
    pack_follows: assert property (@(posedge gclk) disable iff (!rst_n)
      bank[b].pack_go == (bank[b].pack_valid
                          && (pack_free(hold_dump, bank[b].served, bank[b].dump_ready, bank[b].pack_ends)
                              || (!hold_dump && bank[b].write_done))));
    gather_follows: assert property (@(posedge gclk) disable iff (!rst_n)
      bank[b].gather_go == (bank[b].served && (!bank[b].gathered || bank[b].add_go)));
    low_due_follows: assert property (@(posedge gclk) disable iff (!rst_n)
      bank[b].low_due == ((bank[b].unit == 3'd1) || (bank[b].unit == 3'd4)));
  end

endmodule
