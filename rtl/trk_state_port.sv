// Channel state port

module trk_state_port #(
  parameter int BANKS   = 1,
  parameter int NCLIENT = 5
) (
  input  logic                        clk,
  input  logic                        rst_n,
  input  logic                        scan_en,
  input  logic [NCLIENT*BANKS-1:0]    req,
  input  logic [NCLIENT*BANKS-1:0]    we,
  input  logic [8*NCLIENT*BANKS-1:0]  addr,
  input  logic [64*NCLIENT*BANKS-1:0] wdata,
  input  logic [64*NCLIENT*BANKS-1:0] wmask,
  output logic [NCLIENT*BANKS-1:0]    gnt,
  output logic [NCLIENT*BANKS-1:0]    rvalid,
  output logic [64*BANKS-1:0]         rdata,
  output logic                        sram_clk,
  output logic [BANKS-1:0]            sram_men,
  output logic [BANKS-1:0]            sram_wen,
  output logic [BANKS-1:0]            sram_ren,
  output logic [8*BANKS-1:0]          sram_addr,
  output logic [64*BANKS-1:0]         sram_din,
  output logic [64*BANKS-1:0]         sram_bm,
  input  logic [64*BANKS-1:0]         sram_dout
);

  localparam int CW = NCLIENT > 1 ? $clog2(NCLIENT) : 1;

  logic gate_enable;

  for (genvar b = 0; b < BANKS; b++) begin : bank
    logic               found;
    logic [CW-1:0]      winner;
    logic [NCLIENT-1:0] grant;
    logic               winner_we;
    logic               men;
    logic               wen;
    logic               ren;
    logic [7:0]         access_addr;
    logic [63:0]        access_data;
    logic [63:0]        access_mask;
    logic [CW-1:0]      access_client;
    logic [CW-1:0]      output_client;
    logic               output_read;
    logic [NCLIENT-1:0] client_valid;
    logic [63:0]        read_data;

    // Grant the lowest requesting client
    always_comb begin
      found = 1'b0;
      winner = '0;
      grant = '0;
      for (int c = 0; c < NCLIENT; c++) begin
        if (!found && req[c*BANKS+b]) begin
          found = 1'b1;
          winner = CW'(c);
          grant[c] = 1'b1;
        end
      end
    end

    assign winner_we = we[winner*BANKS+b];

    // Register every SRAM input
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        men <= 1'b0;
        wen <= 1'b0;
        ren <= 1'b0;
      end else begin
        men <= found;
        wen <= found && winner_we;
        ren <= found && !winner_we;
      end
    end

    // Take the write data and mask on every grant, reads included, because
    // the SRAM reads them only with its write enable and the clients' write
    // flags come too late for a clock gate enable
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        access_addr   <= '0;
        access_client <= '0;
        access_data   <= '0;
        access_mask   <= '0;
      end else if (found) begin
        access_addr   <= addr[8*(winner*BANKS+b) +: 8];
        access_client <= winner;
        access_data   <= wdata[64*(winner*BANKS+b) +: 64];
        access_mask   <= wmask[64*(winner*BANKS+b) +: 64];
      end
    end

    // Follow a read through the SRAM to its client
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        output_client <= '0;
        output_read   <= 1'b0;
        client_valid  <= '0;
      end else begin
        output_client <= access_client;
        output_read   <= ren;
        client_valid  <= '0;
        client_valid[output_client] <= output_read;
      end
    end

    // Load the output register only on the registered read strobe
    always_ff @(posedge sram_clk or negedge rst_n) begin
      if (!rst_n) begin
        read_data <= '0;
      end else if (output_read) begin
        read_data <= sram_dout[64*b +: 64];
      end
    end

    assign sram_men[b] = men;
    assign sram_wen[b] = wen;
    assign sram_ren[b] = ren;
    assign sram_addr[8*b +: 8] = access_addr;
    assign sram_din[64*b +: 64] = access_data;
    assign sram_bm[64*b +: 64] = access_mask;
    assign rdata[64*b +: 64] = read_data;

    for (genvar c = 0; c < NCLIENT; c++) begin : client
      assign gnt[c*BANKS+b] = grant[c];
      assign rvalid[c*BANKS+b] = client_valid[c];
    end
  end

  // Open the gate a cycle ahead of the SRAM edge and hold it for the output load
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      gate_enable <= 1'b0;
    end else begin
      gate_enable <= |req || |sram_men;
    end
  end

  trk_clock_gate u_gate (
    .clk     (clk),
    .enable  (gate_enable),
    .scan_en (scan_en),
    .gclk    (sram_clk)
  );

endmodule
