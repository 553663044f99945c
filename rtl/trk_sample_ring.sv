// Sample ring port

module trk_sample_ring #(
  parameter int L = 3
) (
  input  logic          clk,
  input  logic          rst_n,
  input  logic          scan_en,
  input  logic          wr_valid,
  input  logic [7:0]    wr_addr,
  input  logic [31:0]   wr_data,
  output logic [2:0]    slot,
  input  logic [L-1:0]  rd_req,
  input  logic [8*L-1:0] rd_addr,
  output logic [31:0]   rd_data,
  output logic [L-1:0]  rd_valid,
  output logic          sram_clk,
  output logic          sram_men,
  output logic          sram_wen,
  output logic          sram_ren,
  output logic [7:0]    sram_addr,
  output logic [31:0]   sram_din,
  input  logic [31:0]   sram_dout
);

  localparam logic [2:0] WRITER_SLOT = 3'd7;

  logic         buffer_valid;
  logic [7:0]   buffer_addr;
  logic         read_issue;
  logic         write_issue;
  logic [7:0]   read_addr;
  logic [L-1:0] read_lane;
  logic [L-1:0] access_lane;
  logic [L-1:0] output_lane;
  logic         output_read;
  logic         gate_enable;

  // Advance the slot counter
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      slot <= '0;
    end else begin
      slot <= slot + 3'd1;
    end
  end

  // Hold one ring word until the writer slot
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      buffer_valid <= 1'b0;
    end else if (wr_valid) begin
      buffer_valid <= 1'b1;
    end else if (write_issue) begin
      buffer_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      buffer_addr <= '0;
      sram_din    <= '0;
    end else if (wr_valid) begin
      buffer_addr <= wr_addr;
      sram_din    <= wr_data;
    end
  end

  // Take a lane's read only in its own slot
  always_comb begin
    read_lane = '0;
    read_addr = '0;
    for (int l = 0; l < L; l++) begin
      if (slot == 3'(l) && rd_req[l]) begin
        read_lane[l] = 1'b1;
        read_addr = rd_addr[8*l +: 8];
      end
    end
  end

  assign read_issue = |read_lane;
  assign write_issue = buffer_valid && slot == WRITER_SLOT;

  // Register every SRAM input
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sram_men <= 1'b0;
      sram_wen <= 1'b0;
      sram_ren <= 1'b0;
    end else begin
      sram_men <= read_issue || write_issue;
      sram_wen <= write_issue;
      sram_ren <= read_issue;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sram_addr <= '0;
    end else if (write_issue) begin
      sram_addr <= buffer_addr;
    end else if (read_issue) begin
      sram_addr <= read_addr;
    end
  end

  // Track the reader through the SRAM
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      access_lane <= '0;
      output_lane <= '0;
      output_read <= 1'b0;
      rd_valid    <= '0;
    end else begin
      access_lane <= read_lane;
      output_lane <= access_lane;
      output_read <= sram_ren;
      rd_valid    <= output_lane;
    end
  end

  // Open the gate a cycle ahead of the SRAM edge and hold it for the output load
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      gate_enable <= 1'b0;
    end else begin
      gate_enable <= read_issue || write_issue || sram_men;
    end
  end

  trk_clock_gate u_gate (
    .clk     (clk),
    .enable  (gate_enable),
    .scan_en (scan_en),
    .gclk    (sram_clk)
  );

  // Load the output register only on the registered read strobe
  always_ff @(posedge sram_clk or negedge rst_n) begin
    if (!rst_n) begin
      rd_data <= '0;
    end else if (output_read) begin
      rd_data <= sram_dout;
    end
  end

endmodule
