// Sample ring port testbench

`timescale 1ns / 1ps

module trk_sample_ring_tb;

  localparam realtime HALF_PERIOD = 3.65ns;
  localparam int L = 3;

  logic           clk = 1'b0;
  logic           rst_n = 1'b0;
  logic           scan_en = 1'b0;
  logic           wr_valid;
  logic [7:0]     wr_addr;
  logic [31:0]    wr_data;
  logic [2:0]     slot;
  logic [L-1:0]   rd_req;
  logic [8*L-1:0] rd_addr;
  logic [31:0]    rd_data;
  logic [L-1:0]   rd_valid;

  logic        sram_clk;
  logic        sram_men;
  logic        sram_wen;
  logic        sram_ren;
  logic [7:0]  sram_addr;
  logic [31:0] sram_din;
  logic [31:0] sram_dout;

  int cycle = 0;
  int errors = 0;
  int reads = 0;
  int writes = 0;
  int sram_edges = 0;
  int next_write = 1 << 30;
  bit lanes_on = 1'b1;
  bit stray_requests = 1'b0;

  // Reference ring, the word waiting for the writer slot and the reads due back
  logic [31:0] memory [256];
  bit          buffered = 1'b0;
  logic [7:0]  buffered_addr;
  logic [31:0] buffered_data;
  bit          due_valid [4];
  int          due_lane [4];
  logic [31:0] due_data [4];

  always #(HALF_PERIOD) clk = ~clk;

  trk_sample_ring #(
    .L (L)
  ) u_dut (
    .clk       (clk),
    .rst_n     (rst_n),
    .scan_en   (scan_en),
    .wr_valid  (wr_valid),
    .wr_addr   (wr_addr),
    .wr_data   (wr_data),
    .slot      (slot),
    .rd_req    (rd_req),
    .rd_addr   (rd_addr),
    .rd_data   (rd_data),
    .rd_valid  (rd_valid),
    .sram_clk  (sram_clk),
    .sram_men  (sram_men),
    .sram_wen  (sram_wen),
    .sram_ren  (sram_ren),
    .sram_addr (sram_addr),
    .sram_din  (sram_din),
    .sram_dout (sram_dout)
  );

  trk_sram_256x32 u_sram (
    .clk  (sram_clk),
    .men  (sram_men),
    .wen  (sram_wen),
    .ren  (sram_ren),
    .addr (sram_addr),
    .din  (sram_din),
    .bm   ({32{1'b1}}),
    .dout (sram_dout)
  );

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  always @(posedge sram_clk) begin
    sram_edges <= sram_edges + 1;
  end

  task automatic fail(string message);
    $display("FAIL cycle %0d: %s", cycle, message);
    errors++;
  endtask

  // Follow the writer and the lanes just before each edge
  always @(negedge clk) begin
    if (rst_n) begin
      int due;

      // Write the buffered word in the writer slot
      if (buffered && slot == 3'd7) begin
        memory[buffered_addr] = buffered_data;
        buffered = 1'b0;
        writes++;
      end
      if (wr_valid) begin
        buffered = 1'b1;
        buffered_addr = wr_addr;
        buffered_data = wr_data;
      end

      // Expect a read three cycles after a request in the lane's own slot
      for (int l = 0; l < L; l++) begin
        if (rd_req[l] && slot == 3'(l)) begin
          due = (cycle + 3) % 4;
          due_valid[due] = 1'b1;
          due_lane[due] = l;
          due_data[due] = memory[rd_addr[8*l +: 8]];
          reads++;
        end
      end

      due = cycle % 4;
      for (int l = 0; l < L; l++) begin
        if (rd_valid[l] != (due_valid[due] && due_lane[due] == l)) begin
          fail($sformatf("lane %0d rd_valid %b", l, rd_valid[l]));
        end
      end
      if (due_valid[due] && rd_data !== due_data[due]) begin
        fail($sformatf("lane %0d read %08h, expected %08h", due_lane[due], rd_data, due_data[due]));
      end
      due_valid[due] = 1'b0;
    end
  end

  // Drive a ring word every 40 to 60 cycles and random lane reads, just after the edge
  always @(posedge clk) begin
    #1ns;
    wr_valid = 1'b0;
    wr_addr = 8'($urandom);
    wr_data = $urandom;
    if (rst_n && cycle >= next_write) begin
      wr_valid = 1'b1;
      wr_addr = 8'($urandom);
      wr_data = $urandom;
      next_write = cycle + $urandom_range(40, 60);
    end
    for (int l = 0; l < L; l++) begin
      rd_req[l] = rst_n && lanes_on && (stray_requests || slot == 3'(l)) && $urandom_range(1) != 0;
      rd_addr[8*l +: 8] = 8'($urandom);
    end
  end

  task automatic wait_cycles(int n);
    repeat (n) @(posedge clk);
    #2ns;
  endtask

  initial begin
    int edges;

    wr_valid = 1'b0;
    rd_req = '0;
    rd_addr = '0;
    for (int a = 0; a < 256; a++) begin
      memory[a] = 'x;
    end
    wait_cycles(3);
    rst_n = 1'b1;

    // Fill the ring, then read while the writer keeps going
    $display("fill: the writer fills every word");
    for (int a = 0; a < 256; a++) begin
      wait_cycles(1);
      wr_valid = 1'b1;
      wr_addr = 8'(a);
      wr_data = $urandom;
      wait_cycles(8);
    end
    next_write = cycle + 40;

    $display("reads: lanes read in their own slots for 20,000 cycles");
    wait_cycles(20000);
    $display("  %0d reads, %0d writes", reads, writes);

    $display("slots: lanes also request outside their slots, which is ignored");
    stray_requests = 1'b1;
    wait_cycles(2000);
    stray_requests = 1'b0;
    $display("  %0d reads, %0d writes", reads, writes);

    // Stop the SRAM clock when idle
    $display("gate: SRAM clock stops when idle");
    next_write = cycle + 1000;
    lanes_on = 1'b0;
    wait_cycles(10);
    edges = sram_edges;
    wait_cycles(100);
    if (sram_edges != edges) begin
      fail($sformatf("gate: %0d SRAM clock edges while idle", sram_edges - edges));
    end

    if (errors == 0) begin
      $display("PASS trk_sample_ring");
    end else begin
      $display("FAIL trk_sample_ring: %0d errors", errors);
    end
    $finish;
  end

  // Stop a run that hangs
  initial begin
    #5ms;
    $fatal(1, "watchdog");
  end

endmodule
