// Correlator lane

module trk_lane #(
  parameter int BAND = 0,
  parameter int LANE = 0,
  parameter int L = 3,
  parameter bit BOC = 1'b0,
  localparam int BANKS = BOC ? 2 : 1
) (
  input  logic                clk,
  input  logic                rst_n,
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
  output logic                skip_valid,
  output logic [3:0]          skip_mask,
  output logic                overrun,
  output logic [31:0]         samples,
  output logic [31:0]         busy
);

  localparam int SETS = BOC ? 2 : 1;
  localparam int VALUES = 16;
  localparam int UNIT_BITS = (BAND == 2) ? 1 : 2;
  localparam int UNITS = 1 << UNIT_BITS;
  localparam int BURST_CHIPS = (BAND == 0) ? 6 : ((BAND == 1) ? 19 : 35);
  localparam int START_CHIPS = BURST_CHIPS + 3;
  localparam int LANE_OFFSET = 428 / L;
  localparam int OFFSET = LANE * LANE_OFFSET;
  localparam logic [2:0] SLOT_BEFORE = 3'((LANE + 7) % 8);
  localparam logic [1:0] LANE_BITS = 2'(LANE);

  // 64 samples of at most 12 need 11 bits
  localparam int PARTIAL_WIDTH = 11;

  // A response arrives while fewer than START_CHIPS chips are held, so the
  // buffer needs one 32-chip word more than that, rounded up to whole words
  localparam int CHIP_WORDS = (START_CHIPS + 63) / 32;
  localparam int CHIP_BITS = 32 * CHIP_WORDS;

  // A decision for the slot that is still bursting comes while five of its
  // samples have yet to advance the code phase, so five chips more are needed
  localparam int SAME_SLOT_CHIPS = START_CHIPS + 5;

  localparam logic [2:0] SOURCE_NONE = 3'd0;
  localparam logic [2:0] SOURCE_PHASE = 3'd1;
  localparam logic [2:0] SOURCE_WORD0 = 3'd2;
  localparam logic [2:0] SOURCE_WORD1 = 3'd3;
  localparam logic [2:0] SOURCE_READ = 3'd4;
  localparam logic [2:0] SOURCE_WRITE = 3'd5;
  localparam logic [2:0] SOURCE_ZERO = 3'd6;

  localparam logic [2:0] TAG_NONE = 3'd0;
  localparam logic [2:0] TAG_DISCARD = 3'd1;
  localparam logic [2:0] TAG_WORD0 = 3'd2;
  localparam logic [2:0] TAG_WORD1 = 3'd3;
  localparam logic [2:0] TAG_ACC = 3'd4;

  // Tell whether a lies before b in the wrapping block count
  function automatic logic earlier(input logic [15:0] a, input logic [15:0] b);
    return $signed(a - b) < 16'sd0;
  endfunction

  function automatic logic [23:0] add_saturate(input logic [23:0] a, input logic [23:0] b);
    logic [24:0] sum;
    sum = {a[23], a} + {b[23], b};
    if (sum[24] != sum[23]) begin
      return sum[24] ? 24'h800000 : 24'h7fffff;
    end
    return sum[23:0];
  endfunction

  // Round half to even after the shift, then saturate to 16 bits
  function automatic logic [15:0] round_dump(input logic [23:0] value, input logic [3:0] shift);
    logic [23:0] quotient;
    logic [23:0] below;
    logic        guard;
    logic        sticky;
    logic [24:0] rounded;
    quotient = $signed(value) >>> shift;
    below = (24'd1 << shift) - 24'd1;
    guard = |(value & (below ^ (below >> 1)));
    sticky = |(value & (below >> 1));
    rounded = {quotient[23], quotient} + 25'(guard && (sticky || quotient[0]));
    if (!rounded[24] && rounded[23:15] != '0) begin
      return 16'h7fff;
    end
    if (rounded[24] && rounded[23:15] != '1) begin
      return 16'h8000;
    end
    return rounded[15:0];
  endfunction

  function automatic logic signed [2:0] cosine(input logic [2:0] octant);
    case (octant)
      3'd0: return 3'sd3;
      3'd1: return 3'sd1;
      3'd2: return -3'sd1;
      3'd3: return -3'sd3;
      3'd4: return -3'sd3;
      3'd5: return -3'sd1;
      3'd6: return 3'sd1;
      default: return 3'sd3;
    endcase
  endfunction

  function automatic logic signed [2:0] sine(input logic [2:0] octant);
    case (octant)
      3'd0: return 3'sd1;
      3'd1: return 3'sd3;
      3'd2: return 3'sd3;
      3'd3: return 3'sd1;
      3'd4: return -3'sd1;
      3'd5: return -3'sd3;
      3'd6: return -3'sd3;
      default: return -3'sd1;
    endcase
  endfunction

  function automatic logic signed [4:0] sample_value(input logic [1:0] code);
    return code[1] ? (code[0] ? -5'sd3 : -5'sd1) : (code[0] ? 5'sd3 : 5'sd1);
  endfunction

  // Gate the lane clock

  logic       gate_enable;
  logic       gclk;
  logic       wake;
  logic       resync_seen;
  logic [3:0] restart_seen;
  logic [8:0] offset_count;
  logic       offset_pending;

  trk_clock_gate u_clock_gate (
    .clk     (clk),
    .enable  (gate_enable),
    .scan_en (scan_en),
    .gclk    (gclk)
  );

  // Count down the lane offset after each finished block
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      offset_count <= '0;
    end else if (resync) begin
      offset_count <= '0;
    end else if (blk_start) begin
      offset_count <= 9'(OFFSET);
    end else if (offset_count != '0) begin
      offset_count <= offset_count - 9'd1;
    end
  end

  assign offset_pending = (offset_count != '0) || (blk_start && OFFSET != 0);

  // Hold the pulses for one cycle, because the lane clock starts a cycle after them
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      resync_seen  <= 1'b0;
      restart_seen <= '0;
      gate_enable  <= 1'b0;
    end else begin
      resync_seen  <= resync;
      restart_seen <= ch_restart;
      gate_enable  <= wake;
    end
  end

  // Choose the next block and slot

  logic [15:0] block;
  logic [15:0] block_next;
  logic [2:0]  slot_next;
  logic [15:0] released;
  logic [15:0] lag_next;
  logic        clock_edge;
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

  // Release block blk - 1 once the lane offset has passed. Nothing is judged
  // in the two cycles in which a resync moves blk.
  assign released = blk - 16'(offset_pending);
  assign settled = !resync && !resync_seen;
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

  // Find the block of the next cycle; it moves only on an edge of the lane clock
  assign clock_edge = gate_enable || scan_en;

  always_comb begin
    block_next = block;
    if (clock_edge && resync_seen) begin
      block_next = blk;
    end else if (clock_edge && lap) begin
      block_next = blk - 16'd1;
    end else if (clock_edge && advance) begin
      block_next = block + 16'd1;
    end
  end

  always_ff @(posedge gclk or negedge rst_n) begin
    if (!rst_n) begin
      block     <= '0;
      slot_next <= '0;
    end else begin
      block <= block_next;
      if (resync_seen || lap || advance) begin
        slot_next <= '0;
      end else if (start) begin
        slot_next <= {1'b0, candidate} + 3'd1;
      end
    end
  end

  // Judge the next block a cycle ahead, because the start blocks, dump blocks
  // and block count reach the lane from far away. These flags run on the
  // ungated clock so that they follow their inputs while the lane sleeps.
  assign lag_next = blk - block_next;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      active         <= '0;
      dump_ok        <= '0;
      dump_here      <= '0;
      eligible_early <= 1'b0;
      lap_early      <= 1'b0;
    end else begin
      for (int j = 0; j < 4; j++) begin
        active[j]    <= ch_en[j] && ch_ready[j] && !earlier(block_next, ch_start[16*j +: 16]);
        dump_ok[j]   <= !earlier(ch_next_dump[16*j +: 16], block_next);
        dump_here[j] <= ch_next_dump[16*j +: 16] == block_next;
      end
      eligible_early <= earlier(block_next, released);
      lap_early      <= !lag_next[15] && (lag_next > 16'd30);
    end
  end

  // Report skips and overruns
  always_ff @(posedge gclk or negedge rst_n) begin
    if (!rst_n) begin
      skip_valid <= 1'b0;
      overrun    <= 1'b0;
      skip_mask  <= '0;
    end else begin
      skip_valid <= resync_seen || lap;
      overrun    <= lap;
      if (resync_seen || lap) begin
        skip_mask <= ch_en;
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

  logic        hold_busy;
  logic        chips_ok;
  logic [3:0][6:0] chip_count;

  assign load = rd_valid && load_pending;
  assign burst_end = in_valid && (in_index == 6'd63);
  assign feed_cancel_now = feed_cancel || restart_seen[feed_slot];
  assign same_candidate = last_valid && (last_slot == candidate);

  // Start only when chips, NCO words and the holding bank are all ready,
  // because a burst never stalls once its first ring word is requested.
  always_comb begin
    if (in_valid && (feed_slot == candidate)) begin
      chips_ok = chip_count[candidate] >= 7'(SAME_SLOT_CHIPS);
    end else begin
      chips_ok = chip_count[candidate] >= 7'(START_CHIPS);
    end
  end

  assign start = (slot == SLOT_BEFORE) && !reading && !load_pending
                 && candidate_valid && eligible && !lap && lock_ok && prefetch_ready && chips_ok
                 && !hold_busy && !(prefetch_same && phase_next) && !restart_seen[candidate];

  // Read the eight ring words in the lane's own slot
  always_ff @(posedge gclk or negedge rst_n) begin
    if (!rst_n) begin
      rd_req     <= 1'b0;
      rd_addr    <= '0;
      reading    <= 1'b0;
      read_word  <= '0;
      read_block <= '0;
    end else begin
      rd_req <= start || ((slot == SLOT_BEFORE) && reading);
      if (start) begin
        rd_addr    <= {block[4:0], 3'd0};
        read_block <= block[4:0];
        read_word  <= 3'd1;
        reading    <= 1'b1;
      end else if ((slot == SLOT_BEFORE) && reading) begin
        rd_addr   <= {read_block, read_word};
        read_word <= read_word + 3'd1;
        if (read_word == 3'd7) begin
          reading <= 1'b0;
        end
      end
    end
  end

  // Latch the decided burst
  always_ff @(posedge gclk or negedge rst_n) begin
    if (!rst_n) begin
      load_pending   <= 1'b0;
      decided_slot   <= '0;
      decided_dump   <= 1'b0;
      decided_fresh  <= 1'b0;
      decided_same   <= 1'b0;
      decided_cancel <= 1'b0;
    end else if (start) begin
      load_pending   <= 1'b1;
      decided_slot   <= candidate;
      decided_dump   <= dump_now;
      decided_fresh  <= fresh[candidate];
      decided_same   <= prefetch_same;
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
  // channel of a lane dumps in any block.
  logic [15:0] dump_block;

  always_ff @(posedge gclk or negedge rst_n) begin
    if (!rst_n) begin
      dump_block <= '0;
    end else if (start && dump_now) begin
      dump_block <= block;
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
  logic        phase_nco;
  logic [1:0]  phase_nco_slot;
  logic [1:0]  phase_slot;
  logic        take_word0;
  logic        take_word1;
  logic        phase_granted;
  logic        return_word0;
  logic        return_word1;

  assign carrier_advanced = nco_phase[31:0] + nco_rate[31:0];
  assign {code_carry, code_advanced} = {1'b0, nco_phase[63:32]} + {1'b0, nco_rate[63:32]};
  assign phase_advanced = {code_advanced, carrier_advanced};

  // Follow the next burst and drop words read for an old target
  assign target_match = prefetch_target && candidate_valid && (prefetch_slot == candidate)
                        && (prefetch_same == same_candidate);
  assign retarget = block_change || ((candidate_valid || prefetch_target) && !target_match)
                    || (prefetch_target && restart_seen[prefetch_slot]);
  assign kill = retarget && !start;
  assign prefetch_ready = target_match && prefetch_word1 && (prefetch_same || prefetch_word0);

  // Read words 0 and 1 only when no update of the channel is pending
  assign want_word0 = target_match && !retarget && lock_ok && !load_pending && !restart_seen[candidate]
                      && !prefetch_same && !prefetch_word0 && !prefetch_busy0 && !phase_next;
  assign want_word1 = target_match && !retarget && lock_ok && !load_pending && !restart_seen[candidate]
                      && !prefetch_word1 && !prefetch_busy1;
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

  // Hand the end phases over at the next load. They wait in the NCO until
  // then and in next_phase until their write is granted, and word 0 is only
  // prefetched into a free next_phase.
  logic hand_over_end;
  logic hand_over_held;

  assign hand_over_end = load && burst_end && !feed_cancel_now;
  assign hand_over_held = load && phase_nco && !restart_seen[phase_nco_slot] && !phase_granted;

  always_ff @(posedge gclk or negedge rst_n) begin
    if (!rst_n) begin
      next_phase <= '0;
    end else if (hand_over_end) begin
      next_phase <= phase_advanced;
    end else if (hand_over_held) begin
      next_phase <= nco_phase;
    end else if (return_word0) begin
      next_phase <= sp_rdata[63:0];
    end
  end

  always_ff @(posedge gclk or negedge rst_n) begin
    if (!rst_n) begin
      next_rate <= '0;
    end else if (return_word1) begin
      next_rate <= sp_rdata[63:0];
    end
  end

  always_ff @(posedge gclk or negedge rst_n) begin
    if (!rst_n) begin
      phase_next      <= 1'b0;
      phase_next_slot <= '0;
    end else if (hand_over_end || hand_over_held) begin
      phase_next      <= 1'b1;
      phase_next_slot <= hand_over_end ? feed_slot : phase_nco_slot;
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

  logic                 s1_valid;
  logic                 s1_first;
  logic                 s1_last;
  logic [2:0]           s1_cos;
  logic [2:0]           s1_sin;
  logic [3:0]           s1_sample;
  logic [UNIT_BITS-1:0] s1_unit;
  logic [4:0]           s1_window;
  logic [4:0]           window;

  // Look up cosine and sine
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
      s1_cos    <= '0;
      s1_sin    <= '0;
      s1_sample <= '0;
      s1_unit   <= '0;
      s1_window <= '0;
    end else if (in_valid) begin
      s1_cos    <= cosine(nco_phase[31:29]);
      s1_sin    <= sine(nco_phase[31:29]);
      s1_sample <= ring_word[3:0];
      s1_unit   <= nco_phase[63 -: UNIT_BITS];
      s1_window <= window;
    end
  end

  // Wipe off the carrier
  logic                 s2_valid;
  logic                 s2_first;
  logic                 s2_last;
  logic signed [4:0]    s2_wipe_i;
  logic signed [4:0]    s2_wipe_q;
  logic [UNIT_BITS-1:0] s2_unit;
  logic [4:0]           s2_window;
  logic signed [4:0]    in_phase;
  logic signed [4:0]    quadrature;
  logic signed [4:0]    cos_value;
  logic signed [4:0]    sin_value;
  logic signed [4:0]    wipe_i;
  logic signed [4:0]    wipe_q;

  assign in_phase = sample_value(s1_sample[1:0]);
  assign quadrature = sample_value(s1_sample[3:2]);
  assign cos_value = 5'($signed(s1_cos));
  assign sin_value = 5'($signed(s1_sin));
  assign wipe_i = in_phase * cos_value + quadrature * sin_value;
  assign wipe_q = quadrature * cos_value - in_phase * sin_value;

  always_ff @(posedge gclk or negedge rst_n) begin
    if (!rst_n) begin
      s2_valid <= 1'b0;
      s2_first <= 1'b0;
      s2_last  <= 1'b0;
    end else begin
      s2_valid <= s1_valid;
      s2_first <= s1_first;
      s2_last  <= s1_last;
    end
  end

  always_ff @(posedge gclk or negedge rst_n) begin
    if (!rst_n) begin
      s2_wipe_i <= '0;
      s2_wipe_q <= '0;
      s2_unit   <= '0;
      s2_window <= '0;
    end else if (s1_valid) begin
      s2_wipe_i <= wipe_i;
      s2_wipe_q <= wipe_q;
      s2_unit   <= s1_unit;
      s2_window <= s1_window;
    end
  end

  // Pick the chip and subcarrier sign of every tap
  logic                 s3_valid;
  logic                 s3_first;
  logic                 s3_last;
  logic signed [4:0]    s3_wipe_i;
  logic signed [4:0]    s3_wipe_q;
  logic [SETS-1:0][7:0] s3_sign;
  logic [SETS-1:0][7:0] tap_sign;

  always_comb begin
    for (int t = 0; t < 8; t++) begin
      logic [3:0] position;
      logic [2:0] index;
      logic       chip;
      logic [1:0] quarter;
      position = 4'(2 * UNITS + 4 - t) + 4'(s2_unit);
      index = 3'(position >> UNIT_BITS);
      chip = s2_window[index];
      quarter = 2'(s2_unit) - 2'(t);
      tap_sign[0][t] = BOC ? (chip ^ quarter[1]) : chip;
      tap_sign[SETS-1][t] = BOC ? (chip ^ quarter[1] ^ quarter[0]) : chip;
    end
  end

  always_ff @(posedge gclk or negedge rst_n) begin
    if (!rst_n) begin
      s3_valid <= 1'b0;
      s3_first <= 1'b0;
      s3_last  <= 1'b0;
    end else begin
      s3_valid <= s2_valid;
      s3_first <= s2_first;
      s3_last  <= s2_last;
    end
  end

  always_ff @(posedge gclk or negedge rst_n) begin
    if (!rst_n) begin
      s3_wipe_i <= '0;
      s3_wipe_q <= '0;
      s3_sign   <= '0;
    end else if (s2_valid) begin
      s3_wipe_i <= s2_wipe_i;
      s3_wipe_q <= s2_wipe_q;
      s3_sign   <= tap_sign;
    end
  end

  // Add the tap products to the partial sums. A product is the wiped-off
  // sample or its negative, so it enters the partial-sum adder inverted with
  // a carry-in, and the tap products need no register of their own.
  logic [SETS*VALUES-1:0][PARTIAL_WIDTH-1:0] partial;
  logic                                      sums_ready;
  logic                                      move;

  assign move = sums_ready && !hold_busy;

  always_ff @(posedge gclk or negedge rst_n) begin
    if (!rst_n) begin
      partial <= '0;
    end else if (s3_valid) begin
      for (int s = 0; s < SETS; s++) begin
        for (int v = 0; v < VALUES; v++) begin
          logic [4:0]               wiped;
          logic                     flip;
          logic [PARTIAL_WIDTH-1:0] base;
          wiped = v[0] ? s3_wipe_q : s3_wipe_i;
          flip = s3_sign[s][v / 2];
          base = s3_first ? '0 : partial[VALUES*s + v];
          partial[VALUES*s + v] <= base + PARTIAL_WIDTH'($signed(wiped ^ {5{flip}})) + PARTIAL_WIDTH'(flip);
        end
      end
    end
  end

  always_ff @(posedge gclk or negedge rst_n) begin
    if (!rst_n) begin
      sums_ready <= 1'b0;
    end else if (s3_valid && s3_last) begin
      sums_ready <= 1'b1;
    end else if (move) begin
      sums_ready <= 1'b0;
    end
  end

  // Keep each channel's chips as 32-chip words in a circle, read from a
  // pointer that every code carry advances

  logic [3:0][CHIP_WORDS-1:0][31:0] chip_word;
  logic [3:0][1:0]                  chip_write;
  logic [3:0][6:0]                  chip_read;
  logic [3:0][1:0]                  chip_pending;
  logic [3:0]                       chip_need;
  logic                             chip_taken;
  logic [CHIP_BITS+3:0]             chip_circle;

  assign chip_taken = chip_req_valid && chip_req_ready;

  always_comb begin
    for (int j = 0; j < 4; j++) begin
      logic [7:0] written;
      logic [7:0] held;
      written = {1'b0, chip_write[j], 5'd0};
      held = written - {1'b0, chip_read[j]};
      if (held[7]) begin
        held = held + 8'(CHIP_BITS);
      end
      chip_count[j] = 7'(held);
    end
  end

  // Read five chips at the pointer of the bursting slot
  assign chip_circle = {chip_word[feed_slot][0][3:0], chip_word[feed_slot]};
  assign window = chip_circle[chip_read[feed_slot] +: 5];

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
      for (int w = 0; w < CHIP_WORDS; w++) begin
        if ((restart_seen[chip_rsp_slot] ? 2'd0 : chip_write[chip_rsp_slot]) == 2'(w)) begin
          chip_word[chip_rsp_slot][w] <= chip_rsp_chips;
        end
      end
    end
  end

  always_ff @(posedge gclk or negedge rst_n) begin
    if (!rst_n) begin
      chip_write   <= '0;
      chip_read    <= '0;
      chip_pending <= '0;
    end else begin
      for (int j = 0; j < 4; j++) begin
        logic [1:0] write_pointer;
        logic       append;
        logic       shift;
        logic       asked;
        append = chip_rsp_valid && (chip_rsp_slot == 2'(j));
        shift = in_valid && (feed_slot == 2'(j)) && code_carry && !feed_cancel_now && (chip_count[j] != '0);
        asked = chip_taken && (chip_req_slot == 2'(j));
        write_pointer = restart_seen[j] ? 2'd0 : chip_write[j];
        if (append) begin
          write_pointer = (write_pointer == 2'(CHIP_WORDS - 1)) ? 2'd0 : write_pointer + 2'd1;
        end
        chip_write[j] <= write_pointer;
        if (restart_seen[j]) begin
          chip_read[j] <= '0;
        end else if (shift) begin
          chip_read[j] <= (chip_read[j] == 7'(CHIP_BITS - 1)) ? 7'd0 : chip_read[j] + 7'd1;
        end
        if (asked && !append) begin
          chip_pending[j] <= chip_pending[j] + 2'd1;
        end else if (append && !asked) begin
          chip_pending[j] <= chip_pending[j] - 2'd1;
        end
      end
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
  logic       pass_done;
  logic       start_pass;

  assign start_pass = move && !tail_cancel && !restart_seen[tail_slot];
  assign pass_done = hold_busy && (&bank_done);

  always_ff @(posedge gclk or negedge rst_n) begin
    if (!rst_n) begin
      hold_busy      <= 1'b0;
      hold_slot      <= '0;
      hold_dump      <= 1'b0;
      hold_fresh     <= 1'b0;
      hold_cancel    <= 1'b0;
      hold_dump_slot <= 1'b0;
      hold_shift     <= '0;
    end else if (start_pass) begin
      hold_busy      <= 1'b1;
      hold_slot      <= tail_slot;
      hold_dump      <= tail_dump;
      hold_fresh     <= tail_fresh;
      hold_cancel    <= 1'b0;
      hold_dump_slot <= dump_toggle[tail_slot];
      hold_shift     <= dump_shift;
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

  assign dump_ch = {LANE_BITS, hold_slot};
  assign dump_blk = dump_block;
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

  assign phase_granted = sp_gnt[0] && (source[0] == SOURCE_PHASE) && !phase_masked;
  assign return_word0 = sp_rvalid[0] && (tag2[0] == TAG_WORD0) && !kill;
  assign return_word1 = sp_rvalid[0] && (tag2[0] == TAG_WORD1) && !kill;
  assign take_word0 = source_free[0] && (nco_choice == SOURCE_WORD0);
  assign take_word1 = source_free[0] && (nco_choice == SOURCE_WORD1);

  for (genvar b = 0; b < BANKS; b++) begin : bank
    logic [VALUES-1:0][PARTIAL_WIDTH-1:0] hold;
    logic        running;
    logic [4:0]  value;
    logic [2:0]  reads;
    logic [2:0]  words;
    logic [2:0]  zeros;
    logic [63:0] word;
    logic [15:0] low;
    logic [2:0]  unit;
    logic [2:0]  need;
    logic        data_ok;
    logic [23:0] old_value;
    logic [23:0] sum;
    logic        add_go;
    logic        pack_valid;
    logic [3:0]  pack_value;
    logic [23:0] pack_sum;
    logic [2:0]  pack_unit;
    logic [15:0] rounded;
    logic        pack_complete;
    logic        pack_go;
    logic [63:0] out;
    logic        dump_ready;
    logic [1:0]  dump_index;
    logic        write_granted;
    logic        write_last;
    logic [63:0] complete_word;
    logic [3:0]  complete_index;
    logic        granted;
    logic        return_acc;
    logic        want_read;
    logic        want_write;
    logic        want_zero;
    logic [2:0]  choice;

    assign granted = sp_gnt[b] && (source[b] != SOURCE_NONE);

    // Add one old accumulator per cycle to the head of the holding bank
    assign unit = value[2:0];
    assign need = (value[3] ? 3'd3 : 3'd0) + ((unit < 3'd2) ? 3'd0 : ((unit < 3'd5) ? 3'd1 : 3'd2));
    assign data_ok = hold_fresh || (words == need + 3'd1);
    assign add_go = running && !value[4] && data_ok && (!pack_valid || pack_go);

    // Take values 2 and 5 of each group of eight from two words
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

    assign sum = add_saturate(24'($signed(hold[0])), old_value);

    always_ff @(posedge gclk or negedge rst_n) begin
      if (!rst_n) begin
        hold <= '0;
      end else if (start_pass) begin
        hold <= partial[VALUES*b +: VALUES];
      end else if (add_go) begin
        hold <= {PARTIAL_WIDTH'(0), hold[VALUES-1:1]};
      end
    end

    always_ff @(posedge gclk or negedge rst_n) begin
      if (!rst_n) begin
        value <= '0;
        low   <= '0;
      end else if (start_pass) begin
        value <= '0;
      end else if (add_go) begin
        value <= value + 5'd1;
        if (unit == 3'd1) begin
          low <= word[63:48];
        end else if (unit == 3'd4) begin
          low <= {8'd0, word[63:56]};
        end
      end
    end

    // Pack the values into 64-bit words. A dump word is rounded into out and
    // written from there, to keep the rounder off the path to the state port.
    assign pack_unit = pack_value[2:0];
    assign rounded = round_dump(pack_sum, hold_shift);
    assign pack_complete = !hold_dump && (pack_unit == 3'd2 || pack_unit == 3'd5 || pack_unit == 3'd7);
    assign write_granted = granted && (source[b] == SOURCE_WRITE);
    assign pack_go = pack_valid && (hold_dump ? !dump_ready : (!pack_complete || write_granted));
    assign write_last = hold_dump ? (dump_index == 2'd3) : (pack_value == 4'd15);

    always_comb begin
      if (hold_dump) begin
        complete_word = out;
        complete_index = {1'b1, hold_dump_slot, dump_index};
      end else if (pack_unit == 3'd2) begin
        complete_word = {pack_sum[15:0], out[47:0]};
        complete_index = pack_value[3] ? 4'd5 : 4'd2;
      end else if (pack_unit == 3'd5) begin
        complete_word = {pack_sum[7:0], out[55:0]};
        complete_index = pack_value[3] ? 4'd6 : 4'd3;
      end else begin
        complete_word = {pack_sum, out[39:0]};
        complete_index = pack_value[3] ? 4'd7 : 4'd4;
      end
    end

    always_ff @(posedge gclk or negedge rst_n) begin
      if (!rst_n) begin
        pack_valid <= 1'b0;
        pack_value <= '0;
        pack_sum   <= '0;
      end else if (start_pass) begin
        pack_valid <= 1'b0;
      end else if (add_go) begin
        pack_valid <= 1'b1;
        pack_value <= value[3:0];
        pack_sum   <= sum;
      end else if (pack_go) begin
        pack_valid <= 1'b0;
      end
    end

    always_ff @(posedge gclk or negedge rst_n) begin
      if (!rst_n) begin
        out <= '0;
      end else if (pack_go && hold_dump) begin
        for (int j = 0; j < 4; j++) begin
          if (pack_value[1:0] == 2'(j)) begin
            out[16*j +: 16] <= rounded;
          end
        end
      end else if (pack_go) begin
        case (pack_unit)
          3'd0: out[23:0] <= pack_sum;
          3'd1: out[47:24] <= pack_sum;
          3'd2: out <= {56'd0, pack_sum[23:16]};
          3'd3: out[31:8] <= pack_sum;
          3'd4: out[55:32] <= pack_sum;
          3'd5: out <= {48'd0, pack_sum[23:8]};
          default: out[39:16] <= pack_sum;
        endcase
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
      end else if (write_granted) begin
        dump_ready <= 1'b0;
      end
    end

    // Read each word once the values of the one before are added, and zero
    // the accumulators of a dump after their reads
    assign want_read = running && !hold_fresh && (reads < 3'd6) && (reads == words)
                       && (words == 3'd0 || need == words);
    assign want_write = hold_dump ? (dump_ready && !(write_last && zeros != 3'd6))
                                  : (pack_valid && pack_complete);
    assign want_zero = running && hold_dump && (zeros < 3'd6) && (hold_fresh || zeros < reads);
    assign return_acc = sp_rvalid[b] && (tag2[b] == TAG_ACC);

    always_ff @(posedge gclk or negedge rst_n) begin
      if (!rst_n) begin
        running      <= 1'b0;
        reads        <= '0;
        words        <= '0;
        zeros        <= '0;
        word         <= '0;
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
          word  <= sp_rdata[64*b +: 64];
        end
        if (write_granted && write_last) begin
          running      <= 1'b0;
          bank_done[b] <= 1'b1;
        end
      end
    end

    // Choose the next source once the current one is granted, NCO words on
    // bank 0 first. A source is not chosen again in its own grant cycle,
    // because its counters and flags move only at the grant.
    assign source_free[b] = (source[b] == SOURCE_NONE) || granted;
    if (b == 0) begin : nco_side
      assign nco_choice = choice;
    end

    always_comb begin
      choice = SOURCE_NONE;
      if (b == 0 && want_phase && !(granted && source[b] == SOURCE_PHASE)) begin
        choice = SOURCE_PHASE;
      end else if (b == 0 && want_word0 && !(granted && source[b] == SOURCE_WORD0)) begin
        choice = SOURCE_WORD0;
      end else if (b == 0 && want_word1 && !(granted && source[b] == SOURCE_WORD1)) begin
        choice = SOURCE_WORD1;
      end else if (want_read && !(granted && source[b] == SOURCE_READ)) begin
        choice = SOURCE_READ;
      end else if (want_write && !(granted && source[b] == SOURCE_WRITE)) begin
        choice = SOURCE_WRITE;
      end else if (want_zero && !(granted && source[b] == SOURCE_ZERO)) begin
        choice = SOURCE_ZERO;
      end
    end

    always_ff @(posedge gclk or negedge rst_n) begin
      if (!rst_n) begin
        source[b] <= SOURCE_NONE;
      end else if (source_free[b]) begin
        source[b] <= choice;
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

    // Present the request of the chosen source
    always_comb begin
      sp_req[b] = source[b] != SOURCE_NONE;
      sp_we[b] = 1'b1;
      sp_addr[8*b +: 8] = {LANE_BITS, hold_slot, 4'(zeros) + 4'd2};
      sp_wdata[64*b +: 64] = '0;
      sp_wmask[64*b +: 64] = '1;
      case (source[b])
        SOURCE_PHASE: begin
          sp_addr[8*b +: 8] = {LANE_BITS, phase_slot, 4'd0};
          sp_wdata[64*b +: 64] = phase_next ? next_phase : nco_phase;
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
          sp_wdata[64*b +: 64] = complete_word;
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
      phase_masked <= (nco_choice == SOURCE_PHASE) && restart_seen[phase_slot];
    end else begin
      if (kill && (source[0] == SOURCE_WORD0 || source[0] == SOURCE_WORD1)) begin
        word_killed <= 1'b1;
      end
      if (source[0] == SOURCE_PHASE && restart_seen[phase_slot]) begin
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
                || s1_valid || s2_valid || s3_valid || sums_ready || hold_busy
                || source_busy || (|tags_busy) || prefetch_busy0 || prefetch_busy1 || phase_next || phase_nco
                || chip_req_valid || (|chip_pending) || (|chip_need)
                || dump_valid || skip_valid;

  // Check the lane's own hazards

  always_ff @(posedge gclk) begin
    // A finished burst reaches the holding bank before the next one adds
    no_sum_overwrite: assert (!(s3_valid && s3_first && sums_ready && !move));

    // A burst never runs short of chips unless its channel restarted
    no_chip_underflow: assert (!(in_valid && code_carry && chip_count[feed_slot] == '0 && !feed_cancel_now));

    // A response never lands on chips still held
    no_chip_overflow: assert (!(chip_rsp_valid && !restart_seen[chip_rsp_slot]
                                && chip_count[chip_rsp_slot] > 7'(CHIP_BITS - 32)));

    // Ring data arrive only for a burst, and end phases never overwrite a
    // pending write
    ring_on_time: assert (!(rd_valid && !load_pending && !in_valid));
    phase_free: assert (!(load && phase_next));

    // A second dump is never decided before the notice of the first
    one_dump: assert (!(start && dump_now && (decided_dump && load_pending
                        || feed_dump && in_valid || tail_dump && sums_ready || hold_busy && hold_dump)));
  end

  for (genvar b = 0; b < BANKS; b++) begin : check
    // State data arrive exactly three cycles after each read grant
    always_ff @(posedge gclk) begin
      state_on_time: assert (sp_rvalid[b] == (tag2[b] != TAG_NONE));
    end
  end

endmodule
