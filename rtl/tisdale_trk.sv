// Tisdale-TRK top level

module tisdale_trk #(
  parameter int LANES_PER_BAND = 2
) (
  input  logic        core_clk,
  input  logic        core_rst_n,
  input  logic [7:0]  smp_e1_data,
  input  logic        smp_e1_valid,
  input  logic [7:0]  smp_e6_data,
  input  logic        smp_e6_valid,
  input  logic [7:0]  smp_l5_data,
  input  logic        smp_l5_valid,
  output logic        code_req_valid,
  input  logic        code_req_ready,
  output logic [5:0]  code_req_channel,
  input  logic        code_rsp_valid,
  output logic        code_rsp_ready,
  input  logic [31:0] code_rsp_chips,
  output logic [63:0] m_axis_tdata,
  output logic        m_axis_tvalid,
  output logic        m_axis_tlast,
  input  logic        m_axis_tready,
  input  logic        ring_clk,
  input  logic        ring_rst_n,
  input  logic [7:0]  ring_in_data,
  input  logic        ring_in_valid,
  output logic [7:0]  ring_out_data,
  output logic        ring_out_valid,
  input  logic        scan_en,
  input  logic        test_mode,
  // The flow stitches the chains between these ports.
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [7:0]  scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [7:0]  scan_out
);

  localparam int L = LANES_PER_BAND;
  localparam int NCH = 4 * L;
  localparam int NCLIENT = L + 2;

  // Resets
  logic core_reset_n;
  logic ring_reset_n;

  // Sample streams
  logic [2:0]   band_wr_valid;
  logic [23:0]  band_wr_addr;
  logic [95:0]  band_wr_data;
  logic [47:0]  band_blk;
  logic [2:0]   band_start;
  logic [2:0]   band_resync;
  logic [2:0]   band_running;

  // Sample rings
  logic [8:0]     ring_slot;
  logic [L-1:0]   rd_req_e1;
  logic [L-1:0]   rd_req_e6;
  logic [L-1:0]   rd_req_l5;
  logic [8*L-1:0] rd_addr_e1;
  logic [8*L-1:0] rd_addr_e6;
  logic [8*L-1:0] rd_addr_l5;
  logic [31:0]    rd_data_e1;
  logic [31:0]    rd_data_e6;
  logic [31:0]    rd_data_l5;
  logic [L-1:0]   rd_valid_e1;
  logic [L-1:0]   rd_valid_e6;
  logic [L-1:0]   rd_valid_l5;

  logic         ring_e1_clk;
  logic         ring_e1_men;
  logic         ring_e1_wen;
  logic         ring_e1_ren;
  logic [7:0]   ring_e1_addr;
  logic [31:0]  ring_e1_din;
  logic [31:0]  ring_e1_dout;
  logic         ring_e6_clk;
  logic         ring_e6_men;
  logic         ring_e6_wen;
  logic         ring_e6_ren;
  logic [7:0]   ring_e6_addr;
  logic [31:0]  ring_e6_din;
  logic [31:0]  ring_e6_dout;
  logic         ring_l5_clk;
  logic         ring_l5_men;
  logic         ring_l5_wen;
  logic         ring_l5_ren;
  logic [7:0]   ring_l5_addr;
  logic [31:0]  ring_l5_din;
  logic [31:0]  ring_l5_dout;

  // State port clients: 0 combiner, 1 to L lanes, L + 1 register file
  logic [2*NCLIENT-1:0]   sp_e1_req;
  logic [2*NCLIENT-1:0]   sp_e1_we;
  logic [16*NCLIENT-1:0]  sp_e1_addr;
  logic [128*NCLIENT-1:0] sp_e1_wdata;
  logic [128*NCLIENT-1:0] sp_e1_wmask;
  logic [2*NCLIENT-1:0]   sp_e1_gnt;
  logic [2*NCLIENT-1:0]   sp_e1_rvalid;
  logic [127:0]           sp_e1_rdata;
  logic [NCLIENT-1:0]     sp_e6_req;
  logic [NCLIENT-1:0]     sp_e6_we;
  logic [8*NCLIENT-1:0]   sp_e6_addr;
  logic [64*NCLIENT-1:0]  sp_e6_wdata;
  logic [64*NCLIENT-1:0]  sp_e6_wmask;
  logic [NCLIENT-1:0]     sp_e6_gnt;
  logic [NCLIENT-1:0]     sp_e6_rvalid;
  logic [63:0]            sp_e6_rdata;
  logic [NCLIENT-1:0]     sp_l5_req;
  logic [NCLIENT-1:0]     sp_l5_we;
  logic [8*NCLIENT-1:0]   sp_l5_addr;
  logic [64*NCLIENT-1:0]  sp_l5_wdata;
  logic [64*NCLIENT-1:0]  sp_l5_wmask;
  logic [NCLIENT-1:0]     sp_l5_gnt;
  logic [NCLIENT-1:0]     sp_l5_rvalid;
  logic [63:0]            sp_l5_rdata;

  logic         state_e1_clk;
  logic [1:0]   state_e1_men;
  logic [1:0]   state_e1_wen;
  logic [1:0]   state_e1_ren;
  logic [15:0]  state_e1_addr;
  logic [127:0] state_e1_din;
  logic [127:0] state_e1_bm;
  logic [127:0] state_e1_dout;
  logic         state_e6_clk;
  logic         state_e6_men;
  logic         state_e6_wen;
  logic         state_e6_ren;
  logic [7:0]   state_e6_addr;
  logic [63:0]  state_e6_din;
  logic [63:0]  state_e6_bm;
  logic [63:0]  state_e6_dout;
  logic         state_l5_clk;
  logic         state_l5_men;
  logic         state_l5_wen;
  logic         state_l5_ren;
  logic [7:0]   state_l5_addr;
  logic [63:0]  state_l5_din;
  logic [63:0]  state_l5_bm;
  logic [63:0]  state_l5_dout;

  // Lanes, indexed 4 x band + lane. Entries of lanes beyond L are tied off or left unread.
  logic [11:0]  chip_req_valid;
  logic [23:0]  chip_req_slot;
  /* verilator lint_off UNUSEDSIGNAL */
  logic [11:0]  chip_req_ready;
  logic [11:0]  chip_rsp_valid;
  /* verilator lint_on UNUSEDSIGNAL */
  logic [1:0]   chip_rsp_slot;
  logic [31:0]  chip_rsp_chips;
  logic [11:0]  dump_valid;
  logic [47:0]  dump_ch;
  logic [191:0] dump_blk;
  logic [11:0]  dump_slot;
  logic [11:0]  dump_request;
  /* verilator lint_off UNUSEDSIGNAL */
  logic [11:0]  dump_permit;
  /* verilator lint_on UNUSEDSIGNAL */
  logic [11:0]  skip_valid;
  logic [47:0]  skip_mask;
  logic [11:0]  lane_overrun;
  logic [383:0] lane_samples;
  logic [383:0] lane_busy;

  // Channels and configuration
  logic [3*NCH-1:0]  ch_mask;
  logic [16*NCH-1:0] ch_start_field;
  logic [NCH-1:0]    ch_restart;
  logic [NCH-1:0]    ch_restart_next;
  logic [NCH-1:0]    ch_ready;
  logic [16*NCH-1:0] ch_start;
  logic [NCH-1:0]    ch_ahead;
  logic [16*NCH-1:0] ch_next_dump;
  logic [NCH-1:0]    ch_en_e1;
  logic [NCH-1:0]    ch_en_e6;
  logic [NCH-1:0]    ch_en_l5;
  logic [2:0]        dump_log2;
  logic [3:0]        dump_shift;
  logic [15:0]       gain_code;
  logic [15:0]       gain_iono;
  logic [15:0]       gain_phase;
  logic [15:0]       gain_freq;
  logic [15:0]       blk_common;
  logic [11:0]       overrun_flags;
  logic              code_error;
  logic [15:0]       drop_count;

  // Records
  logic         rec_valid;
  logic [383:0] rec_data;

  // Register transfers
  logic         cfg_req;
  logic         cfg_we;
  logic [15:0]  cfg_addr;
  logic [31:0]  cfg_wdata;
  logic         cfg_done;
  logic [31:0]  cfg_rdata;
  logic         r_req;
  logic         r_we;
  logic [15:0]  r_addr;
  logic [31:0]  r_wdata;
  logic         r_ack;
  logic [31:0]  r_rdata;
  logic         r_ok;
  logic         core_in_reset;

  // Synchronize the reset releases
  trk_reset_sync u_core_reset (
    .clk       (core_clk),
    .rst_in_n  (core_rst_n),
    .test_mode (test_mode),
    .rst_out_n (core_reset_n)
  );

  trk_reset_sync u_ring_reset (
    .clk       (ring_clk),
    .rst_in_n  (ring_rst_n),
    .test_mode (test_mode),
    .rst_out_n (ring_reset_n)
  );

  // Register and pack the streams
  trk_sample_in #(
    .BAND (0)
  ) u_sample_e1 (
    .clk          (core_clk),
    .rst_n        (core_reset_n),
    .smp_data     (smp_e1_data),
    .smp_valid    (smp_e1_valid),
    .wr_valid     (band_wr_valid[0]),
    .wr_addr      (band_wr_addr[0 +: 8]),
    .wr_data      (band_wr_data[0 +: 32]),
    .blk          (band_blk[0 +: 16]),
    .blk_start    (band_start[0]),
    .resync       (band_resync[0]),
    .running      (band_running[0]),
    .band_running (band_running),
    .band_start   (band_start),
    .band_blk     (band_blk)
  );

  trk_sample_in #(
    .BAND (1)
  ) u_sample_e6 (
    .clk          (core_clk),
    .rst_n        (core_reset_n),
    .smp_data     (smp_e6_data),
    .smp_valid    (smp_e6_valid),
    .wr_valid     (band_wr_valid[1]),
    .wr_addr      (band_wr_addr[8 +: 8]),
    .wr_data      (band_wr_data[32 +: 32]),
    .blk          (band_blk[16 +: 16]),
    .blk_start    (band_start[1]),
    .resync       (band_resync[1]),
    .running      (band_running[1]),
    .band_running (band_running),
    .band_start   (band_start),
    .band_blk     (band_blk)
  );

  trk_sample_in #(
    .BAND (2)
  ) u_sample_l5 (
    .clk          (core_clk),
    .rst_n        (core_reset_n),
    .smp_data     (smp_l5_data),
    .smp_valid    (smp_l5_valid),
    .wr_valid     (band_wr_valid[2]),
    .wr_addr      (band_wr_addr[16 +: 8]),
    .wr_data      (band_wr_data[64 +: 32]),
    .blk          (band_blk[32 +: 16]),
    .blk_start    (band_start[2]),
    .resync       (band_resync[2]),
    .running      (band_running[2]),
    .band_running (band_running),
    .band_start   (band_start),
    .band_blk     (band_blk)
  );

  // Serve each ring from its own SRAM
  trk_sample_ring #(
    .L (L)
  ) u_ring_port_e1 (
    .clk       (core_clk),
    .rst_n     (core_reset_n),
    .scan_en   (scan_en),
    .wr_valid  (band_wr_valid[0]),
    .wr_addr   (band_wr_addr[0 +: 8]),
    .wr_data   (band_wr_data[0 +: 32]),
    .slot      (ring_slot[0 +: 3]),
    .rd_req    (rd_req_e1),
    .rd_addr   (rd_addr_e1),
    .rd_data   (rd_data_e1),
    .rd_valid  (rd_valid_e1),
    .sram_clk  (ring_e1_clk),
    .sram_men  (ring_e1_men),
    .sram_wen  (ring_e1_wen),
    .sram_ren  (ring_e1_ren),
    .sram_addr (ring_e1_addr),
    .sram_din  (ring_e1_din),
    .sram_dout (ring_e1_dout)
  );

  trk_sram_256x32 u_ring_e1 (
    .clk  (ring_e1_clk),
    .men  (ring_e1_men),
    .wen  (ring_e1_wen),
    .ren  (ring_e1_ren),
    .addr (ring_e1_addr),
    .din  (ring_e1_din),
    .bm   ({32{1'b1}}),
    .dout (ring_e1_dout)
  );

  trk_sample_ring #(
    .L (L)
  ) u_ring_port_e6 (
    .clk       (core_clk),
    .rst_n     (core_reset_n),
    .scan_en   (scan_en),
    .wr_valid  (band_wr_valid[1]),
    .wr_addr   (band_wr_addr[8 +: 8]),
    .wr_data   (band_wr_data[32 +: 32]),
    .slot      (ring_slot[3 +: 3]),
    .rd_req    (rd_req_e6),
    .rd_addr   (rd_addr_e6),
    .rd_data   (rd_data_e6),
    .rd_valid  (rd_valid_e6),
    .sram_clk  (ring_e6_clk),
    .sram_men  (ring_e6_men),
    .sram_wen  (ring_e6_wen),
    .sram_ren  (ring_e6_ren),
    .sram_addr (ring_e6_addr),
    .sram_din  (ring_e6_din),
    .sram_dout (ring_e6_dout)
  );

  trk_sram_256x32 u_ring_e6 (
    .clk  (ring_e6_clk),
    .men  (ring_e6_men),
    .wen  (ring_e6_wen),
    .ren  (ring_e6_ren),
    .addr (ring_e6_addr),
    .din  (ring_e6_din),
    .bm   ({32{1'b1}}),
    .dout (ring_e6_dout)
  );

  trk_sample_ring #(
    .L (L)
  ) u_ring_port_l5 (
    .clk       (core_clk),
    .rst_n     (core_reset_n),
    .scan_en   (scan_en),
    .wr_valid  (band_wr_valid[2]),
    .wr_addr   (band_wr_addr[16 +: 8]),
    .wr_data   (band_wr_data[64 +: 32]),
    .slot      (ring_slot[6 +: 3]),
    .rd_req    (rd_req_l5),
    .rd_addr   (rd_addr_l5),
    .rd_data   (rd_data_l5),
    .rd_valid  (rd_valid_l5),
    .sram_clk  (ring_l5_clk),
    .sram_men  (ring_l5_men),
    .sram_wen  (ring_l5_wen),
    .sram_ren  (ring_l5_ren),
    .sram_addr (ring_l5_addr),
    .sram_din  (ring_l5_din),
    .sram_dout (ring_l5_dout)
  );

  trk_sram_256x32 u_ring_l5 (
    .clk  (ring_l5_clk),
    .men  (ring_l5_men),
    .wen  (ring_l5_wen),
    .ren  (ring_l5_ren),
    .addr (ring_l5_addr),
    .din  (ring_l5_din),
    .bm   ({32{1'b1}}),
    .dout (ring_l5_dout)
  );

  // Arbitrate each band's state SRAMs
  trk_state_port #(
    .BANKS   (2),
    .NCLIENT (NCLIENT)
  ) u_state_port_e1 (
    .clk       (core_clk),
    .rst_n     (core_reset_n),
    .scan_en   (scan_en),
    .req       (sp_e1_req),
    .we        (sp_e1_we),
    .addr      (sp_e1_addr),
    .wdata     (sp_e1_wdata),
    .wmask     (sp_e1_wmask),
    .gnt       (sp_e1_gnt),
    .rvalid    (sp_e1_rvalid),
    .rdata     (sp_e1_rdata),
    .sram_clk  (state_e1_clk),
    .sram_men  (state_e1_men),
    .sram_wen  (state_e1_wen),
    .sram_ren  (state_e1_ren),
    .sram_addr (state_e1_addr),
    .sram_din  (state_e1_din),
    .sram_bm   (state_e1_bm),
    .sram_dout (state_e1_dout)
  );

  trk_sram_256x64 u_state_e1_a (
    .clk  (state_e1_clk),
    .men  (state_e1_men[0]),
    .wen  (state_e1_wen[0]),
    .ren  (state_e1_ren[0]),
    .addr (state_e1_addr[0 +: 8]),
    .din  (state_e1_din[0 +: 64]),
    .bm   (state_e1_bm[0 +: 64]),
    .dout (state_e1_dout[0 +: 64])
  );

  trk_sram_256x64 u_state_e1_b (
    .clk  (state_e1_clk),
    .men  (state_e1_men[1]),
    .wen  (state_e1_wen[1]),
    .ren  (state_e1_ren[1]),
    .addr (state_e1_addr[8 +: 8]),
    .din  (state_e1_din[64 +: 64]),
    .bm   (state_e1_bm[64 +: 64]),
    .dout (state_e1_dout[64 +: 64])
  );

  trk_state_port #(
    .BANKS   (1),
    .NCLIENT (NCLIENT)
  ) u_state_port_e6 (
    .clk       (core_clk),
    .rst_n     (core_reset_n),
    .scan_en   (scan_en),
    .req       (sp_e6_req),
    .we        (sp_e6_we),
    .addr      (sp_e6_addr),
    .wdata     (sp_e6_wdata),
    .wmask     (sp_e6_wmask),
    .gnt       (sp_e6_gnt),
    .rvalid    (sp_e6_rvalid),
    .rdata     (sp_e6_rdata),
    .sram_clk  (state_e6_clk),
    .sram_men  (state_e6_men),
    .sram_wen  (state_e6_wen),
    .sram_ren  (state_e6_ren),
    .sram_addr (state_e6_addr),
    .sram_din  (state_e6_din),
    .sram_bm   (state_e6_bm),
    .sram_dout (state_e6_dout)
  );

  trk_sram_256x64 u_state_e6 (
    .clk  (state_e6_clk),
    .men  (state_e6_men),
    .wen  (state_e6_wen),
    .ren  (state_e6_ren),
    .addr (state_e6_addr),
    .din  (state_e6_din),
    .bm   (state_e6_bm),
    .dout (state_e6_dout)
  );

  trk_state_port #(
    .BANKS   (1),
    .NCLIENT (NCLIENT)
  ) u_state_port_l5 (
    .clk       (core_clk),
    .rst_n     (core_reset_n),
    .scan_en   (scan_en),
    .req       (sp_l5_req),
    .we        (sp_l5_we),
    .addr      (sp_l5_addr),
    .wdata     (sp_l5_wdata),
    .wmask     (sp_l5_wmask),
    .gnt       (sp_l5_gnt),
    .rvalid    (sp_l5_rvalid),
    .rdata     (sp_l5_rdata),
    .sram_clk  (state_l5_clk),
    .sram_men  (state_l5_men),
    .sram_wen  (state_l5_wen),
    .sram_ren  (state_l5_ren),
    .sram_addr (state_l5_addr),
    .sram_din  (state_l5_din),
    .sram_bm   (state_l5_bm),
    .sram_dout (state_l5_dout)
  );

  trk_sram_256x64 u_state_l5 (
    .clk  (state_l5_clk),
    .men  (state_l5_men),
    .wen  (state_l5_wen),
    .ren  (state_l5_ren),
    .addr (state_l5_addr),
    .din  (state_l5_din),
    .bm   (state_l5_bm),
    .dout (state_l5_dout)
  );

  // Split the channel band masks by band
  for (genvar c = 0; c < NCH; c++) begin : channel
    assign ch_en_e1[c] = ch_mask[3*c];
    assign ch_en_e6[c] = ch_mask[3*c+1];
    assign ch_en_l5[c] = ch_mask[3*c+2];
  end

  // Correlate on the E1 lanes
  trk_lane #(
    .BAND (0),
    .LANE (0),
    .L    (L),
    .BOC  (1)
  ) u_lane_e1_0 (
    .clk            (core_clk),
    .rst_n          (core_reset_n),
    .scan_en        (scan_en),
    .slot           (ring_slot[0 +: 3]),
    .rd_req         (rd_req_e1[0]),
    .rd_addr        (rd_addr_e1[0 +: 8]),
    .rd_data        (rd_data_e1),
    .rd_valid       (rd_valid_e1[0]),
    .blk            (band_blk[0 +: 16]),
    .blk_start      (band_start[0]),
    .resync         (band_resync[0]),
    .ch_en          (ch_en_e1[0 +: 4]),
    .ch_ready       (ch_ready[0 +: 4]),
    .ch_start       (ch_start[0 +: 64]),
    .ch_ahead       (ch_ahead[0 +: 4]),
    .ch_next_dump   (ch_next_dump[0 +: 64]),
    .ch_restart     (ch_restart[0 +: 4]),
    .dump_shift     (dump_shift),
    .sp_req         (sp_e1_req[2 +: 2]),
    .sp_we          (sp_e1_we[2 +: 2]),
    .sp_addr        (sp_e1_addr[16 +: 16]),
    .sp_wdata       (sp_e1_wdata[128 +: 128]),
    .sp_wmask       (sp_e1_wmask[128 +: 128]),
    .sp_gnt         (sp_e1_gnt[2 +: 2]),
    .sp_rvalid      (sp_e1_rvalid[2 +: 2]),
    .sp_rdata       (sp_e1_rdata),
    .chip_req_valid (chip_req_valid[0]),
    .chip_req_slot  (chip_req_slot[0 +: 2]),
    .chip_req_ready (chip_req_ready[0]),
    .chip_rsp_valid (chip_rsp_valid[0]),
    .chip_rsp_slot  (chip_rsp_slot),
    .chip_rsp_chips (chip_rsp_chips),
    .dump_valid     (dump_valid[0]),
    .dump_ch        (dump_ch[0 +: 4]),
    .dump_blk       (dump_blk[0 +: 16]),
    .dump_slot      (dump_slot[0]),
    .dump_request   (dump_request[0]),
    .dump_permit    (dump_permit[0]),
    .skip_valid     (skip_valid[0]),
    .skip_mask      (skip_mask[0 +: 4]),
    .overrun        (lane_overrun[0]),
    .samples        (lane_samples[0 +: 32]),
    .busy           (lane_busy[0 +: 32])
  );

  trk_lane #(
    .BAND (0),
    .LANE (1),
    .L    (L),
    .BOC  (1)
  ) u_lane_e1_1 (
    .clk            (core_clk),
    .rst_n          (core_reset_n),
    .scan_en        (scan_en),
    .slot           (ring_slot[0 +: 3]),
    .rd_req         (rd_req_e1[1]),
    .rd_addr        (rd_addr_e1[8 +: 8]),
    .rd_data        (rd_data_e1),
    .rd_valid       (rd_valid_e1[1]),
    .blk            (band_blk[0 +: 16]),
    .blk_start      (band_start[0]),
    .resync         (band_resync[0]),
    .ch_en          (ch_en_e1[4 +: 4]),
    .ch_ready       (ch_ready[4 +: 4]),
    .ch_start       (ch_start[64 +: 64]),
    .ch_ahead       (ch_ahead[4 +: 4]),
    .ch_next_dump   (ch_next_dump[64 +: 64]),
    .ch_restart     (ch_restart[4 +: 4]),
    .dump_shift     (dump_shift),
    .sp_req         (sp_e1_req[4 +: 2]),
    .sp_we          (sp_e1_we[4 +: 2]),
    .sp_addr        (sp_e1_addr[32 +: 16]),
    .sp_wdata       (sp_e1_wdata[256 +: 128]),
    .sp_wmask       (sp_e1_wmask[256 +: 128]),
    .sp_gnt         (sp_e1_gnt[4 +: 2]),
    .sp_rvalid      (sp_e1_rvalid[4 +: 2]),
    .sp_rdata       (sp_e1_rdata),
    .chip_req_valid (chip_req_valid[1]),
    .chip_req_slot  (chip_req_slot[2 +: 2]),
    .chip_req_ready (chip_req_ready[1]),
    .chip_rsp_valid (chip_rsp_valid[1]),
    .chip_rsp_slot  (chip_rsp_slot),
    .chip_rsp_chips (chip_rsp_chips),
    .dump_valid     (dump_valid[1]),
    .dump_ch        (dump_ch[4 +: 4]),
    .dump_blk       (dump_blk[16 +: 16]),
    .dump_slot      (dump_slot[1]),
    .dump_request   (dump_request[1]),
    .dump_permit    (dump_permit[1]),
    .skip_valid     (skip_valid[1]),
    .skip_mask      (skip_mask[4 +: 4]),
    .overrun        (lane_overrun[1]),
    .samples        (lane_samples[32 +: 32]),
    .busy           (lane_busy[32 +: 32])
  );

  if (L > 2) begin : lane_e1_2
    trk_lane #(
      .BAND (0),
      .LANE (2),
      .L    (L),
      .BOC  (1)
    ) u_lane_e1_2 (
      .clk            (core_clk),
      .rst_n          (core_reset_n),
      .scan_en        (scan_en),
      .slot           (ring_slot[0 +: 3]),
      .rd_req         (rd_req_e1[2]),
      .rd_addr        (rd_addr_e1[16 +: 8]),
      .rd_data        (rd_data_e1),
      .rd_valid       (rd_valid_e1[2]),
      .blk            (band_blk[0 +: 16]),
      .blk_start      (band_start[0]),
      .resync         (band_resync[0]),
      .ch_en          (ch_en_e1[8 +: 4]),
      .ch_ready       (ch_ready[8 +: 4]),
      .ch_start       (ch_start[128 +: 64]),
      .ch_ahead       (ch_ahead[8 +: 4]),
      .ch_next_dump   (ch_next_dump[128 +: 64]),
      .ch_restart     (ch_restart[8 +: 4]),
      .dump_shift     (dump_shift),
      .sp_req         (sp_e1_req[6 +: 2]),
      .sp_we          (sp_e1_we[6 +: 2]),
      .sp_addr        (sp_e1_addr[48 +: 16]),
      .sp_wdata       (sp_e1_wdata[384 +: 128]),
      .sp_wmask       (sp_e1_wmask[384 +: 128]),
      .sp_gnt         (sp_e1_gnt[6 +: 2]),
      .sp_rvalid      (sp_e1_rvalid[6 +: 2]),
      .sp_rdata       (sp_e1_rdata),
      .chip_req_valid (chip_req_valid[2]),
      .chip_req_slot  (chip_req_slot[4 +: 2]),
      .chip_req_ready (chip_req_ready[2]),
      .chip_rsp_valid (chip_rsp_valid[2]),
      .chip_rsp_slot  (chip_rsp_slot),
      .chip_rsp_chips (chip_rsp_chips),
      .dump_valid     (dump_valid[2]),
      .dump_ch        (dump_ch[8 +: 4]),
      .dump_blk       (dump_blk[32 +: 16]),
      .dump_slot      (dump_slot[2]),
      .dump_request   (dump_request[2]),
      .dump_permit    (dump_permit[2]),
      .skip_valid     (skip_valid[2]),
      .skip_mask      (skip_mask[8 +: 4]),
      .overrun        (lane_overrun[2]),
      .samples        (lane_samples[64 +: 32]),
      .busy           (lane_busy[64 +: 32])
    );
  end

  if (L > 3) begin : lane_e1_3
    trk_lane #(
      .BAND (0),
      .LANE (3),
      .L    (L),
      .BOC  (1)
    ) u_lane_e1_3 (
      .clk            (core_clk),
      .rst_n          (core_reset_n),
      .scan_en        (scan_en),
      .slot           (ring_slot[0 +: 3]),
      .rd_req         (rd_req_e1[3]),
      .rd_addr        (rd_addr_e1[24 +: 8]),
      .rd_data        (rd_data_e1),
      .rd_valid       (rd_valid_e1[3]),
      .blk            (band_blk[0 +: 16]),
      .blk_start      (band_start[0]),
      .resync         (band_resync[0]),
      .ch_en          (ch_en_e1[12 +: 4]),
      .ch_ready       (ch_ready[12 +: 4]),
      .ch_start       (ch_start[192 +: 64]),
      .ch_ahead       (ch_ahead[12 +: 4]),
      .ch_next_dump   (ch_next_dump[192 +: 64]),
      .ch_restart     (ch_restart[12 +: 4]),
      .dump_shift     (dump_shift),
      .sp_req         (sp_e1_req[8 +: 2]),
      .sp_we          (sp_e1_we[8 +: 2]),
      .sp_addr        (sp_e1_addr[64 +: 16]),
      .sp_wdata       (sp_e1_wdata[512 +: 128]),
      .sp_wmask       (sp_e1_wmask[512 +: 128]),
      .sp_gnt         (sp_e1_gnt[8 +: 2]),
      .sp_rvalid      (sp_e1_rvalid[8 +: 2]),
      .sp_rdata       (sp_e1_rdata),
      .chip_req_valid (chip_req_valid[3]),
      .chip_req_slot  (chip_req_slot[6 +: 2]),
      .chip_req_ready (chip_req_ready[3]),
      .chip_rsp_valid (chip_rsp_valid[3]),
      .chip_rsp_slot  (chip_rsp_slot),
      .chip_rsp_chips (chip_rsp_chips),
      .dump_valid     (dump_valid[3]),
      .dump_ch        (dump_ch[12 +: 4]),
      .dump_blk       (dump_blk[48 +: 16]),
      .dump_slot      (dump_slot[3]),
      .dump_request   (dump_request[3]),
      .dump_permit    (dump_permit[3]),
      .skip_valid     (skip_valid[3]),
      .skip_mask      (skip_mask[12 +: 4]),
      .overrun        (lane_overrun[3]),
      .samples        (lane_samples[96 +: 32]),
      .busy           (lane_busy[96 +: 32])
    );
  end

  // Correlate on the E6 lanes
  trk_lane #(
    .BAND (1),
    .LANE (0),
    .L    (L),
    .BOC  (0)
  ) u_lane_e6_0 (
    .clk            (core_clk),
    .rst_n          (core_reset_n),
    .scan_en        (scan_en),
    .slot           (ring_slot[3 +: 3]),
    .rd_req         (rd_req_e6[0]),
    .rd_addr        (rd_addr_e6[0 +: 8]),
    .rd_data        (rd_data_e6),
    .rd_valid       (rd_valid_e6[0]),
    .blk            (band_blk[16 +: 16]),
    .blk_start      (band_start[1]),
    .resync         (band_resync[1]),
    .ch_en          (ch_en_e6[0 +: 4]),
    .ch_ready       (ch_ready[0 +: 4]),
    .ch_start       (ch_start[0 +: 64]),
    .ch_ahead       (ch_ahead[0 +: 4]),
    .ch_next_dump   (ch_next_dump[0 +: 64]),
    .ch_restart     (ch_restart[0 +: 4]),
    .dump_shift     (dump_shift),
    .sp_req         (sp_e6_req[1 +: 1]),
    .sp_we          (sp_e6_we[1 +: 1]),
    .sp_addr        (sp_e6_addr[8 +: 8]),
    .sp_wdata       (sp_e6_wdata[64 +: 64]),
    .sp_wmask       (sp_e6_wmask[64 +: 64]),
    .sp_gnt         (sp_e6_gnt[1 +: 1]),
    .sp_rvalid      (sp_e6_rvalid[1 +: 1]),
    .sp_rdata       (sp_e6_rdata),
    .chip_req_valid (chip_req_valid[4]),
    .chip_req_slot  (chip_req_slot[8 +: 2]),
    .chip_req_ready (chip_req_ready[4]),
    .chip_rsp_valid (chip_rsp_valid[4]),
    .chip_rsp_slot  (chip_rsp_slot),
    .chip_rsp_chips (chip_rsp_chips),
    .dump_valid     (dump_valid[4]),
    .dump_ch        (dump_ch[16 +: 4]),
    .dump_blk       (dump_blk[64 +: 16]),
    .dump_slot      (dump_slot[4]),
    .dump_request   (dump_request[4]),
    .dump_permit    (dump_permit[4]),
    .skip_valid     (skip_valid[4]),
    .skip_mask      (skip_mask[16 +: 4]),
    .overrun        (lane_overrun[4]),
    .samples        (lane_samples[128 +: 32]),
    .busy           (lane_busy[128 +: 32])
  );

  trk_lane #(
    .BAND (1),
    .LANE (1),
    .L    (L),
    .BOC  (0)
  ) u_lane_e6_1 (
    .clk            (core_clk),
    .rst_n          (core_reset_n),
    .scan_en        (scan_en),
    .slot           (ring_slot[3 +: 3]),
    .rd_req         (rd_req_e6[1]),
    .rd_addr        (rd_addr_e6[8 +: 8]),
    .rd_data        (rd_data_e6),
    .rd_valid       (rd_valid_e6[1]),
    .blk            (band_blk[16 +: 16]),
    .blk_start      (band_start[1]),
    .resync         (band_resync[1]),
    .ch_en          (ch_en_e6[4 +: 4]),
    .ch_ready       (ch_ready[4 +: 4]),
    .ch_start       (ch_start[64 +: 64]),
    .ch_ahead       (ch_ahead[4 +: 4]),
    .ch_next_dump   (ch_next_dump[64 +: 64]),
    .ch_restart     (ch_restart[4 +: 4]),
    .dump_shift     (dump_shift),
    .sp_req         (sp_e6_req[2 +: 1]),
    .sp_we          (sp_e6_we[2 +: 1]),
    .sp_addr        (sp_e6_addr[16 +: 8]),
    .sp_wdata       (sp_e6_wdata[128 +: 64]),
    .sp_wmask       (sp_e6_wmask[128 +: 64]),
    .sp_gnt         (sp_e6_gnt[2 +: 1]),
    .sp_rvalid      (sp_e6_rvalid[2 +: 1]),
    .sp_rdata       (sp_e6_rdata),
    .chip_req_valid (chip_req_valid[5]),
    .chip_req_slot  (chip_req_slot[10 +: 2]),
    .chip_req_ready (chip_req_ready[5]),
    .chip_rsp_valid (chip_rsp_valid[5]),
    .chip_rsp_slot  (chip_rsp_slot),
    .chip_rsp_chips (chip_rsp_chips),
    .dump_valid     (dump_valid[5]),
    .dump_ch        (dump_ch[20 +: 4]),
    .dump_blk       (dump_blk[80 +: 16]),
    .dump_slot      (dump_slot[5]),
    .dump_request   (dump_request[5]),
    .dump_permit    (dump_permit[5]),
    .skip_valid     (skip_valid[5]),
    .skip_mask      (skip_mask[20 +: 4]),
    .overrun        (lane_overrun[5]),
    .samples        (lane_samples[160 +: 32]),
    .busy           (lane_busy[160 +: 32])
  );

  if (L > 2) begin : lane_e6_2
    trk_lane #(
      .BAND (1),
      .LANE (2),
      .L    (L),
      .BOC  (0)
    ) u_lane_e6_2 (
      .clk            (core_clk),
      .rst_n          (core_reset_n),
      .scan_en        (scan_en),
      .slot           (ring_slot[3 +: 3]),
      .rd_req         (rd_req_e6[2]),
      .rd_addr        (rd_addr_e6[16 +: 8]),
      .rd_data        (rd_data_e6),
      .rd_valid       (rd_valid_e6[2]),
      .blk            (band_blk[16 +: 16]),
      .blk_start      (band_start[1]),
      .resync         (band_resync[1]),
      .ch_en          (ch_en_e6[8 +: 4]),
      .ch_ready       (ch_ready[8 +: 4]),
      .ch_start       (ch_start[128 +: 64]),
      .ch_ahead       (ch_ahead[8 +: 4]),
      .ch_next_dump   (ch_next_dump[128 +: 64]),
      .ch_restart     (ch_restart[8 +: 4]),
      .dump_shift     (dump_shift),
      .sp_req         (sp_e6_req[3 +: 1]),
      .sp_we          (sp_e6_we[3 +: 1]),
      .sp_addr        (sp_e6_addr[24 +: 8]),
      .sp_wdata       (sp_e6_wdata[192 +: 64]),
      .sp_wmask       (sp_e6_wmask[192 +: 64]),
      .sp_gnt         (sp_e6_gnt[3 +: 1]),
      .sp_rvalid      (sp_e6_rvalid[3 +: 1]),
      .sp_rdata       (sp_e6_rdata),
      .chip_req_valid (chip_req_valid[6]),
      .chip_req_slot  (chip_req_slot[12 +: 2]),
      .chip_req_ready (chip_req_ready[6]),
      .chip_rsp_valid (chip_rsp_valid[6]),
      .chip_rsp_slot  (chip_rsp_slot),
      .chip_rsp_chips (chip_rsp_chips),
      .dump_valid     (dump_valid[6]),
      .dump_ch        (dump_ch[24 +: 4]),
      .dump_blk       (dump_blk[96 +: 16]),
      .dump_slot      (dump_slot[6]),
      .dump_request   (dump_request[6]),
      .dump_permit    (dump_permit[6]),
      .skip_valid     (skip_valid[6]),
      .skip_mask      (skip_mask[24 +: 4]),
      .overrun        (lane_overrun[6]),
      .samples        (lane_samples[192 +: 32]),
      .busy           (lane_busy[192 +: 32])
    );
  end

  if (L > 3) begin : lane_e6_3
    trk_lane #(
      .BAND (1),
      .LANE (3),
      .L    (L),
      .BOC  (0)
    ) u_lane_e6_3 (
      .clk            (core_clk),
      .rst_n          (core_reset_n),
      .scan_en        (scan_en),
      .slot           (ring_slot[3 +: 3]),
      .rd_req         (rd_req_e6[3]),
      .rd_addr        (rd_addr_e6[24 +: 8]),
      .rd_data        (rd_data_e6),
      .rd_valid       (rd_valid_e6[3]),
      .blk            (band_blk[16 +: 16]),
      .blk_start      (band_start[1]),
      .resync         (band_resync[1]),
      .ch_en          (ch_en_e6[12 +: 4]),
      .ch_ready       (ch_ready[12 +: 4]),
      .ch_start       (ch_start[192 +: 64]),
      .ch_ahead       (ch_ahead[12 +: 4]),
      .ch_next_dump   (ch_next_dump[192 +: 64]),
      .ch_restart     (ch_restart[12 +: 4]),
      .dump_shift     (dump_shift),
      .sp_req         (sp_e6_req[4 +: 1]),
      .sp_we          (sp_e6_we[4 +: 1]),
      .sp_addr        (sp_e6_addr[32 +: 8]),
      .sp_wdata       (sp_e6_wdata[256 +: 64]),
      .sp_wmask       (sp_e6_wmask[256 +: 64]),
      .sp_gnt         (sp_e6_gnt[4 +: 1]),
      .sp_rvalid      (sp_e6_rvalid[4 +: 1]),
      .sp_rdata       (sp_e6_rdata),
      .chip_req_valid (chip_req_valid[7]),
      .chip_req_slot  (chip_req_slot[14 +: 2]),
      .chip_req_ready (chip_req_ready[7]),
      .chip_rsp_valid (chip_rsp_valid[7]),
      .chip_rsp_slot  (chip_rsp_slot),
      .chip_rsp_chips (chip_rsp_chips),
      .dump_valid     (dump_valid[7]),
      .dump_ch        (dump_ch[28 +: 4]),
      .dump_blk       (dump_blk[112 +: 16]),
      .dump_slot      (dump_slot[7]),
      .dump_request   (dump_request[7]),
      .dump_permit    (dump_permit[7]),
      .skip_valid     (skip_valid[7]),
      .skip_mask      (skip_mask[28 +: 4]),
      .overrun        (lane_overrun[7]),
      .samples        (lane_samples[224 +: 32]),
      .busy           (lane_busy[224 +: 32])
    );
  end

  // Correlate on the L5 lanes
  trk_lane #(
    .BAND (2),
    .LANE (0),
    .L    (L),
    .BOC  (0)
  ) u_lane_l5_0 (
    .clk            (core_clk),
    .rst_n          (core_reset_n),
    .scan_en        (scan_en),
    .slot           (ring_slot[6 +: 3]),
    .rd_req         (rd_req_l5[0]),
    .rd_addr        (rd_addr_l5[0 +: 8]),
    .rd_data        (rd_data_l5),
    .rd_valid       (rd_valid_l5[0]),
    .blk            (band_blk[32 +: 16]),
    .blk_start      (band_start[2]),
    .resync         (band_resync[2]),
    .ch_en          (ch_en_l5[0 +: 4]),
    .ch_ready       (ch_ready[0 +: 4]),
    .ch_start       (ch_start[0 +: 64]),
    .ch_ahead       (ch_ahead[0 +: 4]),
    .ch_next_dump   (ch_next_dump[0 +: 64]),
    .ch_restart     (ch_restart[0 +: 4]),
    .dump_shift     (dump_shift),
    .sp_req         (sp_l5_req[1 +: 1]),
    .sp_we          (sp_l5_we[1 +: 1]),
    .sp_addr        (sp_l5_addr[8 +: 8]),
    .sp_wdata       (sp_l5_wdata[64 +: 64]),
    .sp_wmask       (sp_l5_wmask[64 +: 64]),
    .sp_gnt         (sp_l5_gnt[1 +: 1]),
    .sp_rvalid      (sp_l5_rvalid[1 +: 1]),
    .sp_rdata       (sp_l5_rdata),
    .chip_req_valid (chip_req_valid[8]),
    .chip_req_slot  (chip_req_slot[16 +: 2]),
    .chip_req_ready (chip_req_ready[8]),
    .chip_rsp_valid (chip_rsp_valid[8]),
    .chip_rsp_slot  (chip_rsp_slot),
    .chip_rsp_chips (chip_rsp_chips),
    .dump_valid     (dump_valid[8]),
    .dump_ch        (dump_ch[32 +: 4]),
    .dump_blk       (dump_blk[128 +: 16]),
    .dump_slot      (dump_slot[8]),
    .dump_request   (dump_request[8]),
    .dump_permit    (dump_permit[8]),
    .skip_valid     (skip_valid[8]),
    .skip_mask      (skip_mask[32 +: 4]),
    .overrun        (lane_overrun[8]),
    .samples        (lane_samples[256 +: 32]),
    .busy           (lane_busy[256 +: 32])
  );

  trk_lane #(
    .BAND (2),
    .LANE (1),
    .L    (L),
    .BOC  (0)
  ) u_lane_l5_1 (
    .clk            (core_clk),
    .rst_n          (core_reset_n),
    .scan_en        (scan_en),
    .slot           (ring_slot[6 +: 3]),
    .rd_req         (rd_req_l5[1]),
    .rd_addr        (rd_addr_l5[8 +: 8]),
    .rd_data        (rd_data_l5),
    .rd_valid       (rd_valid_l5[1]),
    .blk            (band_blk[32 +: 16]),
    .blk_start      (band_start[2]),
    .resync         (band_resync[2]),
    .ch_en          (ch_en_l5[4 +: 4]),
    .ch_ready       (ch_ready[4 +: 4]),
    .ch_start       (ch_start[64 +: 64]),
    .ch_ahead       (ch_ahead[4 +: 4]),
    .ch_next_dump   (ch_next_dump[64 +: 64]),
    .ch_restart     (ch_restart[4 +: 4]),
    .dump_shift     (dump_shift),
    .sp_req         (sp_l5_req[2 +: 1]),
    .sp_we          (sp_l5_we[2 +: 1]),
    .sp_addr        (sp_l5_addr[16 +: 8]),
    .sp_wdata       (sp_l5_wdata[128 +: 64]),
    .sp_wmask       (sp_l5_wmask[128 +: 64]),
    .sp_gnt         (sp_l5_gnt[2 +: 1]),
    .sp_rvalid      (sp_l5_rvalid[2 +: 1]),
    .sp_rdata       (sp_l5_rdata),
    .chip_req_valid (chip_req_valid[9]),
    .chip_req_slot  (chip_req_slot[18 +: 2]),
    .chip_req_ready (chip_req_ready[9]),
    .chip_rsp_valid (chip_rsp_valid[9]),
    .chip_rsp_slot  (chip_rsp_slot),
    .chip_rsp_chips (chip_rsp_chips),
    .dump_valid     (dump_valid[9]),
    .dump_ch        (dump_ch[36 +: 4]),
    .dump_blk       (dump_blk[144 +: 16]),
    .dump_slot      (dump_slot[9]),
    .dump_request   (dump_request[9]),
    .dump_permit    (dump_permit[9]),
    .skip_valid     (skip_valid[9]),
    .skip_mask      (skip_mask[36 +: 4]),
    .overrun        (lane_overrun[9]),
    .samples        (lane_samples[288 +: 32]),
    .busy           (lane_busy[288 +: 32])
  );

  if (L > 2) begin : lane_l5_2
    trk_lane #(
      .BAND (2),
      .LANE (2),
      .L    (L),
      .BOC  (0)
    ) u_lane_l5_2 (
      .clk            (core_clk),
      .rst_n          (core_reset_n),
      .scan_en        (scan_en),
      .slot           (ring_slot[6 +: 3]),
      .rd_req         (rd_req_l5[2]),
      .rd_addr        (rd_addr_l5[16 +: 8]),
      .rd_data        (rd_data_l5),
      .rd_valid       (rd_valid_l5[2]),
      .blk            (band_blk[32 +: 16]),
      .blk_start      (band_start[2]),
      .resync         (band_resync[2]),
      .ch_en          (ch_en_l5[8 +: 4]),
      .ch_ready       (ch_ready[8 +: 4]),
      .ch_start       (ch_start[128 +: 64]),
      .ch_ahead       (ch_ahead[8 +: 4]),
      .ch_next_dump   (ch_next_dump[128 +: 64]),
      .ch_restart     (ch_restart[8 +: 4]),
      .dump_shift     (dump_shift),
      .sp_req         (sp_l5_req[3 +: 1]),
      .sp_we          (sp_l5_we[3 +: 1]),
      .sp_addr        (sp_l5_addr[24 +: 8]),
      .sp_wdata       (sp_l5_wdata[192 +: 64]),
      .sp_wmask       (sp_l5_wmask[192 +: 64]),
      .sp_gnt         (sp_l5_gnt[3 +: 1]),
      .sp_rvalid      (sp_l5_rvalid[3 +: 1]),
      .sp_rdata       (sp_l5_rdata),
      .chip_req_valid (chip_req_valid[10]),
      .chip_req_slot  (chip_req_slot[20 +: 2]),
      .chip_req_ready (chip_req_ready[10]),
      .chip_rsp_valid (chip_rsp_valid[10]),
      .chip_rsp_slot  (chip_rsp_slot),
      .chip_rsp_chips (chip_rsp_chips),
      .dump_valid     (dump_valid[10]),
      .dump_ch        (dump_ch[40 +: 4]),
      .dump_blk       (dump_blk[160 +: 16]),
      .dump_slot      (dump_slot[10]),
      .dump_request   (dump_request[10]),
      .dump_permit    (dump_permit[10]),
      .skip_valid     (skip_valid[10]),
      .skip_mask      (skip_mask[40 +: 4]),
      .overrun        (lane_overrun[10]),
      .samples        (lane_samples[320 +: 32]),
      .busy           (lane_busy[320 +: 32])
    );
  end

  if (L > 3) begin : lane_l5_3
    trk_lane #(
      .BAND (2),
      .LANE (3),
      .L    (L),
      .BOC  (0)
    ) u_lane_l5_3 (
      .clk            (core_clk),
      .rst_n          (core_reset_n),
      .scan_en        (scan_en),
      .slot           (ring_slot[6 +: 3]),
      .rd_req         (rd_req_l5[3]),
      .rd_addr        (rd_addr_l5[24 +: 8]),
      .rd_data        (rd_data_l5),
      .rd_valid       (rd_valid_l5[3]),
      .blk            (band_blk[32 +: 16]),
      .blk_start      (band_start[2]),
      .resync         (band_resync[2]),
      .ch_en          (ch_en_l5[12 +: 4]),
      .ch_ready       (ch_ready[12 +: 4]),
      .ch_start       (ch_start[192 +: 64]),
      .ch_ahead       (ch_ahead[12 +: 4]),
      .ch_next_dump   (ch_next_dump[192 +: 64]),
      .ch_restart     (ch_restart[12 +: 4]),
      .dump_shift     (dump_shift),
      .sp_req         (sp_l5_req[4 +: 1]),
      .sp_we          (sp_l5_we[4 +: 1]),
      .sp_addr        (sp_l5_addr[32 +: 8]),
      .sp_wdata       (sp_l5_wdata[256 +: 64]),
      .sp_wmask       (sp_l5_wmask[256 +: 64]),
      .sp_gnt         (sp_l5_gnt[4 +: 1]),
      .sp_rvalid      (sp_l5_rvalid[4 +: 1]),
      .sp_rdata       (sp_l5_rdata),
      .chip_req_valid (chip_req_valid[11]),
      .chip_req_slot  (chip_req_slot[22 +: 2]),
      .chip_req_ready (chip_req_ready[11]),
      .chip_rsp_valid (chip_rsp_valid[11]),
      .chip_rsp_slot  (chip_rsp_slot),
      .chip_rsp_chips (chip_rsp_chips),
      .dump_valid     (dump_valid[11]),
      .dump_ch        (dump_ch[44 +: 4]),
      .dump_blk       (dump_blk[176 +: 16]),
      .dump_slot      (dump_slot[11]),
      .dump_request   (dump_request[11]),
      .dump_permit    (dump_permit[11]),
      .skip_valid     (skip_valid[11]),
      .skip_mask      (skip_mask[44 +: 4]),
      .overrun        (lane_overrun[11]),
      .samples        (lane_samples[352 +: 32]),
      .busy           (lane_busy[352 +: 32])
    );
  end

  // Tie off the lane entries beyond L
  for (genvar i = 0; i < 12; i++) begin : absent
    if (i % 4 >= L) begin : lane
      assign chip_req_valid[i] = 1'b0;
      assign chip_req_slot[2*i +: 2] = '0;
      assign dump_valid[i] = 1'b0;
      assign dump_ch[4*i +: 4] = '0;
      assign dump_blk[16*i +: 16] = '0;
      assign dump_slot[i] = 1'b0;
      assign dump_request[i] = 1'b0;
      assign skip_valid[i] = 1'b0;
      assign skip_mask[4*i +: 4] = '0;
      assign lane_overrun[i] = 1'b0;
      assign lane_samples[32*i +: 32] = '0;
      assign lane_busy[32*i +: 32] = '0;
    end
  end

  // Request chips for every lane
  trk_code_port #(
    .L (L)
  ) u_code_port (
    .clk              (core_clk),
    .rst_n            (core_reset_n),
    .lane_req_valid   (chip_req_valid),
    .lane_req_slot    (chip_req_slot),
    .lane_req_ready   (chip_req_ready),
    .lane_rsp_valid   (chip_rsp_valid),
    .rsp_slot         (chip_rsp_slot),
    .rsp_chips        (chip_rsp_chips),
    .code_req_valid   (code_req_valid),
    .code_req_ready   (code_req_ready),
    .code_req_channel (code_req_channel),
    .code_rsp_valid   (code_rsp_valid),
    .code_rsp_ready   (code_rsp_ready),
    .code_rsp_chips   (code_rsp_chips),
    .code_error       (code_error)
  );

  // Combine the bands and close the loops
  trk_combiner #(
    .L (L)
  ) u_combiner (
    .clk            (core_clk),
    .rst_n          (core_reset_n),
    .scan_en        (scan_en),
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
    .sp_req         ({sp_l5_req[0], sp_e6_req[0], sp_e1_req[1:0]}),
    .sp_we          ({sp_l5_we[0], sp_e6_we[0], sp_e1_we[1:0]}),
    .sp_addr        ({sp_l5_addr[7:0], sp_e6_addr[7:0], sp_e1_addr[15:0]}),
    .sp_wdata       ({sp_l5_wdata[63:0], sp_e6_wdata[63:0], sp_e1_wdata[127:0]}),
    .sp_wmask       ({sp_l5_wmask[63:0], sp_e6_wmask[63:0], sp_e1_wmask[127:0]}),
    .sp_gnt         ({sp_l5_gnt[0], sp_e6_gnt[0], sp_e1_gnt[1:0]}),
    .sp_rvalid      ({sp_l5_rvalid[0], sp_e6_rvalid[0], sp_e1_rvalid[1:0]}),
    .sp_rdata       ({sp_l5_rdata, sp_e6_rdata, sp_e1_rdata}),
    .rec_valid      (rec_valid),
    .rec_data       (rec_data)
  );

  // Send the records
  trk_meas_out u_meas_out (
    .clk           (core_clk),
    .rst_n         (core_reset_n),
    .scan_en       (scan_en),
    .rec_valid     (rec_valid),
    .rec_data      (rec_data),
    .m_axis_tdata  (m_axis_tdata),
    .m_axis_tvalid (m_axis_tvalid),
    .m_axis_tlast  (m_axis_tlast),
    .m_axis_tready (m_axis_tready),
    .drop_count    (drop_count)
  );

  // Hold the registers
  trk_regs #(
    .L (L)
  ) u_regs (
    .clk            (core_clk),
    .rst_n          (core_reset_n),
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
    .ch_restart_next (ch_restart_next),
    .dump_log2      (dump_log2),
    .dump_shift     (dump_shift),
    .gain_code      (gain_code),
    .gain_iono      (gain_iono),
    .gain_phase     (gain_phase),
    .gain_freq      (gain_freq),
    .overrun        (lane_overrun),
    .overrun_flags  (overrun_flags),
    .code_error     (code_error),
    .drop_count     (drop_count),
    .blk_common     (blk_common),
    .lane_samples   (lane_samples),
    .lane_busy      (lane_busy),
    .sp_req         ({sp_l5_req[L+1], sp_e6_req[L+1], sp_e1_req[2*(L+1) +: 2]}),
    .sp_we          ({sp_l5_we[L+1], sp_e6_we[L+1], sp_e1_we[2*(L+1) +: 2]}),
    .sp_addr        ({sp_l5_addr[8*(L+1) +: 8], sp_e6_addr[8*(L+1) +: 8], sp_e1_addr[16*(L+1) +: 16]}),
    .sp_wdata       ({sp_l5_wdata[64*(L+1) +: 64], sp_e6_wdata[64*(L+1) +: 64], sp_e1_wdata[128*(L+1) +: 128]}),
    .sp_wmask       ({sp_l5_wmask[64*(L+1) +: 64], sp_e6_wmask[64*(L+1) +: 64], sp_e1_wmask[128*(L+1) +: 128]}),
    .sp_gnt         ({sp_l5_gnt[L+1], sp_e6_gnt[L+1], sp_e1_gnt[2*(L+1) +: 2]}),
    .sp_rvalid      ({sp_l5_rvalid[L+1], sp_e6_rvalid[L+1], sp_e1_rvalid[2*(L+1) +: 2]}),
    .sp_rdata       ({sp_l5_rdata, sp_e6_rdata, sp_e1_rdata})
  );

  // Cross register transfers between the ring and core clocks
  trk_cfg_cdc u_cfg_cdc (
    .core_clk      (core_clk),
    .core_rst_n    (core_reset_n),
    .ring_clk      (ring_clk),
    .ring_rst_n    (ring_reset_n),
    .test_mode     (test_mode),
    .r_req         (r_req),
    .r_we          (r_we),
    .r_addr        (r_addr),
    .r_wdata       (r_wdata),
    .r_ack         (r_ack),
    .r_rdata       (r_rdata),
    .r_ok          (r_ok),
    .core_in_reset (core_in_reset),
    .cfg_req       (cfg_req),
    .cfg_we        (cfg_we),
    .cfg_addr      (cfg_addr),
    .cfg_wdata     (cfg_wdata),
    .cfg_done      (cfg_done),
    .cfg_rdata     (cfg_rdata)
  );

  // Frame the register ring
  trk_ring_node u_ring_node (
    .clk            (ring_clk),
    .rst_n          (ring_reset_n),
    .ring_in_data   (ring_in_data),
    .ring_in_valid  (ring_in_valid),
    .ring_out_data  (ring_out_data),
    .ring_out_valid (ring_out_valid),
    .r_req          (r_req),
    .r_we           (r_we),
    .r_addr         (r_addr),
    .r_wdata        (r_wdata),
    .r_ack          (r_ack),
    .r_rdata        (r_rdata),
    .r_ok           (r_ok),
    .core_in_reset  (core_in_reset)
  );

  // Hold the scan outputs low until the chains are stitched
  assign scan_out = '0;

endmodule
