Bench, coverage and mutants on the RTL
======================================

The top-level testbench runs eleven cases that the reference model writes,
and compares every record with the model's, beat by beat. At L = 2 all
eleven end with BENCH PASS (Verilator 5.046, commit 975f16a), and
``signoff run --only lock,design,bench`` passes with the figure
``bench_lane_capacity_msps`` = 33.57 against the goal of at least 20.46.
Coverage (``--only coverage``) passed at commit 3598fa5 with at least 90% of
lines and branches.

The first mutant runs failed before drawing a single mutant, because the
design as Yosys reads it did not pass the workload run:

::

    error run: with no mutant on, run test=workload of tisdale_trk_tb does not
    pass on the RTL as Yosys reads it: BENCH FAIL 21 errors, first: record 0
    differs at beat 1

Tracing the Yosys-read design against the RTL on the same run showed three
writes to a variable part-select (the combiner's tap load, the stream
packer and the lane's dump packer). Yosys turns such a write into a shift
whose Verilog form Verilator evaluates to zero, so those bytes were lost.
They were rewritten with constant slices, and the Yosys-read design then
traced equal to the RTL. A recursive task in the testbench also broke the
mutants build of Verilator and was split.

The next run caught 25 of 30 mutants over all modules (83%, below 85%).
Two survivors had a better test added: channel 3 now runs on E6 alone (a
band-enable bit inverted where a restart is decided), and a half-word state
write of the high half before the low half is read back (the top bit of a
state SRAM's write mask stuck on). The run at commit 975f16a then passed.

=========================  ==============  ==============
draw                       before          after
=========================  ==============  ==============
all modules (bar 85%)      25 of 30 (83%)  27 of 30 (90%)
control logic (bar 70%)    passed          17 of 20 (85%)
=========================  ==============  ==============

The pipelined RTL of commit b827131 gave a new draw, and the bench caught
25 of 30 over all modules (83%, below 85%). Three survivors got a better
test. A new run, ``e1_strong``, drives the E1 quadrature sum to 17 bits,
which reaches the last Booth digit of a small multiplier, and disables an
E1 channel inside a burst before reading its accumulators back over the
ring. ``ready_random`` now also reads tap 0 of every E1 channel's last dump
and running sums. The run at commit cb86580 then passed.

::

    PASS  bench        16 of 16 items passed, 30 s
    PASS  mutants      2 of 2 items passed, 270 s

=========================  ==============  ==============
draw at b827131            before          after (cb86580)
=========================  ==============  ==============
all modules (bar 85%)      25 of 30 (83%)  26 of 30 (87%)
control logic (bar 70%)    passed          20 of 20 (100%)
=========================  ==============  ==============

Four survivors remain. None of them changes an output value, and each
has its reason below. The tool's equivalence proof did not settle them
within its time, so they stay listed as survivors.

=======  ================================================  ==================================================
number   change                                            why no output changes
=======  ================================================  ==================================================
1        E1 lane 0 bank choice, ``bank_running[1]``        it only halves bank 0's service while bank 0 runs
         stuck at 1                                        alone, which delays dump packing by a few cycles
                                                           and never changes a value; the model is not
                                                           cycle-accurate, so record timing is not compared
9        combiner unit clock gate enable stuck at 1        every register behind that gate loads only while
                                                           an operation is busy, so only power changes
28       ``dump_valid`` of L5 lane 0 never reset           the lane's gate is open in reset and every input
                                                           of ``dump_valid`` is reset, so it is 0 after the
                                                           first edge in reset, before the combiner leaves
                                                           reset
32       E1 lane 1 ``chip_pending`` decrement, bit 0       it differs only when a response arrives with 0 or
         stuck at 1                                        2 requests pending, and an E1 lane has at most one
                                                           request outstanding
=======  ================================================  ==================================================

Survivor 1 is a timing change that the bench cannot see, because the
bench compares records and not their cycles. It is a weakness of the bench,
listed in the README.
