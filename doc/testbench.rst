Tisdale-TRK testbench
=====================

The top-level testbench ``tb/tisdale_trk_tb.sv`` drives ``tisdale_trk`` from
case files that the reference model writes, and compares every measurement
record with the model's, beat by beat. It plays the front-end decimators, the
code generator, the register ring master and the navigation processor.
It instantiates the block at its default ``LANES_PER_BAND`` unless the
define ``LANES_PER_BAND`` names another value, which ``scripts/bench.sh``
takes from the environment together with the case folder (``CASES``).

Time base
---------

Both resets are held for 16 core cycles and released together, at a falling
edge of ``core_clk``. Cycle 0 is the first rising edge after the release, and
cycle n the n-th after it. ``ring_clk`` runs at 40 ns, started at time 0 and
never aligned to ``core_clk``.

Stream word n of a band is presented (``smp_<band>_valid`` high for one cycle)
at cycle start + (n x 13392) div 1000, where start is the band's start cycle,
so the streams run at 137 / 13.392 = 10.23 M words/s at the nominal period.
A gap in the case (see below) suppresses the words whose cycle falls inside
it; those samples are lost, and the next word keeps its own number and cycle.

Case files
----------

Each run reads the folder ``tests/cases/<run>/``, written by
``model/gen_cases.py``. All files are text for ``$readmemh``, one value per
line.

=====================  ========================================================
file                   content
=====================  ========================================================
``params.hex``         32-bit values in this order: cycles to run, start cycle
                       of e1, e6, l5, gap start and gap length for e1, e6, l5
                       (six values, length 0 for none), core reset cycle and
                       length (0 for none), ring reset cycle and length,
                       ``m_axis_tready`` ready percentage, ``code_req_ready``
                       ready percentage, code response latency in cycles
                       (maximum, random from 1), random seed, number of
                       records expected, number of ring transactions
``stream_<band>.hex``  stream words of that band (e1, e6, l5), 2 hex digits
                       per line, word n on line n
``chips.hex``          32-bit chip words; the words of channel {band, ch}
                       start at line ``chip_base`` for that channel and follow
                       one another
``chip_base.hex``      64 lines, line {band, ch}: first line of that channel's
                       chip words in ``chips.hex``
``ring.hex``           ring transactions, four lines each: core cycle at or
                       after which to send, command (01 write, 02 read),
                       address, data (write data, or the expected read value,
                       ``FFFFFFFF`` for any)
``records.hex``        expected records, six 64-bit beats each
``code_stall.hex``     (``code_stall`` and ``core_reset``) first cycle and
                       length of a window in which the code generator shows
                       no response; the held responses follow in request order
``update_start.hex``   one line a record: the cycle at which the model
                       starts the update that writes it; the record's header
                       must reach the output register within 40 cycles
                       before and 90 after
=====================  ========================================================

A channel restart (a write to CHANNEL[c]) rewinds the code generator for that
channel: its next response starts again at ``chip_base``. The model writes
each restart's chips from that point.

Runs
----

============  ==================================================================
run           what it covers
============  ==================================================================
workload      every channel on every band, N = 16 blocks, 20,000 cycles; prints
              ``FIGURE lane_capacity_msps`` from the lane counters read over the
              ring
idle          no channel enabled, streams running, 20,000 cycles
e1_four       E1 channels 0 to 3 alone, 20,000 cycles
lane_load     one, two and three channels on lanes (R1)
retune        N changed and channels toggled while tracking (R2)
stream_gap    a stopped stream and a late stream (R3, R7); E6 stops inside
              channel 3's first dump block, so channels 3 and 4 update with
              E6 missing; E6 pauses 10 us and must rejoin every channel
code_stall    the code generator withholds responses for 35 blocks; every
              channel's lanes are lapped, skip, and the channels dump and
              update again after the skip
core_reset    core reset in mid-traffic with requests outstanding and a record
              half sent, then a ring access and a code request in the first
              cycle after it (R4, R5)
ring_reset    ring reset while a write's handshake is under way, then a ring
              access in the first cycle after it; the written register must
              read back as before or as written (R5)
ready_random  random ``m_axis_tready`` and ``code_req_ready`` with protocol
              assertions (R6), then tap 0 of every E1 channel read back
e1_offset     E1 started half a chip off (R9)
e1_strong     a strong E1 signal whose early plus late needs 17 bits in the
              discriminator products, and an E1 channel disabled during a burst
dump_overlap  at L = 4, channel 15's dump burst ends during channel 0's in the
              next block (R8)
catch_up      lanes lapped by a 50-block code stall catch up, and dumps of
              different channels end within a few cycles (R8)
============  ==================================================================

Two runs also check state that no record carries, by reading state SRAM
words through the STATE window once the streams have ended. The expected
values are in ``ring.hex`` like any other read. ready_random reads tap 0 of
the last dump and of the accumulators of every E1 channel in both subcarrier
sets, because the combiner uses taps 2 to 6 only. e1_strong reads the
accumulators of the disabled channel, which must hold what they held before
the cut burst.

Before a core reset the testbench holds ``m_axis_tready`` low for one cycle
and fails the run unless chip requests are outstanding and a record is half
sent. After a core reset it offers one code response with nothing
outstanding and expects CODE_ERROR in STATUS at the end. After a ring reset
it reads back the last write that may have been in its handshake. Lines of a
case file that begin with ``//`` are comments.

Every run ends with ``BENCH PASS`` when all expected records matched, every
expected ring read matched, and no assertion failed. A watchdog ends a run
that does not finish.
