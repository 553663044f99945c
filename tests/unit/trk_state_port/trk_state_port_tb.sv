// Channel state port testbench

`timescale 1ns / 1ps

module trk_state_port_tb;

  localparam realtime HALF_PERIOD = 3.65ns;
  localparam int BANKS = 2;
  localparam int NCLIENT = 5;
  localparam int COMBINER = 0;
  localparam int REGISTERS = NCLIENT - 1;

  logic clk = 1'b0;
  logic rst_n = 1'b0;
  logic scan_en = 1'b0;

  logic [NCLIENT*BANKS-1:0]    req;
  logic [NCLIENT*BANKS-1:0]    we;
  logic [8*NCLIENT*BANKS-1:0]  addr;
  logic [64*NCLIENT*BANKS-1:0] wdata;
  logic [64*NCLIENT*BANKS-1:0] wmask;
  logic [NCLIENT*BANKS-1:0]    gnt;
  logic [NCLIENT*BANKS-1:0]    rvalid;
  logic [64*BANKS-1:0]         rdata;

  logic                sram_clk;
  logic [BANKS-1:0]    sram_men;
  logic [BANKS-1:0]    sram_wen;
  logic [BANKS-1:0]    sram_ren;
  logic [8*BANKS-1:0]  sram_addr;
  logic [64*BANKS-1:0] sram_din;
  logic [64*BANKS-1:0] sram_bm;
  logic [64*BANKS-1:0] sram_dout;

  // Single-bank port on bank 0's requests, as on E6 and L5
  logic [NCLIENT-1:0]    single_req;
  logic [NCLIENT-1:0]    single_we;
  logic [8*NCLIENT-1:0]  single_addr;
  logic [64*NCLIENT-1:0] single_wdata;
  logic [64*NCLIENT-1:0] single_wmask;
  logic [NCLIENT-1:0]    single_gnt;
  logic [NCLIENT-1:0]    single_rvalid;
  logic [63:0]           single_rdata;
  logic                  single_clk;
  logic                  single_men;
  logic                  single_wen;
  logic                  single_ren;
  logic [7:0]            single_sram_addr;
  logic [63:0]           single_din;
  logic [63:0]           single_bm;
  logic [63:0]           single_dout;

  int cycle = 0;
  int errors = 0;
  int sram_edges = 0;

  // Client requests, held until granted
  bit          pending [NCLIENT][BANKS];
  bit          pending_we [NCLIENT][BANKS];
  logic [7:0]  pending_addr [NCLIENT][BANKS];
  logic [63:0] pending_data [NCLIENT][BANKS];
  logic [63:0] pending_mask [NCLIENT][BANKS];

  // Reference memory and the reads expected back, by cycle modulo 4
  logic [63:0] memory [BANKS][256];
  bit          expect_valid [BANKS][4];
  int          expect_client [BANKS][4];
  logic [63:0] expect_data [BANKS][4];

  int grants [NCLIENT];
  int last_grant_cycle [NCLIENT][BANKS];

  always #(HALF_PERIOD) clk = ~clk;

  trk_state_port #(
    .BANKS   (BANKS),
    .NCLIENT (NCLIENT)
  ) u_dut (
    .clk       (clk),
    .rst_n     (rst_n),
    .scan_en   (scan_en),
    .req       (req),
    .we        (we),
    .addr      (addr),
    .wdata     (wdata),
    .wmask     (wmask),
    .gnt       (gnt),
    .rvalid    (rvalid),
    .rdata     (rdata),
    .sram_clk  (sram_clk),
    .sram_men  (sram_men),
    .sram_wen  (sram_wen),
    .sram_ren  (sram_ren),
    .sram_addr (sram_addr),
    .sram_din  (sram_din),
    .sram_bm   (sram_bm),
    .sram_dout (sram_dout)
  );

  for (genvar b = 0; b < BANKS; b++) begin : bank
    trk_sram_256x64 u_sram (
      .clk  (sram_clk),
      .men  (sram_men[b]),
      .wen  (sram_wen[b]),
      .ren  (sram_ren[b]),
      .addr (sram_addr[8*b +: 8]),
      .din  (sram_din[64*b +: 64]),
      .bm   (sram_bm[64*b +: 64]),
      .dout (sram_dout[64*b +: 64])
    );
  end

  for (genvar c = 0; c < NCLIENT; c++) begin : single_client
    assign single_req[c] = req[c*BANKS];
    assign single_we[c] = we[c*BANKS];
    assign single_addr[8*c +: 8] = addr[8*c*BANKS +: 8];
    assign single_wdata[64*c +: 64] = wdata[64*c*BANKS +: 64];
    assign single_wmask[64*c +: 64] = wmask[64*c*BANKS +: 64];
  end

  trk_state_port #(
    .BANKS   (1),
    .NCLIENT (NCLIENT)
  ) u_single (
    .clk       (clk),
    .rst_n     (rst_n),
    .scan_en   (scan_en),
    .req       (single_req),
    .we        (single_we),
    .addr      (single_addr),
    .wdata     (single_wdata),
    .wmask     (single_wmask),
    .gnt       (single_gnt),
    .rvalid    (single_rvalid),
    .rdata     (single_rdata),
    .sram_clk  (single_clk),
    .sram_men  (single_men),
    .sram_wen  (single_wen),
    .sram_ren  (single_ren),
    .sram_addr (single_sram_addr),
    .sram_din  (single_din),
    .sram_bm   (single_bm),
    .sram_dout (single_dout)
  );

  trk_sram_256x64 u_single_sram (
    .clk  (single_clk),
    .men  (single_men),
    .wen  (single_wen),
    .ren  (single_ren),
    .addr (single_sram_addr),
    .din  (single_din),
    .bm   (single_bm),
    .dout (single_dout)
  );

  // Count edges
  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  always @(posedge sram_clk) begin
    sram_edges <= sram_edges + 1;
  end

  // Drive the held requests
  always_comb begin
    for (int c = 0; c < NCLIENT; c++) begin
      for (int b = 0; b < BANKS; b++) begin
        req[c*BANKS+b] = pending[c][b];
        we[c*BANKS+b] = pending_we[c][b];
        addr[8*(c*BANKS+b) +: 8] = pending_addr[c][b];
        wdata[64*(c*BANKS+b) +: 64] = pending_data[c][b];
        wmask[64*(c*BANKS+b) +: 64] = pending_mask[c][b];
      end
    end
  end

  task automatic fail(string message);
    $display("FAIL cycle %0d: %s", cycle, message);
    errors++;
  endtask

  // Check grants and returned data just before each edge
  always @(negedge clk) begin
    if (rst_n) begin
      for (int b = 0; b < BANKS; b++) begin
        int winner;
        int slot;
        winner = -1;
        for (int c = NCLIENT - 1; c >= 0; c--) begin
          if (pending[c][b]) begin
            winner = c;
          end
        end
        for (int c = 0; c < NCLIENT; c++) begin
          if (gnt[c*BANKS+b] != (c == winner)) begin
            fail($sformatf("bank %0d client %0d grant %b, expected winner %0d", b, c, gnt[c*BANKS+b], winner));
          end
        end

        // Take the granted access into the reference
        if (winner >= 0) begin
          grants[winner]++;
          last_grant_cycle[winner][b] = cycle;
          if (pending_we[winner][b]) begin
            memory[b][pending_addr[winner][b]] = (memory[b][pending_addr[winner][b]] & ~pending_mask[winner][b])
                                                 | (pending_data[winner][b] & pending_mask[winner][b]);
          end else begin
            slot = (cycle + 3) % 4;
            expect_valid[b][slot] = 1'b1;
            expect_client[b][slot] = winner;
            expect_data[b][slot] = memory[b][pending_addr[winner][b]];
          end
        end

        // Compare what comes back in this cycle
        slot = cycle % 4;
        for (int c = 0; c < NCLIENT; c++) begin
          bit wanted;
          wanted = expect_valid[b][slot] && expect_client[b][slot] == c;
          if (rvalid[c*BANKS+b] != wanted) begin
            fail($sformatf("bank %0d client %0d rvalid %b, expected %b", b, c, rvalid[c*BANKS+b], wanted));
          end
        end
        if (expect_valid[b][slot] && rdata[64*b +: 64] !== expect_data[b][slot]) begin
          fail($sformatf("bank %0d read %016h, expected %016h", b, rdata[64*b +: 64], expect_data[b][slot]));
        end
        expect_valid[b][slot] = 1'b0;
      end

      // Hold the single-bank port to bank 0's behaviour
      for (int c = 0; c < NCLIENT; c++) begin
        if (single_gnt[c] != gnt[c*BANKS] || single_rvalid[c] != rvalid[c*BANKS]) begin
          fail($sformatf("single-bank port differs for client %0d", c));
        end
      end
      if (|single_rvalid && single_rdata !== rdata[63:0]) begin
        fail("single-bank port read differs");
      end
    end
  end

  // Release granted requests just after the edge
  always @(posedge clk) begin
    #1ns;
    for (int c = 0; c < NCLIENT; c++) begin
      for (int b = 0; b < BANKS; b++) begin
        if (last_grant_cycle[c][b] == cycle - 1) begin
          pending[c][b] = 1'b0;
        end
      end
    end
  end

  task automatic wait_cycles(int n);
    repeat (n) @(posedge clk);
    #2ns;
  endtask

  task automatic request(int c, int b, bit write, logic [7:0] where, logic [63:0] data, logic [63:0] mask);
    pending[c][b] = 1'b1;
    pending_we[c][b] = write;
    pending_addr[c][b] = where;
    pending_data[c][b] = data;
    pending_mask[c][b] = mask;
  endtask

  task automatic wait_idle();
    bit busy;
    do begin
      wait_cycles(1);
      busy = 1'b0;
      for (int c = 0; c < NCLIENT; c++) begin
        for (int b = 0; b < BANKS; b++) begin
          busy |= pending[c][b];
        end
      end
    end while (busy);
    wait_cycles(4);
  endtask

  task automatic fill_memory();
    for (int a = 0; a < 256; a++) begin
      for (int b = 0; b < BANKS; b++) begin
        request(REGISTERS, b, 1'b1, 8'(a), {$urandom, $urandom}, '1);
      end
      wait_idle();
    end
  endtask

  task automatic clear_requests();
    for (int c = 0; c < NCLIENT; c++) begin
      for (int b = 0; b < BANKS; b++) begin
        pending[c][b] = 1'b0;
        pending_we[c][b] = 1'b0;
        pending_addr[c][b] = '0;
        pending_data[c][b] = '0;
        pending_mask[c][b] = '0;
        last_grant_cycle[c][b] = -10;
      end
      grants[c] = 0;
    end
    for (int b = 0; b < BANKS; b++) begin
      for (int s = 0; s < 4; s++) begin
        expect_valid[b][s] = 1'b0;
      end
    end
  endtask

  task automatic random_traffic(int cycles, int percent, int span);
    repeat (cycles) begin
      for (int c = 0; c < NCLIENT; c++) begin
        for (int b = 0; b < BANKS; b++) begin
          if (!pending[c][b] && $urandom_range(99) < percent) begin
            logic [63:0] mask;
            case ($urandom_range(2))
              0: mask = '1;
              1: mask = $urandom_range(1) != 0 ? 64'h0000_0000_FFFF_FFFF : 64'hFFFF_FFFF_0000_0000;
              default: mask = {$urandom, $urandom};
            endcase
            request(c, b, $urandom_range(1) != 0, 8'($urandom_range(span - 1)), {$urandom, $urandom}, mask);
          end
        end
      end
      wait_cycles(1);
    end
  endtask

  initial begin
    int first;
    int edges;

    clear_requests();
    wait_cycles(3);
    rst_n = 1'b1;

    // Write every word once through the register file client
    $display("fill: the register file writes all 256 words of both banks");
    fill_memory();

    // Read back three cycles after the grant
    $display("latency: a lane writes a word and reads it back");
    request(1, 0, 1'b1, 8'd5, 64'h0123_4567_89AB_CDEF, '1);
    wait_idle();
    request(1, 0, 1'b0, 8'd5, '0, '0);
    first = cycle;
    wait_cycles(1);
    if (last_grant_cycle[1][0] != first) begin
      fail("latency: read not granted at once");
    end
    wait_cycles(1);
    if (rvalid[1*BANKS]) begin
      fail("latency: data returned before the third cycle");
    end
    wait_cycles(1);
    if (!rvalid[1*BANKS] || rdata[63:0] != 64'h0123_4567_89AB_CDEF) begin
      fail("latency: data not returned in the third cycle after the grant");
    end else begin
      $display("  latency: read data valid three cycles after its grant");
    end
    wait_idle();

    // Serve the combiner first, then the lanes by index, then the register file
    $display("priority: every client asks for bank 0 in the same cycle");
    for (int c = NCLIENT - 1; c >= 0; c--) begin
      request(c, 0, 1'b0, 8'(16 * c), '0, '0);
    end
    wait_idle();
    for (int c = 1; c < NCLIENT; c++) begin
      if (last_grant_cycle[c][0] != last_grant_cycle[c-1][0] + 1) begin
        fail($sformatf("priority: client %0d granted in cycle %0d after client %0d in %0d",
                       c, last_grant_cycle[c][0], c - 1, last_grant_cycle[c-1][0]));
      end
    end
    $display("  priority: grants in client order over %0d cycles", NCLIENT);

    // Keep a write and a later read of one word in order across clients
    $display("order: a lane writes a word that the combiner then reads");
    request(2, 1, 1'b1, 8'd40, 64'hFEED_FACE_CAFE_BEEF, '1);
    wait_cycles(1);
    request(COMBINER, 1, 1'b0, 8'd40, '0, '0);
    wait_idle();

    // Merge masked halves and single bits
    $display("mask: 32-bit halves and single bits");
    request(REGISTERS, 0, 1'b1, 8'd7, 64'hAAAA_AAAA_5555_5555, 64'h0000_0000_FFFF_FFFF);
    wait_idle();
    request(REGISTERS, 0, 1'b1, 8'd7, 64'h1111_1111_2222_2222, 64'hFFFF_FFFF_0000_0000);
    wait_idle();
    request(3, 0, 1'b1, 8'd7, 64'h0, 64'h8000_0000_0000_0001);
    wait_idle();
    request(3, 0, 1'b0, 8'd7, '0, '0);
    wait_idle();
    if (memory[0][7] != 64'h1111_1111_5555_5554) begin
      fail($sformatf("mask: reference holds %016h", memory[0][7]));
    end

    // Serve both E1 banks in the same cycle
    $display("banks: two clients on different banks in one cycle");
    request(1, 0, 1'b0, 8'd9, '0, '0);
    request(3, 1, 1'b0, 8'd9, '0, '0);
    wait_idle();
    if (last_grant_cycle[1][0] != last_grant_cycle[3][1]) begin
      fail("banks: the banks were not served in parallel");
    end

    // Run random traffic on a few words so that requests meet
    $display("random: 4,000 cycles on 16 words");
    random_traffic(4000, 30, 16);
    wait_idle();
    $display("  random: grants by client %0d %0d %0d %0d %0d", grants[0], grants[1], grants[2], grants[3], grants[4]);

    // Stop the SRAM clock when idle and run it in scan shift
    $display("gate: SRAM clock stops when idle");
    wait_cycles(5);
    edges = sram_edges;
    wait_cycles(20);
    if (sram_edges != edges) begin
      fail($sformatf("gate: %0d SRAM clock edges while idle", sram_edges - edges));
    end
    scan_en = 1'b1;
    edges = sram_edges;
    wait_cycles(20);
    if (sram_edges - edges != 20) begin
      fail($sformatf("gate: %0d SRAM clock edges in 20 shift cycles", sram_edges - edges));
    end
    scan_en = 1'b0;

    // Reset in mid-traffic, then serve a request in the first cycle after it
    $display("reset: core reset during traffic, then a read in the first cycle");
    random_traffic(50, 50, 16);
    rst_n = 1'b0;
    clear_requests();
    wait_cycles(1);
    if (rvalid != '0 || sram_men != '0) begin
      fail("reset: outputs not cleared");
    end
    wait_cycles(2);
    rst_n = 1'b1;
    fill_memory();
    rst_n = 1'b0;
    wait_cycles(2);
    rst_n = 1'b1;
    request(2, 1, 1'b0, 8'd200, '0, '0);
    first = cycle;
    wait_idle();
    if (last_grant_cycle[2][1] != first) begin
      fail("reset: first request after reset not granted at once");
    end
    random_traffic(500, 30, 256);
    wait_idle();

    if (errors == 0) begin
      $display("PASS trk_state_port");
    end else begin
      $display("FAIL trk_state_port: %0d errors", errors);
    end
    $finish;
  end

  // Stop a run that hangs
  initial begin
    #5ms;
    $fatal(1, "watchdog");
  end

endmodule
