Trial: registered code carry and a delay target for ABC
=======================================================

Runs 09 and 10 missed setup on the enables of the lanes' ``chip_read``
fine clock gates, which came from the code NCO's 32-bit carry through a
chain of 33 gates. A trial on top of the combiner load enables of run 10
kept the code NCO's sum and carry in a register of their own (33 flip-flops
a lane), and, because the new adder's operand select then missed by 2.3 ns
at placement, gave the sum within a burst and the sum at a load separate
adders and mapped with ABC against a delay target of 5.0 ns without
structural choices. It ran on commits 7a3d525 (load enables), e824d0d and
71455a2 of a side branch, at 6 threads, and was not adopted.

Bench, coverage, mutants (26 of 30 and 20 of 20, the same four survivors)
and the lane testbench passed. An assertion holds the sum register to the
sum of the NCO registers in every cycle; it failed on a copy that skips the
in-burst case, as it must:

::

    %Error: trk_lane.sv:1770: Assertion failed in lane_tb.dut.code_sum_follows: 'assert' failed.
    lane e1_one: FAIL

=====================================  ==========  ===========  ===========
figure                                 run 05      run 10       this trial
=====================================  ==========  ===========  ===========
cells at synthesis                     91,465      91,736       91,065
standard-cell area at synthesis (um2)  1,450,156   1,452,258    1,477,838
placed setup WNS / TNS (ns)            +0.030 / 0  -1.006 / -4  -2.257 / -95
setup after the tree (ns)              -0.982 /    -1.861 /     -2.099 / -103
                                       -19.3       -24.5
hold after the tree, slow / fast (ns)  +0.033 /    +0.031 /     +0.032 / +0.029
                                       -0.019      +0.019
=====================================  ==========  ===========  ===========

On the synthesized netlist with design repair and no wires, the worst
core-clock slack went from -1.42 ns (run 10's netlist) to -0.36 ns. After
placement and the tree, though, the adder at a load was again a carry
chain of about 30 gates, now with wires, and it limits the design:

::

    5.946 v u_lane_l5_0.decided_same$_DFF_PN0_/Q (sg13g2_sdfrbpq_2)
    ... 28 cells of sg13g2_a21oi, o21ai, a22oi and nand3 in a row
   13.592 v _138194_/Y (sg13g2_nand2_1)
   -2.099   slack (VIOLATED)     endpoint u_lane_l5_0.code_sum[31]

ABC's delay target counts no wire and no clock skew, so a chain that meets
5.0 ns in its model misses the period once placed. The carry-chain problem
therefore moved rather than went away, and the design of run 09 stayed
the better one after the tree. Run 10's RTL was taken through the tree
stage as well (commit 7a3d525 with the stage scripts of 93d9311), for the
column above: its worst path is the code carry to a ``chip_read`` gate
enable, as at its placement. The mapping needs a tree form that ABC
keeps, or adders that ABC does not restructure.

The change on top of run 10's RTL:

::

    diff --git a/flow/lib/abc_area.script b/flow/lib/abc_map.script
    similarity index 73%
    rename from flow/lib/abc_area.script
    rename to flow/lib/abc_map.script
    index ab6466c..2ed311b 100644
    --- a/flow/lib/abc_area.script
    +++ b/flow/lib/abc_map.script
    @@ -1,6 +1,5 @@
     strash
    -dch
    -map -B 0.9
    +map {D}
     topo
     stime -c
     upsize -c
    diff --git a/flow/synth.tcl b/flow/synth.tcl
    index 833f918..4d5e624 100644
    --- a/flow/synth.tcl
    +++ b/flow/synth.tcl
    @@ -6,7 +6,6 @@ set top $::env(DESIGN)
     set out $::env(OUT)
     set lanes $::env(LANES_PER_BAND)
     set cell_lib $::env(CELL_LIB)
    -set period_ps [expr {round($::env(PERIOD_NS) * 1000)}]
     set dont_use {}
     foreach cell $::env(DONT_USE) {
       lappend dont_use -dont_use $cell
    @@ -47,10 +46,15 @@ opt -purge
     dfflibmap -liberty $cell_lib {*}$dont_use
     opt

    -# Map with the area script, which meets the period on this kit with fewer cells
    +# Map against a delay target of 5.0 ns, which leaves the rest of the period to the clock tree and wires
    +# The script goes to ABC inline, because Yosys fills in the target only there. It computes no
    +# structural choices, with which the area mapping had turned 32-bit carries into chains of 33 gates.
     puts "mapping to cells"
     setundef -zero
    -abc -liberty $cell_lib {*}$dont_use -D $period_ps -script $::env(ABC_SCRIPT)
    +set script_file [open $::env(ABC_SCRIPT)]
    +set abc_script +[join [lmap line [split [string trim [read $script_file]] \n] {string map {" " ,} $line}] ";"]
    +close $script_file
    +abc -liberty $cell_lib {*}$dont_use -D 5000 -script $abc_script

     # Flatten the lanes, keeping register names
     setattr -mod -unset keep_hierarchy *
    diff --git a/rtl/trk_lane.sv b/rtl/trk_lane.sv
    index 57a178a..5ebb54d 100644
    --- a/rtl/trk_lane.sv
    +++ b/rtl/trk_lane.sv
    @@ -601,6 +601,7 @@ module trk_lane #(
       logic [31:0] carrier_advanced;
       logic [31:0] code_advanced;
       logic        code_carry;
    +  logic [32:0] code_sum;
       logic [63:0] phase_advanced;

       logic        target_match;
    @@ -621,7 +622,7 @@ module trk_lane #(
       logic        return_word1;

       assign carrier_advanced = nco_phase[31:0] + nco_rate[31:0];
    -  assign {code_carry, code_advanced} = {1'b0, nco_phase[63:32]} + {1'b0, nco_rate[63:32]};
    +  assign {code_carry, code_advanced} = code_sum;
       assign phase_advanced = {code_advanced, carrier_advanced};

       // Follow the next burst and drop words read for an old target
    @@ -700,6 +701,30 @@ module trk_lane #(
         end
       end

    +  // Keep the code NCO's next sum and carry in a register
    +  // The carry selects the chip shift and, through it, a clock gate enable, and as a 32-bit carry
    +  // chain from the phase register it took nearly the whole period. The register loads the sum of
    +  // the values that the NCO registers take, so it always equals the sum of what they hold. The
    +  // sum within a burst and the sum at a load have adders of their own, so that the load select,
    +  // which comes late from the ring port, only picks between two results.
    +  logic [32:0] sum_in_burst;
    +  logic [32:0] sum_at_load;
    +  logic [31:0] load_phase;
    +
    +  assign load_phase = decided_same ? (in_valid ? code_sum[31:0] : nco_phase[63:32]) : next_phase[63:32];
    +  assign sum_in_burst = {1'b0, code_sum[31:0]} + {1'b0, nco_rate[63:32]};
    +  assign sum_at_load = {1'b0, load_phase} + {1'b0, next_rate[63:32]};
    +
    +  always_ff @(posedge gclk or negedge rst_n) begin
    +    if (!rst_n) begin
    +      code_sum <= '0;
    +    end else if (load) begin
    +      code_sum <= sum_at_load;
    +    end else if (in_valid) begin
    +      code_sum <= sum_in_burst;
    +    end
    +  end
    +
       // Hand the end phases over when the next burst loads as this one ends.
       // They wait in next_phase until their write is granted, and word 0 is
       // only prefetched into a free next_phase. End phases of a burst that ends
    @@ -1740,6 +1765,10 @@ module trk_lane #(
       no_chip_overflow: assert property (@(posedge gclk) disable iff (!rst_n)
         !(chip_rsp_valid && !restart_seen[chip_rsp_slot] && chip_count[chip_rsp_slot] > 7'(CHIP_BITS - 32)));

    +  // The code sum register follows the NCO registers
    +  code_sum_follows: assert property (@(posedge gclk) disable iff (!rst_n)
    +    code_sum == {1'b0, nco_phase[63:32]} + {1'b0, nco_rate[63:32]});
    +
       // Ring data arrive only for a burst
       ring_on_time: assert property (@(posedge gclk) disable iff (!rst_n)
         !(rd_valid && !load_pending && !in_valid));
