// Sample stream input

module trk_sample_in #(
  parameter int BAND = 0
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic [7:0]  smp_data,
  input  logic        smp_valid,
  output logic        wr_valid,
  output logic [7:0]  wr_addr,
  output logic [31:0] wr_data,
  output logic [15:0] blk,
  output logic        blk_start,
  output logic        resync,
  output logic        running,
  input  logic [2:0]  band_running,
  input  logic [2:0]  band_start,
  input  logic [47:0] band_blk
);

  localparam logic [6:0] STOPPED = 7'd64;
  localparam logic [2:0] OTHERS = 3'b111 & ~(3'b001 << BAND);

  logic        word_valid;
  logic [7:0]  word;
  logic [6:0]  idle_count;
  logic        staying;
  logic        writing;
  logic        waiting;
  logic [4:0]  position;
  logic        block_last;

  logic [6:0]  idle_next;
  logic        live_next;
  logic        others_running;
  logic [2:0]  others_start;
  logic        align_valid;
  logic [15:0] align_blk;
  logic        take_word;
  logic        writing_next;
  logic        waiting_next;
  logic [4:0]  position_next;
  logic [15:0] blk_next;
  logic        blk_start_next;
  logic        resync_next;
  logic        position_load;
  logic [4:0]  position_after;
  logic        block_load;
  logic [15:0] block_after;

  // Register the pins
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      word_valid <= 1'b0;
      word       <= '0;
    end else begin
      word_valid <= smp_valid;
      word       <= smp_data;
    end
  end

  // Count cycles since the last word
  always_comb begin
    idle_next = idle_count;
    if (word_valid) begin
      idle_next = '0;
    end else if (idle_count != STOPPED) begin
      idle_next = idle_count + 7'd1;
    end
  end

  // Keep the stream live while a word arrives or the count stays below its
  // stop value, from a flag decided a cycle ahead
  assign live_next = word_valid || staying;

  // Pick the latest block that another band starts in this cycle
  assign others_running = |(band_running & OTHERS);
  assign others_start = band_start & OTHERS;

  always_comb begin
    align_valid = 1'b0;
    align_blk = blk;
    for (int b = 0; b < 3; b++) begin
      if (others_start[b]) begin
        if (!align_valid || $signed(band_blk[16*b +: 16] - align_blk) > 0) begin
          align_blk = band_blk[16*b +: 16];
        end
        align_valid = 1'b1;
      end
    end
  end

  // Decide between writing, stopping, aligning and discarding
  always_comb begin
    writing_next = writing;
    waiting_next = waiting;
    position_next = position;
    blk_next = blk;
    blk_start_next = 1'b0;
    resync_next = 1'b0;
    take_word = 1'b0;

    if (writing) begin
      if (!live_next) begin
        writing_next = 1'b0;
        position_next = '0;
      end else if (word_valid) begin
        take_word = 1'b1;
        position_next = position + 5'd1;
        if (position == 5'd31) begin
          blk_next = blk + 16'd1;
          blk_start_next = 1'b1;
        end
      end
    end else if (waiting && !live_next) begin
      waiting_next = 1'b0;
    end else if (align_valid && (waiting || word_valid)) begin
      writing_next = 1'b1;
      waiting_next = 1'b0;
      blk_next = align_blk;
      blk_start_next = align_blk != blk;
      resync_next = align_blk != blk;
      take_word = word_valid;
      position_next = {4'd0, word_valid};
    end else if (word_valid && !others_running) begin
      writing_next = 1'b1;
      waiting_next = 1'b0;
      take_word = 1'b1;
      position_next = 5'd1;
    end else if (word_valid) begin
      waiting_next = 1'b1;
    end
  end

  // Update the stream state
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      idle_count <= STOPPED;
      staying    <= 1'b0;
      writing    <= 1'b0;
      waiting    <= 1'b0;
      blk_start  <= 1'b0;
      resync     <= 1'b0;
      running    <= 1'b0;
    end else begin
      idle_count <= idle_next;
      staying    <= idle_next < STOPPED - 7'd1;
      writing    <= writing_next;
      waiting    <= waiting_next;
      blk_start  <= blk_start_next;
      resync     <= resync_next;
      running    <= writing_next && live_next;
    end
  end

  // Move the position on each word and clear it when the stream stops
  // The position is zero whenever the band is not writing, so the load can
  // take every arriving word, and the next value is written without a hold
  // arm, which would bring the whole decision back onto the clock gate.
  assign position_load = word_valid || (writing && !staying);
  assign position_after = writing ? (live_next ? position + 5'd1 : 5'd0) : {4'd0, take_word};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      position   <= '0;
      block_last <= 1'b0;
    end else if (position_load) begin
      position   <= position_after;
      block_last <= position_after == 5'd31;
    end
  end

  // Step the block at the last word of a block, or align it to the others
  assign block_load = (writing && word_valid && block_last)
                      || (!writing && align_valid && (word_valid || (waiting && staying)));

  assign block_after = writing ? blk + 16'd1 : align_blk;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      blk <= '0;
    end else if (block_load) begin
      blk <= block_after;
    end
  end

  // Pack four words into a ring word, the earliest in the low byte
  // A word that is not taken arrives only while the band is not writing, so
  // it lands in byte 0, which the first word taken fills again.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      wr_data <= '0;
    end else if (word_valid) begin
      for (int j = 0; j < 4; j++) begin
        if (position[1:0] == 2'(j)) begin
          wr_data[8*j +: 8] <= word;
        end
      end
    end
  end

  // Offer the ring word once its fourth word is in
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      wr_valid <= 1'b0;
      wr_addr  <= '0;
    end else begin
      wr_valid <= take_word && position[1:0] == 2'd3;
      if (word_valid && position[1:0] == 2'd3) begin
        wr_addr <= {blk[4:0], position[4:2]};
      end
    end
  end

  // Check the flags decided a cycle ahead and the loads that replace the
  // decision, against the expressions that they replace
  staying_follows: assert property (@(posedge clk) disable iff (!rst_n)
    staying == (idle_count < STOPPED - 7'd1) && live_next == (idle_next != STOPPED));
  block_last_follows: assert property (@(posedge clk) disable iff (!rst_n)
    block_last == (position == 5'd31));
  position_idle: assert property (@(posedge clk) disable iff (!rst_n)
    writing || position == '0);
  position_follows: assert property (@(posedge clk) disable iff (!rst_n)
    position_next == (position_load ? position_after : position));
  block_follows: assert property (@(posedge clk) disable iff (!rst_n)
    blk_next == (block_load ? block_after : blk));
  word_taken: assert property (@(posedge clk) disable iff (!rst_n)
    !(writing && word_valid && !take_word));

endmodule
