// Measurement stream output testbench

`timescale 1ns / 1ps

module trk_meas_out_tb;

  localparam realtime HALF_PERIOD = 3.65ns;
  localparam int RECORD_BEATS = 6;
  localparam int FIFO_BEATS = 12;

  logic         clk = 1'b0;
  logic         rst_n = 1'b0;
  logic         scan_en = 1'b0;
  logic         rec_valid;
  logic [383:0] rec_data;
  logic [63:0]  m_axis_tdata;
  logic         m_axis_tvalid;
  logic         m_axis_tlast;
  logic         m_axis_tready;
  logic [15:0]  drop_count;

  int cycle = 0;
  int errors = 0;

  // Beats expected on the stream, and counts for the fill level
  logic [63:0] expected [$];
  int          accepted_at [$];
  int accepted_beats = 0;
  int sent_beats = 0;
  int offered = 0;
  int dropped = 0;
  int records_sent = 0;
  int gate_edges = 0;

  // Bench settings
  int offer_percent = 10;
  int min_gap = 1;
  int last_offer = -100;
  int ready_mode = 0;

  logic        previous_valid = 1'b0;
  logic        previous_ready = 1'b0;
  logic [63:0] previous_data;
  logic        previous_last;

  always #(HALF_PERIOD) clk = ~clk;

  trk_meas_out u_dut (
    .clk           (clk),
    .rst_n         (rst_n),
    .scan_en       (scan_en),
    .rec_valid     (rec_valid),
    .rec_data      (rec_data),
    .m_axis_tdata  (m_axis_tdata),
    .m_axis_tvalid (m_axis_tvalid),
    .m_axis_tlast  (m_axis_tlast),
    .m_axis_tready (m_axis_tready),
    .drop_count    (drop_count)
  );

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  always @(posedge u_dut.gclk) begin
    gate_edges <= gate_edges + 1;
  end

  task automatic fail(string message);
    $display("FAIL cycle %0d: %s", cycle, message);
    errors++;
  endtask

  // Check the stream and the drop decision just before each edge
  always @(negedge clk) begin
    if (rst_n) begin

      // Count the drops decided before this cycle, saturating
      if (drop_count != 16'(dropped > 65535 ? 65535 : dropped)) begin
        fail($sformatf("drop count %0d, expected %0d", drop_count, dropped));
      end

      // Take a record whole while at most six beats are held
      if (rec_valid) begin
        offered++;
        if (accepted_beats - sent_beats <= FIFO_BEATS - RECORD_BEATS) begin
          for (int j = 0; j < RECORD_BEATS; j++) begin
            expected.push_back(rec_data[64*j +: 64]);
            accepted_at.push_back(cycle);
          end
          accepted_beats += RECORD_BEATS;
        end else begin
          dropped++;
        end
      end

      // Offer a held beat without waiting for ready
      if (!m_axis_tvalid && accepted_at.size() != 0 && accepted_at[0] + 2 <= cycle) begin
        fail("tvalid low while a beat waits");
      end

      // Hold valid, data and last until the transfer
      if (previous_valid && !previous_ready
          && (!m_axis_tvalid || m_axis_tdata != previous_data || m_axis_tlast != previous_last)) begin
        fail("beat changed or withdrawn before it was taken");
      end

      // Compare every transferred beat
      if (m_axis_tvalid && m_axis_tready) begin
        if (expected.size() == 0) begin
          fail("beat with no record accepted");
        end else begin
          logic [63:0] beat;
          beat = expected.pop_front();
          void'(accepted_at.pop_front());
          if (m_axis_tdata != beat || m_axis_tlast != (sent_beats % RECORD_BEATS == RECORD_BEATS - 1)) begin
            fail($sformatf("beat %0d is %016h last %b, expected %016h", sent_beats, m_axis_tdata, m_axis_tlast, beat));
          end
        end
        sent_beats++;
        if (m_axis_tlast) begin
          records_sent++;
        end
      end
      previous_valid = m_axis_tvalid;
      previous_ready = m_axis_tready;
      previous_data = m_axis_tdata;
      previous_last = m_axis_tlast;

    end
  end

  // Offer records and drive ready just after the edge
  always @(posedge clk) begin
    #1ns;
    rec_valid = 1'b0;
    if (rst_n && cycle - last_offer >= min_gap && $urandom_range(99) < offer_percent) begin
      rec_valid = 1'b1;
      last_offer = cycle;
      for (int j = 0; j < RECORD_BEATS; j++) begin
        rec_data[64*j +: 64] = {16'hA55A, 8'(j), 8'(offered), $urandom};
      end
    end
    case (ready_mode)
      0: m_axis_tready = 1'b1;
      1: m_axis_tready = $urandom_range(1) != 0;
      2: m_axis_tready = !m_axis_tready;
      3: m_axis_tready = 1'b0;
      default: m_axis_tready = $urandom_range(9) == 0;
    endcase
  end

  task automatic wait_cycles(int n);
    repeat (n) @(posedge clk);
    #2ns;
  endtask

  task automatic drain();
    offer_percent = 0;
    ready_mode = 0;
    while (expected.size() != 0) begin
      wait_cycles(1);
    end
    wait_cycles(4);
  endtask

  task automatic report(string what);
    $display("  %s: %0d offered, %0d dropped, %0d records sent", what, offered, dropped, records_sent);
  endtask

  initial begin
    int edges;

    rec_valid = 1'b0;
    rec_data = '0;
    m_axis_tready = 1'b0;
    wait_cycles(3);
    if (m_axis_tvalid) begin
      fail("tvalid high in reset");
    end
    rst_n = 1'b1;

    // Stream records at full rate
    $display("ready high: records at least 6 cycles apart");
    offer_percent = 50;
    min_gap = 6;
    ready_mode = 0;
    wait_cycles(3000);
    min_gap = 1;
    drain();
    report("ready high");
    if (dropped != 0) begin
      fail("records dropped while the stream keeps up");
    end

    // Vary ready so that the FIFO fills and drops
    for (int mode = 1; mode <= 4; mode++) begin
      $display("ready pattern %0d: records every 5 cycles on average", mode);
      offer_percent = 20;
      ready_mode = mode;
      wait_cycles(3000);
      drain();
      report($sformatf("pattern %0d", mode));
    end

    // Offer back-to-back records into a stalled stream
    $display("stall: records in consecutive cycles with ready low");
    offer_percent = 100;
    ready_mode = 3;
    wait_cycles(10);
    if (expected.size() != FIFO_BEATS) begin
      fail($sformatf("%0d beats held after a stall, expected %0d", expected.size(), FIFO_BEATS));
    end
    drain();
    report("stall");

    // Stop the unit clock when idle and run it in scan shift
    $display("gate: FIFO clock stops when idle");
    edges = gate_edges;
    wait_cycles(20);
    if (gate_edges != edges) begin
      fail($sformatf("gate: %0d edges while idle", gate_edges - edges));
    end
    scan_en = 1'b1;
    edges = gate_edges;
    wait_cycles(20);
    if (gate_edges - edges != 20) begin
      fail("gate: scan enable does not open the gate");
    end
    scan_en = 1'b0;

    // Saturate the drop counter
    $display("saturate: 70,000 records into a stalled stream");
    offer_percent = 100;
    ready_mode = 3;
    wait_cycles(70000);
    if (drop_count != 16'hFFFF) begin
      fail($sformatf("drop count %0d after %0d drops", drop_count, dropped));
    end
    drain();
    report("saturate");

    // Cut a record with a core reset, then take one in the first cycle after it
    $display("reset: core reset in the middle of a record");
    offer_percent = 100;
    ready_mode = 0;
    wait_cycles(3);
    offer_percent = 0;
    wait_cycles(2);
    if (!m_axis_tvalid || sent_beats % RECORD_BEATS == 0) begin
      fail("reset: no record half sent");
    end
    rst_n = 1'b0;
    expected.delete();
    accepted_at.delete();
    accepted_beats = 0;
    sent_beats = 0;
    dropped = 0;
    previous_valid = 1'b0;
    #1ns;
    if (m_axis_tvalid || drop_count != '0) begin
      fail("reset: stream or counter not cleared");
    end
    wait_cycles(3);
    rst_n = 1'b1;
    rec_valid = 1'b1;
    for (int j = 0; j < RECORD_BEATS; j++) begin
      rec_data[64*j +: 64] = {16'hA55A, 8'(j), 8'hFF, 32'h1234_5678};
    end
    wait_cycles(1);
    if (expected.size() != RECORD_BEATS) begin
      fail("reset: record in the first cycle after reset not taken");
    end
    drain();
    report("reset");

    if (errors == 0) begin
      $display("PASS trk_meas_out");
    end else begin
      $display("FAIL trk_meas_out: %0d errors", errors);
    end
    $finish;
  end

  // Stop a run that hangs
  initial begin
    #5ms;
    $fatal(1, "watchdog");
  end

endmodule
