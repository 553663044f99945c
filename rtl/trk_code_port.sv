// Code generator port

module trk_code_port #(
  parameter int L = 3
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic [11:0] lane_req_valid,
  input  logic [23:0] lane_req_slot,
  output logic [11:0] lane_req_ready,
  output logic [11:0] lane_rsp_valid,
  output logic [1:0]  rsp_slot,
  output logic [31:0] rsp_chips,
  output logic        code_req_valid,
  input  logic        code_req_ready,
  output logic [5:0]  code_req_channel,
  input  logic        code_rsp_valid,
  output logic        code_rsp_ready,
  input  logic [31:0] code_rsp_chips,
  output logic        code_error
);

  localparam int DEPTH = 4;

  // Only lanes below L exist in each band
  localparam logic [11:0] LANES = 12'((1 << L) - 1) * 12'h111;

  logic [5:0]  entry [DEPTH];
  logic [2:0]  write_pointer;
  logic [2:0]  send_pointer;
  logic [2:0]  read_pointer;
  logic [3:0]  last_lane;

  logic [11:0] request;
  logic        full;
  logic        open;
  logic [DEPTH-1:0] slot_open;
  logic        any_request;
  logic [4:0]  candidate;
  logic [3:0]  chosen;
  logic        accept;
  logic [2:0]  write_pointer_next;
  logic [2:0]  read_pointer_next;
  logic        room_next;
  logic        unsent;
  logic        load;
  logic [2:0]  outstanding;
  logic        stray;

  logic        active;
  logic        response_seen;
  logic        ready_seen;
  logic        response_valid;
  logic        response_stray;
  logic [31:0] response_chips;
  logic [5:0]  head;

  // Keep room for every request from grant to response
  assign full = (write_pointer - read_pointer) == 3'(DEPTH);
  assign request = lane_req_valid & LANES;

  // Pick the next requesting lane after the last one served
  always_comb begin
    automatic logic found = 1'b0;
    chosen = '0;
    for (int k = 1; k <= 12; k++) begin
      candidate = {1'b0, last_lane} + 5'(k);
      if (candidate >= 5'd12) begin
        candidate = candidate - 5'd12;
      end
      if (!found && request[candidate[3:0]]) begin
        found = 1'b1;
        chosen = candidate[3:0];
      end
    end
  end

  // Accept when any lane requests and the queue has room
  // The room and the free entry are flip-flops decided a cycle ahead, because
  // they open the queue's clock gates along with the lanes' requests.
  assign any_request = |request;
  assign accept = any_request && open;

  assign write_pointer_next = write_pointer + {2'd0, accept};
  assign read_pointer_next = read_pointer + {2'd0, response_valid && !response_stray};
  assign room_next = (write_pointer_next - read_pointer_next) != 3'(DEPTH);

  // The room flag leaves reset low, as the response port's ready does, so no
  // request is taken in the first cycle after reset
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      open      <= 1'b0;
      slot_open <= '0;
    end else begin
      open <= room_next;
      for (int i = 0; i < DEPTH; i++) begin
        slot_open[i] <= room_next && write_pointer_next[1:0] == 2'(i);
      end
    end
  end

  always_comb begin
    lane_req_ready = '0;
    lane_req_ready[chosen] = accept;
  end

  // Queue the channel {lane, slot}, which is also the generator's channel number
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_pointer <= '0;
      last_lane     <= 4'd11;
    end else if (accept) begin
      write_pointer <= write_pointer + 3'd1;
      last_lane     <= chosen;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int i = 0; i < DEPTH; i++) begin
        entry[i] <= '0;
      end
    end else begin
      for (int i = 0; i < DEPTH; i++) begin
        if (any_request && slot_open[i]) begin
          entry[i] <= {chosen, lane_req_slot[2*chosen +: 2]};
        end
      end
    end
  end

  // Refill the request register when it is empty or being taken
  assign unsent = send_pointer != write_pointer;
  assign load = !code_req_valid || code_req_ready;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      code_req_valid   <= 1'b0;
      code_req_channel <= '0;
      send_pointer     <= '0;
    end else if (load) begin
      code_req_valid <= unsent;
      if (unsent) begin
        code_req_channel <= entry[send_pointer[1:0]];
        send_pointer     <= send_pointer + 3'd1;
      end
    end
  end

  // Count requests the generator holds, less a response in hand
  assign outstanding = send_pointer - read_pointer - {2'd0, code_req_valid} - {2'd0, response_valid && !response_stray};
  assign stray = outstanding == 3'd0;

  // Register the response pins
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      active         <= 1'b0;
      response_seen  <= 1'b0;
      response_stray <= 1'b0;
    end else begin
      active         <= 1'b1;
      response_seen  <= code_rsp_valid;
      response_stray <= stray;
    end
  end

  assign code_rsp_ready = active;
  assign response_valid = response_seen && ready_seen;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ready_seen <= 1'b0;
    end else begin
      ready_seen <= active;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      response_chips <= '0;
    end else if (code_rsp_valid) begin
      response_chips <= code_rsp_chips;
    end
  end

  // Route a response to the oldest request
  assign head = entry[read_pointer[1:0]];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_pointer   <= '0;
      lane_rsp_valid <= '0;
      rsp_slot       <= '0;
      code_error     <= 1'b0;
    end else begin
      lane_rsp_valid <= '0;
      code_error     <= response_valid && response_stray;
      if (response_valid && !response_stray) begin
        read_pointer <= read_pointer + 3'd1;
        lane_rsp_valid[head[5:2]] <= 1'b1;
        rsp_slot <= head[1:0];
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      rsp_chips <= '0;
    end else if (response_valid && !response_stray) begin
      rsp_chips <= response_chips;
    end
  end

  // Check the flags decided a cycle ahead against the queue
  room_follows: assert property (@(posedge clk) disable iff (!rst_n)
    open == (!full && active));
  entry_follows: assert property (@(posedge clk) disable iff (!rst_n)
    slot_open == ({DEPTH{open}} & (DEPTH'(1) << write_pointer[1:0])));

endmodule
