// Code generator port testbench

`timescale 1ns / 1ps

module trk_code_port_tb;

  localparam realtime HALF_PERIOD = 3.65ns;
  localparam int L = 3;
  localparam int MAX_OUTSTANDING = 4;

  logic clk = 1'b0;
  logic rst_n = 1'b0;

  logic [11:0] lane_req_valid;
  logic [23:0] lane_req_slot;
  logic [11:0] lane_req_ready;
  logic [11:0] lane_rsp_valid;
  logic [1:0]  rsp_slot;
  logic [31:0] rsp_chips;
  logic        code_req_valid;
  logic        code_req_ready;
  logic [5:0]  code_req_channel;
  logic        code_rsp_valid;
  logic        code_rsp_ready;
  logic [31:0] code_rsp_chips;
  logic        code_error;

  int cycle = 0;
  int errors = 0;

  typedef struct {
    logic [5:0]  channel;
    logic [31:0] chips;
    int          due;
  } request_t;

  typedef struct {
    int          cycle;
    logic [5:0]  channel;
    logic [31:0] chips;
    bit          stray;
  } response_t;

  // Requests granted to lanes and not yet sent, sent and not yet answered, answers due back
  logic [5:0]  granted [$];
  request_t    outstanding [$];
  response_t   returning [$];

  // Bench settings
  int  lane_percent = 50;
  int  ready_mode = 0;
  int  latency = 5;
  bit  stray_now = 1'b0;
  bit  offer_stray = 1'b0;
  bit  stray_after_answer = 1'b0;
  int  sent_at [$];
  int  last_lane = 11;
  int  sequence_number = 0;
  int  transfers = 0;
  int  answers = 0;
  int  strays = 0;
  int  max_seen = 0;

  logic       previous_valid = 1'b0;
  logic [5:0] previous_channel;
  logic       previous_ready = 1'b0;

  always #(HALF_PERIOD) clk = ~clk;

  trk_code_port #(
    .L (L)
  ) u_dut (
    .clk              (clk),
    .rst_n            (rst_n),
    .lane_req_valid   (lane_req_valid),
    .lane_req_slot    (lane_req_slot),
    .lane_req_ready   (lane_req_ready),
    .lane_rsp_valid   (lane_rsp_valid),
    .rsp_slot         (rsp_slot),
    .rsp_chips        (rsp_chips),
    .code_req_valid   (code_req_valid),
    .code_req_ready   (code_req_ready),
    .code_req_channel (code_req_channel),
    .code_rsp_valid   (code_rsp_valid),
    .code_rsp_ready   (code_rsp_ready),
    .code_rsp_chips   (code_rsp_chips),
    .code_error       (code_error)
  );

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  task automatic fail(string message);
    $display("FAIL cycle %0d: %s", cycle, message);
    errors++;
  endtask

  function automatic bit lane_exists(int i);
    return i % 4 < L;
  endfunction

  // Check the port and take the transfers of this cycle, just before the edge
  always @(negedge clk) begin
    if (rst_n) begin
      int expected_lane;
      int held;

      // Route answers to the lane that asked, two cycles after the transfer
      if (returning.size() != 0 && returning[0].cycle + 2 == cycle) begin
        response_t answer;
        answer = returning.pop_front();
        if (answer.stray) begin
          if (!code_error || lane_rsp_valid != '0) begin
            fail("stray response not flagged or routed to a lane");
          end
        end else begin
          if (code_error || lane_rsp_valid != 12'(1 << answer.channel[5:2]) || rsp_slot != answer.channel[1:0]
              || rsp_chips != answer.chips) begin
            fail($sformatf("response for lane %0d slot %0d: lanes %03h slot %0d chips %08h, expected chips %08h",
                           answer.channel[5:2], answer.channel[1:0], lane_rsp_valid, rsp_slot, rsp_chips, answer.chips));
          end
          answers++;
        end
      end else if (lane_rsp_valid != '0 || code_error) begin
        fail($sformatf("unexpected response to lanes %03h, error %b", lane_rsp_valid, code_error));
      end

      // Grant round-robin among requesting lanes while fewer than four are in flight
      held = granted.size() + outstanding.size() + returning.size();
      for (int r = returning.size() - 1; r >= 0; r--) begin
        if (returning[r].stray) begin
          held--;
        end
      end
      expected_lane = -1;
      for (int k = 1; k <= 12; k++) begin
        int i;
        i = (last_lane + k) % 12;
        if (expected_lane < 0 && lane_req_valid[i] && lane_exists(i)) begin
          expected_lane = i;
        end
      end
      if (held >= MAX_OUTSTANDING) begin
        expected_lane = -1;
      end
      if (expected_lane >= 0 ? lane_req_ready != 12'(1 << expected_lane) : lane_req_ready != '0) begin
        fail($sformatf("lane ready %03h, expected lane %0d with %0d held", lane_req_ready, expected_lane, held));
      end
      if (expected_lane >= 0) begin
        granted.push_back({4'(expected_lane), lane_req_slot[2*expected_lane +: 2]});
        sent_at.push_back(cycle);
        last_lane = expected_lane;
      end

      // Offer the oldest waiting request two cycles after its grant
      if (!code_req_valid && sent_at.size() != 0 && sent_at[0] + 2 <= cycle) begin
        fail("code request register empty while a request waits");
      end

      // Keep a request steady until it is taken
      if (previous_valid && !previous_ready && (!code_req_valid || code_req_channel != previous_channel)) begin
        fail("code request changed before it was taken");
      end

      // Send requests in grant order
      if (code_req_valid && code_req_ready) begin
        request_t sent;
        if (granted.size() == 0 || granted[0] != code_req_channel) begin
          fail($sformatf("code request for channel %02h out of order", code_req_channel));
        end else begin
          void'(granted.pop_front());
          void'(sent_at.pop_front());
        end
        sent.channel = code_req_channel;
        sent.chips = {code_req_channel, 26'(sequence_number)};
        sent.due = cycle + $urandom_range(latency);
        sequence_number++;
        outstanding.push_back(sent);
        transfers++;
        if (outstanding.size() > MAX_OUTSTANDING) begin
          fail($sformatf("%0d requests outstanding", outstanding.size()));
        end
        if (outstanding.size() > max_seen) begin
          max_seen = outstanding.size();
        end
      end
      previous_valid = code_req_valid;
      previous_channel = code_req_channel;
      previous_ready = code_req_ready;

      // Take the answer on the pins
      if (code_rsp_valid && code_rsp_ready) begin
        response_t answer;
        answer.cycle = cycle;
        answer.chips = code_rsp_chips;
        answer.stray = stray_now;
        if (stray_now) begin
          strays++;
          offer_stray = 1'b0;
        end else begin
          request_t head;
          head = outstanding.pop_front();
          answer.channel = head.channel;
          if (stray_after_answer && outstanding.size() == 0) begin
            offer_stray = 1'b1;
            stray_after_answer = 1'b0;
          end
        end
        returning.push_back(answer);
      end
    end
  end

  // Drive lanes, ready and answers just after the edge
  always @(posedge clk) begin
    #1ns;
    if (!rst_n) begin
      lane_req_valid = '0;
      code_req_ready = 1'b0;
      code_rsp_valid = 1'b0;
    end else begin
      for (int i = 0; i < 12; i++) begin
        if (lane_req_ready[i] || !lane_req_valid[i]) begin
          lane_req_valid[i] = lane_exists(i) && $urandom_range(99) < lane_percent;
          lane_req_slot[2*i +: 2] = 2'($urandom);
        end
      end
      case (ready_mode)
        0: code_req_ready = 1'b1;
        1: code_req_ready = $urandom_range(1) != 0;
        2: code_req_ready = !code_req_ready;
        3: code_req_ready = 1'b0;
        default: code_req_ready = $urandom_range(9) == 0;
      endcase
      stray_now = 1'b0;
      code_rsp_valid = 1'b0;
      if (outstanding.size() != 0 && outstanding[0].due <= cycle) begin
        code_rsp_valid = 1'b1;
        code_rsp_chips = outstanding[0].chips;
      end else if (offer_stray && outstanding.size() == 0) begin
        code_rsp_valid = 1'b1;
        code_rsp_chips = 32'hDEAD_0000 + 32'(strays);
        stray_now = 1'b1;
      end
    end
  end

  task automatic wait_cycles(int n);
    repeat (n) @(posedge clk);
    #2ns;
  endtask

  task automatic drain();
    lane_percent = 0;
    ready_mode = 0;
    while (granted.size() + outstanding.size() + returning.size() != 0) begin
      wait_cycles(1);
    end
    wait_cycles(4);
  endtask

  task automatic clear_bench();
    granted.delete();
    sent_at.delete();
    outstanding.delete();
    returning.delete();
    last_lane = 11;
    previous_valid = 1'b0;
    previous_ready = 1'b0;
  endtask

  task automatic send_stray();
    offer_stray = 1'b1;
    while (offer_stray) begin
      wait_cycles(1);
    end
  endtask

  initial begin
    int sent_before;

    lane_req_valid = '0;
    lane_req_slot = '0;
    code_req_ready = 1'b0;
    code_rsp_valid = 1'b0;
    code_rsp_chips = '0;

    // Hold the generator side quiet in reset
    wait_cycles(3);
    if (code_req_valid || code_rsp_ready) begin
      fail("valid or ready high in reset");
    end
    rst_n = 1'b1;

    // Serve busy lanes with a fast generator
    $display("ready high: every lane busy, generator answers within 5 cycles");
    lane_percent = 100;
    ready_mode = 0;
    latency = 5;
    wait_cycles(2000);
    drain();
    $display("  %0d requests, %0d answers, at most %0d outstanding", transfers, answers, max_seen);

    // Try every ready pattern with a slow generator
    for (int mode = 1; mode <= 4; mode++) begin
      $display("ready pattern %0d: lanes at 40%%, answers within 40 cycles", mode);
      lane_percent = 40;
      ready_mode = mode;
      latency = 40;
      sent_before = transfers;
      wait_cycles(mode == 3 ? 100 : 3000);
      if (mode == 3 && transfers != sent_before) begin
        fail("transfer while ready is low");
      end
      drain();
      $display("  %0d requests, %0d answers, at most %0d outstanding", transfers, answers, max_seen);
    end
    if (max_seen != MAX_OUTSTANDING) begin
      fail($sformatf("never reached %0d outstanding", MAX_OUTSTANDING));
    end

    // Flag an answer with nothing outstanding, then carry on
    $display("stray: an answer arrives with nothing outstanding");
    send_stray();
    wait_cycles(4);

    $display("stray: an answer arrives while a request waits for ready");
    ready_mode = 3;
    lane_percent = 30;
    wait_cycles(20);
    lane_percent = 0;
    send_stray();
    wait_cycles(4);
    drain();

    $display("stray: an answer arrives in the cycle after the last real one");
    stray_after_answer = 1'b1;
    lane_percent = 50;
    latency = 8;
    wait_cycles(300);
    drain();
    if (strays != 3) begin
      fail($sformatf("%0d stray answers sent, expected 3", strays));
    end

    // Reset with requests outstanding, then request in the first cycle after it
    $display("reset: core reset with requests outstanding");
    lane_percent = 100;
    latency = 60;
    ready_mode = 1;
    wait_cycles(200);
    if (outstanding.size() == 0) begin
      fail("reset: nothing outstanding before the reset");
    end
    rst_n = 1'b0;
    clear_bench();
    wait_cycles(1);
    lane_req_valid = 12'h777;
    #1ns;
    if (code_req_valid || code_rsp_ready || lane_rsp_valid != '0 || lane_req_ready != '0) begin
      fail("reset: port not quiet");
    end
    wait_cycles(2);
    lane_percent = 100;
    ready_mode = 0;
    latency = 5;
    offer_stray = 1'b1;
    code_rsp_valid = 1'b1;
    code_rsp_chips = 32'hDEAD_0000;
    stray_now = 1'b1;
    rst_n = 1'b1;
    wait_cycles(500);
    drain();
    if (strays != 4) begin
      fail("reset: stray answer offered in the first cycle after reset not taken once");
    end
    $display("  %0d requests, %0d answers after all runs", transfers, answers);

    if (errors == 0) begin
      $display("PASS trk_code_port");
    end else begin
      $display("FAIL trk_code_port: %0d errors", errors);
    end
    $finish;
  end

  // Stop a run that hangs
  initial begin
    #5ms;
    $fatal(1, "watchdog");
  end

endmodule
