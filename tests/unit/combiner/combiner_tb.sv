// Combiner unit testbench

`timescale 1ns / 1ps

module combiner_tb;

  localparam int L = 3;
  localparam int NCH = 4 * L;
  localparam int EVENT_WORDS = 8;
  localparam int MAX_EVENTS = 16384;
  localparam int MAX_RECORDS = 2048;

  localparam int WRITE_MEM = 1;
  localparam int NOTICE = 2;
  localparam int SKIP = 3;
  localparam int RESTART = 4;
  localparam int BANDS = 5;
  localparam int CONFIG = 6;
  localparam int OVERRUN = 7;
  localparam int CHECK_MEM = 8;
  localparam int CHECK_TABLE = 9;
  localparam int END = 10;
  localparam int ASSERT_OFF = 11;
  localparam int ASSERT_ON = 12;

  // Clock and reset
  logic clk = 1'b0;
  logic rst_n = 1'b0;

  always #3.65 clk = ~clk;

  // Unit ports
  logic [11:0]      dump_valid = '0;
  logic [47:0]      dump_ch = '0;
  logic [191:0]     dump_blk = '0;
  logic [11:0]      dump_slot = '0;
  logic [11:0]      dump_request = '0;
  logic [11:0]      dump_permit;
  logic [11:0]      skip_valid = '0;
  logic [47:0]      skip_mask = '0;
  logic [47:0]      band_blk = '0;
  logic [2:0]       band_running = '0;
  logic [15:0]      blk_common;
  logic [3*NCH-1:0] ch_mask = '0;
  logic [16*NCH-1:0] ch_start_field = '0;
  logic [NCH-1:0]   ch_restart = '0;
  logic [NCH-1:0]   ch_restart_next = '0;
  logic [NCH-1:0]   ch_ready;
  logic [16*NCH-1:0] ch_start;
  logic [NCH-1:0]   ch_ahead;
  logic [16*NCH-1:0] ch_next_dump;
  logic [2:0]       dump_log2 = '0;
  logic [15:0]      gain_code = '0;
  logic [15:0]      gain_iono = '0;
  logic [15:0]      gain_phase = '0;
  logic [15:0]      gain_freq = '0;
  logic [11:0]      overrun_flags = '0;
  logic [3:0]       sp_req;
  logic [3:0]       sp_we;
  logic [31:0]      sp_addr;
  logic [255:0]     sp_wdata;
  logic [255:0]     sp_wmask;
  logic [3:0]       sp_gnt;
  logic [3:0]       sp_rvalid;
  logic [255:0]     sp_rdata;
  logic             rec_valid;
  logic [383:0]     rec_data;

  trk_combiner #(
    .L (L)
  ) dut (
    .clk            (clk),
    .rst_n          (rst_n),
    .scan_en        (1'b0),
    .dump_valid     (dump_valid),
    .dump_ch        (dump_ch),
    .dump_blk       (dump_blk),
    .dump_slot      (dump_slot),
    .dump_request   (dump_request),
    .dump_permit    (dump_permit),
    .skip_valid     (skip_valid),
    .skip_mask      (skip_mask),
    .band_blk       (band_blk),
    .band_running   (band_running),
    .blk_common     (blk_common),
    .ch_mask        (ch_mask),
    .ch_start_field (ch_start_field),
    .ch_restart     (ch_restart),
    .ch_restart_next (ch_restart_next),
    .ch_ready       (ch_ready),
    .ch_start       (ch_start),
    .ch_ahead       (ch_ahead),
    .ch_next_dump   (ch_next_dump),
    .dump_log2      (dump_log2),
    .gain_code      (gain_code),
    .gain_iono      (gain_iono),
    .gain_phase     (gain_phase),
    .gain_freq      (gain_freq),
    .overrun_flags  (overrun_flags),
    .sp_req         (sp_req),
    .sp_we          (sp_we),
    .sp_addr        (sp_addr),
    .sp_wdata       (sp_wdata),
    .sp_wmask       (sp_wmask),
    .sp_gnt         (sp_gnt),
    .sp_rvalid      (sp_rvalid),
    .sp_rdata       (sp_rdata),
    .rec_valid      (rec_valid),
    .rec_data       (rec_data)
  );

  // State SRAM stand-ins, one per bank, with the port's three-cycle read
  typedef struct {
    int          bank;
    int          address;
    logic [63:0] data;
  } memory_write_t;

  logic [63:0]   memory [4][256];
  logic [3:0]    hold = '0;
  logic [2:0]    read_valid [4];
  logic [63:0]   read_data [4][3];
  memory_write_t backdoor [$];
  int            stall_percent = 0;
  int            cycle = 0;
  int            last_notice [NCH];
  int            last_rate_write [NCH];

  assign sp_gnt = sp_req & ~hold;

  for (genvar k = 0; k < 4; k++) begin : bank
    assign sp_rvalid[k] = read_valid[k][2];
    assign sp_rdata[64*k +: 64] = read_data[k][2];
  end

  always @(posedge clk) begin
    for (int k = 0; k < 4; k++) begin
      automatic int address = int'(sp_addr[8*k +: 8]);
      read_valid[k] <= {read_valid[k][1:0], sp_gnt[k] && !sp_we[k]};
      read_data[k][0] <= memory[k][address];
      read_data[k][1] <= read_data[k][0];
      read_data[k][2] <= read_data[k][1];
      if (sp_gnt[k] && sp_we[k]) begin
        memory[k][address] <= (memory[k][address] & ~sp_wmask[64*k +: 64]) | (sp_wdata[64*k +: 64] & sp_wmask[64*k +: 64]);
        if (k != 1 && address % 16 == 1) begin
          last_rate_write[address / 16] <= cycle;
        end
      end
    end
    while (backdoor.size() > 0) begin
      automatic memory_write_t entry = backdoor.pop_front();
      memory[entry.bank][entry.address] <= entry.data;
    end
  end

  // Withhold grants now and then to exercise the waits
  always @(negedge clk) begin
    for (int k = 0; k < 4; k++) begin
      hold[k] <= stall_percent > 0 && int'($urandom % 100) < stall_percent;
    end
  end

  // Vectors
  logic [63:0] events [EVENT_WORDS*MAX_EVENTS];
  logic [63:0] records [6*MAX_RECORDS];
  logic [31:0] counts [2];
  int          record_index = 0;
  int          errors = 0;
  int          worst_latency = 0;
  bit          finished = 1'b0;
  bit          bound_checked = 1'b1;

  // Compare every record offered with the model's
  always @(posedge clk) begin
    if (rst_n && rec_valid) begin
      automatic int channel = int'(rec_data[39:32]);
      automatic int latency = last_rate_write[channel] - last_notice[channel] + 1;
      if (record_index >= int'(counts[1])) begin
        $display("FAIL combiner: unexpected record for channel %0d at cycle %0d", channel, cycle);
        errors++;
      end else begin
        for (int j = 0; j < 6; j++) begin
          if (rec_data[64*j +: 64] !== records[6*record_index+j]) begin
            $display("FAIL combiner: record %0d beat %0d is %016x, model %016x", record_index, j,
                     rec_data[64*j +: 64], records[6*record_index+j]);
            errors++;
          end
        end
      end
      if (bound_checked && latency < 200 && latency > worst_latency) begin
        worst_latency = latency;
      end
      record_index++;
      if (record_index % 50 == 0) begin
        $display("combiner: %0d records compared at cycle %0d", record_index, cycle);
      end
    end
  end

  // Apply one event
  task automatic apply(input int index);
    automatic logic [63:0] word [EVENT_WORDS];
    for (int n = 0; n < EVENT_WORDS; n++) begin
      word[n] = events[EVENT_WORDS*index+n];
    end
    case (int'(word[1]))
      WRITE_MEM: begin
        automatic memory_write_t entry;
        entry.bank = int'(word[2]);
        entry.address = int'(word[3]);
        entry.data = word[4];
        backdoor.push_back(entry);
      end
      NOTICE: begin
        automatic int lane = int'(word[2]);
        dump_valid[lane] = 1'b1;
        dump_ch[4*lane +: 4] = word[3][3:0];
        dump_blk[16*lane +: 16] = word[4][15:0];
        dump_slot[lane] = word[5][0];
        last_notice[int'(word[3])] = cycle;
      end
      SKIP: begin
        automatic int lane = int'(word[2]);
        skip_valid[lane] = 1'b1;
        skip_mask[4*lane +: 4] = word[3][3:0];
      end
      RESTART: begin
        automatic int channel = int'(word[2]);
        ch_restart[channel] = 1'b1;
        ch_mask[3*channel +: 3] = word[3][2:0];
        ch_start_field[16*channel +: 16] = word[4][15:0];
      end
      BANDS: begin
        band_running = word[2][2:0];
        band_blk = {word[5][15:0], word[4][15:0], word[3][15:0]};
      end
      CONFIG: begin
        dump_log2 = word[2][2:0];
        gain_code = word[3][15:0];
        gain_iono = word[4][15:0];
        gain_phase = word[5][15:0];
        gain_freq = word[6][15:0];
      end
      OVERRUN: begin
        overrun_flags = word[2][11:0];
      end
      CHECK_MEM: begin
        automatic logic [63:0] value = memory[int'(word[2])][int'(word[3])];
        if (value !== word[4]) begin
          $display("FAIL combiner: cycle %0d bank %0d word %02x is %016x, model %016x", cycle, word[2], word[3], value, word[4]);
          errors++;
        end
      end
      CHECK_TABLE: begin
        automatic int channel = int'(word[2]);
        if (ch_ready[channel] !== word[3][0] || ch_start[16*channel +: 16] !== word[4][15:0]
            || ch_next_dump[16*channel +: 16] !== word[5][15:0]) begin
          $display("FAIL combiner: cycle %0d channel %0d ready %0d start %0d next dump %0d, model %0d %0d %0d", cycle,
                   channel, ch_ready[channel], ch_start[16*channel +: 16], ch_next_dump[16*channel +: 16],
                   word[3], word[4], word[5]);
          errors++;
        end
      end
      ASSERT_OFF: begin
        $assertoff;
        bound_checked = 1'b0;
      end
      ASSERT_ON: begin
        $asserton;
        bound_checked = 1'b1;
      end
      END: begin
        finished = 1'b1;
      end
      default: begin
        $display("FAIL combiner: unknown event %0d", word[1]);
        errors++;
      end
    endcase
  endtask

  // Drive the events cycle by cycle
  initial begin
    string directory;
    int event_index;
    if (!$value$plusargs("vectors=%s", directory)) begin
      directory = "build/combiner/vectors";
    end
    void'($value$plusargs("stall=%d", stall_percent));
    $readmemh({directory, "/counts.hex"}, counts);
    $readmemh({directory, "/events.hex"}, events, 0, EVENT_WORDS * int'(counts[0]) - 1);
    $readmemh({directory, "/records.hex"}, records, 0, 6 * int'(counts[1]) - 1);
    for (int k = 0; k < 4; k++) begin
      for (int a = 0; a < 256; a++) begin
        memory[k][a] = '0;
      end
      read_valid[k] = '0;
    end
    for (int c = 0; c < NCH; c++) begin
      last_notice[c] = 0;
      last_rate_write[c] = 0;
    end
    $display("combiner: %0d events and %0d records from %s, %0d%% grant stalls", counts[0], counts[1], directory, stall_percent);

    repeat (8) @(negedge clk);
    rst_n = 1'b1;

    event_index = 0;
    while (!finished) begin
      @(negedge clk);
      dump_valid = '0;
      skip_valid = '0;
      ch_restart = '0;
      while (event_index < int'(counts[0]) && int'(events[EVENT_WORDS*event_index]) == cycle) begin
        apply(event_index);
        event_index++;
      end
      cycle++;
      // The register file gives the restarts of the next cycle a cycle ahead
      ch_restart_next = '0;
      for (int i = event_index; i < int'(counts[0]) && int'(events[EVENT_WORDS*i]) == cycle; i++) begin
        if (int'(events[EVENT_WORDS*i+1]) == RESTART) begin
          ch_restart_next[int'(events[EVENT_WORDS*i+2])] = 1'b1;
        end
      end
      if (cycle % 20000 == 0) begin
        $display("combiner: cycle %0d, %0d of %0d events", cycle, event_index, counts[0]);
      end
      if (cycle > 2000000) begin
        $display("FAIL combiner: watchdog at cycle %0d", cycle);
        errors++;
        finished = 1'b1;
      end
    end

    if (record_index != int'(counts[1])) begin
      $display("FAIL combiner: %0d records seen, model has %0d", record_index, counts[1]);
      errors++;
    end
    $display("combiner: %0d records compared, worst rate write %0d cycles after the last dump write", record_index, worst_latency);
    if (errors == 0) begin
      $display("PASS combiner");
    end else begin
      $display("FAIL combiner: %0d errors", errors);
    end
    $finish;
  end

endmodule
