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

  localparam logic [5:0] LAST_UPDATE = 6'd31;
  localparam logic [5:0] LAST_INIT = 6'd12;
  localparam logic [5:0] FIRST_INIT_WRITE = 6'd10;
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
  function automatic logic signed [15:0] window_tap(input logic [159:0] window, input logic high, input int position, input int part);
    if (high) begin
      return window[32*(position+1) + 16*part +: 16];
    end
    return window[32*position + 16*part +: 16];
  endfunction

  function automatic logic signed [15:0] sat16(input logic signed [47:0] x);
    if (x > 48'sd32767) begin
      return 16'sd32767;
    end
    if (x < -48'sd32768) begin
      return -16'sd32768;
    end
    return 16'(x);
  endfunction

  function automatic logic signed [17:0] sat18(input logic signed [47:0] x);
    if (x > 48'sd131071) begin
      return 18'sd131071;
    end
    if (x < -48'sd131072) begin
      return -18'sd131072;
    end
    return 18'(x);
  endfunction

  function automatic logic [5:0] leading_one(input logic [35:0] x);
    logic [5:0] position;
    position = 6'd0;
    for (int n = 0; n < 36; n++) begin
      if (x[n]) begin
        position = 6'(n);
      end
    end
    return position;
  endfunction

  function automatic logic signed [15:0] normalize(input logic signed [35:0] num, input logic [5:0] lead, input logic zero);
    logic signed [47:0] shifted;
    if (zero) begin
      return 16'sd0;
    end
    if (lead <= 6'd12) begin
      shifted = 48'(num) <<< (6'd12 - lead);
    end else begin
      shifted = 48'(num) >>> (lead - 6'd12);
    end
    return sat16(shifted);
  endfunction

  function automatic logic signed [17:0] lerp_out(input logic signed [35:0] product);
    return 18'(product >>> 14);
  endfunction

  function automatic logic [14:0] tap_point(input logic signed [31:0] offset, input logic half_chip);
    logic signed [17:0] x;
    if (half_chip) begin
      x = 18'sd65536 - 18'(offset >>> 17);
    end else begin
      x = 18'sd65536 - 18'(offset >>> 16);
    end
    if (x < 18'sd49152) begin
      x = 18'sd49152;
    end
    if (x > 18'sd81919) begin
      x = 18'sd81919;
    end
    return {x[16], x[13:0]};
  endfunction

  function automatic logic signed [20:0] nco_step(input logic signed [31:0] dopp);
    logic signed [32:0] rounded;
    rounded = 33'(dopp) + 33'sd2048;
    return 21'(rounded >>> 12);
  endfunction

  function automatic logic [31:0] carrier_rate(input logic signed [20:0] step, input logic [1:0] band);
    case (band)
      2'd0: carrier_rate = 32'(32'(step) * 32'sd154);
      2'd1: carrier_rate = 32'(32'(step) * 32'sd125);
      default: carrier_rate = 32'(32'(step) * 32'sd115);
    endcase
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
  logic [1:0]  entry_state [NCH];
  logic [2:0]  entry_present [NCH];
  logic [2:0]  entry_slot [NCH];
  logic [8:0]  entry_age [NCH];
  logic [15:0] start_block [NCH];
  logic [15:0] next_dump [NCH];
  logic [15:0] pred_blk [NCH];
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
  logic [15:0] op_gap;
  logic [6:0]  op_latency;
  logic        rates_checked;
  logic [5:0]  step;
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
  logic        stall;
  logic        advance;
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
        hit = dump_valid[lane] && dump_ch[4*lane +: 4] == 4'(c) && dump_blk[16*lane +: 16] == next_dump[c];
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
  assign abort = op_busy && op_init && pick_found && step < FIRST_INIT_WRITE && return_index[1] == 4'd2;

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
          next_dump[c] <= next_congruent(skip_base, 4'(c));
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
            start_block[c] <= op_block;
            next_dump[c] <= op_block + interval - 16'd1;
            pred_blk[c] <= op_block + interval - 16'd1;
            ready[c] <= !restart_pending[c];
          end else begin
            next_dump[c] <= op_block + interval;
            pred_blk[c] <= op_block + interval;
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
    assign ch_start[16*c +: 16] = start_block[c];
    assign ch_next_dump[16*c +: 16] = next_dump[c];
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
  always_comb begin
    stall = 1'b0;
    if (op_init) begin
      if (step == 6'd4 && return_index[1] < 4'd1) begin
        stall = 1'b1;
      end
      if (step == 6'd5 && return_index[1] < 4'd2) begin
        stall = 1'b1;
      end
    end else begin
      if (step == 6'd4 && (return_index[1] < 4'd1 || (op_present[0] && return_index[0] < 4'd1)
                           || (op_present[1] && return_index[2] < 4'd1) || (op_present[2] && return_index[3] < 4'd1))) begin
        stall = 1'b1;
      end
      if (step == 6'd8 && (return_index[0] != read_count[0] || return_index[2] != read_count[2]
                           || return_index[3] != read_count[3] || return_index[1] < read_count[1] - 4'd1)) begin
        stall = 1'b1;
      end
      if (step == 6'd9 && return_index[1] != read_count[1]) begin
        stall = 1'b1;
      end
    end
  end

  assign last_step = op_init ? LAST_INIT : LAST_UPDATE;
  assign advance = op_busy && !stall && step != last_step;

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
      if (advance) begin
        step <= step + 6'd1;
      end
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
        op_block <= next_dump[pick];
        op_mask <= ch_mask[3*pick +: 3];
        op_present <= entry_present[pick] & ch_mask[3*pick +: 3];
        op_slot <= entry_slot[pick];
        op_log2 <= dump_log2;
        op_gap <= next_dump[pick] - pred_blk[pick];
        op_latency <= 7'(entry_age[pick]) + 7'd1;
        rates_checked <= 1'b0;
        step <= '0;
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

  // Issue and count the port accesses
  logic        access_read [4];
  logic [3:0]  access_word [4];
  logic [5:0]  access_step [4];
  logic [63:0] access_data [4];

  logic [31:0] code_rate [3];
  logic signed [31:0] offset [3];
  logic signed [20:0] dq;
  logic [31:0] tau_new;
  logic [31:0] iono_new;
  logic [31:0] theta_new;
  logic [31:0] dopp_new;

  always_comb begin
    for (int k = 0; k < 4; k++) begin
      automatic logic [3:0] index = access_index[k];
      automatic logic [3:0] write_number = index - read_count[k];
      automatic logic [1:0] slot_bit = k == 0 || k == 1 ? 2'd0 : 2'(k - 1);
      automatic logic [1:0] band = k == 0 || k == 1 ? 2'd0 : 2'(k - 1);
      access_read[k] = index < read_count[k];
      access_step[k] = '0;
      if (access_read[k]) begin
        if (index == 4'd0) begin
          access_word[k] = 4'd0;
        end else if (k == 1 && index == read_count[1] - 4'd1) begin
          access_word[k] = 4'd1;
        end else begin
          access_word[k] = 4'd8 + {1'b0, op_slot[slot_bit], 2'b00} + index;
        end
      end else if (op_init) begin
        access_word[k] = write_number;
        access_step[k] = (k == 1 ? 6'd11 : 6'd10) + 6'(write_number);
      end else begin
        access_word[k] = k == 1 ? write_number : 4'd1;
        access_step[k] = 6'd30 + (k == 1 ? 6'(write_number) : 6'd0);
      end
      if (k == 1) begin
        access_data[k] = access_word[k] == 4'd0 ? {iono_new, tau_new} : {dopp_new, theta_new};
      end else begin
        access_data[k] = access_word[k] == 4'd0 ? {offset[band], 32'd0} : {code_rate[band], carrier_rate(dq, band)};
      end
      sp_req[k] = op_busy && index < read_count[k] + write_count[k] && (access_read[k] || step >= access_step[k]);
      sp_we[k] = !access_read[k];
      sp_addr[8*k +: 8] = {op_channel, access_word[k]};
      sp_wdata[64*k +: 64] = access_data[k];
      sp_wmask[64*k +: 64] = '1;
    end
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
  logic [31:0]  code_phase [4];
  logic [15:0]  carrier_fraction;
  logic [159:0] taps [4];
  logic [63:0]  state_word0;
  logic [63:0]  state_word1;

  always_ff @(posedge gclk or negedge rst_n) begin
    if (!rst_n) begin
      for (int k = 0; k < 4; k++) begin
        code_phase[k] <= '0;
        taps[k] <= '0;
      end
      carrier_fraction <= '0;
      state_word0 <= '0;
      state_word1 <= '0;
    end else begin
      for (int k = 0; k < 4; k++) begin
        if (sp_rvalid[k]) begin
          if (return_index[k] == 4'd0) begin
            if (k == 1) begin
              state_word0 <= sp_rdata[64*k +: 64];
            end else begin
              code_phase[k] <= sp_rdata[64*k+32 +: 32];
            end
            if (k == 0) begin
              carrier_fraction <= sp_rdata[15:0];
            end
          end else if (k == 1 && return_index[k] == read_count[1] - 4'd1) begin
            state_word1 <= sp_rdata[64*k +: 64];
          end else if (return_index[k] == 4'd3) begin
            taps[k][159:128] <= sp_rdata[64*k +: 32];
          end else if (return_index[k][1]) begin
            taps[k][127:64] <= sp_rdata[64*k +: 64];
          end else begin
            taps[k][63:0] <= sp_rdata[64*k +: 64];
          end
        end
      end
    end
  end

  // Loop state as read
  logic [31:0] state_tau;
  logic signed [31:0] state_iono;
  logic [31:0] state_theta;
  logic signed [31:0] state_dopp;
  logic [4:0]  shift;

  assign state_tau = state_word0[31:0];
  assign state_iono = state_word0[63:32];
  assign state_theta = state_word1[31:0];
  assign state_dopp = state_word1[63:32];
  assign shift = 5'd10 + {2'b0, op_log2};

  // Scale the L1 advance of one interval, 154 dq 2^(s-10), on a large multiplier
  logic signed [15:0] theta_scale;
  logic               theta_unit;

  assign theta_scale = 16'sd154 <<< op_log2;
  assign theta_unit = op_init;

  // Multipliers
  logic [3:0]          small_load;
  logic [1:0]          big_load;
  logic signed [17:0]  small_a [4];
  logic signed [16:0]  small_b [4];
  logic signed [31:0]  small_c [4];
  logic signed [35:0]  small_p [4];
  logic signed [31:0]  big_a [2];
  logic signed [15:0]  big_b [2];
  logic signed [31:0]  big_c [2];
  logic signed [48:0]  big_p [2];

  for (genvar m = 0; m < 4; m++) begin : small_unit
    trk_combiner_multiply #(
      .A_WIDTH (18),
      .B_WIDTH (17),
      .C_WIDTH (32),
      .SPLIT   (8)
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
      .C_WIDTH (32),
      .SPLIT   (8)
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
  logic [31:0]        tau_k;
  logic [31:0]        theta_k;
  logic               point_j [3];
  logic [13:0]        point_f [3];
  logic [7:0]         angle_index [2];
  logic signed [11:0] sine_value;
  logic signed [11:0] rotate_cos [2];
  logic signed [11:0] rotate_sin [2];
  logic [31:0]        gain_delay [2];
  logic [31:0]        rate_e1;
  logic signed [15:0] e1_early [2];
  logic signed [15:0] e1_prompt [2];
  logic signed [15:0] e1_late [2];
  logic signed [15:0] quad_early [2];
  logic signed [15:0] quad_prompt [2];
  logic signed [15:0] quad_late [2];
  logic signed [15:0] l5_prompt [2];
  logic signed [17:0] e6_difference [2];
  logic signed [17:0] l5_difference [2];
  logic signed [16:0] rotated_e6 [2];
  logic signed [16:0] rotated_l5 [2];
  logic signed [17:0] rotated_difference [2];
  logic signed [18:0] wide_prompt [2];
  logic signed [18:0] wide_difference [2];
  logic [4:0]         lead;
  logic signed [14:0] prompt_norm [2];
  logic signed [15:0] e_phase;
  logic signed [35:0] l5_num;
  logic [35:0]        l5_den;
  logic signed [15:0] e_l5;
  logic signed [35:0] power_difference;
  logic [35:0]        power_sum;
  logic [5:0]         power_lead;
  logic               power_zero;
  logic signed [15:0] e_boc;
  logic signed [35:0] wide_num;
  logic [35:0]        wide_pair;
  logic [5:0]         wide_lead;
  logic               wide_zero;
  logic signed [15:0] e_delay;
  logic [31:0]        dopp_eff;
  logic [31:0]        tau_c;

  // Look up one sine per step for the two rotations
  logic [7:0] sine_index;

  always_comb begin
    case (step)
      6'd10: sine_index = angle_index[0];
      6'd11: sine_index = angle_index[0] + 8'd64;
      6'd12: sine_index = angle_index[1];
      default: sine_index = angle_index[1] + 8'd64;
    endcase
    sine_value = sine(sine_index);
  end

  // Share one normalising shift between e_l5 (step 21) and e_boc (step 24). Its
  // inputs come from registers and it loads registers only, so that no path runs
  // through it from one step into another.
  logic signed [35:0] product_sum;
  logic signed [35:0] product_pair;
  logic [5:0]         lead_now;
  logic [5:0]         l5_lead;
  logic signed [35:0] norm_num;
  logic [5:0]         norm_lead;
  logic               norm_zero;
  logic signed [15:0] norm_out;

  always_comb begin
    product_sum = small_p[0] + small_p[1] + small_p[2] + small_p[3];
    product_pair = small_p[2] + small_p[3];
    if (step == 6'd23) begin
      lead_now = leading_one(power_sum);
    end else begin
      lead_now = leading_one(wide_pair);
    end
    l5_lead = leading_one(l5_den);
    if (step == 6'd21) begin
      norm_num = l5_num;
      norm_lead = l5_lead;
      norm_zero = l5_den == '0;
    end else begin
      norm_num = power_difference;
      norm_lead = power_lead;
      norm_zero = power_zero;
    end
    norm_out = normalize(norm_num, norm_lead, norm_zero);
  end

  // Form the errors that feed the loop gains
  logic signed [15:0] e_wide_now;
  logic signed [15:0] e_delay_now;
  logic signed [15:0] e_iono_now;
  logic signed [17:0] difference_norm [2];
  logic [4:0]         magnitude_lead;

  always_comb begin
    e_wide_now = normalize(wide_num, wide_lead, wide_zero);
    e_delay_now = sat16(48'(e_wide_now) + 48'(e_boc));
    if (op_present[0] && op_present[2]) begin
      e_iono_now = sat16(48'(e_boc) - ((48'(e_l5) * 48'sd5) >>> 5));
    end else begin
      e_iono_now = 16'sd0;
    end
    for (int q = 0; q < 2; q++) begin
      if (lead <= 5'd13) begin
        difference_norm[q] = sat18(48'(wide_difference[q]) <<< (5'd13 - lead));
      end else begin
        difference_norm[q] = sat18(48'(wide_difference[q]) >>> (lead - 5'd13));
      end
    end
  end

  // Find the leading one of the wideband prompt magnitude
  always_comb begin
    automatic logic [18:0] absolute_i = wide_prompt[0][18] ? 19'(-wide_prompt[0]) : 19'(wide_prompt[0]);
    automatic logic [18:0] absolute_q = wide_prompt[1][18] ? 19'(-wide_prompt[1]) : 19'(wide_prompt[1]);
    automatic logic [19:0] magnitude;
    if (absolute_i >= absolute_q) begin
      magnitude = {1'b0, absolute_i} + {2'b0, absolute_q[18:1]};
    end else begin
      magnitude = {1'b0, absolute_q} + {2'b0, absolute_i[18:1]};
    end
    if (magnitude == '0) begin
      magnitude_lead = 5'd13;
    end else begin
      magnitude_lead = 5'(leading_one(36'(magnitude)));
    end
  end

  // Select the multiplier operands of each step
  always_comb begin
    automatic logic signed [17:0] low;
    automatic logic signed [17:0] high;
    automatic logic signed [17:0] early_value;
    automatic logic signed [17:0] late_value;
    small_load = '0;
    big_load = '0;
    for (int m = 0; m < 4; m++) begin
      small_a[m] = '0;
      small_b[m] = '0;
      small_c[m] = '0;
    end
    for (int m = 0; m < 2; m++) begin
      big_a[m] = '0;
      big_b[m] = '0;
      big_c[m] = '0;
    end

    if (op_init) begin
      case (step)
        6'd4: begin
          big_load = {2{advance}};
          big_a[0] = state_iono;
          big_b[0] = K_DELAY_E6;
          big_a[1] = state_iono;
          big_b[1] = K_DELAY_L5;
        end
        6'd5: begin
          big_load = {2{advance}} & 2'b01;
          big_a[0] = state_dopp;
          big_b[0] = K_TENTH;
        end
        6'd6: begin
          big_load = {2{advance}} & 2'b10;
          big_a[1] = 32'(dq);
          big_b[1] = theta_scale;
        end
        default: begin
        end
      endcase
    end else begin
      case (step)
        6'd0: begin
          big_load = {2{advance}};
          big_a[0] = R_BLOCK;
          big_b[0] = op_gap;
          big_a[1] = {16'd0, gain_iono};
          big_b[1] = K_DELAY_E6;
        end
        6'd1: begin
          big_load = {2{advance}} & 2'b10;
          big_a[1] = {16'd0, gain_iono};
          big_b[1] = K_DELAY_L5;
        end
        6'd4: begin
          big_load = {2{advance}};
          big_a[0] = state_iono;
          big_b[0] = K_DELAY_E6;
          big_a[1] = state_iono;
          big_b[1] = K_DELAY_L5;
        end
        6'd5: begin
          big_load = {2{advance}};
          big_a[0] = state_iono;
          big_b[0] = K_ROTATE_E6;
          big_a[1] = state_iono;
          big_b[1] = K_ROTATE_L5;
        end
        6'd8: begin
          small_load = {4{advance}};
          for (int q = 0; q < 2; q++) begin
            low = 18'(window_tap(taps[0], point_j[0], 0, q));
            high = 18'(window_tap(taps[0], point_j[0], 1, q));
            small_a[q] = high - low;
            small_b[q] = {3'd0, point_f[0]};
            small_c[q] = 32'(low) <<< 14;
            low = 18'(window_tap(taps[0], point_j[0], 1, q));
            high = 18'(window_tap(taps[0], point_j[0], 2, q));
            small_a[2+q] = high - low;
            small_b[2+q] = {3'd0, point_f[0]};
            small_c[2+q] = 32'(low) <<< 14;
          end
        end
        6'd9: begin
          small_load = {4{advance}};
          big_load = {2{advance}};
          big_a[0] = state_dopp;
          big_b[0] = K_TENTH;
          big_a[1] = state_dopp;
          big_b[1] = op_gap;
          for (int q = 0; q < 2; q++) begin
            low = 18'(window_tap(taps[0], point_j[0], 2, q));
            high = 18'(window_tap(taps[0], point_j[0], 3, q));
            small_a[q] = high - low;
            small_b[q] = {3'd0, point_f[0]};
            small_c[q] = 32'(low) <<< 14;
            low = 18'(window_tap(taps[1], point_j[0], 0, q));
            high = 18'(window_tap(taps[1], point_j[0], 1, q));
            small_a[2+q] = high - low;
            small_b[2+q] = {3'd0, point_f[0]};
            small_c[2+q] = 32'(low) <<< 14;
          end
        end
        6'd10, 6'd11: begin
          automatic logic [1:0] k = step == 6'd10 ? 2'd2 : 2'd3;
          automatic logic [1:0] b = step == 6'd10 ? 2'd1 : 2'd2;
          small_load = {4{advance}};
          for (int q = 0; q < 2; q++) begin
            low = 18'(window_tap(taps[k], point_j[b], 1, q));
            high = 18'(window_tap(taps[k], point_j[b], 2, q));
            small_a[q] = high - low;
            small_b[q] = {3'd0, point_f[b]};
            small_c[q] = 32'(low) <<< 14;
            early_value = 18'(window_tap(taps[k], point_j[b], 0, q));
            late_value = 18'(window_tap(taps[k], point_j[b], 2, q));
            low = early_value - late_value;
            early_value = 18'(window_tap(taps[k], point_j[b], 1, q));
            late_value = 18'(window_tap(taps[k], point_j[b], 3, q));
            high = early_value - late_value;
            small_a[2+q] = high - low;
            small_b[2+q] = {3'd0, point_f[b]};
            small_c[2+q] = 32'(low) <<< 14;
          end
        end
        6'd12: begin
          small_load = {4{advance}};
          for (int q = 0; q < 2; q++) begin
            low = 18'(window_tap(taps[1], point_j[0], 1, q));
            high = 18'(window_tap(taps[1], point_j[0], 2, q));
            small_a[q] = high - low;
            small_b[q] = {3'd0, point_f[0]};
            small_c[q] = 32'(low) <<< 14;
            low = 18'(window_tap(taps[1], point_j[0], 2, q));
            high = 18'(window_tap(taps[1], point_j[0], 3, q));
            small_a[2+q] = high - low;
            small_b[2+q] = {3'd0, point_f[0]};
            small_c[2+q] = 32'(low) <<< 14;
          end
        end
        6'd13, 6'd14, 6'd15, 6'd16: begin
          automatic logic r = !(step == 6'd13 || step == 6'd15);
          automatic logic signed [17:0] value_i;
          automatic logic signed [17:0] value_q;
          small_load = {4{advance}};
          if (step == 6'd13) begin
            big_load = {2{advance}} & 2'b10;
            big_a[1] = 32'(big_p[1] >>> 16);
            big_b[1] = 16'sd154;
          end
          // Take the prompts from the product registers, one step before they are loaded
          case (step)
            6'd13: begin
              value_i = op_present[1] ? lerp_out(small_p[0]) : 18'sd0;
              value_q = op_present[1] ? lerp_out(small_p[1]) : 18'sd0;
            end
            6'd14: begin
              value_i = op_present[2] ? lerp_out(small_p[0]) : 18'sd0;
              value_q = op_present[2] ? lerp_out(small_p[1]) : 18'sd0;
            end
            6'd15: begin
              value_i = e6_difference[0];
              value_q = e6_difference[1];
            end
            default: begin
              value_i = l5_difference[0];
              value_q = l5_difference[1];
            end
          endcase
          small_a[0] = value_i;
          small_b[0] = 17'(rotate_cos[r]);
          small_a[1] = value_q;
          small_b[1] = 17'(rotate_sin[r]);
          small_a[2] = value_q;
          small_b[2] = 17'(rotate_cos[r]);
          small_a[3] = value_i;
          small_b[3] = -17'(rotate_sin[r]);
        end
        6'd17: begin
          small_load = {4{advance}};
          small_a[0] = l5_difference[0];
          small_b[0] = 17'(l5_prompt[0]);
          small_a[1] = l5_difference[1];
          small_b[1] = 17'(l5_prompt[1]);
          small_a[2] = 18'(l5_prompt[0]);
          small_b[2] = 17'(l5_prompt[0]);
          small_a[3] = 18'(l5_prompt[1]);
          small_b[3] = 17'(l5_prompt[1]);
        end
        6'd18: begin
          small_load = {4{advance}};
          for (int q = 0; q < 2; q++) begin
            small_a[q] = 18'(e1_early[q]) - 18'(e1_late[q]);
            small_b[q] = 17'(e1_early[q]) + 17'(e1_late[q]);
            small_a[2+q] = 18'(quad_early[q]) - 18'(quad_late[q]);
            small_b[2+q] = 17'(quad_early[q]) + 17'(quad_late[q]);
          end
        end
        6'd19: begin
          small_load = {4{advance}};
          for (int q = 0; q < 2; q++) begin
            small_a[q] = 18'(e1_prompt[q]);
            small_b[q] = 17'(e1_prompt[q]);
            small_a[2+q] = 18'(quad_prompt[q]);
            small_b[2+q] = 17'(quad_prompt[q]);
          end
        end
        6'd20: begin
          small_load = {4{advance}};
          small_a[0] = difference_norm[0];
          small_b[0] = 17'(prompt_norm[0]);
          small_a[1] = difference_norm[1];
          small_b[1] = 17'(prompt_norm[1]);
          small_a[2] = 18'(prompt_norm[0]);
          small_b[2] = 17'(prompt_norm[0]);
          small_a[3] = 18'(prompt_norm[1]);
          small_b[3] = 17'(prompt_norm[1]);
        end
        6'd21: begin
          small_load = {4{advance}} & 4'b0011;
          small_a[0] = {2'd0, gain_phase};
          small_b[0] = 17'(e_phase);
          small_c[0] = 32'sd8;
          small_a[1] = {2'd0, gain_freq};
          small_b[1] = 17'(e_phase);
          small_c[1] = 32'sd8192;
        end
        6'd25: begin
          small_load = {4{advance}} & 4'b0011;
          big_load = {2{advance}};
          small_a[0] = {2'd0, gain_code};
          small_b[0] = 17'(e_delay_now);
          small_c[0] = 32'sd2;
          small_a[1] = {2'd0, gain_iono};
          small_b[1] = 17'(e_iono_now);
          small_c[1] = 32'sd32;
          big_a[0] = gain_delay[0];
          big_b[0] = e_iono_now;
          big_c[0] = 32'sd524288;
          big_a[1] = gain_delay[1];
          big_b[1] = e_iono_now;
          big_c[1] = 32'sd524288;
        end
        6'd26: begin
          big_load = {2{advance}} & 2'b01;
          big_a[0] = 32'(dq);
          big_b[0] = theta_scale;
        end
        default: begin
        end
      endcase
    end
  end

  // Shared results of both operations
  logic        theta_step;
  logic [15:0] phase_fraction;
  logic        phase_carry;

  // The product holds 154 dq 2^(s-10), so its low six bits and the E1 fraction
  // give the carry of ((154 dq) << s) + fraction past bit 16.
  assign theta_step = op_init ? step == 6'd9 : step == 6'd29;
  assign phase_fraction = !op_init && op_present[0] ? carrier_fraction : 16'd0;
  assign phase_carry = ({1'b0, big_p[theta_unit][5:0], 10'd0} + {1'b0, phase_fraction}) >= 17'h10000;

  always_ff @(posedge gclk or negedge rst_n) begin
    if (!rst_n) begin
      for (int b = 0; b < 3; b++) begin
        code_rate[b] <= '0;
      end
      tau_new <= '0;
      iono_new <= '0;
      theta_new <= '0;
      dopp_new <= '0;
      tau_k <= '0;
      theta_k <= '0;
      rate_e1 <= '0;
      dopp_eff <= '0;
      dq <= '0;
    end else if (advance) begin
      if (theta_step) begin
        theta_new <= theta_k + 32'(big_p[theta_unit] >>> 6) + {31'd0, phase_carry};
      end
      if (op_init) begin
        case (step)
          6'd5: begin
            dq <= nco_step(state_dopp);
            theta_k <= state_theta;
            iono_new <= state_iono;
            dopp_new <= state_dopp;
          end
          6'd9: begin
            rate_e1 <= R_NOM + 32'(big_p[0] >>> 30);
          end
          6'd10: begin
            code_rate[0] <= rate_e1;
            code_rate[1] <= 32'(5 * rate_e1);
            code_rate[2] <= 32'(10 * rate_e1);
            tau_new <= state_tau + (rate_e1 << shift);
          end
          default: begin
          end
        endcase
      end else begin
        case (step)
          6'd4: begin
            tau_k <= state_tau + big_p[0][31:0];
          end
          6'd13: begin
            rate_e1 <= R_NOM + 32'(big_p[0] >>> 30);
          end
          6'd16: begin
            theta_k <= state_theta + 32'(big_p[1] >>> 6);
          end
          6'd24: begin
            automatic logic [31:0] dopp_integral = state_dopp + 32'(small_p[1] >>> 14);
            dopp_new <= dopp_integral;
            dopp_eff <= dopp_integral + 32'(small_p[0] >>> 4);
          end
          6'd25: begin
            dq <= nco_step(dopp_eff);
          end
          6'd28: begin
            iono_new <= state_iono + 32'(small_p[1] >>> 6);
          end
          6'd29: begin
            if (op_present[0]) begin
              code_rate[0] <= rate_e1 + 32'(offset[0] >>> shift);
            end else begin
              code_rate[0] <= rate_e1;
            end
            tau_new <= tau_c + (rate_e1 << shift);
            if (op_present[1]) begin
              code_rate[1] <= 32'(5 * rate_e1) + 32'(offset[1] >>> shift);
            end else begin
              code_rate[1] <= 32'(5 * rate_e1);
            end
            if (op_present[2]) begin
              code_rate[2] <= 32'(10 * rate_e1) + 32'(offset[2] >>> shift);
            end else begin
              code_rate[2] <= 32'(10 * rate_e1);
            end
          end
          default: begin
          end
        endcase
      end
    end
  end

  // Update datapath
  always_ff @(posedge gclk or negedge rst_n) begin
    if (!rst_n) begin
      for (int b = 0; b < 3; b++) begin
        offset[b] <= '0;
        point_j[b] <= 1'b0;
        point_f[b] <= '0;
      end
      for (int q = 0; q < 2; q++) begin
        rotate_cos[q] <= '0;
        angle_index[q] <= '0;
        rotate_sin[q] <= '0;
        gain_delay[q] <= '0;
        e1_early[q] <= '0;
        e1_prompt[q] <= '0;
        e1_late[q] <= '0;
        quad_early[q] <= '0;
        quad_prompt[q] <= '0;
        quad_late[q] <= '0;
        l5_prompt[q] <= '0;
        e6_difference[q] <= '0;
        l5_difference[q] <= '0;
        rotated_e6[q] <= '0;
        rotated_l5[q] <= '0;
        rotated_difference[q] <= '0;
        wide_prompt[q] <= '0;
        wide_difference[q] <= '0;
        prompt_norm[q] <= '0;
      end
      lead <= '0;
      e_phase <= '0;
      l5_num <= '0;
      l5_den <= '0;
      e_l5 <= '0;
      power_difference <= '0;
      power_sum <= '0;
      power_lead <= '0;
      power_zero <= 1'b0;
      e_boc <= '0;
      wide_num <= '0;
      wide_pair <= '0;
      wide_lead <= '0;
      wide_zero <= 1'b0;
      e_delay <= '0;
      tau_c <= '0;
    end else if (advance && op_init) begin
      case (step)
        6'd4: begin
          offset[0] <= state_tau - state_iono;
        end
        6'd7: begin
          offset[1] <= 32'(5 * (state_tau - big_p[0][45:14]));
          offset[2] <= 32'(10 * (state_tau - big_p[1][45:14]));
        end
        default: begin
        end
      endcase
    end else if (advance) begin
      case (step)
        6'd3: begin
          gain_delay[0] <= big_p[1][31:0];
        end
        6'd4: begin
          offset[0] <= state_tau + big_p[0][31:0] - state_iono - code_phase[0];
          gain_delay[1] <= big_p[1][31:0];
        end
        6'd5: begin
          automatic logic [14:0] point = tap_point(offset[0], 1'b0);
          point_j[0] <= point[14];
          point_f[0] <= point[13:0];
          offset[1] <= 32'(5 * tau_k) - code_phase[2];
          offset[2] <= 32'(10 * tau_k) - code_phase[3];
        end
        6'd7: begin
          offset[1] <= offset[1] - 32'(5 * big_p[0][45:14]);
          offset[2] <= offset[2] - 32'(10 * big_p[1][45:14]);
        end
        6'd9: begin
          automatic logic [14:0] point_e6 = tap_point(offset[1], 1'b0);
          automatic logic [14:0] point_l5 = tap_point(offset[2], 1'b1);
          point_j[1] <= point_e6[14];
          point_f[1] <= point_e6[13:0];
          point_j[2] <= point_l5[14];
          point_f[2] <= point_l5[13:0];
          angle_index[0] <= 8'((big_p[0][34:26] + 9'd1) >> 1);
          angle_index[1] <= 8'((big_p[1][34:26] + 9'd1) >> 1);
        end
        6'd10: begin
          rotate_sin[0] <= sine_value;
        end
        6'd11: begin
          rotate_cos[0] <= sine_value;
          for (int q = 0; q < 2; q++) begin
            e1_early[q] <= op_present[0] ? 16'(lerp_out(small_p[q])) : 16'sd0;
            e1_prompt[q] <= op_present[0] ? 16'(lerp_out(small_p[2+q])) : 16'sd0;
          end
        end
        6'd12: begin
          rotate_sin[1] <= sine_value;
          for (int q = 0; q < 2; q++) begin
            e1_late[q] <= op_present[0] ? 16'(lerp_out(small_p[q])) : 16'sd0;
            quad_early[q] <= op_present[0] ? 16'(lerp_out(small_p[2+q])) : 16'sd0;
          end
        end
        6'd13: begin
          rotate_cos[1] <= sine_value;
          for (int q = 0; q < 2; q++) begin
            e6_difference[q] <= op_present[1] ? lerp_out(small_p[2+q]) : 18'sd0;
          end
        end
        6'd14: begin
          for (int q = 0; q < 2; q++) begin
            l5_prompt[q] <= op_present[2] ? 16'(lerp_out(small_p[q])) : 16'sd0;
            l5_difference[q] <= op_present[2] ? lerp_out(small_p[2+q]) : 18'sd0;
          end
        end
        6'd15: begin
          for (int q = 0; q < 2; q++) begin
            quad_prompt[q] <= op_present[0] ? 16'(lerp_out(small_p[q])) : 16'sd0;
            quad_late[q] <= op_present[0] ? 16'(lerp_out(small_p[2+q])) : 16'sd0;
          end
        end
        6'd16: begin
          rotated_e6[0] <= 17'((small_p[0] + small_p[1]) >>> 11);
          rotated_e6[1] <= 17'((small_p[2] + small_p[3]) >>> 11);
        end
        6'd17: begin
          rotated_l5[0] <= 17'((small_p[0] + small_p[1]) >>> 11);
          rotated_l5[1] <= 17'((small_p[2] + small_p[3]) >>> 11);
          wide_prompt[0] <= 19'((small_p[0] + small_p[1] + ((36'(e1_prompt[0]) + 36'(rotated_e6[0])) <<< 11)) >>> 11);
          wide_prompt[1] <= 19'((small_p[2] + small_p[3] + ((36'(e1_prompt[1]) + 36'(rotated_e6[1])) <<< 11)) >>> 11);
        end
        6'd18: begin
          rotated_difference[0] <= 18'((small_p[0] + small_p[1]) >>> 11);
          rotated_difference[1] <= 18'((small_p[2] + small_p[3]) >>> 11);
          lead <= magnitude_lead;
        end
        6'd19: begin
          wide_difference[0] <= 19'((small_p[0] + small_p[1] + (36'(rotated_difference[0]) <<< 11)) >>> 11);
          wide_difference[1] <= 19'((small_p[2] + small_p[3] + (36'(rotated_difference[1]) <<< 11)) >>> 11);
          for (int q = 0; q < 2; q++) begin
            if (lead <= 5'd13) begin
              prompt_norm[q] <= 15'(wide_prompt[q] <<< (5'd13 - lead));
            end else begin
              prompt_norm[q] <= 15'(wide_prompt[q] >>> (lead - 5'd13));
            end
          end
        end
        6'd20: begin
          l5_num <= small_p[0] + small_p[1];
          l5_den <= small_p[2] + small_p[3];
          if (!prompt_norm[0][14]) begin
            e_phase <= 16'(prompt_norm[1]);
          end else if (!prompt_norm[1][14]) begin
            e_phase <= 16'sd32767;
          end else begin
            e_phase <= -16'sd32768;
          end
        end
        6'd21: begin
          e_l5 <= norm_out;
          power_difference <= product_sum;
        end
        6'd22: begin
          power_sum <= product_sum;
        end
        6'd23: begin
          power_lead <= lead_now;
          power_zero <= power_sum == '0;
          wide_num <= small_p[0] + small_p[1];
          wide_pair <= product_pair;
        end
        6'd24: begin
          e_boc <= norm_out;
          wide_lead <= lead_now;
          wide_zero <= wide_pair == '0;
        end
        6'd25: begin
          e_delay <= e_delay_now;
        end
        6'd28: begin
          automatic logic signed [31:0] tau_step = 32'(small_p[0] >>> 2);
          automatic logic signed [31:0] iono_step = 32'(small_p[1] >>> 6);
          tau_c <= tau_k + tau_step;
          offset[0] <= offset[0] + tau_step - iono_step;
          offset[1] <= offset[1] + 32'(5 * (tau_step - 32'(big_p[0] >>> 20)));
          offset[2] <= offset[2] + 32'(10 * (tau_step - 32'(big_p[1] >>> 20)));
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
  assign rec_data[127:64] = {iono_new, tau_new};
  assign rec_data[191:128] = {dopp_new, theta_new};
  assign rec_data[255:192] = {sat16(48'(rotated_e6[1])), sat16(48'(rotated_e6[0])), e1_prompt[1], e1_prompt[0]};
  assign rec_data[319:256] = {e_l5, e_boc, sat16(48'(rotated_l5[1])), sat16(48'(rotated_l5[0]))};
  assign rec_data[383:320] = {e_phase, e_delay, tau_c};

endmodule
