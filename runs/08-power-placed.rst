Power ratios on the placed design
=================================

``make power`` was run on the placed database of run 05 (commit 6fbed89),
with placement parasitics and no clock tree. The netlist ran the
``workload``, ``idle`` and ``e1_four`` bench runs in Verilator, and SAIF of
the first 20,000 cycles gave standard-cell power at the typical corner
(1.20 V, 25 C), SRAMs excluded. Every standard-cell pin was annotated.

::

    run             total   internal  switching    leakage  clock cells  annotated
    workload       26.080     19.509      6.549     0.0218        1.794     100.0%
    idle            5.566      4.970      0.575     0.0212        0.275     100.0%
    e1_four         9.288      7.469      1.798     0.0215        0.525     100.0%

    idle     / workload   21.3%, limit 15%  FAIL
    e1_four  / workload   35.6%, limit 30%  FAIL
    POWER FAIL

Both ratios miss before the clock tree, and its buffers and wires will add
about the same power to all three runs, which raises both ratios further.
``core_clk`` alone drives 2.70 pF of pins (about 0.53 mW), which is in no
figure above. Review row R10 stays open.

Cause
-----

In ``idle`` 742 flip-flops are clocked every cycle, exactly those that no
gate covers (15,407 less 14,664). Half of them (367) are in the combiner:
its step selects ``small_select`` (95) and ``select`` (62), ``at`` (36) and
the channel table's ``entry_present``, ``entry_slot`` and ``lost`` (24
each). Each free-running flip-flop costs about 6 uW, so idle must lose
about 1.65 mW, some 270 of them, to reach 15% at this workload figure. The
plan budgets the ungated share at 10%. These registers need a gate or an
enable that Yosys can turn into one, which is an RTL change.

Model note
----------

With the kit's Verilog cell models, every record of the netlist's
``workload`` and ``e1_four`` runs came out wrong in Verilator, while
``idle`` passed. Every combinational cell that the netlist uses matches its
Liberty function, and the flip-flop and clock gate models match alone, so the
fault shows only in the whole netlist. The likely cause, not proven, is that
the kit's flip-flop primitives change their outputs in the same scheduling
step as the gated clocks, so that a flip-flop behind a gate takes data
launched at the same edge. The script therefore models the cells from
Liberty with Yosys, plus a clock gate model of its own, and all three runs
pass the bench on the netlist. Activity does not depend on the model as
long as the model is correct, and ``idle`` gave the same 5.566 mW with both.
The synthesized netlist also failed earlier with the kit models (ring
writes refused); that was not traced.

The bad inputs (an empty workload file, idle activity given as the
workload, and activity in another scope) each made the script fail with its
own message.
