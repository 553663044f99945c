Tisdale-TRK verification notes
==============================

The top-level testbench ``tb/tisdale_trk_tb.sv`` plays every device around
the block from case files that the reference model writes, and it compares
every record and every ring read with the model's (page "Tisdale-TRK
testbench"). The model is exact in values but not in cycles, so the
testbench holds the timing of each record to a window around the model's
cycle. This page gives that window and what it can find, and it explains why
a netlist must not be simulated in Verilator with the kit's own flip-flop
models.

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

Mutant survivor 1 (``bank_running[1]`` of E1 lane 0 stuck at 1 where the
bank choice alternates) is not caught by this check, and no check of the
outputs can catch it in these runs. Its RTL, simulated next to the unchanged
RTL, gives the same value on every output port in every cycle of all twelve
runs, because bank 0 of that lane never runs its accumulator pass alone for
more than one cycle. The mutant draw and score are unchanged: 26 of 30 over
all modules and 20 of 20 in control logic.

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
