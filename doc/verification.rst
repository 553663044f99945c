Tisdale-TRK verification notes
==============================

The top-level testbench ``tb/tisdale_trk_tb.sv`` plays every device around
the block from case files that the reference model writes, and it compares
every record and every ring read with the model's (page "Tisdale-TRK
testbench"). The model is exact in values but not in cycles, so the
testbench holds the timing of each record to a window around the model's
cycle. This page gives that window and what it can find, lists the survivors
of the mutant draw, and explains why a netlist must not be simulated in
Verilator with the kit's own flip-flop models.

Record timing
-------------

Every case folder holds ``update_start.hex``, written by
``model/gen_cases.py`` with the other case files. Its line n is the cycle at
which the model starts the update that produces record n, which is the cycle
of the last dump notice of the entry, or the end of the 256-cycle wait for a
missing band. The testbench notes the first cycle in which a record's header
is in the output register (``m_axis_tvalid`` high), and it fails the run
unless that cycle lies in

::

    start - 40  <=  header cycle  <=  start + 40 + 48 + 2

================  ======  ==============================================================
term              cycles  reason
================  ======  ==============================================================
model guard       40      the case generator refuses a run in which competing events
                          come closer than this, so the expected records assume that
                          every RTL event lands within 40 cycles of the model's
combine           48      the limit from the last dump write to the new rates
                          ("Tisdale-TRK block plan", section "Combine latency")
offer             1       the record is offered one cycle after the update
                          ("Combiner arithmetic", section "Dump notices")
output register   1       an empty FIFO passes the header to the output register in
                          the next cycle
================  ======  ==============================================================

A header that enters the output register in the same edge that takes the
last beat of the record before it has waited in the FIFO, so only the lower
bound applies to it. The constants are ``MODEL_GUARD``, ``COMBINE_LIMIT`` and
``OFFER_CYCLES`` in the testbench, and the generator's guard is ``GUARD`` in
``model/block.py``. If you change one, change the other.

Each matched record is printed with its header cycle and its distance from
the model's update start. On the RTL the runs give 112 records (``idle``
gives none), and every distance lies between 32 and 69 cycles:

==============  =======  ==========
run             records  distance
==============  =======  ==========
workload        13       53 to 63
e1_four         5        53 to 62
lane_load       21       32 to 63
retune          10       51 to 60
stream_gap      10       56 to 63
code_stall      9        52 to 69
core_reset      4        56 to 57
ring_reset      6        55 to 62
ready_random    15       54 to 63
e1_offset       16       55 to 62
e1_strong       3        56 to 61
==============  =======  ==========

The upper bound is 90, so the check finds a delay of 22 cycles or more in
``code_stall`` and of 28 cycles or more in every run. A delay of a few cycles stays inside the window, because the model's
nominal timing is no closer to the RTL than its guard.

To see the check fail, run ``tb/late_record.sh``. It copies the RTL into its
build folder (``OUT``, by default ``build/bench_late_record``), delays every
offered record by ``DELAY`` cycles (40 by default) on its way into the
measurement FIFO, runs the testbench on ``e1_four`` and ``workload`` and
exits with 0 only when every run fails on record timing and on nothing else:

::

    $ JOBS=2 OUT=build/bench_late_record tb/late_record.sh
    ERROR [cycle 9084] record 0 (channel 3, block 19) reached the stream at cycle 9079, outside cycles 8945 to 9075 around the model's update start at 8985
    late record e1_four: the bench failed on the late record, as it must
    late record workload: the bench failed on the late record, as it must

Mutant survivor 0 can at most delay dump packing by a few cycles, which this
check does not see (section "Mutant survivors").

Mutant survivors
----------------

The sign-off mutant draw (``signoff run signoff/tisdale_trk.toml --only
lock,design,bench,coverage,mutants -j 3``) on commit d29c68b passes both
bars with seven survivors. The draws on commits 74b877f and 7db81b5 gave
the same seven changes, with the reset survivor as number 29. Four of them
also survived the draw on commit 0627e4b, under the numbers in the second
column.

======  =======  ==========================================  =========================================================
number  earlier  change                                      why no output changes, or the test that kills it
======  =======  ==========================================  =========================================================
0       0        ``bank_running[1]`` of E1 lane 0 stuck at   while bank 0 runs alone, the choice alternates instead of
                 1 in ``serving_next`` (``trk_lane.sv``)     staying on bank 0, which can only delay dump packing. As
                                                             survivor 1 of an earlier draw it gave the RTL's value on
                                                             every output port in every cycle of all twelve runs,
                                                             because bank 0 never runs its pass alone for more than
                                                             one cycle
8       8        combiner unit clock gate enable             every register behind that gate loads only while an
                 (``op_busy`` at ``GATE``) stuck at 1        operation is busy, so only power changes
9       9        E6's ``blk_start`` read as 0 in             killed by the case ``e1_join``, which is not among the
                 ``!align_valid``, where E1 picks the        sign-off runs
                 block it aligns to (``trk_sample_in.sv``)
30      29       ``dump_valid`` of L5 lane 0 never reset     the lane's gate is open in reset and every input of
                                                             ``dump_valid`` is reset, so it is 0 after the first edge
                                                             in reset, before the combiner leaves reset
93      none     ``arbiter_load`` stuck at 0 as the load     killed by the case ``permit_same_index``, which is not among the sign-off runs
                 enable of ``request_slot``
                 (``trk_combiner.sv``, line 504)
106     none     ``|settle`` inverted in ``due_load``        the enable differs only while no entry is open, no
                 (line 496)                                  settle is out and none is due, when ``due`` loads 0
                                                             and already holds 0
109     107      ``dump_valid`` of L5 lane 1 stuck at 1 in   it opens the table load of channels 4 to 7 only while
                 ``entry_event`` (line 585)                  their entries are idle and nothing arrives, and every
                                                             field then loads the value that it holds
======  =======  ==========================================  =========================================================

Survivor 9 breaks a rule of the plan ("Tisdale-TRK block plan", section
"Sample streams"), by which a band that joins while two others complete a
block in the same cycle takes the later block number. In ``u_sample_e1`` the loop at line 86 of ``trk_sample_in.sv``
takes E6's block first, and with E6's ``blk_start`` read as 0 the L5 step
replaces it whichever number is later. No sign-off run reaches this, because
E1 never joins the other bands there. The case ``e1_join`` does (page
"Testbench cases", section "Late E1 run"). On the RTL it passes, with its two
records 62 and 53 cycles after the model's update start. On a copy of the
RTL with the mutant written in by hand, E1 follows L5's block numbers, and
both records arrive about 860 cycles late with another ``tau``:

::

    ERROR [cycle 16092] record 0 (channel 0, block 32) reached the stream at cycle 16087, outside cycles 15129 to 15259 around the model's update start at 15169
    ERROR [cycle 16092] record 0 differs at beat 1 (channel 0, block 32, sequence 0, 6 beats)
      tau: expected 0x80251628, got 0x802596e8
    BENCH FAIL 4 errors, first: record 0 (channel 0, block 32) reached the stream at cycle 16087, outside cycles 15129 to 15259 around the model's update start at 15169

The draw's own bench, built from the design as Yosys reads it, gives the
same failure on ``e1_join`` with ``+signoff_mutant=9`` and passes it with no
mutant on.

The sign-off bench already holds the twelve runs that the tool accepts, so
``e1_join`` is not listed in ``design.json`` and the draw still counts
survivor 9. It will count as caught once ``e1_join`` takes the place of one
of the twelve or is merged into ``stream_gap``. Until then it runs in CI
after the sign-off bench (``make bench-extra``).

Survivor 93 leaves ``request_slot`` at 0, so the dump-permit arbiter takes
every requesting lane for slot 0 of its lane index and grants the permit
to the lanes of one lane index in different bands together, even when they
ask for different channels. No sign-off run has two such lanes ask in the
same cycle while the combiner is quiet. The case ``permit_same_index``
does: channels 0 and 1 track on L5 and channel 3 on E6, all on lane index
0, and chip responses are withheld for 50 blocks so that both lanes are
lapped and catch up together. On the RTL it passes with a longest combine
of 37 cycles. On a copy of the RTL with the mutant written in by hand, the
permits of channels 0 and 3 go out together and channel 3's update waits:

::

    %Error: trk_combiner.sv:1186: Assertion failed in tisdale_trk_tb.dut.u_combiner: combiner: rates of channel 3 written 76 cycles after the last dump

The case depends on the two requests landing in the same cycle; 8 cycles
apart, the first permit makes the combiner busy and the mutant acts as the
RTL does. It runs in CI after the sign-off bench (``make bench-extra``).

Survivor 109 holds open the load enable of the channel table
(``entry_event``, lines 561 to 571 of ``trk_combiner.sv``) for channels 4 to
7. It differs from the RTL only while such an entry is ``IDLE`` and no
restart, dump, skip or record is under way. No notice can arise then, since
a notice needs the lane's own ``dump_valid`` (line 394), so the ``IDLE`` arm
loads ``IDLE`` with age 0, which an idle entry already has (lines 598 to
601), and the present, slot and lost fields load their own values (lines
591, 592 and 619). The pick flags and the early work flag (line 635) see
``IDLE`` on both sides of the enable. On commit 4112cff, a copy of the RTL
with this mutant passed all twelve runs and ``e1_join``, and so did the
draw's own bench; on the later commits only the draw was run, with the
same survivor.

Kit cell models in Verilator
----------------------------

Simulate a netlist in Verilator with cell models written from Liberty, as
``scripts/power_ratios.sh`` does, or with the kit's models in Icarus, as the
four-state reset check does. Verilator 5.046 runs the kit's flip-flop
primitive ``ihp_dff_r`` (every ``sg13g2_dfrbpq`` and ``sg13g2_sdfrbpq``
cell) as a process that writes the flip-flop's output at once, inside the
evaluation of the clock edge, and it orders that process ahead of the
logic that reads the output. A reader that Verilator evaluates later in the
same edge then takes the value launched at that edge. Whether a given reader
is hit depends on the order that Verilator chooses, and these readers were
hit:

* a plain flip-flop whose D pin is another flip-flop's output, as in the
  synthesized netlist;
* a register behind a reset synchronizer, which leaves reset one edge early;
* the address pins of the kit's SRAM model.

The kit's models also need their internal ``delayed_RESET_B`` and
``delayed_SET_B`` tied to the pins, because Verilator drives nothing from
``$recrem`` and every flip-flop would stay in reset. The notifier
registers, the timing checks, the clock gate's latch and the X rows of the
primitives take no part in the fault, and neither netlist contains
``sg13g2_sighold``: the same netlists pass when only
``ihp_dff_r`` is replaced by a module with a nonblocking update
(``tests/cases/verilator_models/ihp_dff_r_nonblocking.v``), the kit's clock
gate and latch primitive included.

=====================  ===================  ====================================================
netlist                models               result
=====================  ===================  ====================================================
placed (4_place)       kit, reset tied      ``e1_four``: 5 of 5 records differ at beat 1;
                                            ``core_reset``: records differ;
                                            ``code_rsp_ready`` rises at cycle 1, not cycle 2
placed (4_place)       ``ihp_dff_r``        ``e1_four``, ``workload``, ``core_reset`` and
                       nonblocking          ``idle`` end with BENCH PASS
synthesized            kit, reset tied      ``e1_four``: ring writes refused, GAIN[0] not
                                            written after 100 tries
synthesized            ``ihp_dff_r``        ``e1_four`` ends with BENCH PASS
                       nonblocking
=====================  ===================  ====================================================

The first difference at the ports of the placed netlist is at cycle 1, where
part of the core leaves reset an edge early. The kit's models also ran
``e1_four`` about 20 times slower than the nonblocking module (180 s against
9.5 s). Note that the scan flush passes with the kit's models, but its
result rests on the order that Verilator gives its flip-flops, not on a
sound model.

``tests/cases/verilator_models/run.sh`` reproduces the fault on two netlists
of a few kit cells: a register behind a two-flip-flop reset synchronizer,
and a launching flip-flop read by a scan flip-flop, a plain flip-flop and an
SRAM address. Each is simulated with the kit's models in Icarus, with the
kit's models in Verilator and with the nonblocking primitive in Verilator.
The script passes only when the kit's primitive fails in Verilator and the
other two pass:

::

    $ OUT=build/verilator_models tests/cases/verilator_models/run.sh
    verilator models: reset_release_icarus_kit: PASS
      FAIL  register behind the synchronizer is 1, expected 0
    verilator models: reset_release_verilator_kit: FAIL
    verilator models: reset_release_verilator_nonblocking: PASS
    verilator models: same_edge_icarus_kit: PASS
      FAIL  plain flip-flop reader is 1, expected 0
      FAIL  SRAM read of the old address is 0, expected 1
    verilator models: same_edge_verilator_kit: FAIL
    verilator models: same_edge_verilator_nonblocking: PASS
    VERILATOR MODELS REPRODUCED: only the kit's flip-flop primitive in Verilator lets a register take a value at the edge that launched it
