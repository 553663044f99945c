// Configuration and status registers

module trk_regs #(
  parameter int L = 3,
  localparam int NCH = 4 * L
) (
  input  logic              clk,
  input  logic              rst_n,
  input  logic              scan_en,
  input  logic              cfg_req,
  input  logic              cfg_we,
  input  logic [15:0]       cfg_addr,
  input  logic [31:0]       cfg_wdata,
  output logic              cfg_done,
  output logic [31:0]       cfg_rdata,
  output logic [3*NCH-1:0]  ch_mask,
  output logic [16*NCH-1:0] ch_start_field,
  output logic [NCH-1:0]    ch_restart,
  output logic [NCH-1:0]    ch_restart_next,
  output logic [2:0]        dump_log2,
  output logic [3:0]        dump_shift,
  output logic [15:0]       gain_code,
  output logic [15:0]       gain_iono,
  output logic [15:0]       gain_phase,
  output logic [15:0]       gain_freq,
  input  logic [11:0]       overrun,
  output logic [11:0]       overrun_flags,
  input  logic              code_error,
  input  logic [15:0]       drop_count,
  input  logic [15:0]       blk_common,
  input  logic [383:0]      lane_samples,
  input  logic [383:0]      lane_busy,
  output logic [3:0]        sp_req,
  output logic [3:0]        sp_we,
  output logic [31:0]       sp_addr,
  output logic [255:0]      sp_wdata,
  output logic [255:0]      sp_wmask,
  input  logic [3:0]        sp_gnt,
  input  logic [3:0]        sp_rvalid,
  input  logic [255:0]      sp_rdata
);

  localparam logic [31:0] ID_VALUE = 32'h54524B31;
  localparam logic [15:0] GAIN_CODE_RESET = 16'd64;
  localparam logic [15:0] GAIN_IONO_RESET = 16'd200;
  localparam logic [15:0] GAIN_PHASE_RESET = 16'd55;
  localparam logic [15:0] GAIN_FREQ_RESET = 16'd56;

  localparam logic [15:0] ADDR_ID = 16'h0000;
  localparam logic [15:0] ADDR_CONFIG = 16'h0001;
  localparam logic [15:0] ADDR_GAIN_CODE = 16'h0002;
  localparam logic [15:0] ADDR_GAIN_IONO = 16'h0003;
  localparam logic [15:0] ADDR_GAIN_PHASE = 16'h0004;
  localparam logic [15:0] ADDR_GAIN_FREQ = 16'h0005;
  localparam logic [15:0] ADDR_STATUS = 16'h0008;
  localparam logic [15:0] ADDR_DROP_COUNT = 16'h0009;
  localparam logic [15:0] ADDR_BLOCK = 16'h000A;
  localparam logic [15:0] ADDR_CHANNEL = 16'h0010;
  localparam logic [15:0] ADDR_LANE = 16'h0040;

  // Lanes that exist, by global index 4b + l
  localparam logic [11:0] LANE_PRESENT = {3{4'((1 << L) - 1)}};

  // State SRAM select in address bits [10:9], and its client port
  localparam logic [1:0] SRAM_E1_A = 2'd0;
  localparam logic [1:0] SRAM_E6 = 2'd1;
  localparam logic [1:0] SRAM_L5 = 2'd2;
  localparam logic [1:0] SRAM_E1_B = 2'd3;
  localparam logic [1:0] PORT_E1_A = 2'd0;
  localparam logic [1:0] PORT_E1_B = 2'd1;
  localparam logic [1:0] PORT_E6 = 2'd2;
  localparam logic [1:0] PORT_L5 = 2'd3;

  typedef enum logic [1:0] {
    IDLE,
    GRANT,
    DATA,
    FINISH
  } phase_t;

  logic        gate_enable;
  logic        gclk;
  phase_t      phase;
  logic        code_error_flag;

  logic        access;
  logic        state_access;
  logic        direct_access;
  logic [4:0]  config_write;
  logic [NCH-1:0] channel_write;
  logic        state_window;
  logic [1:0]  sram;
  logic [1:0]  port;
  logic        half;
  logic [63:0] sram_data;
  logic [31:0] state_half;
  logic        is_channel;
  logic [3:0]  channel;
  logic        is_lane;
  logic [4:0]  lane_register;
  logic [3:0]  lane;
  logic [31:0] register_value;
  logic        status_write;

  logic        access_we;
  logic [7:0]  access_addr;
  logic [31:0] access_data;
  logic        access_half;

  // Open the gate a cycle ahead of the access
  // cfg_we, cfg_addr and cfg_wdata stay valid until cfg_done, so the access
  // itself takes place on the first gated edge after cfg_req. The gate is
  // also open in reset, so that the gated registers take their reset values
  // in a simulation whose reset is asserted from time zero.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      gate_enable <= 1'b1;
      access      <= 1'b0;
    end else begin
      gate_enable <= cfg_req || (gate_enable && (access || (phase != IDLE && phase != FINISH)));
      access      <= cfg_req;
    end
  end

  trk_clock_gate u_clock_gate (
    .clk     (clk),
    .enable  (gate_enable),
    .scan_en (scan_en),
    .gclk    (gclk)
  );

  // Decode the address
  // cfg_addr is valid from the cycle of cfg_req, so the decisions of the
  // access are registered along with it.
  assign state_window = cfg_addr[15:11] == 5'b10000;
  assign sram = cfg_addr[10:9];
  assign half = cfg_addr[0];

  assign is_channel = cfg_addr[15:4] == ADDR_CHANNEL[15:4] && 32'(cfg_addr[3:0]) < NCH;
  assign channel = cfg_addr[3:0];

  assign lane_register = cfg_addr[5:1];
  assign lane = lane_register[3:0];
  assign is_lane = cfg_addr[15:6] == ADDR_LANE[15:6] && lane_register < 5'd12 && LANE_PRESENT[lane];

  // Read the register file
  always_comb begin
    register_value = '0;
    if (is_channel) begin
      register_value = {ch_start_field[16*channel +: 16], 13'b0, ch_mask[3*channel +: 3]};
    end else if (is_lane) begin
      register_value = cfg_addr[0] ? lane_busy[32*lane +: 32] : lane_samples[32*lane +: 32];
    end else begin
      case (cfg_addr)
        ADDR_ID: register_value = ID_VALUE;
        ADDR_CONFIG: register_value = {20'b0, dump_shift, 1'b0, dump_log2, 4'(L)};
        ADDR_GAIN_CODE: register_value = {16'b0, gain_code};
        ADDR_GAIN_IONO: register_value = {16'b0, gain_iono};
        ADDR_GAIN_PHASE: register_value = {16'b0, gain_phase};
        ADDR_GAIN_FREQ: register_value = {16'b0, gain_freq};
        ADDR_STATUS: register_value = {15'b0, code_error_flag, 4'b0, overrun_flags};
        ADDR_DROP_COUNT: register_value = {16'b0, drop_count};
        ADDR_BLOCK: register_value = {16'b0, blk_common};
        default: register_value = '0;
      endcase
    end
  end

  // Map the SRAM select to its client port
  always_comb begin
    case (sram)
      SRAM_E1_A: port = PORT_E1_A;
      SRAM_E6: port = PORT_E6;
      SRAM_L5: port = PORT_L5;
      SRAM_E1_B: port = PORT_E1_B;
    endcase
  end

  assign sram_data = sp_rdata[64*port +: 64];

  // Decide the access a cycle ahead
  // These flags open the clock gates of the registers that they write, so
  // they are flip-flops on the free clock, each checked below against the
  // decode that it replaces.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state_access  <= 1'b0;
      direct_access <= 1'b0;
      config_write  <= '0;
      channel_write <= '0;
    end else begin
      state_access  <= cfg_req && state_window;
      direct_access <= cfg_req && (cfg_we || !state_window);
      config_write  <= {5{cfg_req && cfg_we}} & {cfg_addr == ADDR_GAIN_FREQ, cfg_addr == ADDR_GAIN_PHASE,
                                                 cfg_addr == ADDR_GAIN_IONO, cfg_addr == ADDR_GAIN_CODE,
                                                 cfg_addr == ADDR_CONFIG};
      for (int c = 0; c < NCH; c++) begin
        channel_write[c] <= cfg_req && cfg_we && is_channel && channel == 4'(c);
      end
    end
  end

  assign state_half = half ? sram_data[63:32] : sram_data[31:0];

  // Run the access
  // A write clears the read result when it starts, and a state read loads
  // it from any valid flag of the regs client, because only the port that
  // the access asked can answer.
  always_ff @(posedge gclk or negedge rst_n) begin
    if (!rst_n) begin
      phase    <= IDLE;
      cfg_done <= 1'b0;
    end else begin
      cfg_done <= 1'b0;
      case (phase)
        IDLE: begin
          if (state_access) begin
            phase <= GRANT;
          end else if (access) begin
            cfg_done <= 1'b1;
            phase    <= FINISH;
          end
        end
        GRANT: begin
          if (|(sp_req & sp_gnt)) begin
            if (cfg_we) begin
              cfg_done <= 1'b1;
              phase    <= FINISH;
            end else begin
              phase <= DATA;
            end
          end
        end
        DATA: begin
          if (sp_rvalid[port]) begin
            cfg_done <= 1'b1;
            phase    <= FINISH;
          end
        end
        default: begin
          phase <= IDLE;
        end
      endcase
    end
  end

  always_ff @(posedge gclk or negedge rst_n) begin
    if (!rst_n) begin
      cfg_rdata <= '0;
    end else if (direct_access) begin
      cfg_rdata <= cfg_we ? '0 : register_value;
    end else if (phase == DATA && (|sp_rvalid)) begin
      cfg_rdata <= state_half;
    end
  end

  // Request the state port until the grant, then drop the request
  // The request is clear outside the grant phase, so it follows the grant in
  // every gated cycle and the late grant reaches no clock gate enable.
  always_ff @(posedge gclk or negedge rst_n) begin
    if (!rst_n) begin
      sp_req <= '0;
    end else begin
      sp_req <= state_access ? 4'b0001 << port : sp_req & ~sp_gnt;
    end
  end

  // Hold the state access fields while the request waits
  always_ff @(posedge gclk or negedge rst_n) begin
    if (!rst_n) begin
      access_we   <= 1'b0;
      access_addr <= '0;
      access_data <= '0;
      access_half <= 1'b0;
    end else if (state_access) begin
      access_we   <= cfg_we;
      access_addr <= cfg_addr[8:1];
      access_data <= cfg_wdata;
      access_half <= half;
    end
  end

  // Write one 32-bit half through the bit mask
  assign sp_we = {4{access_we}};
  assign sp_addr = {4{access_addr}};
  assign sp_wdata = {8{access_data}};
  assign sp_wmask = {4{{{32{access_half}}, {32{!access_half}}}}};

  // Write the configuration registers
  always_ff @(posedge gclk or negedge rst_n) begin
    if (!rst_n) begin
      dump_log2  <= '0;
      dump_shift <= '0;
      gain_code  <= GAIN_CODE_RESET;
      gain_iono  <= GAIN_IONO_RESET;
      gain_phase <= GAIN_PHASE_RESET;
      gain_freq  <= GAIN_FREQ_RESET;
    end else begin
      if (config_write[0]) begin
        dump_log2  <= cfg_wdata[6:4];
        dump_shift <= cfg_wdata[11:8];
      end
      if (config_write[1]) begin
        gain_code <= cfg_wdata[15:0];
      end
      if (config_write[2]) begin
        gain_iono <= cfg_wdata[15:0];
      end
      if (config_write[3]) begin
        gain_phase <= cfg_wdata[15:0];
      end
      if (config_write[4]) begin
        gain_freq <= cfg_wdata[15:0];
      end
    end
  end

  // The restarts of the next cycle, for registers that act on a restart in
  // the cycle it arrives
  assign ch_restart_next = channel_write;

  // Write a channel and restart it
  always_ff @(posedge gclk or negedge rst_n) begin
    if (!rst_n) begin
      ch_mask        <= '0;
      ch_start_field <= '0;
      ch_restart     <= '0;
    end else begin
      ch_restart <= channel_write;
      for (int c = 0; c < NCH; c++) begin
        if (channel_write[c]) begin
          ch_mask[3*c +: 3]          <= cfg_wdata[2:0];
          ch_start_field[16*c +: 16] <= cfg_wdata[31:16];
        end
      end
    end
  end

  // Collect overruns and code errors
  // These flops stay on the free clock because the pulses come unannounced.
  // A pulse in the cycle of a clearing write keeps its bit set.
  assign status_write = access && cfg_we && cfg_addr == ADDR_STATUS;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      overrun_flags   <= '0;
      code_error_flag <= 1'b0;
    end else begin
      for (int i = 0; i < 12; i++) begin
        if (overrun[i] && LANE_PRESENT[i]) begin
          overrun_flags[i] <= 1'b1;
        end else if (status_write && cfg_wdata[i]) begin
          overrun_flags[i] <= 1'b0;
        end
      end
      if (code_error) begin
        code_error_flag <= 1'b1;
      end else if (status_write && cfg_wdata[16]) begin
        code_error_flag <= 1'b0;
      end
    end
  end

  // Check the transfer order
  // A check fails only on a known violation, so unknown values before the
  // first reset edge of a four-state simulation pass.
  always_ff @(posedge clk) begin
    one_transfer_at_a_time: assert ((cfg_req && gate_enable) !== 1'b1);
  end

  // Check the flags decided a cycle ahead against the decode that they
  // replace, and that only the asked port answers
  always_ff @(posedge clk) begin
    if (rst_n) begin
      access_flags_follow: assert (state_access == (access && state_window)
                                   && direct_access == (access && (cfg_we || !state_window))
                                   && (!access || phase == IDLE));
      config_flags_follow: assert (config_write == ({5{access && cfg_we}} & {cfg_addr == ADDR_GAIN_FREQ,
                                   cfg_addr == ADDR_GAIN_PHASE, cfg_addr == ADDR_GAIN_IONO,
                                   cfg_addr == ADDR_GAIN_CODE, cfg_addr == ADDR_CONFIG}));
      for (int c = 0; c < NCH; c++) begin
        channel_flags_follow: assert (channel_write[c] == (access && cfg_we && is_channel && channel == 4'(c)));
      end
      request_in_grant: assert (phase == GRANT || sp_req == '0);
      answer_on_port: assert (phase != DATA || (sp_rvalid & ~(4'b0001 << port)) == '0);
    end
  end

endmodule
