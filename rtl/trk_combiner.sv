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
  input  logic [11:0]       skip_valid,
  input  logic [47:0]       skip_mask,
  input  logic [47:0]       band_blk,
  input  logic [2:0]        band_running,
  output logic [15:0]       blk_common,
  input  logic [3*NCH-1:0]  ch_mask,
  input  logic [16*NCH-1:0] ch_start_field,
  input  logic [NCH-1:0]    ch_restart,
  output logic [NCH-1:0]    ch_ready,
  output logic [16*NCH-1:0] ch_start,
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

  localparam logic [5:0] LAST_UPDATE = 6'd33;
  localparam logic [5:0] LAST_INIT = 6'd12;
  localparam logic [5:0] UPDATE_WRITE = 6'd32;
  localparam logic [5:0] INIT_WRITE = 6'd10;
  localparam logic [8:0] TIMEOUT = 9'd255;

  // Block arithmetic helpers
  function automatic logic later(input logic [15:0] a, input logic [15:0] b);
    logic [15:0] difference;
    difference = a - b;
    return !difference[15] && difference != 16'd0;
  endfunction

  function automatic logic [15:0] next_congruent(input logic [15:0] base, input logic [3:0] residue);
    logic [3:0] distance;
    distance = residue - base[3:0];
    return base + {12'd0, distance};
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

  // Find the leading one by halving the window, so that the depth grows with the log of the width
  function automatic logic [5:0] leading_one(input logic [63:0] x);
    logic [5:0]  position;
    logic [63:0] window;
    window = x;
    for (int k = 5; k >= 0; k--) begin
      position[k] = |(window >> (1 << k));
      if (position[k]) begin
        window = window >> (1 << k);
      end
    end
    return position;
  endfunction

  function automatic logic signed [15:0] tap16(input logic [159:0] taps, input int tap, input int part);
    return taps[32*(tap-2) + 16*part +: 16];
  endfunction

  function automatic logic signed [17:0] window_tap(input logic [159:0] taps, input logic high, input int position, input int part);
    if (high) begin
      return 18'(tap16(taps, position + 3, part));
    end
    return 18'(tap16(taps, position + 2, part));
  endfunction

  function automatic logic signed [17:0] lerp_value(input logic signed [34:0] product);
    return product[31:14];
  endfunction

  function automatic logic [15:0] lerp16(input logic signed [34:0] product);
    return product[29:14];
  endfunction

  // Place the model delay in the tap window: j is 4 when the point lies at or past tap 4
  function automatic logic [14:0] tap_point(input logic signed [31:0] offset, input logic half_chip);
    logic signed [15:0] y;
    logic [13:0]        fraction;
    y = half_chip ? 16'(offset >>> 17) : offset[31:16];
    fraction = 14'(~y) + 14'd1;
    if (y[15] && (!y[14] || y[13:0] == 14'd0)) begin
      return {1'b1, 14'h3FFF};
    end
    if (!y[15] && y[14] && |y[13:0]) begin
      return {1'b0, 14'h0000};
    end
    return {y[15] || y == 16'sd0, fraction};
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

  function automatic logic signed [11:0] sine(input logic [7:0] index);
    logic [10:0] value;
    if (index[6]) begin
      value = quarter_sine(7'd64 - {1'b0, index[5:0]});
    end else begin
      value = quarter_sine({1'b0, index[5:0]});
    end
    if (index[7]) begin
      return -$signed({1'b0, value});
    end
    return $signed({1'b0, value});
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
  logic [NCH-1:0] ready;
  logic [NCH-1:0] restart_pending;

  // Operation in progress
  logic        op_busy;
  logic        op_init;
  logic [3:0]  op_channel;
  logic [15:0] op_block;
  logic [2:0]  op_mask;
  logic [2:0]  op_present;
  logic [2:0]  op_slot;
  logic [2:0]  op_log2;
  logic [11:0] op_gap;
  logic [6:0]  op_latency;
  logic        rates_checked;
  logic [5:0]  step;
  logic        advance;
  logic [7:0]  sequence_number;

  // Port access state per bank
  logic [3:0]  access_index [4];
  logic [3:0]  return_index [4];
  logic [3:0]  read_count [4];
  logic [3:0]  write_count [4];

  // Notices and skips seen by each channel
  logic [2:0]  notice [NCH];
  logic [2:0]  notice_slot [NCH];
  logic [2:0]  skip_hit [NCH];

  logic [15:0] common_next;
  logic        common_found;
  logic        idle;
  logic        pick_found;
  logic [3:0]  pick;
  logic        init_found;
  logic [3:0]  init_pick;
  logic        any_open;
  logic        start_update;
  logic        start_init;
  logic        abort;
  logic        accesses_done;
  logic        rates_written;
  logic        done;
  logic [5:0]  last_step;
  logic [15:0] start_base;
  logic [15:0] start_next;
  logic [15:0] skip_base;
  logic [15:0] interval;

  // Track the common block count
  always_comb begin
    common_next = blk_common;
    common_found = 1'b0;
    for (int b = 0; b < 3; b++) begin
      if (band_running[b]) begin
        if (!common_found || later(band_blk[16*b +: 16], common_next)) begin
          common_next = band_blk[16*b +: 16];
        end
        common_found = 1'b1;
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      blk_common <= '0;
    end else begin
      blk_common <= common_next;
    end
  end

  // Route notices and skips to channels
  always_comb begin
    for (int c = 0; c < NCH; c++) begin
      for (int b = 0; b < 3; b++) begin
        automatic int lane = 4 * b + c / 4;
        automatic logic hit;
        hit = dump_valid[lane] && dump_ch[4*lane +: 4] == 4'(c) && dump_blk[16*lane +: 16] == {next_dump[c], 4'(c)};
        notice[c][b] = hit && ready[c] && ch_mask[3*c+b] && !(op_busy && !op_init && op_channel == 4'(c));
        notice_slot[c][b] = dump_slot[lane];
        skip_hit[c][b] = skip_valid[lane] && skip_mask[4*lane + c%4];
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
      if (entry_state[c] == READY && !ch_restart[c]) begin
        pick_found = 1'b1;
        pick = 4'(c);
      end
      if (restart_pending[c] && !ch_restart[c]) begin
        init_found = 1'b1;
        init_pick = 4'(c);
      end
      if (entry_state[c] != IDLE) begin
        any_open = 1'b1;
      end
    end
  end

  assign idle = !op_busy && !rec_valid;
  assign start_update = idle && pick_found;
  assign start_init = idle && !any_open && init_found;
  assign interval = 16'd16 << op_log2;

  // Give way to an update while an init pass has written nothing
  assign abort = op_busy && op_init && pick_found && step < INIT_WRITE && return_index[1] == 4'd2;

  // Normalise the start block of the channel being initialised, in step 0 of its pass
  always_comb begin
    if (later(ch_start_field[16*op_channel +: 16], blk_common + 16'd2)) begin
      start_base = ch_start_field[16*op_channel +: 16];
    end else begin
      start_base = blk_common + 16'd2;
    end
    start_next = next_congruent(start_base, op_channel + 4'd1);
    skip_base = blk_common + 16'd2;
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
        automatic logic [2:0] present_next = entry_present[c] | notice[c];
        automatic logic complete = (ch_mask[3*c +: 3] & band_running & ~present_next) == 3'b000;
        automatic logic served = start_update && pick == 4'(c);
        automatic logic updating = op_busy && !op_init && op_channel == 4'(c);
        automatic logic [15:0] skip_next = next_congruent(skip_base, 4'(c));
        automatic logic [15:0] init_next = op_block + interval - 16'd1;
        automatic logic [15:0] update_next = op_block + interval;

        // Collect the notices of one dump
        if (ch_restart[c] || served) begin
          entry_state[c] <= IDLE;
          entry_present[c] <= '0;
          entry_age[c] <= '0;
        end else begin
          entry_present[c] <= present_next;
          for (int b = 0; b < 3; b++) begin
            if (notice[c][b]) begin
              entry_slot[c][b] <= notice_slot[c][b];
            end
          end
          case (entry_state[c])
            IDLE: begin
              if (|notice[c]) begin
                entry_state[c] <= complete ? READY : OPEN;
                entry_age[c] <= 9'd1;
              end
            end
            OPEN: begin
              if (complete || entry_age[c] >= TIMEOUT) begin
                entry_state[c] <= READY;
                entry_age[c] <= 9'd1;
              end else begin
                entry_age[c] <= entry_age[c] + 9'd1;
              end
            end
            default: begin
              if (entry_age[c] != 9'h1FF) begin
                entry_age[c] <= entry_age[c] + 9'd1;
              end
            end
          endcase
        end

        // Mark skipped bands and move the next dump past the skip
        if (rec_valid && op_channel == 4'(c)) begin
          lost[c] <= skip_hit[c];
        end else begin
          lost[c] <= lost[c] | skip_hit[c];
        end
        if (|skip_hit[c] && entry_state[c] == IDLE && !updating && !served) begin
          next_dump[c] <= skip_next[15:4];
        end

        // Restart and initialise
        if (start_init && init_pick == 4'(c)) begin
          restart_pending[c] <= 1'b0;
        end
        if (abort && op_channel == 4'(c)) begin
          restart_pending[c] <= 1'b1;
        end
        if (done && op_channel == 4'(c)) begin
          if (op_init) begin
            start_block[c] <= op_block[15:4];
            next_dump[c] <= init_next[15:4];
            pred_blk[c] <= init_next[15:4];
            ready[c] <= !restart_pending[c];
          end else begin
            next_dump[c] <= update_next[15:4];
            pred_blk[c] <= update_next[15:4];
          end
        end
        if (ch_restart[c]) begin
          ready[c] <= 1'b0;
          restart_pending[c] <= |ch_mask[3*c +: 3];
          lost[c] <= '0;
        end
      end
    end
  end

  for (genvar c = 0; c < NCH; c++) begin : table_out
    assign ch_ready[c] = ready[c];
    assign ch_start[16*c +: 16] = {start_block[c], 4'(c + 1)};
    assign ch_next_dump[16*c +: 16] = {next_dump[c], 4'(c)};
  end

  // Size the access lists of the operation
  always_comb begin
    if (op_init) begin
      read_count[0] = 4'd0;
      read_count[1] = 4'd2;
      read_count[2] = 4'd0;
      read_count[3] = 4'd0;
      write_count[0] = op_mask[0] ? 4'd2 : 4'd0;
      write_count[1] = 4'd2;
      write_count[2] = op_mask[1] ? 4'd2 : 4'd0;
      write_count[3] = op_mask[2] ? 4'd2 : 4'd0;
    end else begin
      read_count[0] = op_present[0] ? 4'd4 : 4'd0;
      read_count[1] = op_present[0] ? 4'd5 : 4'd2;
      read_count[2] = op_present[1] ? 4'd4 : 4'd0;
      read_count[3] = op_present[2] ? 4'd4 : 4'd0;
      write_count[0] = {3'd0, op_mask[0]};
      write_count[1] = 4'd2;
      write_count[2] = {3'd0, op_mask[1]};
      write_count[3] = {3'd0, op_mask[2]};
    end
  end

  // Wait for read data where a step needs it
  // Word 0 of every bank is needed in step 4, state word 1 in step 5, the dump
  // words in step 7 and the last E1 quadrature word in step 8. The same rules
  // hold for an init pass, which reads state words 0 and 1 only.
  function automatic logic waiting(input logic [5:0] at, input logic [3:0] returned [4]);
    logic wait_now;
    wait_now = 1'b0;
    if (at == 6'd4) begin
      for (int k = 0; k < 4; k++) begin
        if (read_count[k] != 4'd0 && returned[k] == 4'd0) begin
          wait_now = 1'b1;
        end
      end
    end
    if (at == 6'd5 && returned[1] < 4'd2) begin
      wait_now = 1'b1;
    end
    if (at == 6'd7 && (returned[0] != read_count[0] || returned[2] != read_count[2]
                       || returned[3] != read_count[3] || returned[1] < read_count[1] - 4'd1)) begin
      wait_now = 1'b1;
    end
    if (at == 6'd8 && returned[1] != read_count[1]) begin
      wait_now = 1'b1;
    end
    return wait_now;
  endfunction

  assign last_step = op_init ? LAST_INIT : LAST_UPDATE;

  always_comb begin
    accesses_done = 1'b1;
    for (int k = 0; k < 4; k++) begin
      if (access_index[k] != read_count[k] + write_count[k] || return_index[k] != read_count[k]) begin
        accesses_done = 1'b0;
      end
    end
  end

  assign done = op_busy && step == last_step && accesses_done;
  assign rates_written = access_index[0] == read_count[0] + write_count[0]
                         && access_index[2] == read_count[2] + write_count[2]
                         && access_index[3] == read_count[3] + write_count[3];

  // Decide a cycle ahead whether the next step advances
  // Every datapath register is enabled by this flag, so it must come straight
  // from a flip-flop rather than from the return counters.
  logic [5:0] step_next;
  logic [3:0] return_next [4];
  logic       advance_next;

  always_comb begin
    step_next = step + {5'd0, advance};
    for (int k = 0; k < 4; k++) begin
      return_next[k] = return_index[k] + {3'd0, sp_rvalid[k]};
    end
    advance_next = op_busy && !done && !abort && step_next != last_step && !waiting(step_next, return_next);
  end

  // Start, step and finish operations
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      op_busy <= 1'b0;
      op_init <= 1'b0;
      op_channel <= '0;
      op_block <= '0;
      op_mask <= '0;
      op_present <= '0;
      op_slot <= '0;
      op_log2 <= '0;
      op_gap <= '0;
      op_latency <= '0;
      rates_checked <= 1'b0;
      step <= '0;
      advance <= 1'b0;
      rec_valid <= 1'b0;
      sequence_number <= '0;
    end else begin
      rec_valid <= done && !op_init;
      if (rec_valid) begin
        sequence_number <= sequence_number + 8'd1;
      end
      if (op_latency != 7'h7F) begin
        op_latency <= op_latency + 7'd1;
      end
      if (rates_written) begin
        rates_checked <= 1'b1;
      end
      step <= step_next;
      advance <= advance_next;
      if (op_busy && op_init && step == 6'd0) begin
        op_block <= start_next;
      end
      if (done || abort) begin
        op_busy <= 1'b0;
      end
      if (start_update) begin
        op_busy <= 1'b1;
        op_init <= 1'b0;
        op_channel <= pick;
        op_block <= {next_dump[pick], pick};
        op_mask <= ch_mask[3*pick +: 3];
        op_present <= entry_present[pick] & ch_mask[3*pick +: 3];
        op_slot <= entry_slot[pick];
        op_log2 <= dump_log2;
        op_gap <= next_dump[pick] - pred_blk[pick];
        op_latency <= 7'(entry_age[pick]) + 7'd1;
        rates_checked <= 1'b0;
        step <= '0;
        advance <= 1'b1;
      end else if (start_init) begin
        op_busy <= 1'b1;
        op_init <= 1'b1;
        op_channel <= init_pick;
        op_mask <= ch_mask[3*init_pick +: 3];
        op_present <= '0;
        op_slot <= '0;
        op_log2 <= dump_log2;
        op_gap <= '0;
        op_latency <= '0;
        rates_checked <= 1'b1;
        step <= '0;
        advance <= 1'b1;
      end
    end
  end

  // The model applies new rates at the channel's next burst, so they must land in time.
  always_ff @(posedge clk) begin
    if (op_busy && !op_init && rates_written && !rates_checked) begin
      assert (op_latency <= 7'd48)
        else $error("combiner: rates of channel %0d written %0d cycles after the last dump", op_channel, op_latency);
    end
  end

  // Loop state, code phases and carrier rates, updated in place
  // Each code phase register holds the NCO code phase, then the offset of the
  // model, then the residual u and finally the code rate that is written back.
  logic [31:0]        state_tau;
  logic signed [31:0] state_iono;
  logic [31:0]        state_theta;
  logic signed [31:0] state_dopp;
  logic [31:0]        code [3];
  logic signed [31:0] carrier_e1;
  logic signed [47:0] big_p [2];

  // Issue and count the port accesses
  logic        access_read [4];
  logic [3:0]  access_word [4];
  logic [5:0]  access_step [4];
  logic [63:0] access_data [4];

  always_comb begin
    for (int k = 0; k < 4; k++) begin
      automatic logic [3:0] index = access_index[k];
      automatic logic [3:0] write_number = index - read_count[k];
      automatic logic [1:0] slot_bit = k == 0 || k == 1 ? 2'd0 : 2'(k - 1);
      access_read[k] = index < read_count[k];
      access_step[k] = '0;
      if (access_read[k]) begin
        if (index == 4'd0) begin
          access_word[k] = 4'd0;
        end else if (k == 1 && index == 4'd1) begin
          access_word[k] = 4'd1;
        end else if (k == 1) begin
          access_word[k] = 4'd7 + {1'b0, op_slot[slot_bit], 2'b00} + index;
        end else begin
          access_word[k] = 4'd8 + {1'b0, op_slot[slot_bit], 2'b00} + index;
        end
      end else if (op_init) begin
        access_word[k] = write_number;
        access_step[k] = (k == 1 ? INIT_WRITE + 6'd1 : INIT_WRITE) + 6'(write_number);
      end else begin
        access_word[k] = k == 1 ? write_number : 4'd1;
        access_step[k] = UPDATE_WRITE + (k == 1 ? 6'(write_number) : 6'd0);
      end
      sp_req[k] = op_busy && index < read_count[k] + write_count[k] && (access_read[k] || step >= access_step[k]);
      sp_we[k] = !access_read[k];
      sp_addr[8*k +: 8] = {op_channel, access_word[k]};
      sp_wdata[64*k +: 64] = access_data[k];
      sp_wmask[64*k +: 64] = '1;
    end
  end

  // Write data straight from the registers that hold the results
  always_comb begin
    access_data[1] = access_word[1] == 4'd0 ? {state_iono, state_tau} : {state_dopp, state_theta};
    access_data[0] = access_word[0] == 4'd0 ? {code[0], 32'd0} : {code[0], carrier_e1};
    access_data[2] = access_word[2] == 4'd0 ? {code[1], 32'd0} : {code[1], big_p[0][31:0]};
    access_data[3] = access_word[3] == 4'd0 ? {code[2], 32'd0} : {code[2], big_p[1][31:0]};
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int k = 0; k < 4; k++) begin
        access_index[k] <= '0;
        return_index[k] <= '0;
      end
    end else begin
      for (int k = 0; k < 4; k++) begin
        if (start_update || start_init) begin
          access_index[k] <= '0;
          return_index[k] <= '0;
        end else begin
          if (sp_req[k] && sp_gnt[k]) begin
            access_index[k] <= access_index[k] + 4'd1;
          end
          if (sp_rvalid[k]) begin
            return_index[k] <= return_index[k] + 4'd1;
          end
        end
      end
    end
  end

  // Datapath clock, open only while an operation runs
  logic gclk;

  trk_clock_gate u_gate (
    .clk     (clk),
    .enable  (op_busy),
    .scan_en (scan_en),
    .gclk    (gclk)
  );

  // Read data, keeping only the fields and the taps 2 to 6 that are used
  // The tap registers later hold the interpolated values and the scaled code
  // rates, once the taps they replace have been used.
  logic [159:0]      taps [4];
  logic [5:0]        fraction;
  logic [4:0]        shift;
  logic              point_j [3];
  logic [13:0]       point_f [3];
  logic [31:0]       rate;
  logic [31:0]       tau_c;

  assign shift = 5'd10 + {2'b0, op_log2};

  // Multipliers
  logic [3:0]          small_load;
  logic signed [17:0]  small_a [4];
  logic signed [17:0]  small_b [4];
  logic signed [31:0]  small_c [4];
  logic signed [34:0]  small_p [4];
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
      .a      (small_a[m]),
      .b      (small_b[m]),
      .c      (small_c[m]),
      .p      (small_p[m])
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
      .a      (big_a[m]),
      .b      (big_b[m]),
      .c      (big_c[m]),
      .p      (big_p[m])
    );
  end

  // Datapath registers
  logic [7:0]         angle [2];
  logic signed [11:0] rotate_cos [2];
  logic signed [11:0] rotate_sin [2];
  logic signed [18:0] wide_prompt [2];
  logic signed [18:0] wide_difference [2];
  logic [19:0]        magnitude [2];
  logic signed [15:0] rotated_e6 [2];
  logic signed [15:0] rotated_l5 [2];
  logic signed [35:0] pair_sum [2];
  logic signed [36:0] norm_num;
  logic [5:0]         norm_lead;
  logic               norm_zero;
  logic signed [15:0] e_phase;
  logic signed [15:0] e_l5;
  logic signed [13:0] l5_term;
  logic signed [15:0] e_boc;
  logic signed [15:0] e_iono;
  logic signed [15:0] e_wide;
  logic signed [15:0] e_delay;

  // Select the multiplier operands of each step
  // A small multiplier takes a = x1 + x2 - y1 - y2 and b = bx - by. An
  // interpolation adds lo << 14 with lo = y1 - x2, which covers both the plain
  // taps and the early-minus-late taps of E6 and L5.
  logic signed [17:0] x1 [4];
  logic signed [17:0] x2 [4];
  logic signed [17:0] y1 [4];
  logic signed [17:0] y2 [4];
  logic signed [16:0] bx [4];
  logic signed [16:0] by [4];
  logic [13:0]        round [4];
  logic               interpolate;
  logic signed [15:0] e_delay_now;

  always_comb begin
    e_delay_now = clamp16(64'(e_wide) + 64'(e_boc));
    small_load = '0;
    interpolate = 1'b0;
    for (int m = 0; m < 4; m++) begin
      x1[m] = '0;
      x2[m] = '0;
      y1[m] = '0;
      y2[m] = '0;
      bx[m] = '0;
      by[m] = '0;
      round[m] = '0;
    end
    if (!op_init) begin
      case (step)
        // Interpolate E1: early in step 7, late in step 8, prompt in step 11
        6'd7, 6'd8, 6'd11: begin
          small_load = {4{advance}};
          interpolate = 1'b1;
          for (int m = 0; m < 4; m++) begin
            if (op_present[0]) begin
              case (step)
                6'd7: begin
                  x1[m] = window_tap(taps[m / 2], point_j[0], 1, m % 2);
                  y1[m] = window_tap(taps[m / 2], point_j[0], 0, m % 2);
                end
                6'd8: begin
                  x1[m] = window_tap(taps[m / 2], point_j[0], 3, m % 2);
                  y1[m] = window_tap(taps[m / 2], point_j[0], 2, m % 2);
                end
                default: begin
                  x1[m] = window_tap(taps[m / 2], point_j[0], 2, m % 2);
                  y1[m] = window_tap(taps[m / 2], point_j[0], 1, m % 2);
                end
              endcase
              bx[m] = 17'(point_f[0]);
            end
          end
        end
        // Interpolate E6 in step 9 and L5 in step 10, prompt and early-minus-late
        6'd9, 6'd10: begin
          automatic logic         l5 = step == 6'd10;
          automatic logic [159:0] band_taps = l5 ? taps[3] : taps[2];
          automatic logic         band_j = l5 ? point_j[2] : point_j[1];
          automatic logic [13:0]  band_f = l5 ? point_f[2] : point_f[1];
          small_load = {4{advance}};
          interpolate = 1'b1;
          if (l5 ? op_present[2] : op_present[1]) begin
            for (int q = 0; q < 2; q++) begin
              x1[q] = window_tap(band_taps, band_j, 2, q);
              y1[q] = window_tap(band_taps, band_j, 1, q);
              x1[2+q] = window_tap(band_taps, band_j, 1, q);
              x2[2+q] = window_tap(band_taps, band_j, 2, q);
              y1[2+q] = window_tap(band_taps, band_j, 0, q);
              y2[2+q] = window_tap(band_taps, band_j, 3, q);
              bx[q] = 17'(band_f);
              bx[2+q] = 17'(band_f);
            end
          end
        end
        // Rotate E6 and L5, the prompts straight from the product registers
        6'd12, 6'd13, 6'd14, 6'd15: begin
          automatic logic r = step == 6'd13 || step == 6'd15;
          automatic logic signed [17:0] value_i;
          automatic logic signed [17:0] value_q;
          small_load = {4{advance}};
          case (step)
            6'd12, 6'd13: begin
              value_i = lerp_value(small_p[0]);
              value_q = lerp_value(small_p[1]);
            end
            6'd14: begin
              value_i = taps[2][17:0];
              value_q = taps[2][145:128];
            end
            default: begin
              value_i = taps[3][17:0];
              value_q = taps[3][145:128];
            end
          endcase
          x1[0] = value_i;
          bx[0] = 17'(rotate_cos[r]);
          x1[1] = value_q;
          bx[1] = 17'(rotate_sin[r]);
          x1[2] = value_q;
          bx[2] = 17'(rotate_cos[r]);
          y2[3] = value_i;
          bx[3] = 17'(rotate_sin[r]);
        end
        // Form the L5 discriminator products
        6'd16: begin
          small_load = {4{advance}};
          for (int q = 0; q < 2; q++) begin
            x1[q] = q == 0 ? taps[3][17:0] : taps[3][145:128];
            bx[q] = 17'(tap16(taps[3], 4, q));
            x1[2+q] = 18'(tap16(taps[3], 4, q));
            bx[2+q] = 17'(tap16(taps[3], 4, q));
          end
        end
        // Square the E1 prompts, then form (E + L)(E - L) for both sets
        6'd17: begin
          small_load = {4{advance}};
          for (int m = 0; m < 4; m++) begin
            x1[m] = 18'(tap16(taps[m / 2], 4, m % 2));
            bx[m] = 17'(tap16(taps[m / 2], 4, m % 2));
          end
        end
        6'd18: begin
          small_load = {4{advance}};
          for (int m = 0; m < 4; m++) begin
            x1[m] = 18'(tap16(taps[m / 2], 2, m % 2));
            x2[m] = 18'(tap16(taps[m / 2], 6, m % 2));
            bx[m] = 17'(tap16(taps[m / 2], 2, m % 2));
            by[m] = 17'(tap16(taps[m / 2], 6, m % 2));
          end
        end
        // Form the wideband products, the powers one step before the cross terms
        6'd20: begin
          small_load = {{2{advance}}, 2'b00};
          for (int q = 0; q < 2; q++) begin
            x1[2+q] = 18'(wide_prompt[q]);
            bx[2+q] = 17'(wide_prompt[q]);
          end
        end
        6'd21: begin
          small_load = {2'b00, {2{advance}}};
          for (int q = 0; q < 2; q++) begin
            x1[q] = wide_difference[q][17:0];
            bx[q] = 17'(wide_prompt[q]);
          end
        end
        // Apply the loop gains, with the rounding constants as addends
        6'd22: begin
          small_load = {2'b00, {2{advance}}};
          x1[0] = {2'd0, gain_phase};
          bx[0] = 17'(e_phase);
          round[0] = 14'd8;
          x1[1] = {2'd0, gain_freq};
          bx[1] = 17'(e_phase);
          round[1] = 14'd8192;
        end
        6'd26: begin
          small_load = {2'b00, {2{advance}}};
          x1[0] = {2'd0, gain_code};
          bx[0] = 17'(e_delay_now);
          round[0] = 14'd2;
          x1[1] = {2'd0, gain_iono};
          bx[1] = 17'(e_iono);
          round[1] = 14'd32;
        end
        default: begin
        end
      endcase
    end
    for (int m = 0; m < 4; m++) begin
      automatic logic signed [17:0] low = y1[m] - x2[m];
      small_a[m] = x1[m] + x2[m] - y1[m] - y2[m];
      small_b[m] = 18'(bx[m]) - 18'(by[m]);
      small_c[m] = interpolate ? 32'(low) <<< 14 : {18'd0, round[m]};
    end
  end

  // Large multiplier operands
  // The gain products G_6 and G_5 stay in the product registers from steps 10
  // and 13 until the ionosphere error arrives in step 26.
  logic signed [15:0] theta_scale;

  assign theta_scale = 16'sd154 <<< op_log2;

  always_comb begin
    big_load = '0;
    for (int m = 0; m < 2; m++) begin
      big_a[m] = '0;
      big_b[m] = '0;
      big_c[m] = '0;
    end
    case (step)
      6'd0: begin
        big_load = {1'b0, advance};
        big_a[0] = R_BLOCK;
        big_b[0] = {op_gap, 4'd0};
      end
      6'd4: begin
        big_load = {2{advance}};
        big_a[0] = state_iono;
        big_b[0] = K_DELAY_E6;
        big_a[1] = state_iono;
        big_b[1] = K_DELAY_L5;
      end
      6'd5: begin
        big_load = {op_init ? 1'b0 : advance, advance};
        if (op_init) begin
          big_a[0] = state_dopp;
          big_b[0] = K_TENTH;
        end else begin
          big_a[0] = state_iono;
          big_b[0] = K_ROTATE_E6;
          big_a[1] = state_iono;
          big_b[1] = K_ROTATE_L5;
        end
      end
      6'd6: begin
        big_load = op_init ? 2'b00 : {2{advance}};
        big_a[0] = state_dopp;
        big_b[0] = K_TENTH;
        big_a[1] = state_dopp;
        big_b[1] = {op_gap, 4'd0};
      end
      6'd7, 6'd28: begin
        big_load = {2{advance}};
        if (op_init || step == 6'd28) begin
          big_a[0] = 32'(carrier_e1);
          big_b[0] = theta_scale;
          big_a[1] = 32'(carrier_e1);
          big_b[1] = 16'sd154;
        end else begin
          big_load = {1'b0, advance};
          big_a[0] = {16'd0, gain_iono};
          big_b[0] = K_DELAY_E6;
        end
      end
      6'd8, 6'd29: begin
        big_load = op_init || step == 6'd29 ? {2{advance}} : 2'b00;
        big_a[0] = 32'(carrier_e1);
        big_b[0] = 16'sd125;
        big_a[1] = 32'(carrier_e1);
        big_b[1] = 16'sd115;
      end
      6'd9: begin
        big_load = op_init ? 2'b00 : {advance, 1'b0};
        big_a[1] = 32'(big_p[1] >>> 16);
        big_b[1] = 16'sd154;
      end
      6'd10: begin
        big_load = op_init ? 2'b00 : {advance, 1'b0};
        big_a[1] = {16'd0, gain_iono};
        big_b[1] = K_DELAY_L5;
      end
      6'd26: begin
        big_load = op_init ? 2'b00 : {2{advance}};
        big_a[0] = big_p[0][31:0];
        big_b[0] = e_iono;
        big_c[0] = 21'sd524288;
        big_a[1] = big_p[1][31:0];
        big_b[1] = e_iono;
        big_c[1] = 21'sd524288;
      end
      default: begin
      end
    endcase
  end

  // Capture the read data, then hold the interpolated values in the tap registers
  // E1 writes early over tap 2, late over tap 6 and prompt over tap 4 of both
  // sets. E6 and L5 write the early-minus-late I over tap 2 and Q over tap 6,
  // and L5 its prompt over tap 4. Taps 5 of E6 and L5 take 5r and 10r.
  logic scale_step;

  assign scale_step = op_init ? step == 6'd9 : step == 6'd10;

  always_ff @(posedge gclk or negedge rst_n) begin
    if (!rst_n) begin
      for (int k = 0; k < 4; k++) begin
        taps[k] <= '0;
      end
    end else begin
      for (int k = 0; k < 4; k++) begin
        automatic logic [3:0] word = k == 1 ? return_index[k] - 4'd1 : return_index[k];
        if (sp_rvalid[k] && (k == 1 ? return_index[k] >= 4'd2 : return_index[k] != 4'd0)) begin
          case (word)
            4'd1: taps[k][63:0] <= sp_rdata[64*k +: 64];
            4'd2: taps[k][127:64] <= sp_rdata[64*k +: 64];
            default: taps[k][159:128] <= sp_rdata[64*k +: 32];
          endcase
        end
      end
      if (advance && scale_step) begin
        taps[2][127:96] <= rate + (rate << 2);
        taps[3][127:96] <= (rate << 1) + (rate << 3);
      end
      if (advance && !op_init) begin
        case (step)
          6'd10: begin
            taps[0][31:0] <= {lerp16(small_p[1]), lerp16(small_p[0])};
            taps[1][31:0] <= {lerp16(small_p[3]), lerp16(small_p[2])};
          end
          6'd11: begin
            taps[0][159:128] <= {lerp16(small_p[1]), lerp16(small_p[0])};
            taps[1][159:128] <= {lerp16(small_p[3]), lerp16(small_p[2])};
          end
          6'd12: begin
            taps[2][31:0] <= 32'(lerp_value(small_p[2]));
            taps[2][159:128] <= 32'(lerp_value(small_p[3]));
          end
          6'd13: begin
            taps[3][31:0] <= 32'(lerp_value(small_p[2]));
            taps[3][159:128] <= 32'(lerp_value(small_p[3]));
            taps[3][95:64] <= {lerp16(small_p[1]), lerp16(small_p[0])};
          end
          6'd14: begin
            taps[0][95:64] <= {lerp16(small_p[1]), lerp16(small_p[0])};
            taps[1][95:64] <= {lerp16(small_p[3]), lerp16(small_p[2])};
          end
          default: begin
          end
        endcase
      end
    end
  end

  // Look up one sine per step for the two rotations
  logic [7:0] sine_index;

  always_comb begin
    case (step)
      6'd9: sine_index = angle[0] + 8'd64;
      6'd10: sine_index = angle[0];
      6'd11: sine_index = angle[1] + 8'd64;
      default: sine_index = angle[1];
    endcase
  end

  // Loop state, code phases, rates and interpolation points
  // The E1 carrier register holds dopp_eff, then dq and at last 154 dq.
  logic               step_dopp;
  logic               step_nco;
  logic               step_rate;
  logic signed [31:0] delay_step;
  logic signed [31:0] iono_step;
  logic [31:0]        scaled_rate [3];
  logic               phase_carry;

  assign step_dopp = op_init ? step == 6'd5 : step == 6'd26;
  assign step_nco = op_init ? step == 6'd6 : step == 6'd27;
  assign step_rate = op_init ? step == 6'd8 : step == 6'd9;
  assign delay_step = 32'(small_p[0] >>> 2);
  assign iono_step = 32'(small_p[1] >>> 6);
  assign scaled_rate[0] = rate;
  assign scaled_rate[1] = taps[2][127:96];
  assign scaled_rate[2] = taps[3][127:96];

  // The product holds 154 dq 2^(s-10), so its low six bits and the E1 fraction
  // give the carry of ((154 dq) << s) + fraction past bit 16.
  assign phase_carry = {1'b0, big_p[0][5:0]} + {1'b0, op_present[0] && !op_init ? fraction : 6'd0} >= 7'd64;

  always_ff @(posedge gclk or negedge rst_n) begin
    if (!rst_n) begin
      state_tau <= '0;
      state_iono <= '0;
      state_theta <= '0;
      state_dopp <= '0;
      for (int b = 0; b < 3; b++) begin
        code[b] <= '0;
        point_j[b] <= 1'b0;
        point_f[b] <= '0;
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
      // Capture word 0 of every band and the two state words
      for (int k = 0; k < 4; k++) begin
        if (sp_rvalid[k] && return_index[k] == 4'd0) begin
          if (k == 1) begin
            state_tau <= sp_rdata[95:64];
            state_iono <= sp_rdata[127:96];
          end else begin
            code[k == 0 ? 0 : k - 1] <= sp_rdata[64*k+32 +: 32];
          end
          if (k == 0) begin
            fraction <= sp_rdata[15:10];
          end
        end
      end
      if (sp_rvalid[1] && return_index[1] == 4'd1) begin
        state_theta <= sp_rdata[95:64];
        state_dopp <= sp_rdata[127:96];
      end

      // Code rates of an init pass, once word 0 has been written
      for (int k = 0; k < 4; k++) begin
        if (k != 1 && op_init && sp_req[k] && sp_gnt[k] && access_word[k] == 4'd0 && !access_read[k]) begin
          code[k == 0 ? 0 : k - 1] <= scaled_rate[k == 0 ? 0 : k - 1];
        end
      end

      if (advance) begin
        if (step_dopp) begin
          carrier_e1 <= state_dopp + (op_init ? 32'd0 : 32'(small_p[0] >>> 4));
        end
        if (step_nco) begin
          carrier_e1 <= (carrier_e1 >>> 12) + $signed({31'd0, carrier_e1[11]});
        end
        if (step_rate) begin
          rate <= R_NOM + 32'(big_p[0] >>> 30);
        end
        case (step)
          6'd4: begin
            state_tau <= state_tau + big_p[0][31:0];
            code[0] <= state_iono + (op_present[0] ? code[0] : 32'd0);
          end
          6'd5: begin
            code[0] <= state_tau - code[0];
            code[1] <= (state_tau << 2) + state_tau - (op_present[1] ? code[1] : 32'd0);
            code[2] <= (state_tau << 3) + (state_tau << 1) - (op_present[2] ? code[2] : 32'd0);
          end
          6'd6: begin
            {point_j[0], point_f[0]} <= tap_point(code[0], 1'b0);
          end
          6'd7: begin
            code[1] <= code[1] - (big_p[0][45:14] << 2) - big_p[0][45:14];
            code[2] <= code[2] - (big_p[1][45:14] << 3) - (big_p[1][45:14] << 1);
          end
          6'd8: begin
            {point_j[1], point_f[1]} <= tap_point(code[1], 1'b0);
            {point_j[2], point_f[2]} <= tap_point(code[2], 1'b1);
            angle[0] <= big_p[0][34:27] + {7'd0, big_p[0][26]};
            angle[1] <= big_p[1][34:27] + {7'd0, big_p[1][26]};
          end
          6'd9: begin
            rotate_cos[0] <= sine(sine_index);
          end
          6'd10: begin
            rotate_sin[0] <= sine(sine_index);
            if (op_init) begin
              state_tau <= state_tau + (rate << shift);
              state_theta <= state_theta + 32'(big_p[0] >>> 6) + {31'd0, phase_carry};
              carrier_e1 <= big_p[1][31:0];
            end
          end
          6'd11: begin
            rotate_cos[1] <= sine(sine_index);
          end
          6'd12: begin
            rotate_sin[1] <= sine(sine_index);
            if (!op_init) begin
              state_theta <= state_theta + 32'(big_p[1] >>> 6);
            end
          end
          6'd25: begin
            state_dopp <= state_dopp + 32'(small_p[1] >>> 14);
          end
          6'd29: begin
            tau_c <= state_tau + delay_step;
            state_tau <= state_tau + delay_step;
            state_iono <= state_iono + iono_step;
            code[0] <= code[0] + delay_step - iono_step;
            code[1] <= code[1] - (32'(big_p[0] >>> 20) << 2) - 32'(big_p[0] >>> 20);
            code[2] <= code[2] - (32'(big_p[1] >>> 20) << 3) - (32'(big_p[1] >>> 20) << 1);
          end
          6'd30: begin
            state_tau <= state_tau + (rate << shift);
            code[1] <= code[1] + (delay_step << 2) + delay_step;
            code[2] <= code[2] + (delay_step << 3) + (delay_step << 1);
          end
          6'd31: begin
            state_theta <= state_theta + 32'(big_p[0] >>> 6) + {31'd0, phase_carry};
            carrier_e1 <= big_p[1][31:0];
            for (int b = 0; b < 3; b++) begin
              code[b] <= scaled_rate[b] + (op_present[b] ? 32'($signed(code[b]) >>> shift) : 32'd0);
            end
          end
          default: begin
          end
        endcase
      end
    end
  end

  // Normalise a discriminator on the leading one of its denominator
  function automatic logic signed [15:0] normalize(input logic signed [36:0] num, input logic [5:0] lead, input logic zero);
    if (zero) begin
      return 16'sd0;
    end
    return clamp16((64'(num) <<< 12) >>> lead);
  endfunction

  // Band sums, discriminators and their normalisation
  // Every step adds two operands at most. A pair sum of products is registered
  // before it is used, and each normalisation takes the leading one of its
  // denominator in one step and the shift in the next.
  logic [5:0] prompt_lead;

  assign prompt_lead = leading_one(64'(magnitude[0]));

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
    end else if (advance && !op_init) begin
      // Add the products in pairs
      if ((step >= 6'd15 && step <= 6'd21) || step == 6'd24) begin
        pair_sum[0] <= 36'(small_p[0]) + 36'(small_p[1]);
      end
      if ((step >= 6'd15 && step <= 6'd21) || step == 6'd23) begin
        pair_sum[1] <= 36'(small_p[2]) + 36'(small_p[3]);
      end

      case (step)
        // Sum the rotated prompts into the E1 prompt
        6'd16: begin
          for (int q = 0; q < 2; q++) begin
            wide_prompt[q] <= 19'(tap16(taps[0], 4, q)) + 19'(pair_sum[q] >>> 11);
            rotated_e6[q] <= clamp16(64'(pair_sum[q] >>> 11));
          end
        end
        6'd17: begin
          for (int q = 0; q < 2; q++) begin
            automatic logic signed [18:0] rotated = 19'(pair_sum[q] >>> 11);
            automatic logic signed [18:0] sum = wide_prompt[q] + rotated;
            automatic logic signed [18:0] negated = -wide_prompt[q] - rotated;
            wide_prompt[q] <= sum;
            magnitude[q] <= 20'(sum[18] ? negated : sum);
            rotated_l5[q] <= clamp16(64'(pair_sum[q] >>> 11));
          end
        end
        // Sum the rotated early-minus-late, and find the prompt magnitude
        6'd18: begin
          for (int q = 0; q < 2; q++) begin
            wide_difference[q] <= 19'(pair_sum[q] >>> 11);
          end
          if (magnitude[0] >= magnitude[1]) begin
            magnitude[0] <= magnitude[0] + (magnitude[1] >> 1);
          end else begin
            magnitude[0] <= magnitude[1] + (magnitude[0] >> 1);
          end
        end
        // Scale the prompt, then the early-minus-late, so that the magnitude lies in [2^13, 2^14)
        6'd19: begin
          automatic logic signed [31:0] scaled_i = (32'(wide_prompt[0]) <<< 13) >>> prompt_lead;
          automatic logic signed [31:0] scaled_q = (32'(wide_prompt[1]) <<< 13) >>> prompt_lead;
          for (int q = 0; q < 2; q++) begin
            wide_difference[q] <= wide_difference[q] + 19'(pair_sum[q] >>> 11);
          end
          wide_prompt[0] <= 19'($signed(scaled_i[14:0]));
          wide_prompt[1] <= 19'($signed(scaled_q[14:0]));
          if (!wide_prompt[0][18]) begin
            e_phase <= 16'($signed(scaled_q[14:0]));
          end else if (!scaled_q[14]) begin
            e_phase <= 16'sd32767;
          end else begin
            e_phase <= -16'sd32768;
          end
        end
        // Start e_l5 on the L5 products
        6'd20: begin
          for (int q = 0; q < 2; q++) begin
            wide_difference[q] <= 19'(clamp18((64'(wide_difference[q]) <<< 13) >>> prompt_lead));
          end
          norm_num <= 37'(pair_sum[0]);
          norm_lead <= leading_one(64'(pair_sum[1]));
          norm_zero <= pair_sum[1] == '0;
        end
        // Finish e_l5 and start e_boc on the E1 powers
        6'd21: begin
          e_l5 <= normalize(norm_num, norm_lead, norm_zero);
          norm_num <= 37'(pair_sum[0]) + 37'(pair_sum[1]);
        end
        6'd22: begin
          l5_term <= 14'((19'(e_l5) + (19'(e_l5) <<< 2)) >>> 5);
          norm_lead <= leading_one(64'(norm_num));
          norm_zero <= norm_num == '0;
          norm_num <= 37'(pair_sum[0]) + 37'(pair_sum[1]);
        end
        6'd23: begin
          e_boc <= normalize(norm_num, norm_lead, norm_zero);
        end
        // Form e_iono and start e_wide on the wideband power
        6'd24: begin
          if (op_present[0] && op_present[2]) begin
            e_iono <= clamp16(64'(e_boc) - 64'(l5_term));
          end else begin
            e_iono <= '0;
          end
          norm_lead <= leading_one(64'(pair_sum[1]));
          norm_zero <= pair_sum[1] == '0;
        end
        6'd25: begin
          e_wide <= normalize(37'(pair_sum[0]), norm_lead, norm_zero);
        end
        6'd26: begin
          e_delay <= e_delay_now;
        end
        default: begin
        end
      endcase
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
