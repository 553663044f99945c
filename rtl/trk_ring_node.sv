// Register ring node

module trk_ring_node (
  input  logic        clk,
  input  logic        rst_n,
  input  logic [7:0]  ring_in_data,
  input  logic        ring_in_valid,
  output logic [7:0]  ring_out_data,
  output logic        ring_out_valid,
  output logic        r_req,
  output logic        r_we,
  output logic [15:0] r_addr,
  output logic [31:0] r_wdata,
  input  logic        r_ack,
  input  logic        r_ok,
  input  logic [31:0] r_rdata,
  input  logic        core_in_reset
);

  localparam logic [7:0] NODE_ADDRESS = 8'h54;
  localparam logic [7:0] COMMAND_POLL = 8'h00;
  localparam logic [7:0] COMMAND_WRITE = 8'h01;
  localparam logic [7:0] COMMAND_READ = 8'h02;
  localparam logic [3:0] PAST_FRAME = 4'd9;

  logic        input_valid_last;
  logic [3:0]  position;
  logic        addressed;
  logic        frame_poll;
  logic        frame_write;
  logic        frame_read;
  logic [15:0] frame_addr;
  logic [31:0] frame_data;
  logic        returning;
  logic        pending;
  logic        accepted;
  logic        result_held;
  logic [31:0] result;

  logic        in_frame;
  logic [3:0]  position_next;
  logic [8:0]  at_byte;
  logic        transfer_frame;
  logic        accept_now;
  logic [7:0]  status;
  logic        replace;
  logic [7:0]  answer;
  logic        launch;
  logic        poll_taken;

  // Number the bytes of a frame
  // position is the index of the byte now in ring_out_data.
  assign in_frame = ring_out_valid;
  assign position_next = !in_frame ? 4'd0 : (position == PAST_FRAME) ? PAST_FRAME : position + 4'd1;

  always_comb begin
    for (int i = 0; i <= 8; i++) begin
      at_byte[i] = in_frame && position == 4'(i);
    end
  end

  // Decide the answer
  // A poll reports the result and the busy flag as they stood at its third
  // byte, so a read that completes during the poll shows as busy.
  assign transfer_frame = frame_write || frame_read;
  assign accept_now = !core_in_reset && (frame_poll || (transfer_frame && !r_req));
  assign status = {4'b0000, core_in_reset, frame_poll ? pending : r_req, frame_poll && returning && accept_now, accept_now};

  // Replace the data of a poll and the status byte of every frame for this node
  assign replace = addressed && (at_byte[7] || (frame_poll && |at_byte[6:3]));

  always_comb begin
    answer = status;
    if (!at_byte[7]) begin
      answer = returning ? result[8*(position-4'd3) +: 8] : 8'h00;
    end
  end

  // Follow the input valid through reset
  // The node is still in reset for two edges after ring_rst_n rises. This
  // flop tells a frame that began in that time from a new one.
  always_ff @(posedge clk) begin
    input_valid_last <= ring_in_valid;
  end

  // Pass every byte on one cycle later
  // A frame that began before the node left reset is dropped whole.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ring_out_valid <= 1'b0;
      ring_out_data  <= '0;
      position       <= '0;
    end else begin
      ring_out_valid <= ring_in_valid && (!input_valid_last || ring_out_valid);
      ring_out_data  <= replace ? answer : ring_in_data;
      if (ring_in_valid) begin
        position <= position_next;
      end
    end
  end

  // Collect the frame header and data
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      addressed   <= 1'b0;
      frame_poll  <= 1'b0;
      frame_write <= 1'b0;
      frame_read  <= 1'b0;
      frame_addr  <= '0;
      frame_data  <= '0;
      returning   <= 1'b0;
      pending     <= 1'b0;
      accepted    <= 1'b0;
    end else begin
      if (at_byte[0]) begin
        addressed <= ring_out_data == NODE_ADDRESS;
      end
      if (at_byte[1]) begin
        frame_poll  <= ring_out_data == COMMAND_POLL;
        frame_write <= ring_out_data == COMMAND_WRITE;
        frame_read  <= ring_out_data == COMMAND_READ;
      end
      if (at_byte[2]) begin
        frame_addr[7:0] <= ring_out_data;
        returning       <= result_held;
        pending         <= r_req;
      end
      if (at_byte[3]) begin
        frame_addr[15:8] <= ring_out_data;
      end
      for (int i = 0; i < 4; i++) begin
        if (at_byte[4+i]) begin
          frame_data[8*i +: 8] <= ring_out_data;
        end
      end
      if (at_byte[7]) begin
        accepted <= accept_now;
      end
    end
  end

  // Act on an accepted frame once its status byte has passed
  assign launch = addressed && accepted && transfer_frame && at_byte[8];
  assign poll_taken = addressed && accepted && frame_poll && returning && at_byte[8];

  // Hold the request and its result
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      r_req       <= 1'b0;
      result_held <= 1'b0;
      result      <= '0;
    end else begin
      if (launch) begin
        r_req <= 1'b1;
      end else if (r_ack) begin
        r_req <= 1'b0;
      end
      if (r_ack && r_ok && !r_we) begin
        result      <= r_rdata;
        result_held <= 1'b1;
      end else if (poll_taken || (launch && frame_read)) begin
        result_held <= 1'b0;
      end
    end
  end

  // Load the held fields only at a launch
  // They have no reset, so that a ring reset in mid-handshake leaves the
  // core sampling the same address and data.
  always_ff @(posedge clk) begin
    if (launch) begin
      r_we    <= frame_write;
      r_addr  <= frame_addr;
      r_wdata <= frame_data;
    end
  end

  // Check the handshake order
  // A check fails only on a known violation, so unknown values before the
  // first reset edge of a four-state simulation pass.
  always_ff @(posedge clk) begin
    launch_when_idle: assert ((launch && r_req) !== 1'b1);
    ack_only_when_pending: assert ((r_ack && !r_req) !== 1'b1);
  end

endmodule
