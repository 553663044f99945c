// Configuration handshake crossing

module trk_cfg_cdc (
  input  logic        ring_clk,
  input  logic        ring_rst_n,
  input  logic        core_clk,
  input  logic        core_rst_n,
  input  logic        test_mode,
  input  logic        r_req,
  input  logic        r_we,
  input  logic [15:0] r_addr,
  input  logic [31:0] r_wdata,
  output logic        r_ack,
  output logic        r_ok,
  output logic [31:0] r_rdata,
  output logic        core_in_reset,
  output logic        cfg_req,
  output logic        cfg_we,
  output logic [15:0] cfg_addr,
  output logic [31:0] cfg_wdata,
  input  logic        cfg_done,
  input  logic [31:0] cfg_rdata
);

  typedef enum logic [1:0] {
    RING_DRAIN,
    RING_IDLE,
    RING_REQUEST,
    RING_RETURN
  } ring_state_t;

  typedef enum logic [1:0] {
    CORE_IDLE,
    CORE_BUSY,
    CORE_ACK
  } core_state_t;

  // Both levels cross active low, so that a synchronizer in reset reads as a
  // raised level and each side waits for a real low sample before it moves on.
  logic        request_n;
  logic        ack_n;

  ring_state_t ring_state;
  logic        core_reset_ring_n;
  logic        core_running;
  logic        request_reset_n;
  logic        ack_n_seen;
  logic        ack_high;
  logic        start;

  core_state_t core_state;
  logic        request_n_seen;
  logic        request_high;
  logic        low_seen;
  logic [31:0] read_data;
  logic        take;

  // Capture the core reset in the ring domain
  trk_reset_sync u_core_reset_sync (
    .clk       (ring_clk),
    .rst_in_n  (core_rst_n),
    .test_mode (test_mode),
    .rst_out_n (core_reset_ring_n)
  );

  trk_sync #(
    .WIDTH (1)
  ) u_core_running_sync (
    .clk   (ring_clk),
    .rst_n (ring_rst_n),
    .d     (core_reset_ring_n),
    .q     (core_running)
  );

  assign core_in_reset = !core_running;

  // Synchronize the acknowledge
  trk_sync #(
    .WIDTH (1)
  ) u_ack_sync (
    .clk   (ring_clk),
    .rst_n (ring_rst_n),
    .d     (ack_n),
    .q     (ack_n_seen)
  );

  assign ack_high = !ack_n_seen;

  // Raise the request from idle only
  // A reset of either side clears it at once. It never rises again by
  // itself, so the core cannot see a second edge for the same transfer.
  assign request_reset_n = ring_rst_n && core_reset_ring_n;
  assign start = ring_state == RING_IDLE && r_req && !core_in_reset;

  always_ff @(posedge ring_clk or negedge request_reset_n) begin
    if (!request_reset_n) begin
      request_n <= 1'b1;
    end else if (!request_n) begin
      request_n <= ack_high || core_in_reset;
    end else begin
      request_n <= !start;
    end
  end

  // Step the ring side of the handshake
  always_ff @(posedge ring_clk or negedge ring_rst_n) begin
    if (!ring_rst_n) begin
      ring_state <= RING_DRAIN;
      r_ack      <= 1'b0;
      r_ok       <= 1'b0;
      r_rdata    <= '0;
    end else begin
      r_ack <= 1'b0;
      case (ring_state)
        RING_DRAIN: begin
          if (!ack_high) begin
            ring_state <= RING_IDLE;
          end
        end
        RING_IDLE: begin
          if (start) begin
            ring_state <= RING_REQUEST;
          end else if (r_req) begin
            r_ack      <= 1'b1;
            r_ok       <= 1'b0;
            ring_state <= RING_RETURN;
          end
        end
        RING_REQUEST: begin
          if (ack_high) begin
            r_ack      <= 1'b1;
            r_ok       <= 1'b1;
            r_rdata    <= read_data;
            ring_state <= RING_RETURN;
          end else if (core_in_reset) begin
            r_ack      <= 1'b1;
            r_ok       <= 1'b0;
            ring_state <= RING_RETURN;
          end
        end
        default: begin
          ring_state <= RING_DRAIN;
        end
      endcase
    end
  end

  // Synchronize the request
  trk_sync #(
    .WIDTH (1)
  ) u_request_sync (
    .clk   (core_clk),
    .rst_n (core_rst_n),
    .d     (request_n),
    .q     (request_n_seen)
  );

  assign request_high = !request_n_seen;

  // Take a transfer only on a request that was seen low first
  assign take = core_state == CORE_IDLE && request_high && low_seen;

  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      cfg_we    <= 1'b0;
      cfg_addr  <= '0;
      cfg_wdata <= '0;
    end else if (take) begin
      cfg_we    <= r_we;
      cfg_addr  <= r_addr;
      cfg_wdata <= r_wdata;
    end
  end

  // Step the core side of the handshake
  // A request that falls before the acknowledge was ended by a ring reset.
  // The access still completes, but the acknowledge stays low because the
  // ring side no longer waits for it.
  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      core_state <= CORE_IDLE;
      low_seen   <= 1'b0;
      cfg_req    <= 1'b0;
      ack_n      <= 1'b1;
    end else begin
      cfg_req <= take;
      if (!request_high) begin
        low_seen <= 1'b1;
      end
      case (core_state)
        CORE_IDLE: begin
          if (take) begin
            low_seen   <= 1'b0;
            core_state <= CORE_BUSY;
          end
        end
        CORE_BUSY: begin
          if (cfg_done) begin
            if (low_seen || !request_high) begin
              core_state <= CORE_IDLE;
            end else begin
              ack_n      <= 1'b0;
              core_state <= CORE_ACK;
            end
          end
        end
        default: begin
          if (!request_high) begin
            ack_n      <= 1'b1;
            core_state <= CORE_IDLE;
          end
        end
      endcase
    end
  end

  // Hold the read result for the ring side
  // It has no reset, so that a core reset cannot change it while the ring
  // side samples it on an acknowledge raised just before.
  always_ff @(posedge core_clk) begin
    if (core_state == CORE_BUSY && cfg_done) begin
      read_data <= cfg_rdata;
    end
  end

  // Check the handshake order
  // A check fails only on a known violation, so unknown values before the
  // first reset edge of a four-state simulation pass.
  always_ff @(posedge ring_clk) begin
    no_ack_while_idle: assert ((ring_state == RING_IDLE && ack_high) !== 1'b1);
  end

  always_ff @(posedge core_clk) begin
    done_only_when_busy: assert ((cfg_done && core_state != CORE_BUSY) !== 1'b1);
  end

endmodule
