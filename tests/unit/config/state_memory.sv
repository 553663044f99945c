// State SRAM stand-in for the register file client

`timescale 1ns / 1ps

module state_memory (
  input  logic         clk,
  input  logic         rst_n,
  input  logic [3:0]   sp_req,
  input  logic [3:0]   sp_we,
  input  logic [31:0]  sp_addr,
  input  logic [255:0] sp_wdata,
  input  logic [255:0] sp_wmask,
  output logic [3:0]   sp_gnt,
  output logic [3:0]   sp_rvalid,
  output logic [255:0] sp_rdata
);

  // Ports in client order: e1 a, e1 b, e6, l5
  logic [63:0] memory [4][256];

  // Grant wait in core cycles, drawn between these bounds; it stands for the
  // lanes and the combiner holding the port. With no wait, half of the
  // requests are granted in the cycle they are raised.
  int min_wait = 0;
  int max_wait = 0;
  int errors = 0;

  int          wait_left [4];
  bit          waiting [4];
  bit          at_once [4];
  logic        held_we [4];
  logic [7:0]  held_addr [4];
  logic [63:0] held_data [4];
  logic [63:0] held_mask [4];
  logic [63:0] read_pipe [4][3];
  bit          valid_pipe [4][3];

  // Fill the memories with noise
  initial begin
    for (int p = 0; p < 4; p++) begin
      for (int a = 0; a < 256; a++) begin
        memory[p][a] = {$urandom, $urandom};
      end
      waiting[p] = 1'b0;
      at_once[p] = 1'b0;
      wait_left[p] = 0;
      for (int s = 0; s < 3; s++) begin
        valid_pipe[p][s] = 1'b0;
        read_pipe[p][s] = '0;
      end
    end
  end

  // Grant once the wait has run out
  always_comb begin
    for (int p = 0; p < 4; p++) begin
      sp_gnt[p] = sp_req[p] && (waiting[p] ? wait_left[p] == 0 : at_once[p]);
    end
  end

  // Drive the shared read bus with noise outside the valid cycle
  always_comb begin
    for (int p = 0; p < 4; p++) begin
      sp_rvalid[p] = valid_pipe[p][2];
      sp_rdata[64*p +: 64] = read_pipe[p][2];
      if (!valid_pipe[p][2]) begin
        sp_rdata[64*p +: 64] = {read_pipe[p][0][31:0], read_pipe[p][1][63:32]} ^ 64'hA5A5_5A5A_0F0F_F0F0;
      end
    end
  end

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int p = 0; p < 4; p++) begin
        waiting[p] <= 1'b0;
        wait_left[p] <= 0;
        for (int s = 0; s < 3; s++) begin
          valid_pipe[p][s] <= 1'b0;
        end
      end
    end else begin
      if ($countones(sp_req) > 1) begin
        $display("BENCH ERROR %0t state requests on %b at once", $realtime, sp_req);
        errors++;
      end
      for (int p = 0; p < 4; p++) begin
        // Shift the read pipeline
        valid_pipe[p][2] <= valid_pipe[p][1];
        read_pipe[p][2]  <= read_pipe[p][1];
        valid_pipe[p][1] <= valid_pipe[p][0];
        read_pipe[p][1]  <= read_pipe[p][0];
        valid_pipe[p][0] <= 1'b0;
        read_pipe[p][0]  <= {$urandom, $urandom};
        at_once[p]       <= min_wait == 0 && max_wait == 0 && $urandom_range(0, 1) == 1;

        // Check that a waiting request keeps its fields
        if (sp_req[p] && waiting[p]) begin
          if (sp_we[p] !== held_we[p] || sp_addr[8*p +: 8] !== held_addr[p]
              || (sp_we[p] && sp_wdata[64*p +: 64] !== held_data[p])
              || (sp_we[p] && sp_wmask[64*p +: 64] !== held_mask[p])) begin
            $display("BENCH ERROR %0t state request %0d changed while it waited", $realtime, p);
            errors++;
          end
        end
        if (!sp_req[p] && waiting[p]) begin
          $display("BENCH ERROR %0t state request %0d withdrawn before its grant", $realtime, p);
          errors++;
        end

        // Serve a granted access, or start the wait of a new request
        if (sp_gnt[p]) begin
          waiting[p] <= 1'b0;
          if (sp_we[p]) begin
            if (sp_wmask[64*p +: 64] != {{32{1'b1}}, 32'b0} && sp_wmask[64*p +: 64] != {32'b0, {32{1'b1}}}) begin
              $display("BENCH ERROR %0t state write mask %h is not one half", $realtime, sp_wmask[64*p +: 64]);
              errors++;
            end
            memory[p][sp_addr[8*p +: 8]] <= (memory[p][sp_addr[8*p +: 8]] & ~sp_wmask[64*p +: 64])
                                           | (sp_wdata[64*p +: 64] & sp_wmask[64*p +: 64]);
          end else begin
            valid_pipe[p][0] <= 1'b1;
            read_pipe[p][0]  <= memory[p][sp_addr[8*p +: 8]];
          end
        end else if (sp_req[p] && !waiting[p]) begin
          waiting[p]   <= 1'b1;
          wait_left[p] <= max_wait <= min_wait ? min_wait : int'($urandom_range(min_wait, max_wait));
          held_we[p]   <= sp_we[p];
          held_addr[p] <= sp_addr[8*p +: 8];
          held_data[p] <= sp_wdata[64*p +: 64];
          held_mask[p] <= sp_wmask[64*p +: 64];
        end else if (waiting[p] && wait_left[p] > 0) begin
          wait_left[p] <= wait_left[p] - 1;
        end
      end
    end
  end

endmodule
