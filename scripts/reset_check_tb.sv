// Four-state reset testbench

`timescale 1ns/1ps

module reset_check_tb;

  localparam real CORE_PERIOD = 7.30;
  localparam real RING_PERIOD = 40.0;
  localparam real RESET_TIME = 203.0;
  // Rising edges of its own clock after a reset pin rises before that domain's outputs are judged
  localparam int SETTLE = 4;
  localparam int RING_CYCLES = 12;
  localparam int OUTPUTS = 13;

  logic        core_clk = 1'b0;
  logic        ring_clk = 1'b0;
  logic        core_rst_n = 1'b0;
  logic        ring_rst_n = 1'b0;
  logic        scan_en = 1'b0;
  logic        test_mode = 1'b0;

  // Every other input starts unknown
  logic [7:0]  smp_e1_data = 'x;
  logic        smp_e1_valid = 1'bx;
  logic [7:0]  smp_e6_data = 'x;
  logic        smp_e6_valid = 1'bx;
  logic [7:0]  smp_l5_data = 'x;
  logic        smp_l5_valid = 1'bx;
  logic        code_req_ready = 1'bx;
  logic        code_rsp_valid = 1'bx;
  logic [31:0] code_rsp_chips = 'x;
  logic        m_axis_tready = 1'bx;
  logic [7:0]  ring_in_data = 'x;
  logic        ring_in_valid = 1'bx;
  logic [7:0]  scan_in = 'x;

  wire         code_req_valid;
  wire  [5:0]  code_req_channel;
  wire         code_rsp_ready;
  wire  [63:0] m_axis_tdata;
  wire         m_axis_tvalid;
  wire         m_axis_tlast;
  wire  [7:0]  ring_out_data;
  wire         ring_out_valid;
  wire  [7:0]  scan_out;

  tisdale_trk dut (
    .core_clk         (core_clk),
    .core_rst_n       (core_rst_n),
    .smp_e1_data      (smp_e1_data),
    .smp_e1_valid     (smp_e1_valid),
    .smp_e6_data      (smp_e6_data),
    .smp_e6_valid     (smp_e6_valid),
    .smp_l5_data      (smp_l5_data),
    .smp_l5_valid     (smp_l5_valid),
    .code_req_valid   (code_req_valid),
    .code_req_ready   (code_req_ready),
    .code_req_channel (code_req_channel),
    .code_rsp_valid   (code_rsp_valid),
    .code_rsp_ready   (code_rsp_ready),
    .code_rsp_chips   (code_rsp_chips),
    .m_axis_tdata     (m_axis_tdata),
    .m_axis_tvalid    (m_axis_tvalid),
    .m_axis_tlast     (m_axis_tlast),
    .m_axis_tready    (m_axis_tready),
    .ring_clk         (ring_clk),
    .ring_rst_n       (ring_rst_n),
    .ring_in_data     (ring_in_data),
    .ring_in_valid    (ring_in_valid),
    .ring_out_data    (ring_out_data),
    .ring_out_valid   (ring_out_valid),
    .scan_en          (scan_en),
    .test_mode        (test_mode),
    .scan_in          (scan_in),
    .scan_out         (scan_out)
  );

  // One-bit control outputs, ring domain ones marked
  wire [OUTPUTS-1:0] control = {code_req_valid, code_rsp_ready, m_axis_tvalid, m_axis_tlast, ring_out_valid, scan_out};
  wire [OUTPUTS-1:0] ring_side = 13'b0000_1_1000_0000;
  string             names [OUTPUTS];

  int                core_edges = 0;
  int                ring_edges = 0;
  real               first_unknown [OUTPUTS];
  logic              in_reset_value [OUTPUTS];
  int                checks = 0;

  always #(CORE_PERIOD / 2) core_clk = !core_clk;
  always #(RING_PERIOD / 2) ring_clk = !ring_clk;

  // Count each domain's rising edges after its reset pin rises
  always @(posedge core_clk) begin
    if (core_rst_n) begin
      core_edges <= core_edges + 1;
    end
  end

  always @(posedge ring_clk) begin
    if (ring_rst_n) begin
      ring_edges <= ring_edges + 1;
    end
  end

  // Judge every output of a settled domain at each falling core clock edge
  always @(negedge core_clk) begin
    for (int i = 0; i < OUTPUTS; i++) begin
      if ((ring_side[i] ? ring_edges : core_edges) >= SETTLE) begin
        if ($isunknown(control[i]) && first_unknown[i] < 0.0) begin
          first_unknown[i] = $realtime;
        end
      end
    end
    if (core_edges >= SETTLE) begin
      checks = checks + 1;
    end
  end

  initial begin
    int failures;

    for (int i = 0; i < 8; i++) begin
      names[i] = $sformatf("scan_out[%0d]", i);
    end
    names[8] = "ring_out_valid";
    names[9] = "m_axis_tlast";
    names[10] = "m_axis_tvalid";
    names[11] = "code_rsp_ready";
    names[12] = "code_req_valid";
    for (int i = 0; i < OUTPUTS; i++) begin
      first_unknown[i] = -1.0;
    end

    // Hold both resets with every other input unknown
    $display("reset: both resets asserted, inputs unknown");
    #(RESET_TIME - 1.0);
    for (int i = 0; i < OUTPUTS; i++) begin
      in_reset_value[i] = control[i];
    end

    // Release the resets between clock edges and take the valid inputs low
    // The ready and data inputs stay unknown, since no transfer may depend on them while valid is low.
    #1.0;
    ring_rst_n = 1'b1;
    smp_e1_valid = 1'b0;
    smp_e6_valid = 1'b0;
    smp_l5_valid = 1'b0;
    code_rsp_valid = 1'b0;
    ring_in_valid = 1'b0;
    $display("reset: ring_rst_n released at %0.1f ns", $realtime);
    #(CORE_PERIOD * 1.3);
    core_rst_n = 1'b1;
    $display("reset: core_rst_n released at %0.1f ns", $realtime);

    // Run until the ring domain has seen its cycles
    wait (ring_edges == RING_CYCLES);
    @(negedge core_clk);
    $display("reset: judged from rising edge %0d of each clock, %0d core and %0d ring edges run, %0d checks",
             SETTLE, core_edges, ring_edges, checks);

    // Report every control output
    failures = 0;
    $display("%-16s %-9s %-8s %s", "output", "in reset", "at end", "result");
    for (int i = OUTPUTS - 1; i >= 0; i--) begin
      if (first_unknown[i] >= 0.0) begin
        failures = failures + 1;
        $display("%-16s %-9b %-8b FAIL, unknown from %0.1f ns", names[i], in_reset_value[i], control[i], first_unknown[i]);
      end else if ($isunknown(in_reset_value[i])) begin
        failures = failures + 1;
        $display("%-16s %-9b %-8b FAIL, unknown in reset", names[i], in_reset_value[i], control[i]);
      end else begin
        $display("%-16s %-9b %-8b pass", names[i], in_reset_value[i], control[i]);
      end
    end

    // Show the data outputs as well, without judging them
    $display("%-16s %-9s %-8h data, not judged", "code_req_channel", "", code_req_channel);
    $display("%-16s %-9s %-8h data, not judged", "ring_out_data", "", ring_out_data);
    $display("%-16s %-9s %h data, not judged", "m_axis_tdata", "", m_axis_tdata);

    if (failures == 0) begin
      $display("RESET CHECK PASS");
    end else begin
      $display("RESET CHECK FAIL: %0d control outputs unknown", failures);
    end
    $finish;
  end

endmodule
