// Measurement stream output

module trk_meas_out (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic         rec_valid,
  input  logic [383:0] rec_data,
  output logic [63:0]  m_axis_tdata,
  output logic         m_axis_tvalid,
  output logic         m_axis_tlast,
  input  logic         m_axis_tready,
  output logic [15:0]  drop_count
);

  localparam logic [3:0] RECORD_BEATS = 4'd6;
  localparam logic [3:0] FIFO_BEATS = 4'd12;

  logic [383:0] record [2];
  logic         write_slot;
  logic [3:0]   stored;
  logic [3:0]   read_position;
  logic         gate_enable;
  logic         gclk;

  logic         room;
  logic         accept;
  logic         nonempty;
  logic [3:0]   stored_next;
  logic         valid_next;
  logic         load;
  logic         take;
  logic         read_slot;
  logic [2:0]   read_beat;
  logic [63:0]  beat;

  // Take only whole records, counting the beat on the stream
  // The room is a flip-flop decided a cycle ahead, because it opens the
  // record registers' clock gates.
  assign accept = rec_valid && room;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_slot <= 1'b0;
    end else if (accept) begin
      write_slot <= !write_slot;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      record[0] <= '0;
      record[1] <= '0;
    end else if (accept) begin
      record[write_slot] <= rec_data;
    end
  end

  // Count dropped records, saturating
  // The count steps by zero once full, so that the comparison stays off the
  // clock gate enable.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      drop_count <= '0;
    end else if (rec_valid && !room) begin
      drop_count <= drop_count + {15'd0, drop_count != 16'hFFFF};
    end
  end

  // Refill the output register when it is empty or being taken
  assign nonempty = stored != 4'd0;
  assign load = !m_axis_tvalid || m_axis_tready;
  assign take = load && nonempty;

  assign stored_next = stored + (accept ? RECORD_BEATS : 4'd0) - {3'd0, take};
  assign valid_next = load ? nonempty : m_axis_tvalid;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stored <= '0;
      room   <= 1'b1;
    end else begin
      stored <= stored_next;
      room   <= stored_next + {3'd0, valid_next} <= FIFO_BEATS - RECORD_BEATS;
    end
  end

  // Select the oldest beat
  assign read_slot = read_position >= RECORD_BEATS;
  assign read_beat = read_slot ? 3'(read_position - RECORD_BEATS) : read_position[2:0];
  assign beat = record[read_slot][64*read_beat +: 64];

  // Open the gate while beats are held or arriving
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      gate_enable <= 1'b0;
    end else begin
      gate_enable <= accept || nonempty || m_axis_tvalid;
    end
  end

  trk_clock_gate u_gate (
    .clk     (clk),
    .enable  (gate_enable),
    .scan_en (scan_en),
    .gclk    (gclk)
  );

  always_ff @(posedge gclk or negedge rst_n) begin
    if (!rst_n) begin
      m_axis_tvalid <= 1'b0;
      m_axis_tdata  <= '0;
      m_axis_tlast  <= 1'b0;
    end else if (load) begin
      m_axis_tvalid <= nonempty;
      m_axis_tdata  <= beat;
      m_axis_tlast  <= read_beat == 3'd5;
    end
  end

  always_ff @(posedge gclk or negedge rst_n) begin
    if (!rst_n) begin
      read_position <= '0;
    end else if (take) begin
      read_position <= read_position == FIFO_BEATS - 4'd1 ? 4'd0 : read_position + 4'd1;
    end
  end

  // Check the room decided a cycle ahead against the count that it replaces
  room_follows: assert property (@(posedge clk) disable iff (!rst_n)
    room == (stored + {3'd0, m_axis_tvalid} <= FIFO_BEATS - RECORD_BEATS));

endmodule
