// Tisdale-TRK top-level testbench

module tisdale_trk_tb;

  timeunit 1ns;
  timeprecision 1ps;

  // Case file sizes
  localparam int PARAM_WORDS = 20;
  localparam int STREAM_WORDS = 65536;
  localparam int CHIP_WORDS = 65536;
  localparam int RING_LINES = 4096;
  localparam int RECORD_BEATS = 6;
  localparam int RECORD_LINES = 6144;
  localparam int RECORD_MAX = RECORD_LINES / RECORD_BEATS;

  // Positions in params.hex
  localparam int P_CYCLES = 0;
  localparam int P_START = 1;
  localparam int P_GAP = 4;
  localparam int P_CORE_RESET = 10;
  localparam int P_RING_RESET = 12;
  localparam int P_AXIS_READY = 14;
  localparam int P_CODE_READY = 15;
  localparam int P_CODE_LATENCY = 16;
  localparam int P_SEED = 17;
  localparam int P_RECORDS = 18;
  localparam int P_RING_COUNT = 19;

  // Time base
  localparam int RESET_CYCLES = 16;
  localparam longint WORD_SPACING = 13392;
  localparam realtime RING_HALF_PERIOD = 20.0;

  // Bench limits
  localparam int MAX_OUTSTANDING = 4;
  localparam int RING_TRIES = 100;
  localparam int RING_POLLS = 32;
  localparam int RING_RETURN_LIMIT = 32;
  localparam int RING_BACKOFF = 4;
  localparam int RING_RESET_SETTLE = 4;
  localparam int RESYNC_RECORDS = 8;
  localparam int SHOWN_ERRORS = 20;
  localparam longint RELEASE_GUARD = 100;
  localparam longint SETTLE_CYCLES = 1000;
  localparam longint DRAIN_CYCLES = 6000;
  localparam int LINGER_CYCLES = 500;
  localparam longint WATCHDOG_CYCLES = 60000;
  localparam longint PROGRESS_CYCLES = 5000;

  // Record timing. The model's event cycles are nominal, and its case
  // generator keeps competing events at least MODEL_GUARD cycles apart, so a
  // dump may land that far from the model's cycle. The combine then takes at
  // most COMBINE_LIMIT cycles, the record is offered one cycle after it, and
  // the header is in the output register one cycle after that.
  localparam longint MODEL_GUARD = 40;
  localparam longint COMBINE_LIMIT = 48;
  localparam longint OFFER_CYCLES = 2;

  // Ring frames and registers
  localparam logic [7:0] NODE_ADDRESS = 8'h54;
  localparam logic [7:0] CMD_POLL = 8'h00;
  localparam logic [7:0] CMD_WRITE = 8'h01;
  localparam logic [7:0] CMD_READ = 8'h02;
  localparam logic [15:0] REG_ID = 16'h0000;
  localparam logic [15:0] REG_CONFIG = 16'h0001;
  localparam logic [15:0] REG_STATUS = 16'h0008;
  localparam logic [15:0] REG_DROP_COUNT = 16'h0009;
  localparam logic [15:0] REG_BLOCK = 16'h000A;
  localparam logic [15:0] REG_CHANNEL = 16'h0010;
  localparam logic [15:0] REG_LANE = 16'h0040;
  localparam logic [31:0] ID_VALUE = 32'h54524B31;
  localparam logic [31:0] ANY_VALUE = 32'hFFFFFFFF;
  localparam logic [31:0] MISSING = 32'hFFFFFFFF;
  localparam int CODE_ERROR_BIT = 16;

  // Records
  localparam logic [15:0] MARKER = 16'hA55A;
  localparam logic [31:0] STRAY_CHIPS = 32'h5A5A_A5A5;

  // Ports
  logic core_clk;
  logic core_rst_n;
  logic [7:0] smp_e1_data;
  logic smp_e1_valid;
  logic [7:0] smp_e6_data;
  logic smp_e6_valid;
  logic [7:0] smp_l5_data;
  logic smp_l5_valid;
  logic code_req_valid;
  logic code_req_ready;
  logic [5:0] code_req_channel;
  logic code_rsp_valid;
  logic code_rsp_ready;
  logic [31:0] code_rsp_chips;
  logic [63:0] m_axis_tdata;
  logic m_axis_tvalid;
  logic m_axis_tlast;
  logic m_axis_tready;
  logic ring_clk;
  logic ring_rst_n;
  logic [7:0] ring_in_data;
  logic ring_in_valid;
  logic [7:0] ring_out_data;
  logic ring_out_valid;
  logic scan_en;
  logic test_mode;
  logic [7:0] scan_in;
  logic [7:0] scan_out;

  // Set the lane count only when the build defines it, because a netlist has
  // no parameter to set
`ifdef LANES_PER_BAND
  tisdale_trk #(
    .LANES_PER_BAND (`LANES_PER_BAND)
  ) dut (
`else
  tisdale_trk dut (
`endif
    .core_clk (core_clk),
    .core_rst_n (core_rst_n),
    .smp_e1_data (smp_e1_data),
    .smp_e1_valid (smp_e1_valid),
    .smp_e6_data (smp_e6_data),
    .smp_e6_valid (smp_e6_valid),
    .smp_l5_data (smp_l5_data),
    .smp_l5_valid (smp_l5_valid),
    .code_req_valid (code_req_valid),
    .code_req_ready (code_req_ready),
    .code_req_channel (code_req_channel),
    .code_rsp_valid (code_rsp_valid),
    .code_rsp_ready (code_rsp_ready),
    .code_rsp_chips (code_rsp_chips),
    .m_axis_tdata (m_axis_tdata),
    .m_axis_tvalid (m_axis_tvalid),
    .m_axis_tlast (m_axis_tlast),
    .m_axis_tready (m_axis_tready),
    .ring_clk (ring_clk),
    .ring_rst_n (ring_rst_n),
    .ring_in_data (ring_in_data),
    .ring_in_valid (ring_in_valid),
    .ring_out_data (ring_out_data),
    .ring_out_valid (ring_out_valid),
    .scan_en (scan_en),
    .test_mode (test_mode),
    .scan_in (scan_in),
    .scan_out (scan_out)
  );

  // Run settings
  string test_name = "workload";
  string case_root = "tests/cases";
  string case_dir;
  real period_ns = 7.30;
  realtime core_half_period;
  logic [31:0] params [PARAM_WORDS];
  longint run_cycles;
  int unsigned random_state;
  logic loaded = 1'b0;

  // Case data
  logic [8:0] stream_e1 [STREAM_WORDS];
  logic [8:0] stream_e6 [STREAM_WORDS];
  logic [8:0] stream_l5 [STREAM_WORDS];
  logic [32:0] chips [CHIP_WORDS];
  logic [31:0] chip_base [64];
  logic [31:0] ring_script [RING_LINES];
  logic [63:0] expected [RECORD_LINES];
  logic [31:0] update_start [RECORD_MAX];
  int record_count;
  int ring_count;
  logic [31:0] code_stall [2];

  // Sample streams
  logic [7:0] smp_data [3];
  logic [2:0] smp_valid;
  longint stream_word [3];
  logic [2:0] stream_ended;

  // Code generator
  logic [5:0] pending_channel [$];
  longint pending_due [$];
  int unsigned chip_next [64];
  logic response_shown = 1'b0;
  logic response_stray = 1'b0;
  logic request_held = 1'b0;
  logic [5:0] request_held_channel;
  int code_requests = 0;
  int code_responses = 0;
  int chips_overrun = 0;
  int strays_taken = 0;

  // Measurement records
  logic [63:0] beats [16];
  int beat_count = 0;
  int record_index = 0;
  int records_matched = 0;
  int records_wrong = 0;
  int records_extra = 0;
  int records_lost = 0;
  int risk_end = 0;
  logic after_core_reset = 1'b0;
  longint header_cycle = 0;
  logic header_queued = 1'b0;
  longint last_beat_edge = -1;
  int records_mistimed = 0;
  logic beat_held = 1'b0;
  logic [63:0] held_data;
  logic held_last;

  // Ring receiver
  logic [7:0] incoming [16];
  int incoming_count = 0;
  logic [7:0] answer_bytes [$];
  int answer_length [$];
  logic rewind_armed = 1'b0;
  logic [15:0] rewind_address;
  logic [31:0] rewind_data;
  logic [2:0] channel_mask [16];

  // Ring master
  int ring_next = 0;
  logic ring_done = 1'b0;
  logic frame_cut = 1'b0;
  int ring_ticks_since_reset = 1000;
  logic ring_reset_done = 1'b0;
  logic core_probe_done = 1'b0;
  logic probe_pending = 1'b0;
  int reads_matched = 0;
  int reads_wrong = 0;
  int ring_failures = 0;
  longint ring_edges = 0;

  // Register values written, and the last write whose handshake may be under way
  logic [31:0] written [logic [15:0]];
  logic write_live = 1'b0;
  logic [15:0] write_address;
  logic [31:0] write_data;
  logic write_old_known;
  logic [31:0] write_old;
  logic write_status_seen = 1'b0;
  logic [7:0] write_status;
  longint write_status_edge;
  logic readback_pending = 1'b0;

  // Verdict
  int errors = 0;
  string first_failure = "";

  // Time base
  logic released = 1'b0;
  logic ring_release_n = 1'b0;
  logic ring_reset_n = 1'b1;
  longint cycle = -1;
  int reset_edges = 0;
  logic core_reset_seen = 1'b0;
  logic core_reset_acted = 1'b0;
  logic ring_reset_seen = 1'b0;
  logic ring_reset_acted = 1'b0;
  realtime core_release_time = 0.0;
  realtime core_reset_time = 0.0;
  logic core_release_known = 1'b0;

  assign ring_rst_n = ring_release_n & ring_reset_n;

  // Scan held off
  assign scan_en = 1'b0;
  assign test_mode = 1'b0;
  assign scan_in = 8'h00;

  function automatic void fail(input string reason);
    errors++;
    if (first_failure == "")
      first_failure = reason;
    if (errors <= SHOWN_ERRORS)
      $display("ERROR [cycle %0d] %s", cycle, reason);
    if (errors == SHOWN_ERRORS)
      $display("bench: further errors are counted, not shown");
  endfunction

  function automatic int unsigned next_random();
    random_state ^= random_state << 13;
    random_state ^= random_state >> 17;
    random_state ^= random_state << 5;
    return random_state;
  endfunction

  function automatic logic chance(input logic [31:0] percent);
    return (next_random() % 100) < percent;
  endfunction

  function automatic string register_name(input logic [15:0] address);
    if (address == REG_ID)
      return "ID";
    if (address == REG_CONFIG)
      return "CONFIG";
    if (address >= 16'h0002 && address <= 16'h0005)
      return $sformatf("GAIN[%0d]", address - 16'h0002);
    if (address == REG_STATUS)
      return "STATUS";
    if (address == REG_DROP_COUNT)
      return "DROP_COUNT";
    if (address == REG_BLOCK)
      return "BLOCK";
    if (address >= REG_CHANNEL && address < REG_CHANNEL + 16'h0010)
      return $sformatf("CHANNEL[%0d]", address - REG_CHANNEL);
    if (address >= REG_LANE && address < REG_LANE + 16'h0018)
      return $sformatf("%s[%0d]", address[0] ? "LANE_BUSY" : "LANE_SAMPLES", (address - REG_LANE) >> 1);
    if (address[15] && address[0])
      return $sformatf("STATE[%0d][%0d].high", address[10:9], address[8:1]);
    if (address[15])
      return $sformatf("STATE[%0d][%0d].low", address[10:9], address[8:1]);
    return $sformatf("register 0x%04h", address);
  endfunction

  // Load the case
  initial begin
    int file;

    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("cases=%s", case_root));
    void'($value$plusargs("period_ns=%f", period_ns));
    case_dir = {case_root, "/", test_name};
    $display("bench: run %s from %s, core period %0.3f ns", test_name, case_dir, period_ns);

    for (int n = 0; n < STREAM_WORDS; n++) begin
      stream_e1[n] = 9'h100;
      stream_e6[n] = 9'h100;
      stream_l5[n] = 9'h100;
    end
    for (int n = 0; n < CHIP_WORDS; n++)
      chips[n] = {1'b1, 32'h0};
    for (int n = 0; n < PARAM_WORDS; n++)
      params[n] = MISSING;
    for (int n = 0; n < 64; n++)
      chip_base[n] = MISSING;
    for (int n = 0; n < RING_LINES; n++)
      ring_script[n] = MISSING;
    for (int n = 0; n < RECORD_LINES; n++)
      expected[n] = {2{MISSING}};
    for (int n = 0; n < RECORD_MAX; n++)
      update_start[n] = MISSING;

    $readmemh($sformatf("%s/params.hex", case_dir), params);
    $readmemh($sformatf("%s/stream_e1.hex", case_dir), stream_e1);
    $readmemh($sformatf("%s/stream_e6.hex", case_dir), stream_e6);
    $readmemh($sformatf("%s/stream_l5.hex", case_dir), stream_l5);
    $readmemh($sformatf("%s/chips.hex", case_dir), chips);
    $readmemh($sformatf("%s/chip_base.hex", case_dir), chip_base);
    $readmemh($sformatf("%s/ring.hex", case_dir), ring_script);
    $readmemh($sformatf("%s/records.hex", case_dir), expected);

    // Read the model's update start of every record, which times its check
    file = $fopen($sformatf("%s/update_start.hex", case_dir), "r");
    if (file == 0) begin
      fail($sformatf("%s/update_start.hex is missing, so record timing cannot be checked", case_dir));
    end else begin
      $fclose(file);
      $readmemh($sformatf("%s/update_start.hex", case_dir), update_start);
    end

    // Read the optional code generator stall (start cycle and length)
    code_stall[0] = 32'h0;
    code_stall[1] = 32'h0;
    file = $fopen($sformatf("%s/code_stall.hex", case_dir), "r");
    if (file != 0) begin
      $fclose(file);
      $readmemh($sformatf("%s/code_stall.hex", case_dir), code_stall);
      $display("bench: code generator stalls at cycle %0d for %0d cycles", code_stall[0], code_stall[1]);
    end

    run_cycles = longint'(params[P_CYCLES]);
    record_count = int'(params[P_RECORDS]);
    ring_count = int'(params[P_RING_COUNT]);
    random_state = params[P_SEED];
    void'($value$plusargs("seed=%d", random_state));
    if (random_state == 0)
      random_state = 32'h1234_5678;
    if (record_count * RECORD_BEATS > RECORD_LINES)
      fail($sformatf("%0d records exceed the bench's %0d", record_count, RECORD_LINES / RECORD_BEATS));
    if (ring_count * 4 > RING_LINES)
      fail($sformatf("%0d ring transactions exceed the bench's %0d", ring_count, RING_LINES / 4));
    $display("bench: %0d cycles, %0d records expected, %0d ring transactions", run_cycles, record_count, ring_count);
    $display("bench: ready m_axis %0d%%, code_req %0d%%, code latency 1 to %0d, seed %0d",
             params[P_AXIS_READY], params[P_CODE_READY], params[P_CODE_LATENCY], params[P_SEED]);
    if (params[P_CORE_RESET + 1] != 0)
      $display("bench: core reset at cycle %0d for %0d cycles", params[P_CORE_RESET], params[P_CORE_RESET + 1]);
    if (params[P_RING_RESET + 1] != 0)
      $display("bench: ring reset at cycle %0d for %0d cycles", params[P_RING_RESET], params[P_RING_RESET + 1]);

    // Check that every file held what params.hex promises
    for (int n = 0; n < PARAM_WORDS; n++) begin
      if (params[n] == MISSING)
        fail($sformatf("params.hex has no value %0d", n));
    end
    if (params[P_RECORDS] != MISSING && params[P_RECORDS] != 0 && expected[RECORD_BEATS * (params[P_RECORDS] - 1)] == {2{MISSING}})
      fail("records.hex is shorter than params.hex says");
    if (params[P_RECORDS] != MISSING && params[P_RECORDS] != 0 && params[P_RECORDS] <= RECORD_MAX
        && update_start[params[P_RECORDS] - 1] == MISSING)
      fail("update_start.hex is shorter than params.hex says");
    if (params[P_RING_COUNT] != MISSING && params[P_RING_COUNT] != 0 && ring_script[4 * (params[P_RING_COUNT] - 1)] == MISSING)
      fail("ring.hex is shorter than params.hex says");
    if (errors != 0) begin
      $display("BENCH FAIL case %s is incomplete: %s", case_dir, first_failure);
      $finish;
    end
    loaded = 1'b1;
  end

  // Core clock
  initial begin
    core_clk = 1'b0;
    void'($value$plusargs("period_ns=%f", period_ns));
    core_half_period = period_ns / 2.0;
    forever begin
      #(core_half_period);
      core_clk = ~core_clk;
    end
  end

  // Ring clock, free running and never aligned to the core clock
  initial begin
    ring_clk = 1'b0;
    forever begin
      #(RING_HALF_PERIOD);
      ring_clk = ~ring_clk;
    end
  end

  // Cycle count and reset state at the core edge
  always @(posedge core_clk) begin
    if (released)
      cycle++;
    else
      reset_edges++;
    core_reset_acted = core_reset_seen;
    core_reset_seen = !core_rst_n;
    if (!core_reset_seen)
      core_reset_acted = 1'b0;
    if (params[P_CORE_RESET + 1] != 0 && cycle == longint'(params[P_CORE_RESET]) + longint'(params[P_CORE_RESET + 1]) - 1) begin
      core_release_time = $realtime + core_half_period;
      core_release_known = 1'b1;
    end
    if (released && cycle == run_cycles)
      $display("FIGURE traffic_end_ns %0d", longint'($realtime));
    if (released && cycle % PROGRESS_CYCLES == 0 && cycle > 0)
      $display("bench: cycle %0d, %0d of %0d records, %0d of %0d ring transactions",
               cycle, record_index, record_count, ring_next, ring_count);
  end

  always @(posedge ring_clk) begin
    ring_edges++;
    ring_reset_acted = ring_reset_seen;
    ring_reset_seen = !ring_rst_n;
    if (!ring_reset_seen)
      ring_reset_acted = 1'b0;
  end

  function automatic logic core_reset_at(input longint at);
    longint start = longint'(params[P_CORE_RESET]);
    longint length = longint'(params[P_CORE_RESET + 1]);
    return length != 0 && at >= start && at < start + length;
  endfunction

  // Sample streams

  assign smp_e1_data = smp_data[0];
  assign smp_e6_data = smp_data[1];
  assign smp_l5_data = smp_data[2];
  assign smp_e1_valid = smp_valid[0];
  assign smp_e6_valid = smp_valid[1];
  assign smp_l5_valid = smp_valid[2];

  function automatic logic [8:0] stream_at(input int band, input longint n);
    if (n >= longint'(STREAM_WORDS))
      return 9'h100;
    case (band)
      0: return stream_e1[n[15:0]];
      1: return stream_e6[n[15:0]];
      default: return stream_l5[n[15:0]];
    endcase
  endfunction

  function automatic longint word_cycle(input int band, input longint n);
    return longint'(params[P_START + band]) + (n * WORD_SPACING) / 1000;
  endfunction

  function automatic void drive_streams(input longint at);
    for (int band = 0; band < 3; band++) begin
      logic [8:0] word;
      longint gap_start = longint'(params[P_GAP + 2 * band]);
      longint gap_length = longint'(params[P_GAP + 2 * band + 1]);
      smp_valid[band] = 1'b0;
      if (!stream_ended[band] && word_cycle(band, stream_word[band]) == at) begin
        word = stream_at(band, stream_word[band]);
        if (word[8]) begin
          stream_ended[band] = 1'b1;
          $display("bench: stream %0d ends at word %0d, cycle %0d", band, stream_word[band], at);
        end else begin
          if (!(gap_length != 0 && at >= gap_start && at < gap_start + gap_length)) begin
            smp_valid[band] = 1'b1;
            smp_data[band] = word[7:0];
          end
          stream_word[band]++;
        end
      end
    end
  endfunction

  // Code generator

  function automatic void rewind_channel(input int channel);
    for (int band = 0; band < 3; band++)
      chip_next[{band[1:0], channel[3:0]}] = chip_base[{band[1:0], channel[3:0]}];
  endfunction

  function automatic logic [31:0] next_chips(input logic [5:0] channel);
    logic [32:0] word;
    int unsigned line = chip_next[channel];
    if (chip_base[channel] == MISSING)
      fail($sformatf("chip_base.hex has no line for channel %0d/%0d", channel[5:4], channel[3:0]));
    word = line < CHIP_WORDS ? chips[line] : {1'b1, 32'h0};
    chip_next[channel] = line + 1;
    if (word[32]) begin
      if (chips_overrun == 0)
        $display("bench: note: channel %0d/%0d asked past the end of chips.hex, given zeros",
                 channel[5:4], channel[3:0]);
      chips_overrun++;
      return 32'h0;
    end
    return word[31:0];
  endfunction

  function automatic void serve_code_port(input longint at, input logic reset_now, input logic reset_next, input logic released_now);
    logic request_fire;
    logic response_fire;
    logic stalled;
    int latency;

    // Check the tracker side against its reset
    if (reset_now && core_reset_acted) begin
      assert (!code_req_valid)
      else fail("code_req_valid high during core reset");
      assert (!code_rsp_ready)
      else fail("code_rsp_ready high during core reset");
    end

    // Check that a held request stays put
    if (request_held && !reset_now) begin
      assert (code_req_valid && code_req_channel == request_held_channel)
      else fail($sformatf("code request for %0d/%0d changed or dropped before it was taken",
                          request_held_channel[5:4], request_held_channel[3:0]));
    end

    // Drop everything while in reset
    if (reset_next) begin
      pending_channel.delete();
      pending_due.delete();
      response_shown = 1'b0;
      response_stray = 1'b0;
      request_held = 1'b0;
      code_rsp_valid = 1'b0;
      code_req_ready = chance(params[P_CODE_READY]);
      return;
    end

    // Offer one response with nothing outstanding after a core reset
    if (released_now) begin
      response_shown = 1'b1;
      response_stray = 1'b1;
      code_rsp_valid = 1'b1;
      code_rsp_chips = STRAY_CHIPS;
      code_req_ready = 1'b1;
      $display("bench: cycle %0d, stray code response offered after core reset", at);
    end else begin
      code_req_ready = chance(params[P_CODE_READY]);
    end

    // Show the oldest response once its latency has passed, except in a stall
    stalled = code_stall[1] != 0 && at >= longint'(code_stall[0]) && at < longint'(code_stall[0]) + longint'(code_stall[1]);
    if (!response_shown && !stalled && pending_channel.size() != 0 && pending_due[0] <= at) begin
      response_shown = 1'b1;
      code_rsp_valid = 1'b1;
      code_rsp_chips = next_chips(pending_channel[0]);
    end
    assert (!response_shown || response_stray || pending_channel.size() != 0)
    else fail("bench code generator answered with no request");

    // Transfers at the coming edge
    request_fire = code_req_valid && code_req_ready;
    response_fire = response_shown && code_rsp_ready;

    if (response_fire) begin
      if (response_stray) begin
        $display("bench: cycle %0d, stray code response taken", at);
        strays_taken++;
      end else begin
        void'(pending_channel.pop_front());
        void'(pending_due.pop_front());
        code_responses++;
      end
      response_shown = 1'b0;
      response_stray = 1'b0;
    end

    if (request_fire) begin
      if (code_req_channel[5:4] == 2'd3)
        fail($sformatf("code request for band 3, channel %0d", code_req_channel[3:0]));
      latency = 1;
      if (params[P_CODE_LATENCY] > 1)
        latency = 1 + int'(next_random() % params[P_CODE_LATENCY]);
      pending_channel.push_back(code_req_channel);
      pending_due.push_back(at + longint'(latency));
      code_requests++;
      if (pending_channel.size() > MAX_OUTSTANDING)
        fail($sformatf("%0d code requests outstanding", pending_channel.size()));
    end

    request_held = code_req_valid && !code_req_ready;
    request_held_channel = code_req_channel;
  endfunction

  // Remove the response from the pins once taken
  function automatic void clear_code_response();
    if (!response_shown) begin
      code_rsp_valid = 1'b0;
      code_rsp_chips = 32'h0;
    end
  endfunction

  // Measurement records

  function automatic void show_field(input string name, input logic [63:0] want, input logic [63:0] got,
                                     input int high, input int low);
    logic [63:0] mask = (64'h1 << (high - low + 1)) - 64'h1;
    logic [63:0] want_field = (want >> low) & mask;
    logic [63:0] got_field = (got >> low) & mask;
    if (want_field != got_field)
      $display("  %s: expected 0x%0h, got 0x%0h", name, want_field, got_field);
  endfunction

  function automatic void explain_beat(input int beat, input logic [63:0] want, input logic [63:0] got);
    $display("  beat %0d: expected %016h, got %016h", beat, want, got);
    case (beat)
      0: begin
        show_field("marker", want, got, 63, 48);
        show_field("length", want, got, 47, 40);
        show_field("channel", want, got, 39, 32);
        show_field("block", want, got, 31, 16);
        show_field("missing bands", want, got, 15, 13);
        show_field("lost bands", want, got, 12, 10);
        show_field("overrun", want, got, 9, 9);
        show_field("reserved bit 8", want, got, 8, 8);
        show_field("sequence", want, got, 7, 0);
      end
      1: begin
        show_field("tau", want, got, 31, 0);
        show_field("iono", want, got, 63, 32);
      end
      2: begin
        show_field("theta", want, got, 31, 0);
        show_field("dopp", want, got, 63, 32);
      end
      default: begin
        show_field($sformatf("combiner output %0d low half", beat - 3), want, got, 31, 0);
        show_field($sformatf("combiner output %0d high half", beat - 3), want, got, 63, 32);
      end
    endcase
  endfunction

  function automatic logic [63:0] expected_header(input int index);
    return expected[index * RECORD_BEATS];
  endfunction

  // Check that the core reset lands in mid-traffic
  // The beat state is that of the last edge before the reset, because the
  // reset is asserted ahead of the next one.
  function automatic void check_reset_traffic(input longint at);
    int outstanding = pending_channel.size();
    $display("bench: cycle %0d, core reset meets %0d outstanding code requests", at, outstanding);
    if (beat_held)
      $display("bench: cycle %0d, core reset meets a record after %0d of %0d beats, beat %0d held with m_axis_tready low",
               at, beat_count, RECORD_BEATS, beat_count);
    else
      $display("bench: cycle %0d, core reset meets %0d beats of a record and no held beat", at, beat_count);
    if (outstanding == 0 || beat_count == 0 || !beat_held)
      fail("core reset missed its traffic: it needs code requests outstanding and a record half sent with m_axis_tready low");
  endfunction

  // Mark the expected records that a core reset may have cut or flushed
  function automatic void note_core_reset();
    if (beat_count != 0)
      $display("bench: record cut by core reset after %0d beats, discarded", beat_count);
    beat_count = 0;
    beat_held = 1'b0;
    risk_end = record_index;
    if (record_index < record_count) begin
      logic [63:0] header;
      risk_end = record_index + 1;
      while (risk_end < record_count) begin
        header = expected_header(risk_end);
        if (header[7:0] == 8'h00)
          break;
        risk_end++;
      end
    end
    after_core_reset = 1'b1;
  endfunction

  // Check that the header came within its window around the model's update
  // start. A header that waited behind the record before it left as soon as
  // the stream allowed, so only its earliest cycle is checked.
  function automatic void check_record_timing(input int index, input logic [63:0] header);
    longint start = longint'(update_start[index]);
    longint earliest = start - MODEL_GUARD;
    longint latest = start + MODEL_GUARD + COMBINE_LIMIT + OFFER_CYCLES;
    if (header_cycle < earliest || (header_cycle > latest && !header_queued)) begin
      records_mistimed++;
      fail($sformatf("record %0d (channel %0d, block %0d) reached the stream at cycle %0d, outside cycles %0d to %0d around the model's update start at %0d",
                     index, header[39:32], header[31:16], header_cycle, earliest, latest, start));
    end
  endfunction

  function automatic void finish_record();
    int beat_error = -1;
    int length = beat_count;
    logic [63:0] header = beats[0];

    // Resynchronize on the first record after a core reset
    if (after_core_reset) begin
      after_core_reset = 1'b0;
      if (record_index < record_count && header != expected_header(record_index)) begin
        int skip_to = risk_end;
        for (int index = record_index; index < risk_end && index < record_count; index++) begin
          if (expected_header(index) == header) begin
            skip_to = index;
            break;
          end
        end
        if (skip_to > record_count)
          skip_to = record_count;
        if (skip_to > record_index)
          $display("bench: %0d expected records lost to the core reset", skip_to - record_index);
        records_lost += skip_to - record_index;
        record_index = skip_to;
      end
    end

    // Skip expected records that never came, when a later one has this header
    if (record_index < record_count && header != expected_header(record_index)) begin
      for (int index = record_index + 1; index < record_count && index <= record_index + RESYNC_RECORDS; index++) begin
        if (expected_header(index) == header) begin
          for (int missing = record_index; missing < index; missing++) begin
            logic [63:0] lost = expected_header(missing);
            fail($sformatf("record %0d never came (channel %0d, block %0d, sequence %0d)",
                           missing, lost[39:32], lost[31:16], lost[7:0]));
          end
          record_index = index;
          break;
        end
      end
    end

    if (record_index >= record_count) begin
      records_extra++;
      fail($sformatf("record beyond the %0d expected: channel %0d, block %0d, sequence %0d",
                     record_count, header[39:32], header[31:16], header[7:0]));
      return;
    end

    for (int beat = 0; beat < RECORD_BEATS; beat++) begin
      if (beat_error < 0 && (beat >= length || beats[beat] != expected[record_index * RECORD_BEATS + beat]))
        beat_error = beat;
    end
    if (length != RECORD_BEATS && beat_error < 0)
      beat_error = RECORD_BEATS;

    check_record_timing(record_index, header);
    if (beat_error < 0) begin
      records_matched++;
      $display("bench: cycle %0d, record %0d matched (channel %0d, block %0d, sequence %0d), header at cycle %0d, %0d after the model's update start%s",
               cycle, record_index, header[39:32], header[31:16], header[7:0], header_cycle,
               header_cycle - longint'(update_start[record_index]), header_queued ? ", queued" : "");
    end else begin
      records_wrong++;
      fail($sformatf("record %0d differs at beat %0d (channel %0d, block %0d, sequence %0d, %0d beats)",
                     record_index, beat_error, header[39:32], header[31:16], header[7:0], length));
      if (beat_error < length && beat_error < RECORD_BEATS)
        explain_beat(beat_error, expected[record_index * RECORD_BEATS + beat_error], beats[beat_error]);
    end
    record_index++;
  endfunction

  function automatic void take_beat(input logic [63:0] data, input logic last);
    int length;
    if (beat_count == 0 && data[63:48] != MARKER)
      fail($sformatf("record begins without the header marker: %016h", data));
    beats[beat_count] = data;
    beat_count++;
    length = int'(beats[0][47:40]);
    if (length == 0 || length > 16)
      length = 16;
    if (last) begin
      if (beat_count != length)
        fail($sformatf("tlast on beat %0d of a record whose header gives %0d beats", beat_count, length));
      finish_record();
      beat_count = 0;
    end else if (beat_count == length) begin
      fail($sformatf("no tlast on beat %0d, the last that the header gives", beat_count));
      finish_record();
      beat_count = 0;
    end
  endfunction

  function automatic void serve_measurements(input logic reset_now, input logic reset_next, input logic reset_follows);
    logic fire;

    // Check the stream against its reset and the hold rule
    if (reset_now && core_reset_acted) begin
      assert (!m_axis_tvalid)
      else fail("m_axis_tvalid high during core reset");
    end
    if (beat_held && !reset_now) begin
      assert (m_axis_tvalid)
      else fail("m_axis_tvalid dropped before the beat was taken");
      assert (m_axis_tdata == held_data && m_axis_tlast == held_last)
      else fail($sformatf("m_axis beat changed before it was taken: %016h to %016h", held_data, m_axis_tdata));
    end

    // Stall the last edge before a core reset, so that the reset meets a held beat
    m_axis_tready = chance(params[P_AXIS_READY]);
    if (reset_follows)
      m_axis_tready = 1'b0;
    if (reset_next) begin
      beat_held = 1'b0;
      return;
    end

    // Note the cycle in which a header reaches the output register, and
    // whether it came in the edge that took the last beat of the record before
    if (m_axis_tvalid && !reset_now && beat_count == 0 && !beat_held) begin
      header_cycle = cycle;
      header_queued = cycle == last_beat_edge;
    end

    fire = m_axis_tvalid && m_axis_tready && !reset_now;
    if (fire && m_axis_tlast)
      last_beat_edge = cycle + 1;
    if (fire)
      take_beat(m_axis_tdata, m_axis_tlast);
    beat_held = m_axis_tvalid && !m_axis_tready && !reset_now;
    held_data = m_axis_tdata;
    held_last = m_axis_tlast;
  endfunction

  // Core side, one step per cycle at the falling edge

  initial begin
    core_rst_n = 1'b0;
    smp_valid = 3'b000;
    for (int band = 0; band < 3; band++) begin
      smp_data[band] = 8'h00;
      stream_word[band] = 0;
    end
    stream_ended = 3'b000;
    code_req_ready = 1'b0;
    code_rsp_valid = 1'b0;
    code_rsp_chips = 32'h0;
    m_axis_tready = 1'b0;
  end

  always @(negedge core_clk) begin
    longint at;
    logic reset_now;
    logic reset_next;
    logic released_now;

    // Release both resets together after the start
    if (!released && loaded && reset_edges >= RESET_CYCLES) begin
      core_rst_n = 1'b1;
      ring_release_n = 1'b1;
      released = 1'b1;
      for (int channel = 0; channel < 16; channel++)
        rewind_channel(channel);
      $display("bench: resets released at %0.1f ns", $realtime);
    end

    // Check the outputs held low in the first reset
    if (!released && core_reset_acted) begin
      assert (!m_axis_tvalid && !code_req_valid && !code_rsp_ready)
      else fail("m_axis_tvalid, code_req_valid or code_rsp_ready high during core reset");
    end

    if (released) begin
      at = cycle + 1;
      reset_now = core_reset_seen;
      reset_next = core_reset_at(at);
      released_now = core_reset_at(at - 1) && !reset_next;

      if (reset_next && !core_reset_at(at - 1))
        check_reset_traffic(at);
      clear_code_response();
      drive_streams(at);
      serve_code_port(at, reset_now, reset_next, released_now);
      serve_measurements(reset_now, reset_next, core_reset_at(at + 1) && !reset_next);

      // Apply the mid-run core reset
      if (reset_next && !core_reset_at(at - 1)) begin
        $display("bench: cycle %0d, core reset asserted", at);
        core_rst_n = 1'b0;
        core_reset_time = $realtime;
        note_core_reset();
        for (int channel = 0; channel < 16; channel++)
          channel_mask[channel] = 3'b000;
      end
      if (released_now) begin
        $display("bench: cycle %0d, core reset released", at);
        core_rst_n = 1'b1;
      end
    end
  end

  // Ring receiver

  initial begin
    for (int channel = 0; channel < 16; channel++)
      channel_mask[channel] = 3'b000;
  end

  // Rewind at the status byte, a few core cycles before the core restarts the channel
  function automatic void watch_channel_write();
    if (rewind_armed && incoming_count == 9 && incoming[0] == NODE_ADDRESS && incoming[1] == CMD_WRITE
        && incoming[2] == rewind_address[7:0] && incoming[3] == rewind_address[15:8] && incoming[8][0]) begin
      int channel = int'(rewind_address[3:0]);
      rewind_armed = 1'b0;
      rewind_channel(channel);
      channel_mask[channel] = rewind_data[2:0];
      $display("bench: cycle %0d, channel %0d restarted with bands %03b, code generator rewound",
               cycle, channel, rewind_data[2:0]);
    end
  endfunction

  // Note the status byte of the last write as it passes
  function automatic void watch_write_status();
    if (write_live && incoming_count == 9 && incoming[0] == NODE_ADDRESS && incoming[1] == CMD_WRITE
        && incoming[2] == write_address[7:0] && incoming[3] == write_address[15:8]) begin
      write_status_seen = 1'b1;
      write_status = incoming[8];
      write_status_edge = ring_edges;
    end
  endfunction

  always @(negedge ring_clk) begin
    if (ring_reset_acted) begin
      assert (!ring_out_valid)
      else fail("ring_out_valid high during ring reset");
    end
    if (released) begin
      if (ring_out_valid) begin
        if (incoming_count < 16)
          incoming[incoming_count] = ring_out_data;
        incoming_count++;
        watch_channel_write();
        watch_write_status();
      end else if (incoming_count != 0) begin
        for (int n = 0; n < 16; n++)
          answer_bytes.push_back(incoming[n]);
        answer_length.push_back(incoming_count);
        incoming_count = 0;
      end
    end
  end

  // Ring master

  function automatic logic in_release_guard();
    longint release_cycle = longint'(params[P_CORE_RESET]) + longint'(params[P_CORE_RESET + 1]);
    return params[P_CORE_RESET + 1] != 0 && !core_probe_done && cycle + RELEASE_GUARD >= release_cycle;
  endfunction

  // Advance one ring cycle, applying the ring reset when it is due
  task automatic ring_tick();
    @(negedge ring_clk);
    ring_ticks_since_reset++;
    if (params[P_RING_RESET + 1] != 0 && !ring_reset_done && cycle >= longint'(params[P_RING_RESET])) begin
      ring_reset_done = 1'b1;
      ring_reset_n = 1'b0;
      ring_in_valid = 1'b0;
      ring_in_data = 8'h00;
      frame_cut = 1'b1;
      $display("bench: cycle %0d, ring reset asserted", cycle);
      if (write_live && !(write_status_seen && !write_status[0])) begin
        readback_pending = 1'b1;
        if (write_status_seen)
          $display("bench: cycle %0d, ring reset %0d ring cycles after the status byte of the write of %s (accepted)",
                   cycle, ring_edges - write_status_edge, register_name(write_address));
        else
          $display("bench: cycle %0d, ring reset before the status byte of the write of %s came back",
                   cycle, register_name(write_address));
      end
      while (cycle < longint'(params[P_RING_RESET]) + longint'(params[P_RING_RESET + 1]))
        @(negedge ring_clk);
      ring_reset_n = 1'b1;
      ring_ticks_since_reset = 0;
      probe_pending = 1'b1;
      $display("bench: cycle %0d, ring reset released", cycle);
    end
    if (params[P_CORE_RESET + 1] != 0 && !core_probe_done && core_release_known && $realtime >= core_release_time) begin
      core_probe_done = 1'b1;
      probe_pending = 1'b1;
    end
  endtask

  // Hold new frames back just before the core reset ends, so the probe leaves in the first ring cycle after it
  task automatic wait_clear();
    while (!probe_pending && in_release_guard())
      ring_tick();
  endtask

  // Wait a little before sending again, unless a probe is due
  task automatic back_off();
    for (int n = 0; n < RING_BACKOFF && !probe_pending; n++)
      ring_tick();
  endtask

  task automatic send_frame(input logic [7:0] command, input logic [15:0] address, input logic [31:0] data,
                            output logic returned, output logic [7:0] status, output logic [31:0] result);
    logic [7:0] frame [9];
    int waited = 0;
    logic fresh = ring_ticks_since_reset < RING_RESET_SETTLE;
    logic core_held = !core_rst_n && $realtime - core_reset_time >= 3.0 * 2.0 * RING_HALF_PERIOD;

    frame[0] = NODE_ADDRESS;
    frame[1] = command;
    frame[2] = address[7:0];
    frame[3] = address[15:8];
    frame[4] = data[7:0];
    frame[5] = data[15:8];
    frame[6] = data[23:16];
    frame[7] = data[31:24];
    frame[8] = 8'h00;
    returned = 1'b0;
    status = 8'h00;
    result = 32'h0;
    frame_cut = 1'b0;
    answer_bytes.delete();
    answer_length.delete();

    // Keep a write until its handshake is known to be over
    if (command == CMD_WRITE) begin
      write_live = 1'b1;
      write_address = address;
      write_data = data;
      write_old_known = written.exists(address);
      write_old = write_old_known ? written[address] : 32'h0;
      write_status_seen = 1'b0;
    end

    // Send the nine bytes
    for (int n = 0; n < 9; n++) begin
      ring_in_valid = 1'b1;
      ring_in_data = frame[n];
      ring_tick();
      if (frame_cut)
        return;
    end
    ring_in_valid = 1'b0;
    ring_in_data = 8'h00;

    // Wait for it to come round
    while (answer_length.size() == 0 && waited < RING_RETURN_LIMIT) begin
      ring_tick();
      if (frame_cut)
        return;
      waited++;
    end

    // Check the answer
    while (answer_length.size() != 0) begin
      int length = answer_length.pop_front();
      logic [7:0] answer [16];
      for (int n = 0; n < 16; n++)
        answer[n] = answer_bytes.pop_front();
      if (length == 9 && answer[0] == frame[0] && answer[1] == frame[1] && answer[2] == frame[2] && answer[3] == frame[3]
          && !returned) begin
        returned = 1'b1;
        status = answer[8];
        result = {answer[7], answer[6], answer[5], answer[4]};
      end else if (fresh) begin
        $display("bench: frame sent as the ring node left reset came back with %0d bytes, sending again", length);
      end else begin
        fail($sformatf("ring frame came back damaged: %0d bytes, %02h %02h %02h %02h", length,
                       answer[0], answer[1], answer[2], answer[3]));
      end
    end
    if (!returned && !fresh)
      fail($sformatf("ring frame for %s did not come back", register_name(address)));

    // Close the last write once it was refused or the node shows no transfer under way
    if (returned && command == CMD_WRITE && !status[0])
      write_live = 1'b0;
    if (returned && command != CMD_WRITE && !status[2])
      write_live = 1'b0;

    // Check that a frame that met only core reset was refused
    if (returned && core_held && !core_rst_n && command != CMD_POLL) begin
      assert (!status[0] && status[3])
      else fail($sformatf("frame for %s during core reset came back with status %02h", register_name(address), status));
    end
  endtask

  // Send one access until it is done, failed, or a reset probe must go first
  task automatic ring_attempts(input logic [7:0] command, input logic [15:0] address, input logic [31:0] data,
                               input logic probe, output logic [31:0] value, output logic done,
                               output logic interrupted, inout int tries);
    logic returned;
    logic [7:0] status;
    logic [31:0] result;
    string kind = command == CMD_WRITE ? "write" : "read";

    value = 32'h0;
    done = 1'b0;
    interrupted = 1'b0;
    forever begin
      if (!probe && probe_pending) begin
        interrupted = 1'b1;
        return;
      end
      wait_clear();
      if (!probe && probe_pending) begin
        interrupted = 1'b1;
        return;
      end

      tries++;
      if (tries > RING_TRIES) begin
        ring_failures++;
        fail($sformatf("ring %s of %s not done after %0d tries", kind, register_name(address), RING_TRIES));
        return;
      end

      // Send the access, arming the rewind for a channel write
      if (command == CMD_WRITE && address >= REG_CHANNEL && address < REG_CHANNEL + 16'h0010) begin
        rewind_armed = 1'b1;
        rewind_address = address;
        rewind_data = data;
      end
      send_frame(command, address, data, returned, status, result);
      rewind_armed = 1'b0;
      if (!returned)
        continue;
      if (!status[0]) begin
        if (tries == 1)
          $display("bench: cycle %0d, %s of %s refused with status %02h, sending again", cycle, kind,
                   register_name(address), status);
        back_off();
        continue;
      end
      if (command == CMD_WRITE) begin
        written[address] = data;
        done = 1'b1;
        return;
      end

      // Poll until the result comes back
      returned = 1'b0;
      for (int polls = 0; polls < RING_POLLS; polls++) begin
        wait_clear();
        if (probe_pending && !probe)
          break;
        send_frame(CMD_POLL, address, 32'h0, returned, status, result);
        if (!returned || status[1] || status[3])
          break;
      end
      if (returned && status[1]) begin
        value = result;
        done = 1'b1;
        return;
      end
      back_off();
    end
  endtask

  // Serve pending reset probes first, so a probe never waits behind the script
  task automatic ring_transaction(input logic [7:0] command, input logic [15:0] address, input logic [31:0] data,
                                  input logic probe, output logic [31:0] value, output logic done);
    logic interrupted;
    int tries = 0;
    forever begin
      if (!probe)
        service_probes();
      ring_attempts(command, address, data, probe, value, done, interrupted, tries);
      if (!interrupted)
        return;
    end
  endtask

  // Read back the write that a ring reset met, before it is sent again
  task automatic check_cut_write();
    logic [31:0] value;
    logic done;
    string name = register_name(write_address);
    logic interrupted;
    int tries = 0;
    ring_attempts(CMD_READ, write_address, 32'h0, 1'b1, value, done, interrupted, tries);
    write_live = 1'b0;
    if (!done)
      return;
    if (value == write_data) begin
      reads_matched++;
      written[write_address] = value;
      $display("bench: cycle %0d, %s reads %08h, so the write met by the ring reset was applied once", cycle, name, value);
    end else if (write_old_known && value == write_old) begin
      reads_matched++;
      written[write_address] = value;
      $display("bench: cycle %0d, %s reads %08h, so the write met by the ring reset was dropped whole", cycle, name, value);
    end else begin
      reads_wrong++;
      fail($sformatf("%s reads %08h after the ring reset, neither the earlier %08h nor the written %08h",
                     name, value, write_old, write_data));
    end
  endtask

  // Read ID in the first ring cycle after a reset ends
  task automatic service_probes();
    logic [31:0] value;
    logic done;
    logic interrupted;
    int tries;
    while (probe_pending) begin
      probe_pending = 1'b0;
      $display("bench: cycle %0d, ring access right after reset", cycle);
      tries = 0;
      ring_attempts(CMD_READ, REG_ID, 32'h0, 1'b1, value, done, interrupted, tries);
      if (done && value == ID_VALUE) begin
        reads_matched++;
      end else if (done) begin
        reads_wrong++;
        fail($sformatf("ID read after reset gave %08h", value));
      end
      if (readback_pending) begin
        readback_pending = 1'b0;
        check_cut_write();
      end
    end
  endtask

  task automatic run_script_entry(input int index);
    logic [31:0] command = ring_script[4 * index + 1];
    logic [15:0] address = ring_script[4 * index + 2][15:0];
    logic [31:0] data = ring_script[4 * index + 3];
    logic [31:0] value;
    logic done;

    if (command == 32'h1) begin
      ring_transaction(CMD_WRITE, address, data, 1'b0, value, done);
    end else if (command == 32'h2) begin
      ring_transaction(CMD_READ, address, 32'h0, 1'b0, value, done);
      if (!done) begin
        reads_wrong++;
      end else if (data == ANY_VALUE || value == data) begin
        reads_matched++;
      end else begin
        reads_wrong++;
        fail($sformatf("ring read of %s: expected %08h, got %08h", register_name(address), data, value));
      end
    end else begin
      fail($sformatf("ring.hex transaction %0d has command %0h", index, command));
    end
  endtask

  task automatic check_code_error();
    logic [31:0] status;
    logic done;
    ring_transaction(CMD_READ, REG_STATUS, 32'h0, 1'b0, status, done);
    if (done && status[CODE_ERROR_BIT]) begin
      reads_matched++;
      $display("bench: STATUS %08h flags the stray code response", status);
    end else if (done) begin
      reads_wrong++;
      fail($sformatf("STATUS %08h does not flag the stray code response (CODE_ERROR)", status));
    end
  endtask

  // Read the lane counters and print the throughput
  task automatic measure_lanes();
    logic [31:0] config_value;
    logic [31:0] samples;
    logic [31:0] busy;
    real sample_sum = 0.0;
    real busy_sum = 0.0;
    int lanes;
    int used = 0;
    real figure;
    logic done;
    logic all_done;

    ring_transaction(CMD_READ, REG_CONFIG, 32'h0, 1'b0, config_value, all_done);
    lanes = int'(config_value[3:0]);
    $display("bench: reading lane counters, %0d lanes per band", lanes);
    for (int band = 0; band < 3; band++) begin
      for (int lane = 0; lane < lanes && lane < 4; lane++) begin
        int index = 4 * band + lane;
        int served = 0;
        ring_transaction(CMD_READ, REG_LANE + 16'(2 * index), 32'h0, 1'b0, samples, done);
        all_done &= done;
        ring_transaction(CMD_READ, REG_LANE + 16'(2 * index + 1), 32'h0, 1'b0, busy, done);
        all_done &= done;
        for (int slot = 0; slot < 4; slot++)
          served += int'(channel_mask[4 * lane + slot][band]);
        $display("bench: lane %0d: %0d samples, %0d busy cycles, %0d channels", index, samples, busy, served);
        if (served == 4) begin
          sample_sum += real'(samples);
          busy_sum += real'(busy);
          used++;
        end
      end
    end
    if (!all_done)
      return;
    if (used == 0 || busy_sum == 0.0) begin
      fail("no lane served four channels, so there is no throughput figure");
      return;
    end
    figure = (1000.0 / period_ns) * sample_sum / (4.0 * busy_sum);
    $display("FIGURE lane_capacity_msps %0.2f", figure);
  endtask

  initial begin
    ring_in_valid = 1'b0;
    ring_in_data = 8'h00;
    wait (released);

    // Send the script in order, each at or after its cycle
    while (ring_next < ring_count) begin
      while (cycle < longint'(ring_script[4 * ring_next]) && !probe_pending)
        ring_tick();
      if (probe_pending) begin
        service_probes();
        continue;
      end
      run_script_entry(ring_next);
      ring_next++;
    end

    // Stay until both resets and their probes are done
    while ((params[P_RING_RESET + 1] != 0 && !ring_reset_done) || (params[P_CORE_RESET + 1] != 0 && !core_probe_done)
           || probe_pending) begin
      ring_tick();
      service_probes();
    end

    // Check that the stray response was flagged
    if (strays_taken != 0)
      check_code_error();

    // Let the lanes settle after the streams end
    if (test_name == "workload") begin
      while (cycle < run_cycles + SETTLE_CYCLES)
        ring_tick();
      measure_lanes();
    end
    ring_done = 1'b1;
  end

  // Run control and verdict

  function automatic void finish_run();
    int missing;
    if (beat_count != 0)
      fail($sformatf("a record stopped after %0d beats", beat_count));
    if (record_index < risk_end && after_core_reset) begin
      $display("bench: %0d expected records lost to the core reset", risk_end - record_index);
      records_lost += risk_end - record_index;
      record_index = risk_end;
    end
    missing = record_count - record_index;
    if (missing > 0) begin
      logic [63:0] header = expected_header(record_index);
      fail($sformatf("%0d expected records not seen, the first for channel %0d, block %0d, sequence %0d",
                     missing, header[39:32], header[31:16], header[7:0]));
    end

    $display("bench: records %0d matched, %0d wrong, %0d extra, %0d lost to reset, %0d outside their time window, of %0d expected",
             records_matched, records_wrong, records_extra, records_lost, records_mistimed, record_count);
    $display("bench: ring reads %0d matched, %0d wrong, %0d transactions failed", reads_matched, reads_wrong, ring_failures);
    $display("bench: code generator %0d requests, %0d responses", code_requests, code_responses);
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL %0d errors, first: %s", errors, first_failure);
    $finish;
  endfunction

  initial begin
    longint drain_end;
    wait (released);

    // Run the case, then wait for the ring script to finish
    while (cycle < run_cycles || !ring_done) begin
      @(posedge core_clk);
      if (cycle >= run_cycles + WATCHDOG_CYCLES) begin
        fail($sformatf("watchdog: ring script at %0d of %0d after %0d cycles", ring_next, ring_count, cycle));
        finish_run();
      end
    end

    // Wait for the last records, then watch for extra ones
    drain_end = cycle + DRAIN_CYCLES;
    while (record_index < record_count && cycle < drain_end)
      @(posedge core_clk);
    repeat (LINGER_CYCLES) @(posedge core_clk);
    finish_run();
  end

endmodule
