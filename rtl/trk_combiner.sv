// Combiner

module trk_combiner #(
  parameter int L = 3,
  localparam int NCH = 4 * L
) (
  input  logic              clk,
  input  logic              rst_n,
  input  logic              scan_en,
  input  logic [11:0]       dump_valid,
  input  logic [47:0]       dump_ch,
  input  logic [191:0]      dump_blk,
  input  logic [11:0]       dump_slot,
  input  logic [11:0]       dump_request,
  output logic [11:0]       dump_permit,
  input  logic [11:0]       skip_valid,
  input  logic [47:0]       skip_mask,
  input  logic [47:0]       band_blk,
  input  logic [2:0]        band_running,
  output logic [15:0]       blk_common,
  input  logic [3*NCH-1:0]  ch_mask,
  input  logic [16*NCH-1:0] ch_start_field,
  input  logic [NCH-1:0]    ch_restart,
  input  logic [NCH-1:0]    ch_restart_next,
  output logic [NCH-1:0]    ch_ready,
  output logic [16*NCH-1:0] ch_start,
  output logic [NCH-1:0]    ch_ahead,
  output logic [16*NCH-1:0] ch_next_dump,
  input  logic [2:0]        dump_log2,
  input  logic [15:0]       gain_code,
  input  logic [15:0]       gain_iono,
  input  logic [15:0]       gain_phase,
  input  logic [15:0]       gain_freq,
  input  logic [11:0]       overrun_flags,
  output logic [3:0]        sp_req,
  output logic [3:0]        sp_we,
  output logic [31:0]       sp_addr,
  output logic [255:0]      sp_wdata,
  output logic [255:0]      sp_wmask,
  input  logic [3:0]        sp_gnt,
  input  logic [3:0]        sp_rvalid,
  input  logic [255:0]      sp_rdata,
  output logic              rec_valid,
  output logic [383:0]      rec_data
);

  localparam logic [31:0] R_NOM = 32'd214748365;
  localparam logic [31:0] R_BLOCK = 32'd858993472;
  localparam logic signed [15:0] K_TENTH = 16'sd26214;
  localparam logic signed [15:0] K_DELAY_E6 = 16'sd24868;
  localparam logic signed [15:0] K_DELAY_L5 = 16'sd29381;
  localparam logic signed [15:0] K_ROTATE_E6 = 16'sd5178;
  localparam logic signed [15:0] K_ROTATE_L5 = 16'sd7298;

  localparam logic [1:0] IDLE = 2'd0;
  localparam logic [1:0] OPEN = 2'd1;
  localparam logic [1:0] READY = 2'd2;

  localparam logic [5:0] LAST_UPDATE = 6'd35;
  localparam logic [5:0] LAST_INIT = 6'd13;
  localparam logic [5:0] UPDATE_WRITE = 6'd34;
  localparam logic [5:0] INIT_WRITE = 6'd10;
  localparam logic [8:0] TIMEOUT = 9'd255;

  // Block arithmetic helpers
  function automatic logic later(input logic [15:0] a, input logic [15:0] b);
    logic [15:0] difference;
    difference = a - b;
    return !difference[15] && difference != 16'd0;
  endfunction

  // Datapath helpers
  // Saturation looks at the upper bits only, because a comparison would build a
  // full-width subtractor.
  function automatic logic signed [15:0] clamp16(input logic signed [63:0] x);
    if (x[63] && !(&x[62:15])) begin
      return -16'sd32768;
    end
    if (!x[63] && |x[62:15]) begin
      return 16'sd32767;
    end
    return x[15:0];
  endfunction

  function automatic logic signed [17:0] clamp18(input logic signed [63:0] x);
    if (x[63] && !(&x[62:17])) begin
      return -18'sd131072;
    end
    if (!x[63] && |x[62:17]) begin
      return 18'sd131071;
    end
    return x[17:0];
  endfunction

  // Find the leading one through a prefix OR, so that no select passes along a chain
  function automatic logic [5:0] leading_one(input logic [63:0] x);
    logic [63:0] above;
    logic [5:0]  position;
    above = x;
    for (int d = 1; d < 64; d = d * 2) begin
      above = above | (above >> d);
    end
    position = '0;
    for (int i = 0; i < 64; i++) begin
      if (x[i] && (i == 63 || !above[i+1])) begin
        position = position | 6'(i);
      end
    end
    return position;
  endfunction

  function automatic logic signed [15:0] tap16(input logic [159:0] taps, input int tap, input int part);
    return taps[32*(tap-2) + 16*part +: 16];
  endfunction

  function automatic logic signed [17:0] lerp_value(input logic signed [34:0] product);
    return 18'(product >>> 14);
  endfunction

  function automatic logic [15:0] lerp16(input logic signed [34:0] product);
    return 16'(product >>> 14);
  endfunction

  // Place the model delay in the tap window from the upper half of the offset
  // j is 4 when the point lies at or past tap 4. The fraction is -y mod 2^14,
  // kept here as y and a flag, because the negation is done where it is used.
  function automatic logic [15:0] tap_point(input logic [15:0] upper, input logic half_chip);
    logic signed [15:0] y;
    y = half_chip ? {upper[15], upper[15:1]} : upper;
    if (y[15] && (!y[14] || y[13:0] == 14'd0)) begin
      return {1'b1, 1'b0, 14'h3FFF};
    end
    if (!y[15] && y[14] && |y[13:0]) begin
      return {1'b0, 1'b0, 14'h0000};
    end
    return {y[15] || y == 16'sd0, 1'b1, y[13:0]};
  endfunction

  // Values are floor(2047 sin(2 pi k / 256) + 0.5); the model computes the same table.
  function automatic logic [10:0] quarter_sine(input logic [6:0] k);
    case (k)
      7'd0: quarter_sine = 11'd0;
      7'd1: quarter_sine = 11'd50;
      7'd2: quarter_sine = 11'd100;
      7'd3: quarter_sine = 11'd151;
      7'd4: quarter_sine = 11'd201;
      7'd5: quarter_sine = 11'd251;
      7'd6: quarter_sine = 11'd300;
      7'd7: quarter_sine = 11'd350;
      7'd8: quarter_sine = 11'd399;
      7'd9: quarter_sine = 11'd449;
      7'd10: quarter_sine = 11'd497;
      7'd11: quarter_sine = 11'd546;
      7'd12: quarter_sine = 11'd594;
      7'd13: quarter_sine = 11'd642;
      7'd14: quarter_sine = 11'd690;
      7'd15: quarter_sine = 11'd737;
      7'd16: quarter_sine = 11'd783;
      7'd17: quarter_sine = 11'd830;
      7'd18: quarter_sine = 11'd875;
      7'd19: quarter_sine = 11'd920;
      7'd20: quarter_sine = 11'd965;
      7'd21: quarter_sine = 11'd1009;
      7'd22: quarter_sine = 11'd1052;
      7'd23: quarter_sine = 11'd1095;
      7'd24: quarter_sine = 11'd1137;
      7'd25: quarter_sine = 11'd1179;
      7'd26: quarter_sine = 11'd1219;
      7'd27: quarter_sine = 11'd1259;
      7'd28: quarter_sine = 11'd1299;
      7'd29: quarter_sine = 11'd1337;
      7'd30: quarter_sine = 11'd1375;
      7'd31: quarter_sine = 11'd1411;
      7'd32: quarter_sine = 11'd1447;
      7'd33: quarter_sine = 11'd1483;
      7'd34: quarter_sine = 11'd1517;
      7'd35: quarter_sine = 11'd1550;
      7'd36: quarter_sine = 11'd1582;
      7'd37: quarter_sine = 11'd1614;
      7'd38: quarter_sine = 11'd1644;
      7'd39: quarter_sine = 11'd1674;
      7'd40: quarter_sine = 11'd1702;
      7'd41: quarter_sine = 11'd1729;
      7'd42: quarter_sine = 11'd1756;
      7'd43: quarter_sine = 11'd1781;
      7'd44: quarter_sine = 11'd1805;
      7'd45: quarter_sine = 11'd1828;
      7'd46: quarter_sine = 11'd1850;
      7'd47: quarter_sine = 11'd1871;
      7'd48: quarter_sine = 11'd1891;
      7'd49: quarter_sine = 11'd1910;
      7'd50: quarter_sine = 11'd1927;
      7'd51: quarter_sine = 11'd1944;
      7'd52: quarter_sine = 11'd1959;
      7'd53: quarter_sine = 11'd1973;
      7'd54: quarter_sine = 11'd1986;
      7'd55: quarter_sine = 11'd1997;
      7'd56: quarter_sine = 11'd2008;
      7'd57: quarter_sine = 11'd2017;
      7'd58: quarter_sine = 11'd2025;
      7'd59: quarter_sine = 11'd2032;
      7'd60: quarter_sine = 11'd2037;
      7'd61: quarter_sine = 11'd2041;
      7'd62: quarter_sine = 11'd2045;
      7'd63: quarter_sine = 11'd2046;
      default: quarter_sine = 11'd2047;
    endcase
  endfunction

  // Return the sine as a sign and an 11-bit magnitude
  function automatic logic [11:0] sine(input logic [7:0] index);
    logic [10:0] value;
    if (index[6]) begin
      value = quarter_sine(7'd64 - {1'b0, index[5:0]});
    end else begin
      value = quarter_sine({1'b0, index[5:0]});
    end
    return {index[7] && value != 11'd0, value};
  endfunction

  // Channel table
  // Block numbers of a channel keep fixed low bits (c for the dump blocks, c + 1
  // for the start block), so only bits 15:4 are stored.
  logic [1:0]  entry_state [NCH];
  logic [2:0]  entry_present [NCH];
  logic [2:0]  entry_slot [NCH];
  logic [8:0]  entry_age [NCH];
  logic [11:0] start_block [NCH];
  logic [11:0] next_dump [NCH];
  logic [11:0] pred_blk [NCH];
  logic [2:0]  lost [NCH];
  logic [NCH-1:0] start_ahead;
  logic [NCH-1:0] ready_pick;
  logic [NCH-1:0] pending_pick;
  logic [NCH-1:0] pick_onehot;
  logic [NCH-1:0] ready;
  logic [NCH-1:0] restart_pending;

  // Operation in progress
  logic        op_busy;
  logic        op_init;
  logic        op_update;
  logic [3:0]  op_channel;
  logic [NCH-1:0] op_selected;
  logic [15:0] op_block;
  logic [2:0]  op_mask;
  logic [2:0]  op_present;
  logic [2:0]  op_slot;
  logic [2:0]  op_log2;
  logic [2:0]  code_shift [3];
  logic [11:0] op_gap;
  logic [6:0]  op_latency;
  logic        rates_checked;
  logic [5:0]  step;
  logic [35:0] at;
  logic        advance;
  logic        holding;
  logic        op_end;
  logic        op_done;
  logic        work_waiting;
  logic [7:0]  sequence_number;

  // Port access state per bank
  logic [3:0]  access_index [4];
  logic [3:0]  return_index [4];
  logic [3:0]  read_count [4];
  logic [3:0]  write_count [4];
  logic [3:0]  access_count [4];

  // Notices and skips seen by each channel
  logic [2:0]  notice [NCH];
  logic [2:0]  notice_slot [NCH];
  logic [2:0]  skip_hit [NCH];

  // Dump permits and entries that wait to become ready without a notice
  logic [11:0]    request_seen;
  logic [1:0]     request_slot [12];
  logic [NCH-1:0] due;
  logic [NCH-1:0] settle;
  logic           any_ready;
  logic           quiet;

  logic [15:0] common_next;
  logic [15:0] common_ahead;
  logic        idle;
  logic        pick_found;
  logic [3:0]  pick;
  logic        init_found;
  logic [3:0]  init_pick;
  logic        any_open;
  logic        start_update;
  logic        start_init;
  logic        start_now;
  logic        capture;
  logic        abort;
  logic        accesses_done;
  logic        rates_written;
  logic        done;
  logic        end_now;
  logic [5:0]  last_step;
  logic [11:0] ahead_next;
  logic [11:0] interval_blocks;

  // Datapath clock, open only while an operation runs
  // A register on it without an enable of its own loads in every cycle of an
  // operation, the last one included, and keeps that value until the next.
  logic gclk;

  trk_clock_gate u_gate (
    .clk     (clk),
    .enable  (op_busy),
    .scan_en (scan_en),
    .gclk    (gclk)
  );

  // Track the common block count, the latest of the running bands
  // The three comparisons run side by side, and the choice follows the band
  // order, in which a later band replaces the earlier one only when it is later.
  always_comb begin
    automatic logic [15:0] band [3];
    automatic logic        later_10;
    automatic logic        later_20;
    automatic logic        later_21;
    for (int b = 0; b < 3; b++) begin
      band[b] = band_blk[16*b +: 16];
    end
    later_10 = later(band[1], band[0]);
    later_20 = later(band[2], band[0]);
    later_21 = later(band[2], band[1]);
    case (band_running)
      3'b001: common_next = band[0];
      3'b010: common_next = band[1];
      3'b100: common_next = band[2];
      3'b011: common_next = later_10 ? band[1] : band[0];
      3'b101: common_next = later_20 ? band[2] : band[0];
      3'b110: common_next = later_21 ? band[2] : band[1];
      3'b111: begin
        if (later_10) begin
          common_next = later_21 ? band[2] : band[1];
        end else begin
          common_next = later_20 ? band[2] : band[0];
        end
      end
      default: common_next = blk_common;
    endcase
  end

  // Note which bands changed their count or running flag
  // A running band steps its count by one, so its low bit toggles at every
  // change, and a band that aligns to another's count starts running in the
  // same cycle. Comparing those bits with their copies gives a load enable one
  // gate level from flip-flops. Any other jump is caught a cycle later by
  // comparing the whole count.
  logic [2:0] band_parity;
  logic [2:0] seen_parity;
  logic [2:0] seen_running;
  logic       common_stale;
  logic       common_load;

  assign band_parity = {band_blk[32], band_blk[16], band_blk[0]};
  assign common_load = |(band_parity ^ seen_parity) || |(band_running ^ seen_running) || common_stale;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      seen_parity <= '0;
      seen_running <= '0;
      common_stale <= 1'b0;
    end else begin
      seen_parity <= band_parity;
      seen_running <= band_running;
      common_stale <= !common_load && common_next != blk_common;
    end
  end

  // Keep blk_common + 2 beside it, the earliest block that a start or a skip may take
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      blk_common <= '0;
      common_ahead <= 16'd2;
    end else if (common_load) begin
      blk_common <= common_next;
      common_ahead <= common_next + 16'd2;
    end
  end

  assign ahead_next = common_ahead[15:4] + 12'd1;

  // Flag each channel from its CHANNEL write to the last cycle of its init pass
  // The pass puts the start block S at or after blk_common + 2 as it reads it
  // in its step 0, so a skip in this window has nothing to take from the
  // channel, whatever its start field: it neither marks the channel lost nor
  // moves its next dump, which the pass sets to S + N - 1. From the cycle
  // after the pass start_ahead judges the channel by S. A pass that a write
  // has made stale leaves restart_pending set, and an abandoned pass sets it
  // again in its op_end cycle.
  logic [NCH-1:0] init_window;

  always_comb begin
    for (int c = 0; c < NCH; c++) begin
      init_window[c] = ch_restart[c] || restart_pending[c] || ((op_busy || op_end) && op_init && op_selected[c]);
    end
  end

  // Route notices and skips to channels
  always_comb begin
    for (int c = 0; c < NCH; c++) begin
      for (int b = 0; b < 3; b++) begin
        automatic int lane = 4 * b + c / 4;
        automatic logic hit;
        hit = dump_valid[lane] && dump_ch[4*lane +: 4] == 4'(c) && dump_blk[16*lane +: 16] == {next_dump[c], 4'(c)};
        notice[c][b] = hit && ready[c] && ch_mask[3*c+b] && !(op_busy && !op_init && op_selected[c]);
        notice_slot[c][b] = dump_slot[lane];
        skip_hit[c][b] = skip_valid[lane] && skip_mask[4*lane + c%4] && !start_ahead[c] && !init_window[c];
      end
    end
  end

  // Pick the next operation
  always_comb begin
    pick_found = 1'b0;
    pick = '0;
    init_found = 1'b0;
    init_pick = '0;
    any_open = 1'b0;
    for (int c = NCH - 1; c >= 0; c--) begin
      if (ready_pick[c]) begin
        pick_found = 1'b1;
        pick = 4'(c);
      end
      if (pending_pick[c]) begin
        init_found = 1'b1;
        init_pick = 4'(c);
      end
      if (entry_state[c] != IDLE) begin
        any_open = 1'b1;
      end
    end
  end

  // idle is registered beside op_busy and rec_valid from their next values,
  // so that the operation registers' clock-gate enables (capture) start at a
  // flip-flop of small fanout instead of at op_busy: op_busy to the enable of
  // the combiner's unit gate copy core_clk_unit_8 missed setup by 0.353 ns at
  // the slow corner in run 34b
  assign start_update = idle && pick_found;
  assign start_init = idle && !any_open && init_found;
  assign start_now = start_update || start_init;
  assign interval_blocks = 12'd1 << op_log2;

  // Open the operation registers in every idle cycle in which work waits
  // work_waiting is decided a cycle ahead, so this enable is one gate from
  // flip-flops. It is also set when the waiting channel is written in the same
  // cycle and no operation starts, and then nothing reads what was loaded.
  assign capture = idle && work_waiting;

  // Form the channel's next dump ahead of the end of the operation
  // The start block of an init pass is final after step 3, long before done.
  logic [11:0] dump_after;

  always_ff @(posedge gclk or negedge rst_n) begin
    if (!rst_n) begin
      dump_after <= '0;
    end else begin
      automatic logic [11:0] following = op_block[15:4] + interval_blocks;
      dump_after <= following - {11'd0, op_init && op_block[3:0] == 4'd0};
    end
  end

  // Grant dump permits and settle waiting entries, one channel at a time
  // A lane writes its last dump word only while it holds a permit, and an
  // entry that waits for its timeout or for a stopped band becomes ready only
  // with a settle grant. Both go out only while no update runs or waits, so
  // every update starts within a few cycles of the event that made it ready.
  // The lanes of one channel share a permit, because their notices join one
  // entry. A settle is due two cycles before the timeout, because it passes
  // two registers on its way.
  always_comb begin
    any_ready = 1'b0;
    for (int c = 0; c < NCH; c++) begin
      if (entry_state[c] == READY) begin
        any_ready = 1'b1;
      end
    end
  end

  assign quiet = !(|dump_permit) && !(|settle) && !(op_busy && !op_init) && !rec_valid && !any_ready;

  // The arbiter's registers load only while a lane asks or holds a permit,
  // or an entry is open or settling, so that they stay on gated clocks while
  // no channel runs: each enable covers every cycle in which the register's
  // next value can differ from its value.
  logic arbiter_load;
  logic due_load;

  assign arbiter_load = |dump_request || |request_seen || |dump_permit;
  assign due_load = any_open || |due || |settle;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      request_seen <= '0;
      for (int i = 0; i < 12; i++) begin
        request_slot[i] <= '0;
      end
    end else if (arbiter_load) begin
      request_seen <= dump_request;
      for (int i = 0; i < 12; i++) begin
        request_slot[i] <= dump_ch[4*i +: 2];
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      due <= '0;
    end else if (due_load) begin
      for (int c = 0; c < NCH; c++) begin
        due[c] <= entry_state[c] == OPEN && !ch_restart[c]
                  && (entry_age[c] >= TIMEOUT - 9'd2 || (ch_mask[3*c +: 3] & band_running & ~entry_present[c]) == 3'b000);
      end
    end
  end

  // Settle the lowest waiting entry first, else permit the lanes of the lowest channel
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      settle <= '0;
      dump_permit <= '0;
    end else if (arbiter_load || due_load) begin
      automatic logic [NCH-1:0] settle_next = '0;
      automatic logic [11:0]    permit_next = dump_permit & request_seen & ~dump_valid;
      automatic logic [15:0]    wanted = '0;
      automatic logic [3:0]     chosen = '0;
      for (int i = 0; i < 12; i++) begin
        wanted |= {15'd0, request_seen[i]} << {2'(i % 4), request_slot[i]};
      end
      for (int c = 15; c >= 0; c--) begin
        if (wanted[c]) begin
          chosen = 4'(c);
        end
      end
      if (quiet) begin
        for (int c = NCH - 1; c >= 0; c--) begin
          if (due[c]) begin
            settle_next = NCH'(1) << c;
          end
        end
        if (!(|due)) begin
          for (int i = 0; i < 12; i++) begin
            permit_next[i] = request_seen[i] && {2'(i % 4), request_slot[i]} == chosen;
          end
        end
      end
      settle <= settle_next;
      dump_permit <= permit_next;
    end
  end

  // Give way to an update while an init pass has written nothing
  assign abort = op_busy && op_init && pick_found && step < INIT_WRITE && return_index[1] == 4'd2;

  // Table events of each channel
  // Each table register loads on an enable of flip-flops alone: a restart, a
  // dump or skip on one of the channel's lanes, an open entry, a record, or an
  // operation on the channel starting or ending. Where a field keeps its value
  // under that enable it is merged by a mask or set to a constant, never fed
  // back through a select, because synthesis would fold the select's deep
  // condition into the enable.
  logic [NCH-1:0] entry_event;
  logic [NCH-1:0] schedule_event;
  logic [1:0]     entry_state_next [NCH];
  logic [8:0]     entry_age_next [NCH];
  logic [2:0]     entry_present_next [NCH];
  logic [2:0]     entry_slot_next [NCH];
  logic [2:0]     lost_next [NCH];
  logic [11:0]    next_dump_next [NCH];
  logic [NCH-1:0] ready_next;
  logic [NCH-1:0] pending_next;
  logic           work_next;

  always_comb begin
    for (int c = 0; c < NCH; c++) begin
      automatic logic dumped = 1'b0;
      automatic logic skipped = 1'b0;
      for (int b = 0; b < 3; b++) begin
        dumped |= dump_valid[4*b + c/4];
        skipped |= skip_valid[4*b + c/4];
      end
      entry_event[c] = ch_restart[c] || dumped || skipped || entry_state[c] != IDLE || rec_valid;
      schedule_event[c] = ch_restart[c] || skipped || ((op_end || at[0]) && op_selected[c]);
    end
  end

  always_comb begin
    work_next = 1'b0;
    for (int c = 0; c < NCH; c++) begin
      automatic logic [2:0] present_next = entry_present[c] | notice[c];
      automatic logic complete = (ch_mask[3*c +: 3] & band_running & ~present_next) == 3'b000;
      automatic logic served = start_update && pick_onehot[c];
      automatic logic cleared = rec_valid && op_selected[c];
      automatic logic updating = op_busy && !op_init && op_selected[c];
      automatic logic moved = |skip_hit[c] && entry_state[c] == IDLE && !updating;
      automatic logic finished = op_done && op_selected[c];
      automatic logic initialised = finished && op_init;
      automatic logic started = at[0] && op_init && op_selected[c];
      automatic logic aborted = op_end && !op_done && op_selected[c];
      automatic logic [11:0] skip_dump = 4'(c) < common_ahead[3:0] ? ahead_next : common_ahead[15:4];
      automatic logic [11:0] kept_dump = finished ? dump_after : next_dump[c];

      // Collect the notices of one dump
      // An idle entry always has age 0.
      entry_present_next[c] = ch_restart[c] || served ? 3'b000 : present_next;
      entry_slot_next[c] = (entry_slot[c] & ~notice[c]) | (notice_slot[c] & notice[c]);
      if (ch_restart[c] || served) begin
        entry_state_next[c] = IDLE;
        entry_age_next[c] = '0;
      end else begin
        case (entry_state[c])
          IDLE: begin
            entry_state_next[c] = |notice[c] ? (complete ? READY : OPEN) : IDLE;
            entry_age_next[c] = {8'd0, |notice[c]};
          end
          OPEN: begin
            if ((complete && |notice[c]) || settle[c]) begin
              entry_state_next[c] = READY;
              entry_age_next[c] = 9'd1;
            end else begin
              entry_state_next[c] = OPEN;
              entry_age_next[c] = entry_age[c] + {8'd0, entry_age[c] != 9'h1FF};
            end
          end
          default: begin
            entry_state_next[c] = READY;
            entry_age_next[c] = entry_age[c] + {8'd0, entry_age[c] != 9'h1FF};
          end
        endcase
      end

      // Mark skipped bands, and clear them as the record is offered
      lost_next[c] = ch_restart[c] ? 3'b000 : (lost[c] & {3{!cleared}}) | skip_hit[c];

      // Move the next dump past a skip, or past the update in the cycle after it
      // A skip in that cycle found no update running, so it takes precedence.
      next_dump_next[c] = ({12{moved}} & skip_dump) | ({12{!moved}} & kept_dump);

      // Restart and initialise
      // A channel is ready after its init pass unless it was written again
      // meanwhile, or disabled.
      ready_next[c] = !ch_restart[c] && ((initialised && !restart_pending[c] && |ch_mask[3*c +: 3])
                                         || (!initialised && ready[c]));
      pending_next[c] = ch_restart[c] ? |ch_mask[3*c +: 3] : (restart_pending[c] && !started) || aborted;

      // Tell the operation registers a cycle ahead that work waits
      // This repeats the table's selects in another form, because synthesis only
      // turns a select that has one reader into a clock-gate enable.
      if ((entry_event[c] && entry_state_next[c] == READY) || (!entry_event[c] && entry_state[c] == READY)
          || (schedule_event[c] && pending_next[c]) || (!schedule_event[c] && restart_pending[c])) begin
        work_next = 1'b1;
      end
    end
  end

  // Register the pick's inputs a cycle ahead
  // The pick passes over a channel whose table entry is ready, or whose init
  // pass waits, unless the register file restarts it in that cycle. Both
  // flags are registered from the table's next values and from the register
  // file's restarts of the next cycle, so that the restarts, which come from
  // the far side of the core, end in flip-flops instead of running through
  // the pick to the state port requests (the worst paths of the sign-off run
  // of the dump permits and the skip mend, -1.086 ns at the slow corner).
  // They load on any table event or restart, which covers every cycle in
  // which their next value can differ from their value, so that they stay on
  // a gated clock while no channel runs. Their inputs repeat the table's
  // selects as AND-OR terms, because a select with a second reader would
  // leave the table registers without their clock-gate enables.
  logic pick_load;

  assign pick_load = |ch_restart_next || |ch_restart || |dump_valid || |skip_valid || any_open || rec_valid
                     || op_end || at[0];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ready_pick <= '0;
      pending_pick <= '0;
    end else if (pick_load) begin
      for (int c = 0; c < NCH; c++) begin
        ready_pick[c] <= !ch_restart_next[c] && ((entry_event[c] && entry_state_next[c] == READY)
                                                 || (!entry_event[c] && entry_state[c] == READY));
        pending_pick[c] <= !ch_restart_next[c] && ((schedule_event[c] && pending_next[c])
                                                   || (!schedule_event[c] && restart_pending[c]));
      end
    end
  end

  // The registered flags are those of the cycle
  always_ff @(posedge clk) begin
    if (rst_n) begin
      for (int c = 0; c < NCH; c++) begin
        assert (ready_pick[c] == (entry_state[c] == READY && !ch_restart[c])
                && pending_pick[c] == (restart_pending[c] && !ch_restart[c]))
          else $error("combiner: channel %0d pick flags %0d, %0d, expected %0d, %0d", c, ready_pick[c],
                      pending_pick[c], entry_state[c] == READY && !ch_restart[c], restart_pending[c] && !ch_restart[c]);
      end
    end
  end

  // Hold the written start block from the CHANNEL write on
  // A CHANNEL write puts the first block at or after the start field whose
  // low bits are c + 1, which the init pass keeps when the field is still
  // after blk_common + 2 at its step 0, and replaces by the first such block
  // at or after blk_common + 2 otherwise. An init pass that a write with
  // channels enabled has made stale, in its last cycle or before, leaves the
  // written block in place. The flag below reads the new block through an
  // AND-OR, because synthesis would merge a select with the register's own
  // and then give the register no clock-gate enable.
  logic [NCH-1:0] start_load;
  logic [11:0]    start_value [NCH];
  logic [11:0]    start_block_next [NCH];

  always_comb begin
    for (int c = 0; c < NCH; c++) begin
      automatic logic [15:0] field = ch_start_field[16*c +: 16];
      start_load[c] = ch_restart[c] || (op_done && op_init && op_selected[c] && !restart_pending[c]);
      start_value[c] = ch_restart[c] ? field[15:4] + {11'd0, 4'(c + 1) < field[3:0]} : op_block[15:4];
      start_block_next[c] = ({12{start_load[c]}} & start_value[c]) | ({12{!start_load[c]}} & start_block[c]);
    end
  end

  // Update the channel table
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int c = 0; c < NCH; c++) begin
        entry_state[c] <= IDLE;
        entry_present[c] <= '0;
        entry_slot[c] <= '0;
        entry_age[c] <= '0;
        start_block[c] <= '0;
        next_dump[c] <= '0;
        pred_blk[c] <= '0;
        lost[c] <= '0;
      end
      ready <= '0;
      restart_pending <= '0;
    end else begin
      for (int c = 0; c < NCH; c++) begin
        if (entry_event[c]) begin
          entry_state[c] <= entry_state_next[c];
          entry_age[c] <= entry_age_next[c];
          entry_present[c] <= entry_present_next[c];
          entry_slot[c] <= entry_slot_next[c];
          lost[c] <= lost_next[c];
        end
        if (schedule_event[c]) begin
          next_dump[c] <= next_dump_next[c];
          ready[c] <= ready_next[c];
          restart_pending[c] <= pending_next[c];
        end
        if (op_done && op_selected[c]) begin
          pred_blk[c] <= dump_after;
        end
        if (start_load[c]) begin
          start_block[c] <= start_value[c];
        end
      end
    end
  end

  // Flag each channel whose start block lies after blk_common + 2. A skip
  // then has nothing to take from it, so it is neither marked lost nor moved,
  // and its lanes leave it out of their skip masks. The flag is registered
  // from the start block that the table holds from the next cycle on, so it
  // agrees with the table in every cycle after a CHANNEL write or an init
  // pass; only the advance of blk_common reaches it a cycle late.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      start_ahead <= '0;
    end else begin
      for (int c = 0; c < NCH; c++) begin
        start_ahead[c] <= later({start_block_next[c], 4'(c + 1)}, common_ahead);
      end
    end
  end

  assign ch_ahead = start_ahead;

  for (genvar c = 0; c < NCH; c++) begin : table_out
    assign ch_ready[c] = ready[c];
    assign ch_start[16*c +: 16] = {start_block[c], 4'(c + 1)};
    assign ch_next_dump[16*c +: 16] = {next_dump[c], 4'(c)};
  end

  assign last_step = op_init ? LAST_INIT : LAST_UPDATE;

  always_comb begin
    accesses_done = 1'b1;
    for (int k = 0; k < 4; k++) begin
      if (access_index[k] != access_count[k] || return_index[k] != read_count[k]) begin
        accesses_done = 1'b0;
      end
    end
  end

  assign done = op_busy && step == last_step && accesses_done;
  assign end_now = done || abort;
  assign rates_written = access_index[0] == access_count[0] && access_index[2] == access_count[2]
                         && access_index[3] == access_count[3];

  // Decide a cycle ahead whether the next step advances
  // Word 0 of every bank is needed in step 4, state word 1 in step 5, the dump
  // words in step 7 and the last E1 quadrature word in step 8. The same rules
  // hold for an init pass, which reads state words 0 and 1 only.
  logic [5:0]  step_next;
  logic [35:0] at_next;
  logic [3:0]  return_next [4];
  logic        waiting;
  logic        advance_next;

  always_comb begin
    // The step logic takes the inverted copy of advance, which synthesis keeps
    // apart, so that it does not wait for the buffer tree of the register enables.
    step_next = step + {5'd0, !holding};
    // The flags clear when the operation ends, so a new one starts from step 0 without a select set
    at_next = holding ? at : at << 1;
    at_next = op_busy ? at_next : 36'd0;
    at_next[0] = start_now || (op_busy && holding && at[0]);
    for (int k = 0; k < 4; k++) begin
      return_next[k] = return_index[k] + {3'd0, sp_rvalid[k]};
    end
    waiting = 1'b0;
    if (at_next[4]) begin
      for (int k = 0; k < 4; k++) begin
        if (read_count[k] != 4'd0 && return_next[k] == 4'd0) begin
          waiting = 1'b1;
        end
      end
    end
    if (at_next[5] && return_next[1] < 4'd2) begin
      waiting = 1'b1;
    end
    if (at_next[7] && (return_next[0] != read_count[0] || return_next[2] != read_count[2]
                       || return_next[3] != read_count[3] || return_next[1] < read_count[1] - 4'd1)) begin
      waiting = 1'b1;
    end
    if (at_next[8] && return_next[1] != read_count[1]) begin
      waiting = 1'b1;
    end
    advance_next = op_busy && !done && !abort && !(op_init ? at_next[LAST_INIT] : at_next[LAST_UPDATE]) && !waiting;
  end

  // Datapath selects of the next step
  // Each select has a flip-flop of its own, so that it reaches its multiplexers
  // through one buffer tree and no decode. An operation on the halves of a
  // 32-bit register takes the low half in its step and the high half in the next.
  typedef struct packed {
    // Large multiplier operands
    logic big_gap;
    logic big_delay;
    logic big_rotate;
    logic big_tenth;
    logic big_dopp_gap;
    logic big_gain_e6;
    logic big_theta;
    logic big_gain_l5;
    logic big_iono;
    logic big_scale;
    logic big_rate_e6;
    logic big_rate_l5;
    logic big_issue_low;
    logic big_issue_high;
    // Tap register stores
    logic prepare_e6;
    logic prepare_l5;
    logic store_e1_early;
    logic store_e1_late;
    logic store_e1q_prompt;
    logic store_e6;
    logic store_l5;
    logic store_carrier_steps;
    logic store_delay_steps;
    logic scale_store;
    // Loop state
    logic [1:0] tau_gap;
    logic [1:0] tau_rate;
    logic       tau_copy;
    logic [1:0] tau_delay;
    logic       rate_shift;
    logic       norm_first;
    logic [1:0] theta_gap;
    logic [1:0] theta_rate;
    logic [1:0] dopp_frequency;
    logic       dopp_copy;
    logic       dopp_round;
    logic       rate_load;
    logic       carrier_load;
    // Code phase registers, low and high halves
    logic [1:0] code_start;
    logic [2:0] code_phase;
    logic [2:0] code_shifted;
    logic [2:0][1:0] code_offset;
    logic [2:0][1:0] code_delay;
    logic [2:0][1:0] code_residual;
    logic [2:0][1:0] code_scaled;
    logic [2:0][1:0] code_rate;
    // Register loads, each gathered into one flag
    logic [3:0][4:0] tap_store;
    logic [2:0][1:0] code_step;
    logic       pair_low;
    logic       pair_high;
    logic       prompt_sum;
    logic       difference_sum;
    logic       magnitude_sum;
    logic       norm_load;
    logic       lead_load;
    logic [26:16] update_step;
  } select_t;

  select_t     select_next;
  select_t     select;

  // Pair a low-half flag in step s with its high half in step s + 1
  function automatic logic [1:0] halves(input logic [35:0] at_step, input int s, input logic enable);
    return {enable && at_step[s+1], enable && at_step[s]};
  endfunction

  always_comb begin
    automatic logic run;
    automatic select_t flags;
    // No select is set in step 0, so the flags of a new operation follow from its registers a step later.
    run = op_update;

    flags.big_gap = at_next[1];
    flags.big_delay = at_next[4];
    flags.big_rotate = run && at_next[5];
    flags.big_tenth = op_init ? at_next[5] : at_next[6];
    flags.big_dopp_gap = run && at_next[6];
    flags.big_gain_e6 = run && at_next[7];
    flags.big_theta = run && at_next[9];
    flags.big_gain_l5 = run && at_next[11];
    flags.big_iono = run && at_next[26];
    flags.big_scale = op_init ? at_next[7] : at_next[28];
    flags.big_rate_e6 = op_init ? at_next[9] : at_next[30];
    flags.big_rate_l5 = op_init ? at_next[9] : at_next[29];
    flags.big_issue_low = flags.big_gap || flags.big_delay || flags.big_rotate || flags.big_tenth
                                || flags.big_gain_e6 || flags.big_iono || flags.big_scale
                                || flags.big_rate_e6;
    flags.big_issue_high = flags.big_delay || flags.big_rotate || flags.big_dopp_gap
                                 || flags.big_theta || flags.big_gain_l5 || flags.big_iono
                                 || flags.big_scale || flags.big_rate_l5;

    flags.prepare_e6 = run && at_next[9];
    flags.prepare_l5 = run && at_next[10];
    flags.store_e1_early = run && at_next[10];
    flags.store_e1_late = run && at_next[11];
    flags.store_e1q_prompt = run && at_next[12];
    flags.store_e6 = run && at_next[13];
    flags.store_l5 = run && at_next[14];
    flags.store_carrier_steps = run && at_next[24];
    flags.store_delay_steps = run && at_next[28];
    flags.scale_store = op_init ? at_next[9] : at_next[12];

    flags.tau_gap = halves(at_next, 4, 1'b1);
    flags.tau_rate = halves(at_next, op_init ? 10 : 30, 1'b1);
    flags.theta_gap = halves(at_next, 12, run);
    flags.theta_rate = halves(at_next, op_init ? 10 : 31, 1'b1);
    flags.tau_copy = op_init && at_next[6];
    flags.tau_delay = halves(at_next, 29, run);
    flags.rate_shift = op_init ? at_next[9] : at_next[10];
    flags.norm_first = run && at_next[20];
    flags.dopp_frequency = halves(at_next, 25, run);
    flags.dopp_copy = op_init && at_next[5];
    flags.dopp_round = op_init ? at_next[6] : at_next[27];
    flags.rate_load = op_init ? at_next[8] : at_next[9];
    flags.carrier_load = op_init ? at_next[10] : at_next[31];

    flags.code_start = halves(at_next, 4, op_mask[0]);
    for (int b = 0; b < 3; b++) begin
      flags.code_offset[b] = halves(at_next, 5, op_mask[b]);
      flags.code_delay[b] = halves(at_next, 7, op_mask[b] && b != 0);
      flags.code_residual[b] = halves(at_next, 29, op_mask[b] && run);
      flags.code_scaled[b] = halves(at_next, 30, op_mask[b] && run && b != 0);
      flags.code_rate[b] = halves(at_next, b == 0 ? 31 : 32, op_mask[b] && run);
      flags.code_phase[b] = op_present[b] && |(b == 0 ? flags.code_start : flags.code_offset[b]);
      flags.code_shifted[b] = op_present[b] && |flags.code_rate[b];
      for (int h = 0; h < 2; h++) begin
        flags.code_step[b][h] = flags.code_offset[b][h] || flags.code_delay[b][h] || flags.code_residual[b][h]
                                || flags.code_scaled[b][h] || flags.code_rate[b][h] || (b == 0 && flags.code_start[h]);
      end
    end

    // Tap register slots that each step loads
    flags.tap_store = '0;
    for (int k = 0; k < 2; k++) begin
      flags.tap_store[k][0] = flags.store_e1_early || flags.store_e1_late;
      flags.tap_store[k][4] = flags.store_e1_late;
    end
    flags.tap_store[0][2] = flags.store_l5;
    flags.tap_store[1][2] = flags.store_e1q_prompt;
    flags.tap_store[1][1] = flags.store_carrier_steps || flags.store_delay_steps;
    flags.tap_store[1][3] = flags.store_carrier_steps || flags.store_delay_steps;
    for (int k = 2; k < 4; k++) begin
      automatic logic prepare = k == 2 ? flags.prepare_e6 : flags.prepare_l5;
      automatic logic store = k == 2 ? flags.store_e6 : flags.store_l5;
      flags.tap_store[k] = {store, prepare, prepare || (k == 3 && flags.store_e6), prepare || flags.scale_store, prepare || store};
    end

    // Datapath register loads of an update
    for (int s = 16; s <= 26; s++) begin
      flags.update_step[s] = run && at_next[s];
    end
    flags.pair_high = run && (|at_next[21:15] || at_next[24]);
    flags.pair_low = at_next[7] || flags.pair_high;
    flags.prompt_sum = run && (at_next[16] || at_next[17] || at_next[20]);
    flags.difference_sum = run && (at_next[18] || at_next[19] || at_next[20]);
    flags.magnitude_sum = run && (at_next[18] || at_next[19]);
    flags.norm_load = run && (at_next[20] || at_next[21] || at_next[22]);
    flags.lead_load = run && (at_next[20] || at_next[22]);
    select_next = flags;
  end

  // Hold the selects of each step, and clear them as the operation ends
  always_ff @(posedge gclk or negedge rst_n) begin
    if (!rst_n) begin
      select <= '0;
    end else begin
      select <= end_now ? '0 : select_next;
    end
  end

  // Start, step and finish operations
  logic [15:0] start_field;
  logic [3:0]  start_channel;
  logic [2:0]  start_mask;
  logic [2:0]  start_present;
  logic [2:0]  pick_mask;
  logic [2:0]  pick_present;
  logic [3:0]  start_reads [4];
  logic [3:0]  start_writes [4];

  always_comb begin
    start_field = '0;
    for (int c = 0; c < NCH; c++) begin
      start_field |= op_selected[c] ? ch_start_field[16*c +: 16] : 16'd0;
    end
    start_channel = start_update ? pick : init_pick;

    // Take the picked update's bands as AND-OR terms of the one-hot pick, which
    // spares the encoded pick's select on the way from the pick flags to the
    // access counts (-0.266 ns at the slow corner in run 34b)
    pick_mask = 3'b000;
    pick_present = 3'b000;
    for (int c = 0; c < NCH; c++) begin
      pick_mask |= {3{pick_onehot[c]}} & ch_mask[3*c +: 3];
      pick_present |= {3{pick_onehot[c]}} & entry_present[c] & ch_mask[3*c +: 3];
    end
    start_mask = start_update ? pick_mask : ch_mask[3*init_pick +: 3];
    start_present = start_update ? pick_present : 3'b000;

    // Size the access lists of the operation
    for (int k = 0; k < 4; k++) begin
      automatic logic present = start_present[k == 0 || k == 1 ? 0 : k - 1];
      automatic logic enabled = k == 1 || start_mask[k == 0 ? 0 : k - 1];
      if (start_update) begin
        start_reads[k] = k == 1 ? (present ? 4'd5 : 4'd2) : (present ? 4'd4 : 4'd0);
        start_writes[k] = k == 1 ? 4'd2 : {3'd0, enabled};
      end else begin
        start_reads[k] = k == 1 ? 4'd2 : 4'd0;
        start_writes[k] = enabled ? 4'd2 : 4'd0;
      end
    end
  end

  // Run the operation flags on the ungated clock, each from its full condition
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      op_busy <= 1'b0;
      idle <= 1'b1;
      advance <= 1'b0;
      holding <= 1'b1;
      op_end <= 1'b0;
      op_done <= 1'b0;
      rec_valid <= 1'b0;
      work_waiting <= 1'b0;
    end else begin
      op_busy <= start_now || (op_busy && !end_now);
      idle <= !(start_now || (op_busy && !end_now)) && !(done && !op_init);
      advance <= start_now || advance_next;
      holding <= !(start_now || advance_next);
      op_end <= end_now;
      op_done <= done;
      rec_valid <= done && !op_init;
      work_waiting <= work_next;
    end
  end

  // The registered idle flag is that of the cycle
  always_ff @(posedge clk) begin
    if (rst_n) begin
      assert (idle == (!op_busy && !rec_valid))
        else $error("combiner: idle %0d with op_busy %0d, rec_valid %0d", idle, op_busy, rec_valid);
    end
  end

  // Step the operation
  // The step and its flags clear in the cycle after the operation ends, so a
  // new one starts from step 0 without a flag set. The start flag at[0] loads
  // in every cycle.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      step <= '0;
      at <= '0;
    end else begin
      at[0] <= at_next[0];
      if (advance || op_end) begin
        at[35:1] <= op_end ? 35'd0 : at[34:0];
        step <= op_end ? 6'd0 : step + 6'd1;
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sequence_number <= '0;
    end else if (rec_valid) begin
      sequence_number <= sequence_number + 8'd1;
    end
  end

  // Take the operation's channel, bands and access lists
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      op_init <= 1'b0;
      op_update <= 1'b0;
      op_channel <= '0;
      op_selected <= '0;
      op_mask <= '0;
      op_present <= '0;
      op_slot <= '0;
      op_log2 <= '0;
      for (int b = 0; b < 3; b++) begin
        code_shift[b] <= '0;
      end
      for (int k = 0; k < 4; k++) begin
        read_count[k] <= '0;
        write_count[k] <= '0;
        access_count[k] <= '0;
      end
    end else if (capture) begin
      op_init <= !start_update;
      op_update <= start_update;
      op_channel <= start_channel;
      op_selected <= NCH'(1) << start_channel;
      op_mask <= start_mask;
      op_present <= start_present;
      op_slot <= start_update ? entry_slot[pick] : 3'b000;
      op_log2 <= dump_log2;

      // Give each band its own copy of the rate shift, because each copy drives a wide shifter
      for (int b = 0; b < 3; b++) begin
        code_shift[b] <= dump_log2 & {3{start_mask[b]}};
      end

      for (int k = 0; k < 4; k++) begin
        read_count[k] <= start_reads[k];
        write_count[k] <= start_writes[k];
        access_count[k] <= start_reads[k] + start_writes[k];
      end
    end
  end

  // Place the operation's block
  // An update takes its dump block. An init pass takes the later of
  // blk_common + 2 and the start field in step 0, then moves to the channel's
  // residue in step 3, which leaves the block as it is when repeated.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      op_block <= '0;
    end else if (capture) begin
      op_block <= {next_dump[pick], pick};
    end else if (op_init && at[0]) begin
      op_block <= later(start_field, common_ahead) ? start_field : common_ahead;
    end else if (op_init && at[3]) begin
      automatic logic [3:0] residue = op_channel + 4'd1;
      op_block <= {op_block[15:4] + {11'd0, residue < op_block[3:0]}, residue};
    end
  end

  // Form the gap to the predicted block in step 0
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      op_gap <= '0;
    end else if (at[0]) begin
      automatic logic [11:0] dump = '0;
      automatic logic [11:0] predicted = '0;
      for (int c = 0; c < NCH; c++) begin
        dump |= op_selected[c] ? next_dump[c] : 12'd0;
        predicted |= op_selected[c] ? pred_blk[c] : 12'd0;
      end
      op_gap <= op_init ? 12'd0 : dump - predicted;
    end
  end

  // Count the cycles of the combine for the bound check
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      op_latency <= '0;
      rates_checked <= 1'b0;
    end else if (start_update) begin
      op_latency <= 7'(entry_age[pick]) + 7'd1;
      rates_checked <= 1'b0;
    end else if (start_init) begin
      op_latency <= '0;
      rates_checked <= 1'b1;
    end else begin
      if (op_latency != 7'h7F) begin
        op_latency <= op_latency + 7'd1;
      end
      if (rates_written) begin
        rates_checked <= 1'b1;
      end
    end
  end

  // The model applies new rates at the channel's next burst, so they must land in time.
  always_ff @(posedge clk) begin
    if (op_busy && !op_init && rates_written && !rates_checked) begin
      assert (op_latency <= 7'd48)
        $display("combiner: rates of channel %0d written %0d cycles after the last dump", op_channel, op_latency);
      else
        $error("combiner: rates of channel %0d written %0d cycles after the last dump", op_channel, op_latency);
    end
  end

  // Loop state, code phases and carrier rates, updated in place
  // Each code phase register holds the NCO code phase, then the offset of the
  // model, then the residual u and finally the code rate that is written back.
  // An init pass writes word 1 of E1, E6 and L5 two steps after word 0, once the
  // carrier rates are formed, and the loop state two steps later.
  logic [31:0]        state_tau;
  logic signed [31:0] state_iono;
  logic [31:0]        state_theta;
  logic signed [31:0] state_dopp;
  logic [31:0]        code [3];
  logic signed [31:0] carrier_e1;
  logic signed [47:0] big_p [2];
  logic [31:0]        scaled_rate [3];

  // Plan one access of bank k: whether it reads, its word, and the earliest step of a write
  function automatic logic [10:0] plan(input int k, input logic [3:0] index, input logic [3:0] reads,
                                       input logic init, input logic [2:0] slot);
    logic       read;
    logic [3:0] word;
    logic [5:0] earliest;
    logic [3:0] write_number;
    logic [1:0] slot_bit;
    write_number = index - reads;
    slot_bit = k == 0 || k == 1 ? 2'd0 : 2'(k - 1);
    read = index < reads;
    earliest = '0;
    if (read) begin
      if (index == 4'd0) begin
        word = 4'd0;
      end else if (k == 1 && index == 4'd1) begin
        word = 4'd1;
      end else if (k == 1) begin
        word = 4'd7 + {1'b0, slot[slot_bit], 2'b00} + index;
      end else begin
        word = 4'd8 + {1'b0, slot[slot_bit], 2'b00} + index;
      end
    end else if (init) begin
      word = write_number;
      earliest = k == 1 ? INIT_WRITE + 6'd2 + 6'(write_number) : INIT_WRITE + {4'd0, write_number[0], 1'b0};
    end else begin
      word = k == 1 ? write_number : 4'd1;
      earliest = UPDATE_WRITE + (k == 1 ? 6'(write_number) : 6'd0);
    end
    return {read, word, earliest};
  endfunction

  // Issue and count the port accesses
  logic        access_read [4];
  logic [3:0]  access_word [4];
  logic [63:0] access_data [4];
  logic [3:0]  request_now;

  always_comb begin
    for (int k = 0; k < 4; k++) begin
      automatic logic [5:0] earliest;
      {access_read[k], access_word[k], earliest} = plan(k, access_index[k], read_count[k], op_init, op_slot);
      request_now[k] = op_busy && access_index[k] < read_count[k] + write_count[k] && (access_read[k] || step >= earliest);
      sp_addr[8*k +: 8] = {op_channel, access_word[k]};
      sp_wdata[64*k +: 64] = access_data[k];
      sp_wmask[64*k +: 64] = '1;
    end
  end

  // Decide the requests of the next cycle from the next index, step and access lists
  // The request and write flags are flip-flops, because the state ports open
  // clock gates with them. When an update starts, the requests that each
  // channel's table entry would give are formed side by side and the channel
  // table's pick selects one of them, so that the pick ends in an AND-OR
  // rather than ahead of the list sums and compares (the tree stage's worst
  // path of run 25e, -0.710 ns from the channel table to sp_req). The lists
  // of an init pass, which take the init pick's mask alone, and of a running
  // operation are merged as before.
  logic [3:0]     index_next [4];
  logic [3:0]     init_reads [4];
  logic [3:0]     init_writes [4];
  logic [3:0]     request_next;
  logic [3:0]     write_next;
  logic [3:0]     update_request [NCH];
  logic [3:0]     update_write [NCH];

  // The lowest channel that the pick loop above chooses
  always_comb begin
    automatic logic [NCH-1:0] candidate;
    automatic logic           lower = 1'b0;
    for (int c = 0; c < NCH; c++) begin
      candidate[c] = ready_pick[c];
      pick_onehot[c] = candidate[c] && !lower;
      lower = lower || candidate[c];
    end
  end

  always_comb begin
    automatic logic [5:0] step_following = op_end ? 6'd0 : step + {5'd0, advance};
    for (int k = 0; k < 4; k++) begin
      index_next[k] = end_now ? 4'd0 : access_index[k] + {3'd0, sp_req[k] && sp_gnt[k]};
    end

    // An init pass of the channel that the init pick chooses, as start_reads
    // and start_writes give it, formed apart from the update's lists, which
    // depend on the pick
    for (int k = 0; k < 4; k++) begin
      automatic logic [2:0] mask = ch_mask[3*init_pick +: 3];
      init_reads[k] = k == 1 ? 4'd2 : 4'd0;
      init_writes[k] = k == 1 || mask[k == 0 ? 0 : k - 1] ? 4'd2 : 4'd0;
    end

    // An update of each channel, as start_reads and start_writes give them for that channel
    for (int c = 0; c < NCH; c++) begin
      automatic logic [2:0] mask = ch_mask[3*c +: 3];
      automatic logic [2:0] present = entry_present[c] & mask;
      for (int k = 0; k < 4; k++) begin
        automatic logic       bank_present = present[k == 0 || k == 1 ? 0 : k - 1];
        automatic logic       enabled = k == 1 || mask[k == 0 ? 0 : k - 1];
        automatic logic [3:0] reads = k == 1 ? (bank_present ? 4'd5 : 4'd2) : (bank_present ? 4'd4 : 4'd0);
        automatic logic [3:0] writes = k == 1 ? 4'd2 : {3'd0, enabled};
        automatic logic       read;
        automatic logic [3:0] word;
        automatic logic [5:0] earliest;
        {read, word, earliest} = plan(k, index_next[k], reads, 1'b0, 3'b000);
        update_request[c][k] = index_next[k] < reads + writes && (read || step_following >= earliest);
        update_write[c][k] = !read;
      end
    end

    for (int k = 0; k < 4; k++) begin
      automatic logic       busy = start_now || (op_busy && !end_now);
      automatic logic       init = capture || op_init;
      automatic logic [3:0] reads = ({4{capture}} & init_reads[k]) | ({4{!capture}} & read_count[k]);
      automatic logic [3:0] writes = ({4{capture}} & init_writes[k]) | ({4{!capture}} & write_count[k]);
      automatic logic       read;
      automatic logic [3:0] word;
      automatic logic [5:0] earliest;
      automatic logic       picked_request = 1'b0;
      automatic logic       picked_write = 1'b0;
      {read, word, earliest} = plan(k, index_next[k], reads, init, 3'b000);
      for (int c = 0; c < NCH; c++) begin
        picked_request = picked_request || (pick_onehot[c] && update_request[c][k]);
        picked_write = picked_write || (pick_onehot[c] && update_write[c][k]);
      end
      if (capture && start_update) begin
        request_next[k] = picked_request;
        write_next[k] = picked_write;
      end else begin
        request_next[k] = busy && index_next[k] < reads + writes && (read || step_following >= earliest);
        write_next[k] = !read;
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sp_req <= '0;
      sp_we <= '0;
    end else if (op_busy || capture) begin
      sp_req <= request_next;
      sp_we <= write_next;
    end
  end

  // The requests decided a cycle ahead are those of the cycle
  always_ff @(posedge clk) begin
    if (rst_n) begin
      for (int k = 0; k < 4; k++) begin
        assert (sp_req[k] == request_now[k] && (!sp_req[k] || sp_we[k] == !access_read[k]))
          else $error("combiner: bank %0d request %0d, write %0d, expected %0d, %0d", k, sp_req[k], sp_we[k],
                      request_now[k], !access_read[k]);
      end
    end
  end

  // Write data straight from the registers that hold the results
  // Word 1 of an init pass takes the scaled code rate, which is final from step 10.
  always_comb begin
    automatic logic [31:0] rate_word [3];
    for (int b = 0; b < 3; b++) begin
      rate_word[b] = op_init ? scaled_rate[b] : code[b];
    end
    access_data[1] = access_word[1] == 4'd0 ? {state_iono, state_tau} : {state_dopp, state_theta};
    access_data[0] = access_word[0] == 4'd0 ? {code[0], 32'd0} : {rate_word[0], carrier_e1};
    access_data[2] = access_word[2] == 4'd0 ? {code[1], 32'd0} : {rate_word[1], big_p[0][31:0]};
    access_data[3] = access_word[3] == 4'd0 ? {code[2], 32'd0} : {rate_word[2], big_p[1][31:0]};
  end

  // Count the accesses and returns, and decode which word returns next
  // They clear as the operation ends, so a new one starts from zero.
  logic [4:0] return_word [4];

  function automatic logic [4:0] returning(input int k, input logic [3:0] index);
    if (index == 4'd0) begin
      return 5'b00001;
    end
    if (k == 1 && index == 4'd1) begin
      return 5'b00010;
    end
    if (index == (k == 1 ? 4'd2 : 4'd1)) begin
      return 5'b00100;
    end
    if (index == (k == 1 ? 4'd3 : 4'd2)) begin
      return 5'b01000;
    end
    return 5'b10000;
  endfunction

  always_ff @(posedge gclk or negedge rst_n) begin
    if (!rst_n) begin
      for (int k = 0; k < 4; k++) begin
        access_index[k] <= '0;
        return_index[k] <= '0;
        return_word[k] <= 5'b00001;
      end
    end else begin
      for (int k = 0; k < 4; k++) begin
        access_index[k] <= index_next[k];
        return_index[k] <= end_now ? 4'd0 : return_next[k];
        return_word[k] <= returning(k, end_now ? 4'd0 : return_next[k]);
      end
    end
  end

  // Read data, keeping only the fields and the taps 2 to 6 that are used
  // The tap registers later hold the interpolated values and the scaled code
  // rates, once the taps they replace have been used.
  logic [159:0]      taps [4];
  logic [5:0]        fraction;
  logic [4:0]        shift;
  logic              point_j [3];
  logic              point_low [3];
  logic [13:0]       point_y [3];
  logic              point_negate [3];
  logic [13:0]       point_f [3];
  logic [3:0]        pair_parity;
  logic [31:0]       rate;
  logic [31:0]       tau_c;

  assign shift = 5'd10 + {2'b0, op_log2};

  // Form the interpolation fraction f = -y mod 2^14, or the clamped value
  always_comb begin
    for (int b = 0; b < 3; b++) begin
      point_f[b] = point_negate[b] ? 14'd0 - point_y[b] : point_y[b];
    end
  end

  // Multipliers
  logic [3:0]          small_load;
  logic [3:0]          small_negate;
  logic signed [17:0]  small_a [4];
  logic signed [17:0]  small_b [4];
  logic signed [31:0]  small_c [4];
  logic signed [34:0]  small_p [4];
  logic signed [34:0]  small_p_next [4];
  logic [1:0]          big_load;
  logic signed [31:0]  big_a [2];
  logic signed [15:0]  big_b [2];
  logic signed [20:0]  big_c [2];

  for (genvar m = 0; m < 4; m++) begin : small_unit
    trk_combiner_multiply #(
      .A_WIDTH (18),
      .B_WIDTH (18),
      .C_WIDTH (32),
      .P_WIDTH (35),
      .BLOCK   (12)
    ) u_multiply (
      .clk    (gclk),
      .rst_n  (rst_n),
      .load   (small_load[m]),
      .enable (advance),
      .negate (small_negate[m]),
      .a      (small_a[m]),
      .b      (small_b[m]),
      .c      (small_c[m]),
      .p      (small_p[m]),
      .p_next (small_p_next[m])
    );
  end

  for (genvar m = 0; m < 2; m++) begin : big_unit
    trk_combiner_multiply #(
      .A_WIDTH (32),
      .B_WIDTH (16),
      .C_WIDTH (21),
      .P_WIDTH (48),
      .BLOCK   (8)
    ) u_multiply (
      .clk    (gclk),
      .rst_n  (rst_n),
      .load   (big_load[m]),
      .enable (advance),
      .negate (1'b0),
      .a      (big_a[m]),
      .b      (big_b[m]),
      .c      (big_c[m]),
      .p      (big_p[m]),
      .p_next ()
    );
  end

  // Datapath registers
  logic [7:0]         angle [2];
  logic [11:0]        rotate_cos [2];
  logic [11:0]        rotate_sin [2];
  logic signed [18:0] wide_prompt [2];
  logic signed [18:0] wide_difference [2];
  logic [19:0]        magnitude [2];
  logic signed [15:0] rotated_e6 [2];
  logic signed [15:0] rotated_l5 [2];
  logic signed [33:0] pair_sum [2];
  logic signed [33:0] norm_num;
  logic [5:0]         norm_lead;
  logic               norm_zero;
  logic signed [15:0] e_phase;
  logic signed [15:0] e_l5;
  logic signed [13:0] l5_term;
  logic signed [15:0] e_boc;
  logic signed [15:0] e_iono;
  logic signed [15:0] e_wide;
  logic signed [15:0] e_delay;

  // Operand selects of each small multiplier, one flag for every source
  // Each flag is set a step ahead, from the step, the bands present and the
  // interpolation points as they will be in the step, so that the tap window
  // and the sign of a rotation cost no gates in the operand paths. An
  // interpolation has a flag for each source (0 for E1, 1 for E6, 2 for L5)
  // and each tap of the pair.
  typedef struct packed {
    logic [2:0][6:3] hi;
    logic [2:0][5:2] lo;
    logic [2:0] fraction;
    logic prepared_e6;
    logic prepared_l5;
    logic [2:0] rotate;
    logic negate;
    logic factor_e6;
    logic factor_l5;
    logic l5_products;
    logic e1_powers;
    logic e1_difference;
    logic wide;
    logic gain_carrier;
    logic gain_delay;
    logic interpolate;
    logic issue;
  } small_select_t;

  small_select_t small_select_next [4];
  small_select_t small_select [4];
  logic          sign_next [2][2];
  logic          high_next [3];
  logic [26:7]   count_next;

  // Decode the step count as well, for the flags of multipliers 2 and 3
  always_comb begin
    for (int s = 7; s <= 26; s++) begin
      count_next[s] = op_busy && step_next == 6'(s);
    end
  end

  // Take the signs of the cosine and sine of each angle, 0 for E6 and 1 for L5
  always_comb begin
    for (int r = 0; r < 2; r++) begin
      automatic logic [7:0] shifted = angle[r] + 8'd64;
      sign_next[r][0] = shifted[7] && shifted != 8'd128;
      sign_next[r][1] = angle[r][7] && angle[r] != 8'd128;
    end
  end

  always_comb begin
    automatic logic e1 = op_present[0];
    automatic logic e6 = op_present[1];
    automatic logic l5 = op_present[2];
    automatic logic run = op_update;
    for (int m = 0; m < 4; m++) begin
      automatic logic [26:7] at_step = m < 2 ? at_next[26:7] : count_next;
      automatic logic low = m < 2;
      automatic logic sine_term = m == 1 || m == 3;
      automatic logic negate_e6 = sign_next[0][sine_term] ^ (m == 3);
      automatic logic negate_l5 = sign_next[1][sine_term] ^ (m == 3);
      automatic small_select_t flags;
      // The pair at position i of the window starts at tap i + 2, or i + 3 when j is 4
      automatic logic [3:0] pair;
      automatic logic       high;
      automatic int         source;
      flags = '0;
      pair = '0;
      high = 1'b0;
      source = 0;
      if (run && at_step[7] && e1) begin
        pair[0] = 1'b1;
        high = high_next[0];
        flags.fraction[0] = 1'b1;
      end
      if (run && at_step[8] && e1) begin
        pair[2] = 1'b1;
        high = high_next[0];
        flags.fraction[0] = 1'b1;
      end
      if (run && (low ? at_step[11] : at_step[9]) && e1) begin
        pair[1] = 1'b1;
        high = high_next[0];
        flags.fraction[0] = 1'b1;
      end
      if (low && run && at_step[9] && e6) begin
        pair[1] = 1'b1;
        high = high_next[1];
        source = 1;
        flags.fraction[1] = 1'b1;
      end
      if (low && run && at_step[10] && l5) begin
        pair[1] = 1'b1;
        high = high_next[2];
        source = 2;
        flags.fraction[2] = 1'b1;
      end
      for (int i = 0; i < 4; i++) begin
        if (pair[i]) begin
          flags.lo[source][i + 2 + int'(high)] = 1'b1;
          flags.hi[source][i + 3 + int'(high)] = 1'b1;
        end
      end
      flags.prepared_e6 = run && !low && at_step[10] && e6;
      flags.prepared_l5 = run && !low && at_step[11] && l5;
      flags.fraction[1] = flags.fraction[1] || flags.prepared_e6;
      flags.fraction[2] = flags.fraction[2] || flags.prepared_l5;
      flags.rotate[0] = run && (at_step[12] || at_step[13]);
      flags.rotate[1] = run && at_step[14];
      flags.rotate[2] = run && at_step[15];
      flags.negate = run && ((at_step[12] && negate_e6) || (at_step[13] && negate_l5)
                             || (at_step[14] && negate_e6) || (at_step[15] && negate_l5));
      flags.factor_e6 = run && (at_step[12] || at_step[14]);
      flags.factor_l5 = run && (at_step[13] || at_step[15]);
      flags.l5_products = run && at_step[16];
      flags.e1_powers = run && at_step[17];
      flags.e1_difference = run && at_step[18];
      flags.wide = run && at_step[21];
      flags.gain_carrier = run && low && at_step[22];
      flags.gain_delay = run && low && at_step[26];
      flags.interpolate = run && |at_step[11:7];
      flags.issue = run && (|at_step[18:7] || at_step[21] || (low && (at_step[22] || at_step[26])));
      small_select_next[m] = flags;
    end
  end

  // Keep the flags of multipliers 1 and 3 inverted
  // Together with the two step decodes this makes the four sets of flags
  // differ, so that synthesis cannot merge them and each set drives the
  // operands of one multiplier only. They clear as the operation ends.
  always_ff @(posedge gclk or negedge rst_n) begin
    if (!rst_n) begin
      for (int m = 0; m < 4; m++) begin
        small_select[m] <= m % 2 == 1 ? '1 : '0;
      end
    end else begin
      for (int m = 0; m < 4; m++) begin
        automatic small_select_t flags = end_now ? '0 : small_select_next[m];
        small_select[m] <= m % 2 == 1 ? ~flags : flags;
      end
    end
  end

  // Select the multiplier operands of each step
  // A small multiplier takes a = x1 and b = bx. An interpolation takes
  // a = hi - lo and the addend base << 14. For a pair of taps, base is lo. For
  // the prepared early-minus-late of E6 and L5, hi is hi_D - lo_D, lo is 0 and
  // base is lo_D. A rotation with a negative sine or cosine negates the Booth
  // digits of b. The selects are one-hot step flags and the sources are ORed,
  // so that no select passes through a priority chain.
  logic signed [17:0] x1 [4];
  logic signed [17:0] hi [4];
  logic signed [17:0] lo [4];
  logic signed [17:0] base [4];
  logic signed [16:0] bx [4];
  logic [13:0]        round [4];
  logic signed [15:0] e_delay_now;

  function automatic logic signed [17:0] pick18(input logic select_bit, input logic signed [17:0] value);
    return select_bit ? value : 18'sd0;
  endfunction

  function automatic logic signed [16:0] pick17(input logic select_bit, input logic signed [16:0] value);
    return select_bit ? value : 17'sd0;
  endfunction

  always_comb begin
    e_delay_now = clamp16(64'(e_wide) + 64'(e_boc));
    for (int m = 0; m < 4; m++) begin
      automatic logic [1:0] k = m >= 2 ? 2'd1 : 2'd0;
      automatic int q = m % 2;
      automatic small_select_t flags = m % 2 == 1 ? ~small_select[m] : small_select[m];
      automatic logic signed [17:0] rotated [3];
      automatic logic [11:0] factor [2];
      x1[m] = '0;
      hi[m] = '0;
      lo[m] = '0;
      bx[m] = '0;
      round[m] = '0;

      // Interpolate: E1 on every multiplier in steps 7 and 8, E6 and L5 prompts
      // on multipliers 0 and 1 in steps 9 and 10, the E1 prompts in steps 9 and 11
      for (int source = 0; source < 3; source++) begin
        automatic logic [1:0] bank = source == 0 ? k : 2'(source + 1);
        for (int t = 3; t <= 6; t++) begin
          hi[m] |= pick18(flags.hi[source][t], 18'(tap16(taps[bank], t, q)));
        end
        for (int t = 2; t <= 5; t++) begin
          lo[m] |= pick18(flags.lo[source][t], 18'(tap16(taps[bank], t, q)));
        end
      end
      for (int b = 0; b < 3; b++) begin
        bx[m] |= pick17(flags.fraction[b], 17'(point_f[b]));
      end

      // Interpolate the early-minus-late of E6 and L5 from the prepared operands
      base[m] = lo[m];
      if (m >= 2) begin
        hi[m] |= pick18(flags.prepared_e6, taps[2][64*q+32 +: 18]);
        base[m] |= pick18(flags.prepared_e6, 18'($signed(taps[2][64*q +: 17])));
        hi[m] |= pick18(flags.prepared_l5, taps[3][64*q+32 +: 18]);
        base[m] |= pick18(flags.prepared_l5, 18'($signed(taps[3][64*q +: 17])));
      end

      // Rotate E6 and L5, the prompts straight from the product registers
      // The sine and cosine are held as sign and magnitude, and the sign comes in as the negate flag.
      rotated[0] = lerp_value(small_p[m == 0 || m == 3 ? 0 : 1]);
      rotated[1] = m == 0 || m == 3 ? taps[2][17:0] : taps[2][145:128];
      rotated[2] = m == 0 || m == 3 ? taps[3][17:0] : taps[3][145:128];
      for (int r = 0; r < 3; r++) begin
        x1[m] |= pick18(flags.rotate[r], rotated[r]);
      end
      for (int r = 0; r < 2; r++) begin
        factor[r] = m == 1 || m == 3 ? rotate_sin[r] : rotate_cos[r];
      end
      bx[m] |= pick17(flags.factor_e6, {6'd0, factor[0][10:0]});
      bx[m] |= pick17(flags.factor_l5, {6'd0, factor[1][10:0]});

      // Form the L5 discriminator products
      if (m < 2) begin
        x1[m] |= pick18(flags.l5_products, q == 0 ? taps[3][17:0] : taps[3][145:128]);
      end else begin
        x1[m] |= pick18(flags.l5_products, 18'(tap16(taps[3], 4, q)));
      end
      bx[m] |= pick17(flags.l5_products, 17'(tap16(taps[3], 4, q)));

      // Square the E1 prompts in step 17, then form (E - L)(E + L) in step 18
      // Taps 2 and 6 hold (E + L) >> 1 and (E - L) >> 1, and both sums share the parity bit.
      x1[m] |= pick18(flags.e1_powers, 18'(tap16(taps[k], 4, q)));
      bx[m] |= pick17(flags.e1_powers, 17'(tap16(taps[k], 4, q)));
      x1[m] |= pick18(flags.e1_difference, 18'($signed({tap16(taps[k], 6, q), pair_parity[m]})));
      bx[m] |= pick17(flags.e1_difference, {tap16(taps[k], 2, q), pair_parity[m]});

      // Form the wideband products
      x1[m] |= pick18(flags.wide, m < 2 ? wide_difference[q][17:0] : 18'(wide_prompt[q]));
      bx[m] |= pick17(flags.wide, 17'(wide_prompt[q]));

      // Apply the loop gains, with the rounding constants as addends
      if (m < 2) begin
        x1[m] |= pick18(flags.gain_carrier, {2'd0, m == 0 ? gain_phase : gain_freq});
        bx[m] |= pick17(flags.gain_carrier, 17'(e_phase));
        x1[m] |= pick18(flags.gain_delay, {2'd0, m == 0 ? gain_code : gain_iono});
        bx[m] |= pick17(flags.gain_delay, 17'(m == 0 ? e_delay_now : e_iono));
        round[m] |= flags.gain_carrier ? (m == 0 ? 14'd8 : 14'd8192) : 14'd0;
        round[m] |= flags.gain_delay ? (m == 0 ? 14'd2 : 14'd32) : 14'd0;
      end

      small_load[m] = advance && flags.issue;
      small_a[m] = flags.interpolate ? hi[m] - lo[m] : x1[m];
      small_negate[m] = flags.negate;
      small_b[m] = 18'(bx[m]);
      small_c[m] = flags.interpolate ? 32'(base[m]) <<< 14 : {18'd0, round[m]};
    end
  end

  // Large multiplier operands
  // The gain products G_6 and G_5 stay in the product registers from steps 10
  // and 14 until the ionosphere error arrives in step 26.
  logic signed [15:0] theta_scale;

  assign theta_scale = 16'sd154 <<< op_log2;

  always_comb begin
    big_a[0] = '0;
    big_b[0] = '0;
    big_c[0] = '0;
    big_a[1] = '0;
    big_b[1] = '0;
    big_c[1] = '0;

    big_a[0] |= select.big_gap ? R_BLOCK : 32'd0;
    big_b[0] |= select.big_gap ? {op_gap, 4'd0} : 16'd0;
    big_a[0] |= select.big_delay || select.big_rotate ? state_iono : 32'd0;
    big_b[0] |= select.big_delay ? K_DELAY_E6 : 16'd0;
    big_b[0] |= select.big_rotate ? K_ROTATE_E6 : 16'd0;
    big_a[0] |= select.big_tenth ? state_dopp : 32'd0;
    big_b[0] |= select.big_tenth ? K_TENTH : 16'd0;
    big_a[0] |= select.big_gain_e6 ? {16'd0, gain_iono} : 32'd0;
    big_b[0] |= select.big_gain_e6 ? K_DELAY_E6 : 16'd0;
    big_a[0] |= select.big_iono ? big_p[0][31:0] : 32'd0;
    big_b[0] |= select.big_iono ? e_iono : 16'd0;
    big_c[0] |= select.big_iono ? 21'sd524288 : 21'sd0;
    big_a[0] |= select.big_scale || select.big_rate_e6 ? carrier_e1 : 32'd0;
    big_b[0] |= select.big_scale ? theta_scale : 16'd0;
    big_b[0] |= select.big_rate_e6 ? 16'sd125 : 16'd0;

    big_a[1] |= select.big_delay || select.big_rotate ? state_iono : 32'd0;
    big_b[1] |= select.big_delay ? K_DELAY_L5 : 16'd0;
    big_b[1] |= select.big_rotate ? K_ROTATE_L5 : 16'd0;
    big_a[1] |= select.big_dopp_gap ? state_dopp : 32'd0;
    big_b[1] |= select.big_dopp_gap ? {op_gap, 4'd0} : 16'd0;
    big_a[1] |= select.big_theta ? 32'(big_p[1] >>> 16) : 32'd0;
    big_b[1] |= select.big_theta ? 16'sd154 : 16'd0;
    big_a[1] |= select.big_gain_l5 ? {16'd0, gain_iono} : 32'd0;
    big_b[1] |= select.big_gain_l5 ? K_DELAY_L5 : 16'd0;
    big_a[1] |= select.big_iono ? big_p[1][31:0] : 32'd0;
    big_b[1] |= select.big_iono ? e_iono : 16'd0;
    big_c[1] |= select.big_iono ? 21'sd524288 : 21'sd0;
    big_a[1] |= select.big_scale || select.big_rate_l5 ? carrier_e1 : 32'd0;
    big_b[1] |= select.big_scale ? 16'sd154 : 16'd0;
    big_b[1] |= select.big_rate_l5 ? 16'sd115 : 16'd0;

    big_load[0] = advance && select.big_issue_low;
    big_load[1] = advance && select.big_issue_high;
  end

  // Capture the read data, then hold the interpolated values in the tap registers
  // E1 writes early over tap 2, late over tap 6 and prompt over tap 4 of both
  // sets. E6 and L5 first take the prepared early-minus-late operands (lo_D and
  // hi_D - lo_D for I and Q over taps 2 to 5), then the results (I over tap 2,
  // Q over tap 6), L5 its prompt over tap 4, and 5r and 10r over tap 3.
  // Both windows are formed, and j picks one at the end, so that j does not
  // wait in front of the adders. With the window w0 to w3 starting at tap i,
  // lo_D = w0 - w2 and hi_D - lo_D = w1 + w2 - w3 - w0.
  function automatic logic [17:0] add_four(input logic [17:0] a, input logic [17:0] b, input logic [17:0] c, input logic [17:0] d);
    logic [17:0] sum;
    logic [17:0] carry;
    logic [17:0] sum_next;
    logic [17:0] carry_next;
    // Reduce a + b - c - d to two rows with carry-save adders, then add once
    // Written as gates, the rows stay carry-save, where separate adders would
    // be mapped as two ripple chains in series.
    sum = a ^ b ^ ~c;
    carry = ((a & b) | (a & ~c) | (b & ~c)) << 1;
    sum_next = sum ^ carry ^ ~d;
    carry_next = ((sum & carry) | (sum & ~d) | (carry & ~d)) << 1;
    return sum_next + carry_next + 18'd2;
  endfunction

  function automatic logic [127:0] difference_operands(input logic [159:0] window_taps, input logic high);
    logic [127:0] operands;
    for (int q = 0; q < 2; q++) begin
      automatic logic [17:0] tap [2:6];
      automatic logic [17:0] low [2];
      automatic logic [17:0] slope [2];
      for (int t = 2; t <= 6; t++) begin
        tap[t] = 18'(tap16(window_taps, t, q));
      end
      for (int i = 0; i < 2; i++) begin
        low[i] = tap[i + 2] - tap[i + 4];
        slope[i] = add_four(tap[i + 3], tap[i + 4], tap[i + 5], tap[i + 2]);
      end
      operands[64*q +: 32] = {14'd0, high ? low[1] : low[0]};
      operands[64*q+32 +: 32] = {14'd0, high ? slope[1] : slope[0]};
    end
    return operands;
  endfunction

  // Each 32-bit slot of the tap registers takes either the returning read data
  // or one step result, so that the step flags select data without passing
  // through the advance flag.
  logic [159:0] taps_next [4];
  logic [4:0]   taps_load [4];
  logic [127:0] prepared [2];
  logic [15:0]  half_sum [4];
  logic [15:0]  half_difference [4];

  // Halve E + L and E - L, which keep their common parity apart
  always_comb begin
    for (int m = 0; m < 4; m++) begin
      automatic logic signed [16:0] early = 17'(tap16(taps[m / 2], 2, m % 2));
      automatic logic signed [16:0] late = 17'($signed(lerp16(small_p[m])));
      automatic logic signed [16:0] sum = early + late;
      automatic logic signed [16:0] difference = early - late;
      half_sum[m] = 16'(sum >>> 1);
      half_difference[m] = 16'(difference >>> 1);
    end
  end

  always_ff @(posedge gclk or negedge rst_n) begin
    if (!rst_n) begin
      pair_parity <= '0;
    end else if (advance && select.store_e1_late) begin
      for (int m = 0; m < 4; m++) begin
        pair_parity[m] <= taps[m / 2][16*(m%2)] ^ small_p[m][14];
      end
    end
  end

  // Take j from its inverted copy, which synthesis keeps apart, to halve its fanout
  assign prepared[0] = difference_operands(taps[2], !point_low[1]);
  assign prepared[1] = difference_operands(taps[3], !point_low[2]);

  always_comb begin
    for (int k = 0; k < 4; k++) begin
      taps_next[k] = '0;
    end

    // Interpolated values of E1, then the half sums (E + L) >> 1 and (E - L) >> 1
    for (int k = 0; k < 2; k++) begin
      for (int q = 0; q < 2; q++) begin
        taps_next[k][16*q +: 16] = select.store_e1_late ? half_sum[2*k+q] : lerp16(small_p[2*k+q]);
        taps_next[k][128+16*q +: 16] = half_difference[2*k+q];
      end
    end
    taps_next[0][95:64] = {lerp16(small_p[1]), lerp16(small_p[0])};
    taps_next[1][95:64] = {lerp16(small_p[3]), lerp16(small_p[2])};

    // Hold the loop steps in taps 3 and 5 of the E1 quadrature set, which are free after step 18
    // The frequency and proportional steps come in step 24, the delay and
    // ionosphere steps in step 28, straight from the products as they form, so
    // that the adders that use them do not load the product registers.
    if (select.store_carrier_steps) begin
      taps_next[1][63:32] = 32'(small_p_next[1] >>> 14);
      taps_next[1][127:96] = 32'(small_p_next[0] >>> 4);
    end else begin
      taps_next[1][63:32] = 32'(small_p_next[0] >>> 2);
      taps_next[1][127:96] = 32'(small_p_next[1] >>> 6);
    end

    // Prepared operands, early-minus-late results and scaled rates of E6 and L5
    for (int k = 2; k < 4; k++) begin
      automatic logic prepare = k == 2 ? select.prepare_e6 : select.prepare_l5;
      automatic logic store = k == 2 ? select.store_e6 : select.store_l5;
      taps_next[k][127:0] = prepare ? prepared[k-2] : 128'd0;
      taps_next[k][31:0] |= store ? {14'd0, lerp_value(small_p[2])} : 32'd0;
      taps_next[k][159:128] = {14'd0, lerp_value(small_p[3])};
      taps_next[k][63:32] |= select.scale_store ? (k == 2 ? rate + (rate << 2) : (rate << 1) + (rate << 3)) : 32'd0;
    end
    taps_next[3][95:64] |= select.store_e6 ? {lerp16(small_p[1]), lerp16(small_p[0])} : 32'd0;

    // Qualify the step results, then let returning data take precedence
    for (int k = 0; k < 4; k++) begin
      taps_load[k] = {5{advance}} & select.tap_store[k];
      if (sp_rvalid[k] && return_word[k][2]) begin
        taps_next[k][63:0] = sp_rdata[64*k +: 64];
        taps_load[k][1:0] = 2'b11;
      end
      if (sp_rvalid[k] && return_word[k][3]) begin
        taps_next[k][127:64] = sp_rdata[64*k +: 64];
        taps_load[k][3:2] = 2'b11;
      end
      if (sp_rvalid[k] && return_word[k][4]) begin
        taps_next[k][159:128] = sp_rdata[64*k +: 32];
        taps_load[k][4] = 1'b1;
      end
    end
  end

  always_ff @(posedge gclk or negedge rst_n) begin
    if (!rst_n) begin
      for (int k = 0; k < 4; k++) begin
        taps[k] <= '0;
      end
    end else begin
      for (int k = 0; k < 4; k++) begin
        for (int t = 0; t < 5; t++) begin
          if (taps_load[k][t]) begin
            taps[k][32*t +: 32] <= taps_next[k][32*t +: 32];
          end
        end
      end
    end
  end

  // Look up one sine per step for the two rotations
  // The index is registered a step ahead, so the table starts from a flip-flop.
  // The first index takes the E6 angle as it is written in step 8.
  logic [7:0] sine_index;
  logic [7:0] angle_new [2];

  always_comb begin
    for (int r = 0; r < 2; r++) begin
      angle_new[r] = big_p[r][34:27] + {7'd0, big_p[r][26]};
    end
  end

  always_ff @(posedge gclk or negedge rst_n) begin
    if (!rst_n) begin
      sine_index <= '0;
    end else begin
      automatic logic [7:0] first = at[8] ? angle_new[0] : angle[0];
      automatic logic [7:0] index = '0;
      index |= at_next[9] ? first + 8'd64 : 8'd0;
      index |= at_next[10] ? angle[0] : 8'd0;
      index |= at_next[11] ? angle[1] + 8'd64 : 8'd0;
      index |= at_next[12] ? angle[1] : 8'd0;
      sine_index <= index;
    end
  end

  // Loop state, code phases, rates and interpolation points
  // The 32-bit loop state and code phase registers add in 16-bit halves, the low
  // half in the step of the operation and the high half in the next, with the
  // carry between them in a flip-flop. The E1 carrier register holds dopp_eff,
  // then dq and at last 154 dq.
  logic [31:0]        delay_step;
  logic [31:0]        iono_step;
  logic [31:0]        rate_shifted;
  logic [16:0]        tau_c_low;
  logic [15:0]        tau_c_high;
  logic               tau_c_carry;
  logic [16:0]        iono_low;
  logic [15:0]        iono_high;
  logic               iono_carry;
  logic [31:0]        delay_held [2];
  logic               phase_carry;
  logic [16:0]        tau_low;
  logic [15:0]        tau_high;
  logic               tau_carry;
  logic [16:0]        theta_low;
  logic [15:0]        theta_high;
  logic               theta_carry;
  logic [17:0]        code_low [3];
  logic [15:0]        code_high [3];
  logic [1:0]         code_carry [3];
  logic [16:0]        dopp_low;
  logic [15:0]        dopp_high;
  logic               dopp_carry;
  logic [17:0]        effective_low;
  logic [15:0]        effective_high;
  logic [1:0]         effective_carry;
  logic [31:0]        frequency_step;
  logic [31:0]        proportional_step;

  // Add the frequency and proportional steps to dopp in halves, in steps 25 and 26
  assign frequency_step = taps[1][63:32];
  assign proportional_step = taps[1][127:96];
  assign dopp_low = 17'(state_dopp[15:0]) + 17'(frequency_step[15:0]);
  assign dopp_high = state_dopp[31:16] + frequency_step[31:16] + {15'd0, dopp_carry};
  assign effective_low = 18'(state_dopp[15:0]) + 18'(frequency_step[15:0]) + 18'(proportional_step[15:0]);
  assign effective_high = state_dopp[31:16] + frequency_step[31:16] + proportional_step[31:16] + {14'd0, effective_carry};

  assign delay_step = taps[1][63:32];
  assign iono_step = taps[1][127:96];
  assign scaled_rate[0] = rate;
  assign scaled_rate[1] = taps[2][63:32];
  assign scaled_rate[2] = taps[3][63:32];
  assign tau_c_low = 17'(state_tau[15:0]) + 17'(delay_step[15:0]);
  assign tau_c_high = state_tau[31:16] + delay_step[31:16] + {15'd0, tau_c_carry};
  assign iono_low = 17'(state_iono[15:0]) + 17'(iono_step[15:0]);
  assign iono_high = state_iono[31:16] + iono_step[31:16] + {15'd0, iono_carry};

  // Keep the upper bits of k_b iono for the high half of the offset in step 8
  always_comb begin
    for (int q = 0; q < 2; q++) begin
      delay_held[q] = {pair_sum[q][18:0], 13'd0};
    end
  end

  // The product holds 154 dq 2^(s-10), so its low six bits and the E1 fraction
  // give the carry of ((154 dq) << s) + fraction past bit 16. The fraction is
  // cleared in step 0, so it stays 0 unless E1 is read.
  assign phase_carry = {1'b0, big_p[0][5:0]} + {1'b0, fraction} >= 7'd64;

  // Form the upper half of each offset again for the interpolation point
  // These adders take no operand selects, so the point is not held up by the
  // shared code phase adders.
  logic [15:0] offset_upper [3];

  always_comb begin
    offset_upper[0] = state_tau[31:16] + ~code[0][31:16] + {15'd0, code_carry[0][0]};
    for (int b = 1; b < 3; b++) begin
      automatic int m = b == 1 ? 2 : 3;
      automatic int n = b == 1 ? 0 : 1;
      automatic logic [31:0] delay = delay_held[b - 1];
      offset_upper[b] = code[b][31:16] + ~16'((delay << m) >> 16) + ~16'((delay << n) >> 16) + 16'(code_carry[b]);
    end
  end

  // Tell the operand selects where the interpolation points will be in the next step
  logic [15:0] point_new [3];

  always_comb begin
    point_new[0] = tap_point(offset_upper[0], 1'b0);
    point_new[1] = tap_point(offset_upper[1], 1'b0);
    point_new[2] = tap_point(offset_upper[2], 1'b1);
    high_next[0] = select.code_offset[0][1] ? point_new[0][15] : point_j[0];
    high_next[1] = select.code_delay[1][1] ? point_new[1][15] : point_j[1];
    high_next[2] = select.code_delay[2][1] ? point_new[2][15] : point_j[2];
  end

  // Add the halves of tau and theta
  always_comb begin
    logic [31:0] augend;
    logic [31:0] addend;
    augend = '0;
    addend = '0;
    augend |= select.tau_gap[0] ? state_tau : 32'd0;
    addend |= select.tau_gap[0] ? big_p[0][31:0] : 32'd0;
    augend |= select.tau_rate[0] ? tau_c : 32'd0;
    addend |= select.tau_rate[0] ? rate_shifted : 32'd0;
    tau_low = 17'(augend[15:0]) + 17'(addend[15:0]);
    augend = '0;
    addend = '0;
    augend |= select.tau_gap[1] ? state_tau : 32'd0;
    addend |= select.tau_gap[1] ? big_p[0][31:0] : 32'd0;
    augend |= select.tau_rate[1] ? tau_c : 32'd0;
    addend |= select.tau_rate[1] ? rate_shifted : 32'd0;
    tau_high = augend[31:16] + addend[31:16] + {15'd0, tau_carry};

    addend = '0;
    addend |= select.theta_gap[0] ? 32'(big_p[1] >>> 6) : 32'd0;
    addend |= select.theta_rate[0] ? 32'(big_p[0] >>> 6) : 32'd0;
    theta_low = 17'(state_theta[15:0]) + 17'(addend[15:0]) + {16'd0, select.theta_rate[0] && phase_carry};
    addend = '0;
    addend |= select.theta_gap[1] ? 32'(big_p[1] >>> 6) : 32'd0;
    addend |= select.theta_rate[1] ? 32'(big_p[0] >>> 6) : 32'd0;
    theta_high = state_theta[31:16] + addend[31:16] + {15'd0, theta_carry};
  end

  // Add the halves of each code phase register
  // It forms the offset of the model in steps 4 to 8, the residual u in steps 29
  // to 31 and the code rate in steps 31 to 33.
  always_comb begin
    for (int b = 0; b < 3; b++) begin
      automatic logic k = b == 2;
      automatic int m = b == 1 ? 2 : 3;
      automatic int n = b == 1 ? 0 : 1;
      automatic logic [31:0] phase_present = select.code_phase[b] ? code[b] : 32'd0;
      automatic logic [31:0] shifted = select.code_shifted[b] ? 32'($signed(code[b]) >>> (5'd10 + {2'd0, code_shift[b]})) : 32'd0;
      automatic logic [31:0] delay_now = big_p[k][45:14];
      automatic logic [31:0] delay_change = 32'(big_p[k] >>> 20);
      automatic logic [31:0] a [2];
      automatic logic [31:0] b_term [2];
      automatic logic [31:0] c_term [2];
      for (int h = 0; h < 2; h++) begin
        automatic logic [31:0] delay = h == 0 ? delay_now : delay_held[k];
        a[h] = '0;
        b_term[h] = '0;
        c_term[h] = '0;
        if (b == 0) begin
          a[h] |= select.code_start[h] ? state_iono : 32'd0;
          b_term[h] |= select.code_start[h] ? phase_present : 32'd0;
          a[h] |= select.code_offset[0][h] ? state_tau : 32'd0;
          b_term[h] |= select.code_offset[0][h] ? ~code[0] : 32'd0;
          a[h] |= select.code_residual[0][h] ? code[0] : 32'd0;
          b_term[h] |= select.code_residual[0][h] ? delay_step : 32'd0;
          c_term[h] |= select.code_residual[0][h] ? ~iono_step : 32'd0;
        end else begin
          a[h] |= select.code_offset[b][h] ? state_tau << m : 32'd0;
          b_term[h] |= select.code_offset[b][h] ? state_tau << n : 32'd0;
          c_term[h] |= select.code_offset[b][h] ? ~phase_present : 32'd0;
          a[h] |= select.code_delay[b][h] || select.code_residual[b][h] || select.code_scaled[b][h] ? code[b] : 32'd0;
          b_term[h] |= select.code_delay[b][h] ? ~(delay << m) : 32'd0;
          c_term[h] |= select.code_delay[b][h] ? ~(delay << n) : 32'd0;
          b_term[h] |= select.code_residual[b][h] ? ~(delay_change << m) : 32'd0;
          c_term[h] |= select.code_residual[b][h] ? ~(delay_change << n) : 32'd0;
          b_term[h] |= select.code_scaled[b][h] ? delay_step << m : 32'd0;
          c_term[h] |= select.code_scaled[b][h] ? delay_step << n : 32'd0;
        end
        a[h] |= select.code_rate[b][h] ? scaled_rate[b] : 32'd0;
        b_term[h] |= select.code_rate[b][h] ? shifted : 32'd0;
      end
      begin
        automatic logic [1:0] units;
        if (b == 0) begin
          units = {1'b0, select.code_offset[0][0] || select.code_residual[0][0]};
        end else begin
          units = select.code_offset[b][0] ? 2'd1 : select.code_delay[b][0] || select.code_residual[b][0] ? 2'd2 : 2'd0;
        end
        code_low[b] = 18'(a[0][15:0]) + 18'(b_term[0][15:0]) + 18'(c_term[0][15:0]) + 18'(units);
        code_high[b] = a[1][31:16] + b_term[1][31:16] + c_term[1][31:16] + 16'(code_carry[b]);
      end
    end
  end

  always_ff @(posedge gclk or negedge rst_n) begin
    if (!rst_n) begin
      state_tau <= '0;
      state_iono <= '0;
      state_theta <= '0;
      state_dopp <= '0;
      tau_carry <= 1'b0;
      theta_carry <= 1'b0;
      tau_c_carry <= 1'b0;
      iono_carry <= 1'b0;
      rate_shifted <= '0;
      dopp_carry <= 1'b0;
      effective_carry <= '0;
      for (int b = 0; b < 3; b++) begin
        point_j[b] <= 1'b0;
        point_low[b] <= 1'b1;
        point_negate[b] <= 1'b0;
        point_y[b] <= '0;
      end
      fraction <= '0;
      carrier_e1 <= '0;
      rate <= '0;
      tau_c <= '0;
      angle[0] <= '0;
      angle[1] <= '0;
      rotate_cos[0] <= '0;
      rotate_cos[1] <= '0;
      rotate_sin[0] <= '0;
      rotate_sin[1] <= '0;
    end else begin
      // Capture the two state words and the E1 carrier fraction
      if (sp_rvalid[1] && return_word[1][0]) begin
        state_tau <= sp_rdata[95:64];
        state_iono <= sp_rdata[127:96];
      end
      if (sp_rvalid[1] && return_word[1][1]) begin
        state_theta <= sp_rdata[95:64];
        state_dopp <= sp_rdata[127:96];
      end
      if (sp_rvalid[0] && return_word[0][0]) begin
        fraction <= sp_rdata[15:10];
      end else if (at[0]) begin
        fraction <= '0;
      end

      if (advance) begin
        if (select.tau_gap[0] || select.tau_rate[0]) begin
          state_tau[15:0] <= tau_low[15:0];
          tau_carry <= tau_low[16];
        end
        if (select.tau_gap[1] || select.tau_rate[1]) begin
          state_tau[31:16] <= tau_high;
        end
        if (select.theta_gap[0] || select.theta_rate[0]) begin
          state_theta[15:0] <= theta_low[15:0];
          theta_carry <= theta_low[16];
        end
        if (select.theta_gap[1] || select.theta_rate[1]) begin
          state_theta[31:16] <= theta_high;
        end
        if (select.tau_copy) begin
          tau_c <= state_tau;
        end
        if (select.tau_delay[0]) begin
          tau_c[15:0] <= tau_c_low[15:0];
          tau_c_carry <= tau_c_low[16];
          state_iono[15:0] <= iono_low[15:0];
          iono_carry <= iono_low[16];
        end
        if (select.tau_delay[1]) begin
          tau_c[31:16] <= tau_c_high;
          state_iono[31:16] <= iono_high;
        end
        if (select.rate_shift) begin
          rate_shifted <= rate << shift;
        end
        if (select.dopp_frequency[0]) begin
          state_dopp[15:0] <= dopp_low[15:0];
          dopp_carry <= dopp_low[16];
          carrier_e1[15:0] <= effective_low[15:0];
          effective_carry <= effective_low[17:16];
        end
        if (select.dopp_frequency[1]) begin
          state_dopp[31:16] <= dopp_high;
          carrier_e1[31:16] <= effective_high;
        end
        if (select.dopp_copy) begin
          carrier_e1 <= state_dopp;
        end
        if (select.dopp_round) begin
          carrier_e1 <= (carrier_e1 >>> 12) + $signed({31'd0, carrier_e1[11]});
        end
        if (select.carrier_load) begin
          carrier_e1 <= big_p[1][31:0];
        end
        if (select.rate_load) begin
          rate <= R_NOM + 32'(big_p[0] >>> 30);
        end
        if (select.code_offset[0][1]) begin
          {point_j[0], point_negate[0], point_y[0]} <= point_new[0];
        end
        if (select.code_delay[1][1]) begin
          {point_j[1], point_negate[1], point_y[1]} <= point_new[1];
          point_low[1] <= !point_new[1][15];
        end
        if (select.code_delay[2][1]) begin
          {point_j[2], point_negate[2], point_y[2]} <= point_new[2];
          point_low[2] <= !point_new[2][15];
        end
        if (at[8]) begin
          angle[0] <= angle_new[0];
          angle[1] <= angle_new[1];
        end
        if (at[9]) begin
          rotate_cos[0] <= sine(sine_index);
        end
        if (at[10]) begin
          rotate_sin[0] <= sine(sine_index);
        end
        if (at[11]) begin
          rotate_cos[1] <= sine(sine_index);
        end
        if (at[12]) begin
          rotate_sin[1] <= sine(sine_index);
        end
      end
    end
  end

  // Code phase registers
  // Word 0 is captured as it returns, without waiting for the step flags.
  always_ff @(posedge gclk or negedge rst_n) begin
    if (!rst_n) begin
      for (int b = 0; b < 3; b++) begin
        code[b] <= '0;
        code_carry[b] <= '0;
      end
    end else begin
      for (int k = 0; k < 4; k++) begin
        if (k != 1) begin
          automatic int b = k == 0 ? 0 : k - 1;
          automatic logic captured = sp_rvalid[k] && return_word[k][0];
          if (captured) begin
            code[b] <= sp_rdata[64*k+32 +: 32];
          end else begin
            if (advance && select.code_step[b][0]) begin
              code[b][15:0] <= code_low[b][15:0];
              code_carry[b] <= code_low[b][17:16];
            end
            if (advance && select.code_step[b][1]) begin
              code[b][31:16] <= code_high[b];
            end
          end
        end
      end
    end
  end

  // Normalise a discriminator on the leading one of its denominator
  function automatic logic signed [15:0] normalize(input logic signed [33:0] num, input logic [5:0] lead, input logic zero);
    if (zero) begin
      return 16'sd0;
    end
    return clamp16((64'(num) <<< 12) >>> lead);
  endfunction

  // Normalise e_wide on a denominator that lies in [2^25, 2^29)
  // The prompt was scaled so that its magnitude lies in [2^13, 2^14), which
  // bounds |P'|^2, so only bits 28 to 25 can hold the leading one.
  logic signed [15:0] wide_error;

  always_comb begin
    automatic logic [33:0] power = pair_sum[1];
    automatic logic [5:0]  lead = power[28] ? 6'd28 : power[27] ? 6'd27 : power[26] ? 6'd26 : 6'd25;
    wide_error = normalize(pair_sum[0], lead, power == '0);
  end

  // Band sums, discriminators and their normalisation
  // A pair sum of products is registered before it is used, and each
  // normalisation takes the leading one of its denominator in one step and the
  // shift in the next.
  logic [4:0]         prompt_lead;
  logic               prompt_extra;
  logic signed [33:0] num_sum;
  logic signed [31:0] prompt_scaled [2];
  logic signed [31:0] difference_scaled [2];
  logic               extra_now;

  // Scale by 2^(13 - n), n being the leading one of the magnitude
  // n is the leading one of the larger component, or one more when the
  // magnitude carries into the next bit, so the shift is split in two.
  assign extra_now = prompt_extra;

  always_comb begin
    for (int q = 0; q < 2; q++) begin
      prompt_scaled[q] = ((32'(wide_prompt[q]) <<< 13) >>> prompt_lead) >>> extra_now;
      difference_scaled[q] = ((32'(wide_difference[q]) <<< 13) >>> prompt_lead) >>> extra_now;
    end
  end

  // In steps 21 and 22 the pair sum registers hold the sum of all four products
  // in two parts: the low halves with their carries in register 0 and the
  // high halves in register 1.
  assign num_sum = select.norm_first ? pair_sum[0] : {pair_sum[1][16:0] + 17'(pair_sum[0][18:17]), pair_sum[0][16:0]};

  // Add each product pair in two halves as the products form
  // The pair sums then only pass the carry between the halves, which keeps
  // every carry chain short.
  logic [17:0] pair_low [2];
  logic [16:0] pair_high [2];

  always_ff @(posedge gclk or negedge rst_n) begin
    if (!rst_n) begin
      for (int q = 0; q < 2; q++) begin
        pair_low[q] <= '0;
        pair_high[q] <= '0;
      end
    end else if (advance) begin
      for (int q = 0; q < 2; q++) begin
        pair_low[q] <= 18'(small_p_next[2*q][16:0]) + 18'(small_p_next[2*q+1][16:0]);
        pair_high[q] <= small_p_next[2*q][33:17] + small_p_next[2*q+1][33:17];
      end
    end
  end

  always_ff @(posedge gclk or negedge rst_n) begin
    if (!rst_n) begin
      for (int q = 0; q < 2; q++) begin
        wide_prompt[q] <= '0;
        wide_difference[q] <= '0;
        magnitude[q] <= '0;
        rotated_e6[q] <= '0;
        rotated_l5[q] <= '0;
        pair_sum[q] <= '0;
      end
      prompt_lead <= '0;
      prompt_extra <= 1'b0;
      norm_num <= '0;
      norm_lead <= '0;
      norm_zero <= 1'b0;
      e_phase <= '0;
      e_l5 <= '0;
      l5_term <= '0;
      e_boc <= '0;
      e_iono <= '0;
      e_wide <= '0;
      e_delay <= '0;
    end else if (advance) begin
      // Hold the upper bits of k_b iono from step 7 to step 8, then add the products in pairs
      for (int q = 0; q < 2; q++) begin
        automatic logic [33:0] added = {pair_high[q] + {16'd0, pair_low[q][17]}, pair_low[q][16:0]};
        automatic logic [33:0] joined = q == 0 ? 34'(19'(pair_low[0]) + 19'(pair_low[1])) : 34'(pair_high[0] + pair_high[1]);
        automatic logic [33:0] sum = at[20] || at[21] ? joined : added;
        if (select.pair_low) begin
          pair_sum[q][18:0] <= at[7] ? big_p[q][45:27] : sum[18:0];
        end
        if (select.pair_high) begin
          pair_sum[q][33:19] <= sum[33:19];
        end
      end

      // Sum the rotated prompts into the E1 prompt, then scale it in step 20
      for (int q = 0; q < 2; q++) begin
        automatic logic signed [18:0] augend = at[16] ? 19'(tap16(taps[0], 4, q)) : wide_prompt[q];
        if (select.prompt_sum) begin
          wide_prompt[q] <= at[20] ? 19'($signed(prompt_scaled[q][14:0])) : augend + 19'(pair_sum[q] >>> 11);
        end
        if (select.update_step[16]) begin
          rotated_e6[q] <= clamp16(64'(pair_sum[q] >>> 11));
        end
        if (select.update_step[17]) begin
          rotated_l5[q] <= clamp16(64'(pair_sum[q] >>> 11));
        end
      end

      // Sum the rotated early-minus-late, then scale it in step 20
      for (int q = 0; q < 2; q++) begin
        automatic logic signed [18:0] augend = at[19] ? wide_difference[q] : 19'sd0;
        if (select.difference_sum) begin
          wide_difference[q] <= at[20] ? 19'(clamp18(64'(difference_scaled[q]))) : augend + 19'(pair_sum[q] >>> 11);
        end
      end

      // Find the prompt magnitude in steps 18 and 19
      begin
        automatic logic [19:0] first = magnitude[0] + (magnitude[1] >> 1);
        automatic logic [19:0] second = magnitude[1] + (magnitude[0] >> 1);
        automatic logic [19:0] combined = magnitude[0] >= magnitude[1] ? first : second;
        automatic logic [4:0]  lead = 5'(leading_one(64'(magnitude[0] | magnitude[1])));
        automatic logic [19:0] absolute [2];
        for (int q = 0; q < 2; q++) begin
          absolute[q] = wide_prompt[q][18] ? 20'(-wide_prompt[q]) : 20'(wide_prompt[q]);
        end
        if (select.magnitude_sum) begin
          magnitude[0] <= at[19] ? combined : absolute[0];
        end
        if (select.update_step[18]) begin
          magnitude[1] <= absolute[1];
        end
        if (select.update_step[19]) begin
          prompt_lead <= lead;
          prompt_extra <= combined[lead + 5'd1];
        end
      end

      // Take the phase error from the scaled prompt
      if (select.update_step[20]) begin
        if (!wide_prompt[0][18]) begin
          e_phase <= 16'($signed(prompt_scaled[1][14:0]));
        end else if (!prompt_scaled[1][14]) begin
          e_phase <= 16'sd32767;
        end else begin
          e_phase <= -16'sd32768;
        end
      end

      // Normalise e_l5, e_boc and e_wide in turn
      if (select.norm_load) begin
        norm_num <= num_sum;
      end
      if (select.lead_load) begin
        norm_lead <= leading_one(64'(at[22] ? norm_num : pair_sum[1]));
        norm_zero <= (at[22] ? norm_num : pair_sum[1]) == '0;
      end
      if (select.update_step[22]) begin
        l5_term <= 14'((19'(e_l5) + (19'(e_l5) <<< 2)) >>> 5);
      end
      if (select.update_step[21]) begin
        e_l5 <= normalize(norm_num, norm_lead, norm_zero);
      end
      if (select.update_step[23]) begin
        e_boc <= normalize(norm_num, norm_lead, norm_zero);
      end
      if (select.update_step[24]) begin
        if (op_present[0] && op_present[2]) begin
          e_iono <= clamp16(64'(e_boc) - 64'(l5_term));
        end else begin
          e_iono <= '0;
        end
      end
      if (select.update_step[25]) begin
        e_wide <= wide_error;
        assert (pair_sum[1][33:29] == '0 && (pair_sum[1] == '0 || |pair_sum[1][28:25]))
          else $error("combiner: wideband power %0d outside [2^25, 2^29)", pair_sum[1]);
      end
      if (select.update_step[26]) begin
        e_delay <= e_delay_now;
      end
    end
  end

  // Record
  logic [2:0] missing;
  logic       overrun;

  always_comb begin
    missing = op_mask & ~op_present;
    overrun = 1'b0;
    for (int b = 0; b < 3; b++) begin
      if (op_mask[b] && overrun_flags[{2'(b), op_channel[3:2]}]) begin
        overrun = 1'b1;
      end
    end
  end

  assign rec_data[63:0] = {16'hA55A, 8'd6, 4'd0, op_channel, op_block, missing, lost[op_channel], overrun, 1'b0, sequence_number};
  assign rec_data[127:64] = {state_iono, state_tau};
  assign rec_data[191:128] = {state_dopp, state_theta};
  assign rec_data[255:192] = {rotated_e6[1], rotated_e6[0], taps[0][95:64]};
  assign rec_data[319:256] = {e_l5, e_boc, rotated_l5[1], rotated_l5[0]};
  assign rec_data[383:320] = {e_phase, e_delay, tau_c};

endmodule
