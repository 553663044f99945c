Trial: load enables on the combiner's free-running registers
===========================================================

Run 08 found 742 flip-flops clocked in every cycle of ``idle``, half of
them in the combiner. A trial on the RTL of commit 0731862 gave 289 of them
a load enable, so that synthesis puts them behind fine clock gates. It was
not adopted, because the placed design then missed setup by 1.0 ns.

=====================================  ===================================  =====
registers                              load enable                          flops
=====================================  ===================================  =====
``at[35:1]``, ``select``,              the operation is busy, or was busy    about
``small_select``, ``sine_index``       in the cycle before                   197
``entry_present``, ``lost``            a restart, a start, a notice, a       48
                                       skip or the record offer of the
                                       channel
``blk_common``, ``common_ahead``       the common block count changes        30
``dump_after``                         the operation is busy                 12
=====================================  ===================================  =====

Results on the trial RTL:

::

    combiner unit testbench, 8 seeds: PASS combiner, worst rate write 42 cycles
    bench: all 12 runs BENCH PASS
    PASS  bench        16 of 16 items passed, 78 s
    PASS  coverage     3 of 3 items passed, 83 s
    PASS  mutants      2 of 2 items passed, 647 s
    91736 cells without 0 buffers, 1452258 um2 of standard cells
    setup at slow: worst slack -1.006 ns, total negative slack -3.896 ns
    14954 of 15408 flip-flops behind clock gates (97.1%)

The survivors were the same four as in run 02. Dropping ``was_busy`` from
the enable, or the record offer from the channel table's enable, made the
combiner unit testbench fail, so the tests see a wrong enable.

The failing paths are in the lanes, which the trial did not change: from
``u_lane_e1_1.nco_phase[33]`` through a 32-bit carry chain to the enables
of the ``chip_read`` fine clock gates, where a weak cell drives 0.070 pF
with 0.96 ns of slew. The new netlist placed differently, and these
enables, which are logic and not registers, lost the margin that run 05
had. They are the same kind of path that limits timing after the clock
tree in run 09, so the trial waits for the RTL change that takes every fine
gate's enable from a register.

``make power`` on the trial's placed design (placement parasitics, no clock
tree) brought both ratios close to their bars, but not within them:

::

    run             total   internal  switching    leakage  clock cells  annotated
    workload       24.469     17.837      6.611     0.0218        1.822     100.0%
    idle            3.877      3.279      0.576     0.0212        0.298     100.0%
    e1_four         7.597      5.773      1.803     0.0215        0.550     100.0%

    idle     / workload   15.8%, limit 15%  FAIL
    e1_four  / workload   31.0%, limit 30%  FAIL

Idle fell from 5.566 to 3.877 mW. The 454 flip-flops still without a gate
are mostly single flags and the channel table's per-band slots, so the next
savings have to come from the clock tree itself, whose 1,009 always-on delay
buffers of run 09 are in none of these figures.

The change, against commit 0731862:

::

    diff --git a/rtl/trk_combiner.sv b/rtl/trk_combiner.sv
    index 91a2b1c..17258d8 100644
    --- a/rtl/trk_combiner.sv
    +++ b/rtl/trk_combiner.sv
    @@ -245,6 +245,7 @@ module trk_combiner #(
       logic        rates_checked;
       logic [5:0]  step;
       logic [35:0] at;
    +  logic        was_busy;
       logic        advance;
       logic        holding;
       logic [7:0]  sequence_number;
    @@ -316,7 +317,7 @@ module trk_combiner #(
         if (!rst_n) begin
           blk_common <= '0;
           common_ahead <= 16'd2;
    -    end else begin
    +    end else if (common_next != blk_common) begin
           blk_common <= common_next;
           common_ahead <= common_next + 16'd2;
         end
    @@ -372,7 +373,7 @@ module trk_combiner #(
       always_ff @(posedge clk or negedge rst_n) begin
         if (!rst_n) begin
           dump_after <= '0;
    -    end else begin
    +    end else if (op_busy) begin
           automatic logic [11:0] following = op_block[15:4] + interval_blocks;
           dump_after <= following - {11'd0, op_init && op_block[3:0] == 4'd0};
         end
    @@ -403,14 +404,26 @@ module trk_combiner #(
             automatic logic served = start_update && pick == 4'(c);
             automatic logic updating = op_busy && !op_init && op_selected[c];
             automatic logic [11:0] skip_dump = 4'(c) < common_ahead[3:0] ? ahead_next : common_ahead[15:4];
    +        automatic logic cleared = rec_valid && op_selected[c];
    +
    +        // Load the present and lost bands together, and only when one of them can change
    +        // The six share one enable, so that synthesis gates their clock.
    +        if (ch_restart[c] || served || |notice[c] || |skip_hit[c] || cleared) begin
    +          entry_present[c] <= ch_restart[c] || served ? 3'b000 : present_next;
    +          if (ch_restart[c]) begin
    +            lost[c] <= '0;
    +          end else if (cleared) begin
    +            lost[c] <= skip_hit[c];
    +          end else begin
    +            lost[c] <= lost[c] | skip_hit[c];
    +          end
    +        end
     
             // Collect the notices of one dump
             if (ch_restart[c] || served) begin
               entry_state[c] <= IDLE;
    -          entry_present[c] <= '0;
               entry_age[c] <= '0;
             end else begin
    -          entry_present[c] <= present_next;
               for (int b = 0; b < 3; b++) begin
                 if (notice[c][b]) begin
                   entry_slot[c][b] <= notice_slot[c][b];
    @@ -439,12 +452,7 @@ module trk_combiner #(
               endcase
             end
     
    -        // Mark skipped bands and move the next dump past the skip
    -        if (rec_valid && op_selected[c]) begin
    -          lost[c] <= skip_hit[c];
    -        end else begin
    -          lost[c] <= lost[c] | skip_hit[c];
    -        end
    +        // Move the next dump past a skip
             if (|skip_hit[c] && entry_state[c] == IDLE && !updating && !served) begin
               next_dump[c] <= skip_dump;
             end
    @@ -467,7 +475,6 @@ module trk_combiner #(
             if (ch_restart[c]) begin
               ready[c] <= 1'b0;
               restart_pending[c] <= |ch_mask[3*c +: 3];
    -          lost[c] <= '0;
             end
           end
         end
    @@ -729,6 +736,7 @@ module trk_combiner #(
           rates_checked <= 1'b0;
           step <= '0;
           at <= '0;
    +      was_busy <= 1'b0;
           select <= '0;
           advance <= 1'b0;
           holding <= 1'b1;
    @@ -746,8 +754,16 @@ module trk_combiner #(
             rates_checked <= 1'b1;
           end
           step <= step_next;
    -      at <= at_next;
    -      select <= select_next;
    +      at[0] <= at_next[0];
    +      was_busy <= op_busy;
    +
    +      // Load the step flags and selects only during an operation and in the cycle after it
    +      // They stay zero outside that time, so they hold and synthesis gates their
    +      // clock. The start flag at[0] loads in every cycle.
    +      if (op_busy || was_busy) begin
    +        at[35:1] <= at_next[35:1];
    +        select <= select_next;
    +      end
     
           advance <= advance_next;
           holding <= !advance_next;
    @@ -1177,7 +1193,7 @@ module trk_combiner #(
           for (int m = 0; m < 4; m++) begin
             small_select[m] <= m % 2 == 1 ? '1 : '0;
           end
    -    end else begin
    +    end else if (op_busy || was_busy) begin
           for (int m = 0; m < 4; m++) begin
             small_select[m] <= m % 2 == 1 ? ~small_select_next[m] : small_select_next[m];
           end
    @@ -1526,7 +1542,7 @@ module trk_combiner #(
       always_ff @(posedge clk or negedge rst_n) begin
         if (!rst_n) begin
           sine_index <= '0;
    -    end else begin
    +    end else if (op_busy || was_busy) begin
           automatic logic [7:0] first = at[8] ? angle_new[0] : angle[0];
           automatic logic [7:0] index = '0;
           index |= at_next[9] ? first + 8'd64 : 8'd0;
