// Register path testbench

`timescale 1ns / 1ps

module config_tb;

  parameter int L = 2;
  localparam int NCH = 4 * L;

  localparam realtime CORE_HALF = 3.65ns;
  localparam realtime RING_HALF = 20ns;
  localparam realtime RING_PHASE = 1.37ns;

  localparam logic [7:0] NODE = 8'h54;
  localparam logic [7:0] POLL = 8'h00;
  localparam logic [7:0] WRITE = 8'h01;
  localparam logic [7:0] READ = 8'h02;

  localparam logic [15:0] ADDR_ID = 16'h0000;
  localparam logic [15:0] ADDR_CONFIG = 16'h0001;
  localparam logic [15:0] ADDR_GAIN = 16'h0002;
  localparam logic [15:0] ADDR_STATUS = 16'h0008;
  localparam logic [15:0] ADDR_DROP_COUNT = 16'h0009;
  localparam logic [15:0] ADDR_BLOCK = 16'h000A;
  localparam logic [15:0] ADDR_CHANNEL = 16'h0010;
  localparam logic [15:0] ADDR_LANE = 16'h0040;
  localparam logic [15:0] ADDR_STATE = 16'h8000;

  // Status byte of an answer
  localparam int ACCEPTED = 0;
  localparam int READ_VALID = 1;
  localparam int BUSY = 2;
  localparam int CORE_RESET = 3;

  // Clocks and pins
  logic core_clk = 1'b0;
  logic ring_clk = 1'b0;
  bit   core_clock_on = 1'b1;
  bit   ring_clock_on = 1'b1;

  logic core_rst_pin_n = 1'b0;
  logic ring_rst_pin_n = 1'b0;
  logic test_mode = 1'b0;
  logic scan_en = 1'b0;
  logic core_rst_n;
  logic ring_rst_n;

  logic [7:0] ring_in_data = '0;
  logic       ring_in_valid = 1'b0;
  logic [7:0] ring_out_data;
  logic       ring_out_valid;

  logic        r_req;
  logic        r_we;
  logic [15:0] r_addr;
  logic [31:0] r_wdata;
  logic        r_ack;
  logic        r_ok;
  logic [31:0] r_rdata;
  logic        core_in_reset;

  logic        cfg_req;
  logic        cfg_we;
  logic [15:0] cfg_addr;
  logic [31:0] cfg_wdata;
  logic        cfg_done;
  logic [31:0] cfg_rdata;

  logic [3*NCH-1:0]  ch_mask;
  logic [16*NCH-1:0] ch_start_field;
  logic [NCH-1:0]    ch_restart;
  logic [2:0]        dump_log2;
  logic [3:0]        dump_shift;
  logic [15:0]       gain_code;
  logic [15:0]       gain_iono;
  logic [15:0]       gain_phase;
  logic [15:0]       gain_freq;
  logic [11:0]       overrun = '0;
  logic [11:0]       overrun_flags;
  logic              code_error = 1'b0;
  logic [15:0]       drop_count = '0;
  logic [15:0]       blk_common = '0;
  logic [383:0]      lane_samples = '0;
  logic [383:0]      lane_busy = '0;

  logic [3:0]   sp_req;
  logic [3:0]   sp_we;
  logic [31:0]  sp_addr;
  logic [255:0] sp_wdata;
  logic [255:0] sp_wmask;
  logic [3:0]   sp_gnt;
  logic [3:0]   sp_rvalid;
  logic [255:0] sp_rdata;

  always #(CORE_HALF) core_clk = core_clock_on ? !core_clk : core_clk;

  initial begin
    #(RING_PHASE);
    forever #(RING_HALF) ring_clk = ring_clock_on ? !ring_clk : ring_clk;
  end

  // Reset synchronizers as the top level has them
  trk_reset_sync u_core_reset (
    .clk       (core_clk),
    .rst_in_n  (core_rst_pin_n),
    .test_mode (test_mode),
    .rst_out_n (core_rst_n)
  );

  trk_reset_sync u_ring_reset (
    .clk       (ring_clk),
    .rst_in_n  (ring_rst_pin_n),
    .test_mode (test_mode),
    .rst_out_n (ring_rst_n)
  );

  // Units under test
  trk_ring_node u_node (
    .clk            (ring_clk),
    .rst_n          (ring_rst_n),
    .ring_in_data   (ring_in_data),
    .ring_in_valid  (ring_in_valid),
    .ring_out_data  (ring_out_data),
    .ring_out_valid (ring_out_valid),
    .r_req          (r_req),
    .r_we           (r_we),
    .r_addr         (r_addr),
    .r_wdata        (r_wdata),
    .r_ack          (r_ack),
    .r_ok           (r_ok),
    .r_rdata        (r_rdata),
    .core_in_reset  (core_in_reset)
  );

  trk_cfg_cdc u_cdc (
    .ring_clk      (ring_clk),
    .ring_rst_n    (ring_rst_n),
    .core_clk      (core_clk),
    .core_rst_n    (core_rst_n),
    .test_mode     (test_mode),
    .r_req         (r_req),
    .r_we          (r_we),
    .r_addr        (r_addr),
    .r_wdata       (r_wdata),
    .r_ack         (r_ack),
    .r_ok          (r_ok),
    .r_rdata       (r_rdata),
    .core_in_reset (core_in_reset),
    .cfg_req       (cfg_req),
    .cfg_we        (cfg_we),
    .cfg_addr      (cfg_addr),
    .cfg_wdata     (cfg_wdata),
    .cfg_done      (cfg_done),
    .cfg_rdata     (cfg_rdata)
  );

  trk_regs #(
    .L (L)
  ) u_regs (
    .clk            (core_clk),
    .rst_n          (core_rst_n),
    .scan_en        (scan_en),
    .cfg_req        (cfg_req),
    .cfg_we         (cfg_we),
    .cfg_addr       (cfg_addr),
    .cfg_wdata      (cfg_wdata),
    .cfg_done       (cfg_done),
    .cfg_rdata      (cfg_rdata),
    .ch_mask        (ch_mask),
    .ch_start_field (ch_start_field),
    .ch_restart     (ch_restart),
    .dump_log2      (dump_log2),
    .dump_shift     (dump_shift),
    .gain_code      (gain_code),
    .gain_iono      (gain_iono),
    .gain_phase     (gain_phase),
    .gain_freq      (gain_freq),
    .overrun        (overrun),
    .overrun_flags  (overrun_flags),
    .code_error     (code_error),
    .drop_count     (drop_count),
    .blk_common     (blk_common),
    .lane_samples   (lane_samples),
    .lane_busy      (lane_busy),
    .sp_req         (sp_req),
    .sp_we          (sp_we),
    .sp_addr        (sp_addr),
    .sp_wdata       (sp_wdata),
    .sp_wmask       (sp_wmask),
    .sp_gnt         (sp_gnt),
    .sp_rvalid      (sp_rvalid),
    .sp_rdata       (sp_rdata)
  );

  state_memory u_memory (
    .clk       (core_clk),
    .rst_n     (core_rst_n),
    .sp_req    (sp_req),
    .sp_we     (sp_we),
    .sp_addr   (sp_addr),
    .sp_wdata  (sp_wdata),
    .sp_wmask  (sp_wmask),
    .sp_gnt    (sp_gnt),
    .sp_rvalid (sp_rvalid),
    .sp_rdata  (sp_rdata)
  );

  int errors = 0;

  function automatic void fail(input string message);
    $display("BENCH ERROR %0t %s", $realtime, message);
    errors++;
  endfunction

  // Register model
  logic [2:0]  model_mask [NCH];
  logic [15:0] model_start [NCH];
  logic [2:0]  model_log2;
  logic [3:0]  model_shift;
  logic [15:0] model_gain [4];
  logic [11:0] model_overrun;
  logic        model_code_error;
  int          restarts_due [NCH];

  function automatic bit lane_present(input int i);
    return i < 12 && (i % 4) < L;
  endfunction

  function automatic void model_reset();
    for (int c = 0; c < NCH; c++) begin
      model_mask[c] = '0;
      model_start[c] = '0;
      restarts_due[c] = 0;
    end
    model_log2 = '0;
    model_shift = '0;
    model_gain = '{16'd64, 16'd200, 16'd55, 16'd56};
    model_overrun = '0;
    model_code_error = 1'b0;
  endfunction

  // State SRAM selected by a window address, in client port order
  function automatic int state_port(input logic [15:0] addr);
    case (addr[10:9])
      2'd0: return 0;
      2'd1: return 2;
      2'd2: return 3;
      default: return 1;
    endcase
  endfunction

  function automatic bit is_state(input logic [15:0] addr);
    return addr[15:11] == 5'b10000;
  endfunction

  function automatic logic [31:0] state_value(input logic [15:0] addr);
    logic [63:0] word;
    word = u_memory.memory[state_port(addr)][addr[8:1]];
    return addr[0] ? word[63:32] : word[31:0];
  endfunction

  function automatic logic [31:0] model_read(input logic [15:0] addr);
    int lane;
    if (addr == ADDR_ID) begin
      return 32'h54524B31;
    end
    if (addr == ADDR_CONFIG) begin
      return {20'b0, model_shift, 1'b0, model_log2, 4'(L)};
    end
    if (addr >= ADDR_GAIN && addr < ADDR_GAIN + 4) begin
      return {16'b0, model_gain[addr - ADDR_GAIN]};
    end
    if (addr == ADDR_STATUS) begin
      return {15'b0, model_code_error, 4'b0, model_overrun};
    end
    if (addr == ADDR_DROP_COUNT) begin
      return {16'b0, drop_count};
    end
    if (addr == ADDR_BLOCK) begin
      return {16'b0, blk_common};
    end
    if (addr >= ADDR_CHANNEL && addr < ADDR_CHANNEL + NCH) begin
      return {model_start[addr - ADDR_CHANNEL], 13'b0, model_mask[addr - ADDR_CHANNEL]};
    end
    if (addr >= ADDR_LANE && addr < ADDR_LANE + 24) begin
      lane = int'(addr - ADDR_LANE) / 2;
      if (!lane_present(lane)) begin
        return '0;
      end
      return addr[0] ? lane_busy[32*lane +: 32] : lane_samples[32*lane +: 32];
    end
    return '0;
  endfunction

  function automatic void model_write(input logic [15:0] addr, input logic [31:0] data);
    if (addr == ADDR_CONFIG) begin
      model_log2 = data[6:4];
      model_shift = data[11:8];
    end
    if (addr >= ADDR_GAIN && addr < ADDR_GAIN + 4) begin
      model_gain[addr - ADDR_GAIN] = data[15:0];
    end
    if (addr == ADDR_STATUS) begin
      model_overrun = model_overrun & ~data[11:0];
      model_code_error = model_code_error & !data[16];
    end
    if (addr >= ADDR_CHANNEL && addr < ADDR_CHANNEL + NCH) begin
      model_mask[addr - ADDR_CHANNEL] = data[2:0];
      model_start[addr - ADDR_CHANNEL] = data[31:16];
      restarts_due[addr - ADDR_CHANNEL]++;
    end
  endfunction

  function automatic void check_outputs(input string where);
    for (int c = 0; c < NCH; c++) begin
      if (ch_mask[3*c +: 3] !== model_mask[c] || ch_start_field[16*c +: 16] !== model_start[c]) begin
        fail($sformatf("%s: channel %0d is %h/%h, expected %h/%h", where, c, ch_mask[3*c +: 3],
                       ch_start_field[16*c +: 16], model_mask[c], model_start[c]));
      end
    end
    if (dump_log2 !== model_log2 || dump_shift !== model_shift) begin
      fail($sformatf("%s: dump_log2 %0d dump_shift %0d, expected %0d %0d", where, dump_log2, dump_shift,
                     model_log2, model_shift));
    end
    if (overrun_flags !== model_overrun) begin
      fail($sformatf("%s: overrun flags %h, expected %h", where, overrun_flags, model_overrun));
    end
    if (gain_code !== model_gain[0] || gain_iono !== model_gain[1] || gain_phase !== model_gain[2]
        || gain_freq !== model_gain[3]) begin
      fail($sformatf("%s: gains %h %h %h %h, expected %h %h %h %h", where, gain_code, gain_iono, gain_phase,
                     gain_freq, model_gain[0], model_gain[1], model_gain[2], model_gain[3]));
    end
  endfunction

  // Transfers that the node launched, and what became of them
  typedef struct {
    logic        we;
    logic [15:0] addr;
    logic [31:0] data;
    realtime     time_launched;
    bit          applied;
    logic [31:0] expected;
  } launch_t;

  launch_t     last_launch;
  bit          any_launch = 1'b0;
  int          launches = 0;
  int          completed = 0;
  int          aborted = 0;
  realtime     core_reset_time = -1.0;
  bit          ring_reset_since_edge = 1'b0;
  bit          access_next = 1'b0;

  always @(negedge core_rst_n) begin
    core_reset_time = $realtime;
    model_reset();
    access_next = 1'b0;
  end

  always @(negedge ring_rst_n) begin
    ring_reset_since_edge = 1'b1;
  end

  // Watch the node launch transfers and keep their fields
  // The launch strobe is taken from inside the node, because a ring reset
  // right after a launch can clear r_req before any edge shows it.
  bit launch_seen = 1'b0;

  always @(posedge ring_clk) begin
    if (launch_seen) begin
      last_launch.we = r_we;
      last_launch.addr = r_addr;
      last_launch.data = r_wdata;
      last_launch.time_launched = $realtime;
      last_launch.applied = 1'b0;
      last_launch.expected = 'x;
      any_launch = 1'b1;
      launches++;
    end else if (any_launch && (r_we !== last_launch.we || r_addr !== last_launch.addr
                                || r_wdata !== last_launch.data)) begin
      fail("held request fields changed without a launch");
    end
    launch_seen = u_node.launch;
    if (r_ack && !r_req) begin
      fail("acknowledge without a pending transfer");
    end
    if (r_ack && r_req) begin
      if (r_ok) begin
        completed++;
        if (!last_launch.applied) begin
          fail($sformatf("transfer to %h reported done but never applied", last_launch.addr));
        end else if (!last_launch.we) begin
          if (is_state(last_launch.addr)) begin
            last_launch.expected = state_value(last_launch.addr);
          end
          if (r_rdata !== last_launch.expected) begin
            fail($sformatf("read of %h returned %h, expected %h", last_launch.addr, r_rdata,
                           last_launch.expected));
          end
        end
      end else begin
        aborted++;
        // The ring side sees a core reset up to two ring cycles late, and
        // the launch is seen two cycles after the frame was accepted
        if (core_reset_time < last_launch.time_launched - 4 * 2 * RING_HALF) begin
          fail($sformatf("transfer to %h launched at %0t aborted without a core reset", last_launch.addr,
                         last_launch.time_launched));
        end
      end
    end
  end

  // Match every core access with the launch it belongs to
  logic        access_we;
  logic [15:0] access_addr;
  logic [31:0] access_data;
  int          requests_open = 0;
  logic [NCH-1:0] restart_last = '0;

  always @(posedge core_clk) begin
    if (access_next) begin
      access_next = 1'b0;
      if (!access_we && !is_state(access_addr)) begin
        last_launch.expected = model_read(access_addr);
      end
      if (access_we) begin
        model_write(access_addr, access_data);
      end
    end
    for (int i = 0; i < 12; i++) begin
      if (overrun[i] && lane_present(i)) begin
        model_overrun[i] = 1'b1;
      end
    end
    if (code_error) begin
      model_code_error = 1'b1;
    end

    if (cfg_req) begin
      if (requests_open != 0) begin
        fail("cfg_req before the previous cfg_done");
      end
      requests_open++;
      if (!any_launch || last_launch.applied) begin
        fail($sformatf("core took a transfer to %h that was never launched or was already applied", cfg_addr));
      end else if (cfg_we !== last_launch.we || cfg_addr !== last_launch.addr || cfg_wdata !== last_launch.data) begin
        fail($sformatf("core took %0d/%h/%h, the launch was %0d/%h/%h", cfg_we, cfg_addr, cfg_wdata,
                       last_launch.we, last_launch.addr, last_launch.data));
      end else if (last_launch.time_launched < core_reset_time) begin
        fail($sformatf("core took a transfer to %h launched before its reset", cfg_addr));
      end
      last_launch.applied = 1'b1;
      access_next = 1'b1;
      access_we = cfg_we;
      access_addr = cfg_addr;
      access_data = cfg_wdata;
    end
    if (cfg_done) begin
      requests_open--;
      if (requests_open != 0) begin
        fail("cfg_done without a matching cfg_req");
        requests_open = 0;
      end
    end
    if (!core_rst_n) begin
      requests_open = 0;
    end

    for (int c = 0; c < NCH; c++) begin
      if (ch_restart[c]) begin
        if (restart_last[c]) begin
          fail($sformatf("ch_restart[%0d] high for more than one cycle", c));
        end else if (restarts_due[c] == 0) begin
          fail($sformatf("ch_restart[%0d] without a CHANNEL write", c));
        end else begin
          restarts_due[c]--;
        end
      end
    end
    restart_last = ch_restart;
  end

  // Count register file clock edges
  int gated_edges = 0;

  always @(posedge u_regs.gclk) begin
    gated_edges++;
  end

  // Check the ring output against the input, byte for byte
  bit         expect_valid = 1'b0;
  logic [7:0] expect_data;
  bit         expect_replaced;
  bit         input_valid_last = 1'b0;
  int         monitor_position = 0;
  bit         monitor_addressed = 1'b0;
  logic [7:0] monitor_command;
  logic [7:0] output_bytes [$];
  int         frames_out = 0;
  logic [7:0] last_frame [$];

  always @(posedge ring_clk) begin
    bit pass;

    if (!ring_rst_n && ring_out_valid !== 1'b0) begin
      fail("ring output valid while the ring side is in reset");
    end
    if (ring_reset_since_edge) begin
      expect_valid = 1'b0;
    end
    if (ring_out_valid !== expect_valid) begin
      fail($sformatf("ring output valid %b, expected %b", ring_out_valid, expect_valid));
    end else if (expect_valid && !expect_replaced && ring_out_data !== expect_data) begin
      fail($sformatf("ring byte %h passed as %h", expect_data, ring_out_data));
    end else if (expect_valid && expect_replaced && monitor_position == 8 && ring_out_data[7:4] !== 4'b0) begin
      fail($sformatf("status byte %h has reserved bits set", ring_out_data));
    end
    if (ring_out_valid === 1'b1) begin
      output_bytes.push_back(ring_out_data);
    end else if (output_bytes.size() > 0) begin
      last_frame = output_bytes;
      output_bytes = {};
      frames_out++;
    end

    pass = ring_rst_n && ring_in_valid && (!input_valid_last || expect_valid);
    if (pass) begin
      monitor_position = expect_valid ? monitor_position + 1 : 0;
      if (monitor_position == 0) begin
        monitor_addressed = ring_in_data == NODE;
      end
      if (monitor_position == 1) begin
        monitor_command = ring_in_data;
      end
    end
    expect_replaced = monitor_addressed && (monitor_position == 8
                      || (monitor_command == POLL && monitor_position >= 4 && monitor_position <= 7));
    expect_valid = pass;
    expect_data = ring_in_data;
    input_valid_last = ring_in_valid;
    ring_reset_since_edge = 1'b0;
  end

  // Ring master
  // Bytes change on the falling edge of ring_clk, away from the node's
  // sampling edge. A ring reset can stop the frame that is being sent.
  int frame_serial = 0;
  int stop_serial = -1;

  task automatic send_bytes(input logic [7:0] bytes [$], input bit start_now, output logic [7:0] answer [$],
                            output bit complete);
    int count;
    int serial;
    count = frames_out;
    frame_serial++;
    serial = frame_serial;
    if (!start_now) begin
      @(negedge ring_clk);
      ring_in_valid = 1'b0;
      @(negedge ring_clk);
    end
    for (int i = 0; i < bytes.size(); i++) begin
      if (i == 0 && start_now) begin
        ring_in_valid = 1'b1;
        ring_in_data = bytes[0];
        #1ps;
        @(posedge ring_clk);
        @(negedge ring_clk);
        continue;
      end
      if (i > 1 || (i == 1 && !start_now)) begin
        @(negedge ring_clk);
      end
      if (stop_serial == serial) begin
        break;
      end
      ring_in_valid = 1'b1;
      ring_in_data = bytes[i];
    end
    if (stop_serial != serial) begin
      @(negedge ring_clk);
      ring_in_valid = 1'b0;
      ring_in_data = $urandom;
    end
    repeat (4) @(negedge ring_clk);
    answer = {};
    complete = 1'b0;
    if (frames_out != count) begin
      answer = last_frame;
      complete = answer.size() == bytes.size();
    end
  endtask

  function automatic void frame_bytes(input logic [7:0] node, input logic [7:0] command, input logic [15:0] addr,
                                      input logic [31:0] data, output logic [7:0] bytes [$]);
    bytes = {node, command, addr[7:0], addr[15:8], data[7:0], data[15:8], data[23:16], data[31:24], 8'h00};
  endfunction

  task automatic send_frame(input logic [7:0] command, input logic [15:0] addr, input logic [31:0] data,
                            input bit start_now, output logic [7:0] status, output logic [31:0] answer_data,
                            output bit complete);
    logic [7:0] bytes [$];
    logic [7:0] answer [$];
    frame_bytes(NODE, command, addr, data, bytes);
    send_bytes(bytes, start_now, answer, complete);
    status = 'x;
    answer_data = 'x;
    if (complete) begin
      status = answer[8];
      answer_data = {answer[7], answer[6], answer[5], answer[4]};
    end
  endtask

  // Poll until no transfer is in its handshake
  task automatic wait_idle(output logic [7:0] status, output logic [31:0] result);
    logic [31:0] data;
    bit complete;
    for (int tries = 0; tries < 200; tries++) begin
      send_frame(POLL, $urandom, $urandom, 1'b0, status, data, complete);
      if (complete && status[ACCEPTED] && status[READ_VALID]) begin
        result = data;
      end
      if (complete && status[ACCEPTED] && !status[BUSY]) begin
        return;
      end
    end
    fail("the node stayed busy");
  endtask

  task automatic write_register(input logic [15:0] addr, input logic [31:0] data);
    logic [7:0] status;
    logic [31:0] answer;
    bit complete;
    for (int tries = 0; tries < 50; tries++) begin
      send_frame(WRITE, addr, data, 1'b0, status, answer, complete);
      if (complete && status[ACCEPTED]) begin
        if (answer !== data) begin
          fail($sformatf("write frame data %h came back as %h", data, answer));
        end
        wait_idle(status, answer);
        return;
      end
    end
    fail($sformatf("write of %h never accepted", addr));
  endtask

  task automatic read_register(input logic [15:0] addr, output logic [31:0] data);
    logic [7:0] status;
    logic [31:0] answer;
    bit complete;
    data = 'x;
    for (int tries = 0; tries < 50; tries++) begin
      send_frame(READ, addr, $urandom, 1'b0, status, answer, complete);
      if (complete && status[ACCEPTED]) begin
        break;
      end
    end
    for (int tries = 0; tries < 200; tries++) begin
      send_frame(POLL, $urandom, $urandom, 1'b0, status, answer, complete);
      if (complete && status[ACCEPTED] && status[READ_VALID]) begin
        data = answer;
        return;
      end
      if (complete && status[ACCEPTED] && !status[BUSY]) begin
        fail($sformatf("read of %h finished without a result", addr));
        return;
      end
    end
    fail($sformatf("read of %h never returned", addr));
  endtask

  task automatic expect_register(input logic [15:0] addr, input logic [31:0] expected);
    logic [31:0] data;
    read_register(addr, data);
    if (data !== expected) begin
      fail($sformatf("register %h reads %h, expected %h", addr, data, expected));
    end
  endtask

  task automatic core_cycles(input int n);
    repeat (n) @(posedge core_clk);
  endtask

  task automatic ring_cycles(input int n);
    repeat (n) @(posedge ring_clk);
  endtask

  // Pulse status sources for one core cycle
  task automatic pulse_status(input logic [11:0] lanes, input logic error);
    @(negedge core_clk);
    overrun = lanes;
    code_error = error;
    @(negedge core_clk);
    overrun = '0;
    code_error = 1'b0;
  endtask

  task automatic check_idle_state(input string where);
    core_cycles(8);
    check_outputs(where);
    if (u_memory.errors != 0) begin
      errors += u_memory.errors;
      u_memory.errors = 0;
    end
  endtask

  // Normal operation
  task automatic test_frames();
    logic [31:0] data;
    logic [31:0] value;
    logic [7:0]  status;
    logic [31:0] answer;
    logic [7:0]  bytes [$];
    logic [7:0]  reply [$];
    bit          complete;
    int          edges;
    int          count;
    logic [15:0] unmapped [10] = '{16'h0006, 16'h0007, 16'h000B, 16'h000F, 16'h0020, 16'h003F, 16'h0058,
                                   16'h1234, 16'h8800, 16'hFFFF};

    $display("config_tb: identity and configuration");
    expect_register(ADDR_ID, 32'h54524B31);
    expect_register(ADDR_CONFIG, 32'(L));
    write_register(ADDR_CONFIG, 32'hFFFF_FFFF);
    expect_register(ADDR_CONFIG, {20'b0, 4'hF, 1'b0, 3'h7, 4'(L)});
    check_idle_state("config");
    write_register(ADDR_CONFIG, 32'h0000_0350);
    expect_register(ADDR_CONFIG, {20'b0, 4'h3, 1'b0, 3'h5, 4'(L)});

    $display("config_tb: gains");
    expect_register(ADDR_GAIN, 32'd64);
    expect_register(ADDR_GAIN + 16'd1, 32'd200);
    expect_register(ADDR_GAIN + 16'd2, 32'd55);
    expect_register(ADDR_GAIN + 16'd3, 32'd56);
    for (int g = 0; g < 4; g++) begin
      value = $urandom;
      write_register(ADDR_GAIN + 16'(g), value);
      expect_register(ADDR_GAIN + 16'(g), {16'b0, value[15:0]});
    end
    check_idle_state("gains");

    $display("config_tb: channels");
    for (int c = 0; c < NCH; c++) begin
      value = $urandom;
      write_register(ADDR_CHANNEL + 16'(c), value);
      expect_register(ADDR_CHANNEL + 16'(c), {value[31:16], 13'b0, value[2:0]});
    end
    check_idle_state("channels");
    for (int c = 0; c < NCH; c++) begin
      if (restarts_due[c] != 0) begin
        fail($sformatf("channel %0d is missing %0d restart pulses", c, restarts_due[c]));
      end
    end

    $display("config_tb: read-only registers");
    drop_count = $urandom;
    blk_common = $urandom;
    for (int i = 0; i < 12; i++) begin
      lane_samples[32*i +: 32] = $urandom;
      lane_busy[32*i +: 32] = $urandom;
    end
    expect_register(ADDR_DROP_COUNT, {16'b0, drop_count});
    expect_register(ADDR_BLOCK, {16'b0, blk_common});
    for (int i = 0; i < 12; i++) begin
      expect_register(ADDR_LANE + 16'(2 * i), lane_present(i) ? lane_samples[32*i +: 32] : 32'b0);
      expect_register(ADDR_LANE + 16'(2 * i + 1), lane_present(i) ? lane_busy[32*i +: 32] : 32'b0);
    end
    write_register(ADDR_ID, 32'h0);
    write_register(ADDR_DROP_COUNT, 32'h1234);
    write_register(ADDR_LANE, 32'h1234);
    expect_register(ADDR_ID, 32'h54524B31);
    expect_register(ADDR_DROP_COUNT, {16'b0, drop_count});
    expect_register(ADDR_LANE, lane_samples[31:0]);

    $display("config_tb: unmapped addresses");
    for (int i = 0; i < 10; i++) begin
      write_register(unmapped[i], 32'hFFFF_FFFF);
      expect_register(unmapped[i], 32'h0);
    end
    if (L < 4) begin
      write_register(ADDR_CHANNEL + 16'(NCH), 32'hFFFF_FFFF);
      expect_register(ADDR_CHANNEL + 16'(NCH), 32'h0);
    end
    check_idle_state("unmapped");

    $display("config_tb: status flags");
    expect_register(ADDR_STATUS, 32'h0);
    pulse_status(12'hFFF, 1'b1);
    expect_register(ADDR_STATUS, {15'b0, 1'b1, 4'b0, model_overrun});
    write_register(ADDR_STATUS, 32'h0000_0F0F);
    expect_register(ADDR_STATUS, {15'b0, 1'b1, 4'b0, model_overrun});
    write_register(ADDR_STATUS, 32'h0001_0000);
    pulse_status(12'h010, 1'b0);
    expect_register(ADDR_STATUS, {15'b0, 1'b0, 4'b0, model_overrun});

    // Set a flag in the cycle of the write that clears it
    fork
      write_register(ADDR_STATUS, 32'h0001_0FFF);
      begin
        @(posedge core_clk iff cfg_req);
        @(negedge core_clk);
        overrun = 12'h001;
        code_error = 1'b1;
        @(negedge core_clk);
        overrun = '0;
        code_error = 1'b0;
      end
    join
    expect_register(ADDR_STATUS, {15'b0, 1'b1, 4'b0, 12'h001});
    if (model_overrun != 12'h001 || !model_code_error) begin
      fail("the bench model lost the colliding status pulse");
    end
    write_register(ADDR_STATUS, 32'h0001_0FFF);
    expect_register(ADDR_STATUS, 32'h0);

    $display("config_tb: state window");
    u_memory.min_wait = 0;
    u_memory.max_wait = 60;
    for (int n = 0; n < 24; n++) begin
      logic [15:0] addr;
      logic [63:0] old_value;
      int port;
      addr = ADDR_STATE | 16'(n % 4) << 9 | 16'($urandom_range(0, 511));
      port = state_port(addr);
      old_value = u_memory.memory[port][addr[8:1]];
      value = $urandom;
      write_register(addr, value);
      if (addr[0] && u_memory.memory[port][addr[8:1]] !== {value, old_value[31:0]}) begin
        fail($sformatf("state write %h left %h", addr, u_memory.memory[port][addr[8:1]]));
      end
      if (!addr[0] && u_memory.memory[port][addr[8:1]] !== {old_value[63:32], value}) begin
        fail($sformatf("state write %h left %h", addr, u_memory.memory[port][addr[8:1]]));
      end
      expect_register(addr, value);
      expect_register(addr ^ 16'h0001, addr[0] ? old_value[31:0] : old_value[63:32]);
    end
    u_memory.max_wait = 0;

    $display("config_tb: polls");
    send_frame(POLL, 16'hFFFF, 32'hFFFF_FFFF, 1'b0, status, answer, complete);
    if (!complete || status !== 8'h01 || answer !== 32'h0) begin
      fail($sformatf("idle poll answered %h with %h", status, answer));
    end
    send_frame(READ, ADDR_ID, 32'h0, 1'b0, status, answer, complete);
    core_cycles(200);
    send_frame(POLL, 16'h0, 32'h0, 1'b0, status, answer, complete);
    if (!complete || status !== 8'h03 || answer !== 32'h54524B31) begin
      fail($sformatf("result poll answered %h with %h", status, answer));
    end
    send_frame(POLL, 16'h0, 32'h0, 1'b0, status, answer, complete);
    if (!complete || status !== 8'h01 || answer !== 32'h0) begin
      fail($sformatf("second poll answered %h with %h", status, answer));
    end

    // A later read replaces a result that was never polled
    send_frame(READ, ADDR_ID, 32'h0, 1'b0, status, answer, complete);
    core_cycles(200);
    send_frame(READ, ADDR_GAIN, 32'h0, 1'b0, status, answer, complete);
    if (!complete || status !== 8'h01) begin
      fail($sformatf("replacing read answered %h", status));
    end
    core_cycles(200);
    send_frame(POLL, 16'h0, 32'h0, 1'b0, status, answer, complete);
    if (!complete || status !== 8'h03 || answer !== {16'b0, model_gain[0]}) begin
      fail($sformatf("replaced result poll answered %h with %h", status, answer));
    end

    $display("config_tb: busy handshake");
    u_memory.min_wait = 300;
    u_memory.max_wait = 300;
    value = gain_iono;
    send_frame(READ, ADDR_STATE | 16'h0123, 32'h0, 1'b0, status, answer, complete);
    if (!complete || status !== 8'h01) begin
      fail($sformatf("slow state read answered %h", status));
    end
    send_frame(WRITE, ADDR_GAIN + 16'd1, ~value, 1'b0, status, answer, complete);
    if (!complete || status !== 8'h04) begin
      fail($sformatf("write during a handshake answered %h, expected busy and not accepted", status));
    end
    send_frame(POLL, 16'h0, 32'h0, 1'b0, status, answer, complete);
    if (!complete || status !== 8'h05) begin
      fail($sformatf("poll during a handshake answered %h", status));
    end
    u_memory.min_wait = 0;
    u_memory.max_wait = 0;
    for (int tries = 0; tries < 100; tries++) begin
      send_frame(POLL, 16'h0, 32'h0, 1'b0, status, answer, complete);
      if (status[READ_VALID]) begin
        break;
      end
    end
    if (status !== 8'h03 || answer !== state_value(ADDR_STATE | 16'h0123)) begin
      fail($sformatf("slow state read polled %h with %h", status, answer));
    end
    expect_register(ADDR_GAIN + 16'd1, value);

    $display("config_tb: frames for other nodes");
    count = launches;
    for (int n = 0; n < 40; n++) begin
      logic [7:0] node;
      int length;
      node = $urandom;
      if (node == NODE) begin
        node = 8'h55;
      end
      length = (n % 4 == 0) ? int'($urandom_range(1, 16)) : 9;
      bytes = {};
      bytes.push_back(node);
      for (int i = 1; i < length; i++) begin
        bytes.push_back((i % 3 == 0) ? NODE : 8'($urandom));
      end
      send_bytes(bytes, 1'b0, reply, complete);
      if (!complete || reply != bytes) begin
        fail($sformatf("frame for node %h was changed", node));
      end
    end
    if (launches != count) begin
      fail("a frame for another node launched a transfer");
    end

    $display("config_tb: malformed frames");
    count = launches;
    frame_bytes(NODE, 8'h03, ADDR_GAIN, 32'h1111_2222, bytes);
    send_bytes(bytes, 1'b0, reply, complete);
    if (!complete || reply[8] !== 8'h00) begin
      fail("unknown command was not refused");
    end
    frame_bytes(NODE, WRITE, ADDR_GAIN, 32'h3333_4444, bytes);
    bytes = bytes[0:7];
    send_bytes(bytes, 1'b0, reply, complete);
    if (!complete || reply != bytes) begin
      fail("short frame was changed");
    end
    if (launches != count) begin
      fail("a malformed frame launched a transfer");
    end
    frame_bytes(NODE, WRITE, ADDR_GAIN + 16'd3, 32'h0000_5A5A, bytes);
    bytes.push_back(8'hC3);
    bytes.push_back(NODE);
    send_bytes(bytes, 1'b0, reply, complete);
    if (!complete || reply[8] !== 8'h01 || reply[9] !== 8'hC3 || reply[10] !== NODE) begin
      fail("long frame was not answered at its ninth byte");
    end
    wait_idle(status, answer);
    expect_register(ADDR_GAIN + 16'd3, 32'h0000_5A5A);

    $display("config_tb: register file clock");
    core_cycles(20);
    edges = gated_edges;
    core_cycles(300);
    if (gated_edges != edges) begin
      fail($sformatf("register file clock ran %0d edges while idle", gated_edges - edges));
    end
    fork
      write_register(ADDR_GAIN, 32'h0000_0042);
      begin
        @(posedge core_clk iff cfg_req);
        edges = gated_edges;
        @(posedge core_clk iff cfg_done);
        core_cycles(4);
        if (gated_edges - edges != 2) begin
          fail($sformatf("register write took %0d gated edges, expected 2", gated_edges - edges));
        end
      end
    join
    check_idle_state("frames");
  endtask

  // One transfer of a random kind, sent as a single frame
  task automatic random_frame(output logic [15:0] addr, output logic [31:0] data, output logic we,
                              output logic [7:0] status, output bit complete);
    logic [31:0] answer;
    we = $urandom_range(0, 1);
    case ($urandom_range(0, 3))
      0: addr = ADDR_GAIN + 16'($urandom_range(0, 3));
      1: addr = ADDR_CHANNEL + 16'($urandom_range(0, NCH - 1));
      2: addr = ADDR_CONFIG;
      default: addr = ADDR_STATE | 16'($urandom_range(0, 2047));
    endcase
    data = $urandom | 32'h0001_0001;
    send_frame(we ? WRITE : READ, addr, data, 1'b0, status, answer, complete);
  endtask

  // Core reset alone
  task automatic test_core_reset();
    logic [7:0]  status;
    logic [31:0] answer;
    logic [15:0] addr;
    logic [31:0] data;
    logic        we;
    bit          complete;
    int          count;
    int          first_cycle = 0;
    logic [7:0]  command [3] = '{WRITE, READ, POLL};

    $display("config_tb: frames while the core is in reset");
    write_register(ADDR_GAIN, 32'h0000_1357);
    #($urandom_range(0, 7300) * 1ps);
    core_rst_pin_n = 1'b0;
    ring_cycles(6);
    if (!core_in_reset) begin
      fail("ring side does not see the core reset");
    end
    count = launches;
    for (int k = 0; k < 3; k++) begin
      send_frame(command[k], ADDR_GAIN, 32'h0000_2468, 1'b0, status, answer, complete);
      if (!complete || status !== 8'h08) begin
        fail($sformatf("command %h during core reset answered %h", command[k], status));
      end
    end
    if (launches != count) begin
      fail("a frame launched a transfer during core reset");
    end

    // Start a write in the first ring cycle after the reset ends
    @(negedge core_clk);
    core_rst_pin_n = 1'b1;
    send_frame(WRITE, ADDR_GAIN + 16'd2, 32'h0000_7531, 1'b1, status, answer, complete);
    if (!complete || status !== 8'h01) begin
      fail($sformatf("write in the first cycle after core reset answered %h", status));
    end
    wait_idle(status, answer);
    expect_register(ADDR_GAIN, 32'd64);
    expect_register(ADDR_GAIN + 16'd2, 32'h0000_7531);
    check_idle_state("core reset");

    $display("config_tb: core reset in mid-transfer");
    for (int n = 0; n < 60; n++) begin
      realtime delay;
      realtime length;
      bit frame_over;

      u_memory.min_wait = 0;
      u_memory.max_wait = $urandom_range(0, 3) == 0 ? 150 : 8;
      delay = $urandom_range(0, 2400) * 1ns + $urandom_range(0, 999) * 1ps;
      length = (n % 3 == 0) ? $urandom_range(1, 20) * 1ns : $urandom_range(250, 600) * 1ns;
      frame_over = 1'b0;
      fork
        begin
          random_frame(addr, data, we, status, complete);
          frame_over = 1'b1;
        end
        begin
          #(delay);
          core_rst_pin_n = 1'b0;
          #(length);
          core_rst_pin_n = 1'b1;
          if (frame_over && ring_in_valid == 1'b0 && length >= 250ns) begin
            send_frame(WRITE, ADDR_GAIN + 16'd3, 32'(n + 1), 1'b1, status, answer, complete);
            first_cycle++;
            if (!complete || status !== 8'h01) begin
              fail($sformatf("write in the first cycle after core reset answered %h", status));
            end
            wait_idle(status, answer);
            expect_register(ADDR_GAIN + 16'd3, 32'(n + 1));
          end
        end
      join
      wait_idle(status, answer);
      expect_register(ADDR_GAIN, {16'b0, model_gain[0]});
      check_idle_state($sformatf("core reset %0d", n));
    end
    u_memory.max_wait = 0;
    if (first_cycle < 10) begin
      fail($sformatf("only %0d transfers started in the first cycle after a core reset", first_cycle));
    end
    $display("config_tb: %0d launches, %0d completed, %0d aborted, %0d first-cycle writes", launches, completed,
             aborted, first_cycle);
  endtask

  // Ring reset alone
  task automatic test_ring_reset();
    logic [7:0]  status;
    logic [31:0] answer;
    logic [15:0] addr;
    logic [31:0] data;
    logic        we;
    bit          complete;
    int          first_cycle = 0;
    int          dropped = 0;

    $display("config_tb: ring reset in mid-transfer");
    for (int n = 0; n < 80; n++) begin
      realtime delay;
      realtime length;
      logic [31:0] old_value;
      logic [31:0] new_value;
      logic [31:0] keep;
      logic [15:0] target;
      bit keep_driving;
      bit slow;

      // Interrupt a register write or a slow state write
      slow = n % 2 == 1;
      u_memory.min_wait = slow ? 60 : 0;
      u_memory.max_wait = slow ? 250 : 8;
      target = slow ? ADDR_STATE | 16'($urandom_range(0, 2047)) : ADDR_GAIN;
      keep = $urandom;
      write_register(ADDR_GAIN + 16'd1, keep);
      old_value = $urandom;
      if (!slow) begin
        write_register(target, old_value);
      end
      old_value = slow ? state_value(target) : {16'b0, old_value[15:0]};
      data = $urandom | 32'h0001_0001;
      delay = $urandom_range(0, 1800) * 1ns + $urandom_range(0, 999) * 1ps;
      length = $urandom_range(1, 150) * 1ns;
      keep_driving = n % 8 == 7;
      fork
        send_frame(WRITE, target, data, 1'b0, status, answer, complete);
        begin
          #(delay);
          ring_rst_pin_n = 1'b0;
          if (!keep_driving) begin
            stop_serial = frame_serial;
            ring_in_valid = 1'b0;
          end
          #(length);
          ring_rst_pin_n = 1'b1;
          @(posedge ring_rst_n);
          if (!keep_driving) begin
            send_frame(WRITE, ADDR_GAIN + 16'd2, 32'(n + 1), 1'b1, status, answer, complete);
            first_cycle++;
            if (!complete || status !== 8'h01) begin
              fail($sformatf("write in the first cycle after ring reset answered %h", status));
            end
          end else begin
            dropped++;
          end
        end
      join
      wait_idle(status, answer);
      read_register(target, new_value);
      if (new_value !== old_value && new_value !== (slow ? data : {16'b0, data[15:0]})) begin
        fail($sformatf("interrupted write to %h left %h, neither %h nor %h", target, new_value, old_value, data));
      end
      expect_register(ADDR_GAIN + 16'd1, {16'b0, keep[15:0]});
      if (!keep_driving) begin
        expect_register(ADDR_GAIN + 16'd2, 32'(n + 1));
      end
      u_memory.min_wait = 0;
      u_memory.max_wait = $urandom_range(0, 3) == 0 ? 150 : 8;

      // Interrupt a random transfer as well
      fork
        random_frame(addr, data, we, status, complete);
        begin
          #($urandom_range(0, 1800) * 1ns);
          ring_rst_pin_n = 1'b0;
          #($urandom_range(1, 150) * 1ns);
          ring_rst_pin_n = 1'b1;
        end
      join
      wait_idle(status, answer);
      check_idle_state($sformatf("ring reset %0d", n));
    end
    u_memory.min_wait = 0;
    u_memory.max_wait = 0;
    $display("config_tb: %0d launches, %0d completed, %0d first-cycle writes, %0d frames cut at release", launches,
             completed, first_cycle, dropped);
  endtask

  // Test mode bypasses the reset synchronizers
  task automatic test_bypass();
    logic [7:0]  status;
    logic [31:0] answer;

    $display("config_tb: reset synchronizers in test mode");
    @(negedge core_clk);
    core_clock_on = 1'b0;
    ring_clock_on = 1'b0;
    test_mode = 1'b1;
    #10ns;
    core_rst_pin_n = 1'b0;
    ring_rst_pin_n = 1'b0;
    #1ns;
    if (core_rst_n !== 1'b0 || ring_rst_n !== 1'b0 || u_cdc.core_reset_ring_n !== 1'b0) begin
      fail("a reset did not assert at once in test mode");
    end
    core_rst_pin_n = 1'b1;
    ring_rst_pin_n = 1'b1;
    #1ns;
    if (core_rst_n !== 1'b1 || ring_rst_n !== 1'b1 || u_cdc.core_reset_ring_n !== 1'b1) begin
      fail("a reset did not release at once in test mode with the clocks stopped");
    end
    core_clock_on = 1'b1;
    ring_clock_on = 1'b1;
    ring_cycles(4);
    write_register(ADDR_GAIN + 16'd3, 32'h0000_BEEF);
    expect_register(ADDR_GAIN + 16'd3, 32'h0000_BEEF);
    @(negedge ring_clk);
    test_mode = 1'b0;
    check_idle_state("test mode");
  endtask

  // Run
  initial begin
    string test;
    int seed;

    if (!$value$plusargs("test=%s", test)) begin
      test = "frames";
    end
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    void'($urandom(seed));
    model_reset();
    $display("config_tb: L = %0d, test %s, seed %0d", L, test, seed);

    #(100ns + $urandom_range(0, 7300) * 1ps);
    core_rst_pin_n = 1'b1;
    ring_rst_pin_n = 1'b1;
    ring_cycles(4);

    case (test)
      "frames": test_frames();
      "core_reset": test_core_reset();
      "ring_reset": test_ring_reset();
      "test_mode": test_bypass();
      default: fail($sformatf("unknown test %s", test));
    endcase

    check_idle_state("end");
    errors += u_memory.errors;
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL with %0d errors", errors);
    end
    $finish;
  end

  // Watchdog
  initial begin
    #5ms;
    $display("BENCH FAIL watchdog");
    $finish;
  end

endmodule
