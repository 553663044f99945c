Run 33: dump permits, skips before a start block, and scan-port hold
====================================================================

Run 33 is one new layout of two RTL mends and two flow mends, taken
through ``make signoff THREADS=12`` of commit 0627e4b in a clean worktree
with an empty build folder. The RTL no longer stalls a lane after a skip
that comes before a channel's start block, and no update waits for
another, so every combine ends within 48 cycles whatever the spacing of
the dump notices. The flow times the scan ports' hold in every stage, and
reads the SDC after the parasitics on extracted wires, as sign-off does.

A skip before a start block
---------------------------

A lane skip (a resync or an overrun) marked every enabled channel of the
lane lost, and the combiner moved its ``next_dump`` to the first block of
its slot from ``blk_common + 2``, even for a channel whose start block S
still lay ahead. Its ``next_dump`` then fell before S, and at block S the
update interlock held the lane for good, until the ring lapped it about 30
blocks later and the other channels of the lane lost those blocks. The
combiner now keeps a registered flag per channel for a start block after
``blk_common + 2`` (``ch_ahead``). The lanes leave such a channel out of
``skip_mask``, and the combiner's skip hit ignores it, for a resync and
for an overrun.

The bench runs ``start_resync`` (E6 resyncs near block 47 while channel
1's start block 66 is ahead) and ``start_overrun`` (a 35-block code
generator stall laps E6 lane 0 with channel 1's start block 98 ahead),
written by the reference model with the same rule. On the RTL before the
mend both fail:

::

    bench start_resync: FAIL
    ERROR [cycle 48688] record 2 (channel 0, block 112) reached the stream at cycle 48683, outside cycles 34882 to 35012 around the model's update start at 34922
      lost bands: expected 0x0, got 0x2
      overrun: expected 0x0, got 0x1
    ERROR [cycle 50810] ring read of STATUS: expected 00000000, got 00000010
    bench start_overrun: FAIL
    ERROR [cycle 57671] ring read of STATUS: expected 00000000, got 00000010

After it both pass, with channel 0's records for blocks 64 (E6 lost), 80,
96 and 112 and channel 1's first dump in block 81 in ``start_resync``. A
lane unit case (``l5_ahead``) and a combiner unit vector each fail when
their half of the mend is taken out.

Combine latency
---------------

The combiner runs one update at a time, and an update takes 37 cycles from
its notice to its last rate write. The dump bursts of two channels can end
within a few cycles of each other: at L = 4 E6 lane 3 runs up to 321 +
4 x 64 cycles after its block completes, into lane 0's first burst of the
next block, and at any L lanes that catch up after a lap run blocks back
to back. The second notice then waited for the running update, and the
RTL's assertion fired at 49 cycles (``dump_overlap``, L = 4) and 60 cycles
(``catch_up``, L = 2, responses withheld for 50 blocks):

::

    dump_overlap: %Error: trk_combiner.sv:995: Assertion failed in tisdale_trk_tb.dut.u_combiner: combiner: rates of channel 15 written 49 cycles after the last dump
    catch_up:     %Error: trk_combiner.sv:995: Assertion failed in tisdale_trk_tb.dut.u_combiner: combiner: rates of channel 2 written 60 cycles after the last dump

A lane now writes the last word of a dump only with the combiner's dump
permit. The combiner gives it to the requesting lanes of one channel at a
time, and only while no permit is out, no update runs or waits and no
record is offered. An entry that becomes ready by its one-block timeout or
by a stopped band takes a turn from the same arbiter. Every update then
starts within two cycles of what made it ready, or up to five cycles
later behind an init pass. The bench builds at any lane count, and
``make bench-extra`` runs ``dump_overlap`` on a bench built at four lanes.

==============================================  ============  ===========
longest combine, last dump write to last rate   before        after
==============================================  ============  ===========
``dump_overlap`` (L = 4)                        49 (fails)    37
``catch_up`` (L = 2)                            60 (fails)    37
twelve sign-off runs, ``e1_join``, the two      37            37
skip runs, at L = 2 and at L = 4
combiner unit testbench, seeds 1 to 8, grants   41            41
at once
the same, grants withheld now and then          42            44 (seed 3)
==============================================  ============  ===========

On commit 0627e4b all 17 cases pass at L = 4 (``gen_cases.py --lanes 4``
and ``scripts/bench.sh`` built at four lanes), and the twelve sign-off runs
and ``make bench-extra`` pass at L = 2. Lane capacity is 33.45 Msps at
L = 2 and 33.28 Msps at L = 4. The mutant
draw on commit 0627e4b catches 26 of 30 (19 of 20 in control), with the
same five survivors as before.

Scan-port hold in every stage
-----------------------------

``constraints/func.sdc`` cut every path from ``scan_in`` and to
``scan_out``, and every flow stage, the ECO included, reads only that
file. Freeing ``scan_en`` reached the scan paths between flip-flops but
not the chain inputs, so no hold repair ever saw them, and the shift-mode
hold miss at a chain input (``scan_in[5]`` to
``u_lane_e1_1.next_rate[33]/SCD``, -0.016 ns in run 32c, the same class in
runs 14, 30a and 31b) passed or failed by the luck of placement. The flow
now sets ``scan_port_hold``, under which the SDC cuts only setup from the
scan inputs and to the scan outputs and keeps their hold checks at the
delays of 0.0 that shift mode also uses. Sign-off reads the SDC without
it. On a placement of the RTL of run 32 the flow reports hold on all eight
chain inputs and outputs with the flag and none without it.

Port budgets on extracted wires
-------------------------------

The port budgets count from the register nearest the mean clock arrival,
which the SDC finds as it is read. The ECO and the routed stages read the
SDC before any parasitics, and sign-off after extraction, so the ECO
repaired the input port paths against another reference: it read +0.026,
+0.017 and +0.018 ns where sign-off read -0.019, -0.018 and -0.024 ns
(runs 31b, 32b, 32c). The ECO now reads sign-off's SPEF, then the SDC,
then the SPEF again (a ``set_load`` after a SPEF is timed wrongly until it
is read anew), and the final stage and the ECO's closing reports do the
same after their own extraction.

Sign-off times each corner in a session of its own, so it picks the
register nearest the mean at that corner (on run 33's routed design
``u_lane_l5_1.nco_rate[18]`` at slow and ``u_lane_e6_0.chip_word[231]`` at
fast). The flow loads both corners and picks the one nearest at both. A
session on run 33's routed design with sign-off's SPEF compared the two
readings of the SDC:

======================================  ===================  ==================
core clock arrival at the reference     slow (ns)            fast (ns)
======================================  ===================  ==================
mean over the registers                 3.0218               1.2820
sign-off's register at that corner      3.0218               1.2820
flow, SDC read after the SPEF           3.0214               1.2817
(``u_lane_e6_0.chip_word[234]``)
flow, SDC read before the SPEF          2.9782               1.2585
(``u_lane_l5_0.skip_mask[2]``)
======================================  ===================  ==================

Read before the SPEF, the budgets counted from a register 0.044 ns (slow)
and 0.024 ns (fast) ahead of sign-off's; read after it, the register is
another one but its arrival lies within 0.001 ns of sign-off's at both
corners.

The layout
----------

``make signoff THREADS=12`` of commit 0627e4b ran in a clean worktree of
the commit with an empty build folder, from 10:58 to 14:05 by the files'
times: synthesis 3 minutes, scan replacement and floorplan under a minute,
placement 10, the tree stage 23, global routing 21, detailed routing with
two antenna rounds 71 (one net still over the antenna ratio after them),
final stage and streaming 6, the routed sign-off run 27, the ECO 25 and
streaming under a minute. The sign-off run after the ECO was stopped at its
start, and the same command ran again by hand with ``--record`` (below).

======================================  ===========  ===========  ===========
figure (slow corner unless named)       31b          32c          33
======================================  ===========  ===========  ===========
cells at synthesis, SRAMs included      94,161       (31b's)      94,871
flip-flops                              15,833       15,833       15,893
setup after the tree (ns)               -0.004       (31b's)      -0.571
tree latency mean, skew (ns)            2.980,       (31b's)      3.018,
                                        0.288                     0.189
global route, setup at the end (ns)     -0.623       (31b's)      -1.323
global route, hold at fast (ns)         +0.016       (31b's)      +0.010
overflow                                0            (31b's)      0
routed, sign-off setup (ns),            -0.766, 125  (31b's)      -1.665, 68
endpoints
routed, sign-off hold (ns)              -0.021       (31b's)      -0.010
after the ECO, setup (ns), endpoints,   -0.654, 87,  -0.334, 16,  -1.086, 49,
TNS (ns)                                -15.9        -1.84        -8.86
after the ECO, hold at fast (ns),       -0.019, 4    -0.024, 5    -0.040, 5
endpoints
after the ECO, hold at slow, typical    met          met          -0.0044,
(ns)                                                              -0.022
clock pins over 150 ps at typical,      211, 0       (31b's), 0   175, 0
routed and after the ECO
LVS, routed and after the ECO           1 short,     1 short      pass, pass
                                        1 short
======================================  ===========  ===========  ===========

Every setup miss of run 33 starts at a channel restart flip-flop of the
register file (``u_regs.ch_restart``) and ends at the combiner's state
port requests (``sp_req``, ``sp_we``). The restarts enter the channel pick
(a channel being restarted is not picked), the pick selects the requests
that each channel's entry would give, and the requests are decided a cycle
ahead, so the path carries about 7.2 ns of logic and wire from the restart
flip-flop's output (-0.571 ns after the tree, 6.5 ns of logic there). The
ECO's earlier launch and delayed capture took the routed -1.665 ns to
-0.163 ns in its own view and sizing to +0.013 ns, but the extraction of
the rerouted nets read -1.086 ns. The same request logic missed by 0.334 ns
from the channel table in run 32c, on the RTL before the permits and the
skip mend and on another placement. A register stage between the restarts
and the pick is the cure and needs an RTL change and a new layout; it was
not made in this run.

The ECO buffered 117 gates and resized 4 for clock slew, made 15 balancing
cells faster (early launch), delayed 10 clock pins, resized 26 cells, put
50 hold cells in and routed 1,071 nets again. Its earlier launch gave
``balance_47173``, above the flip-flops of ``u_ring_port_e6``, a drive-1
buffer in place of a delay cell, weighing only the setup of the paths into
that subtree. The paths that the subtree launches into the E6 ring SRAM's
data inputs lost the same time, and the delay cell that hold repair put on
``sram_din[6]`` was judged on placement-estimated wires: sign-off reads
-0.040 ns at fast, -0.022 ns at typical and -0.0044 ns at slow there. The
flow repairs hold at the slow and fast corners only.

Sign-off
--------

The routed design (``-D stage`` left at ``6_final``, 27 minutes at 12
processes) ended SIGNOFF FAIL with 26 checks passed: antenna failed on one
net (``net51242`` on Metal3 into a clock gate's enable in ``u_lane_e1_1``,
ratio 207 against 200), clocks on 175 clock pins over 150 ps at typical,
record on figures that the run moved, and slack stood open. LVS passed
there, so the ``tool:`` row of the short that sign-off's extraction made
on run 31b's layout is gone from the pending list (sign-off noted that
nothing failed under it).

On the ECO's database, ``make signoff``'s last sign-off run was stopped at
its start and the same command ran by hand with ``--record`` (about 25
minutes at 12 processes). It ended SIGNOFF FAIL with 28 checks passed and
only slack failed, because the hold misses at the slow and typical corners
were not on the pending list of that run. Antenna, clocks (no clock pin
over 150 ps, slew 142.6 ps), electrical, DRC, LVS, routing, IR (0.086%),
power (53.09 mW), equivalence, the RTL match and the gate-level bench pass.
``runs/signoff.csv`` holds its figures. With the pending list as committed,
``signoff run ... --only slack`` on the same database reads slack as open.

======================================  ===============  ===============
sign-off figure                         32c, ECO         33, ECO
======================================  ===============  ===============
setup WNS, slow (ns)                    -0.334           -1.086
endpoints missing setup, TNS (ns)       16, -1.84        49, -8.86
hold WNS, fast (ns), endpoints          -0.024, 5        -0.040, 5
hold WNS, slow and typical (ns)         met              -0.0044, -0.022
worst hold path                         ``smp_e1_data``  ``sram_din[6]``
                                        port path        into the E6 ring
                                                         SRAM
cell area (um2)                         2,160,274        2,182,963
wire (m)                                9.409            9.520
power (mW)                              52.50            53.09
LVS                                     1 short          pass
======================================  ===============  ===============

No input port path and no scan input misses hold in run 33, at the routed
design or after the ECO.

Own checks and views
--------------------

All ran at 2 threads with the Makefile's targets on the ECO's database:

* scan flush: 8 of 8 chains (7 of 2,242 flip-flops, one of 199), and the
  bad flush fails as it must; four-state reset check: pass; clock gating:
  96.9% (15,402 of 15,893); clock pins: 21,400, each reaches a clock port.
* floorplan and scan check: 68 of 69 items, utilization 0.654 against at
  most 0.591 (fail).
* power ratios: idle 17.9% and four E1 32.8% of the workload (fail);
  10.65, 19.50 and 59.46 mW, clock cells 6.58, 10.93 and 31.41 mW.
* fault coverage: 542,065 collapsed faults, 88.37% in capture, 97.60% with
  the chain test, 100.00% test coverage (76 s); ``doc/test.rst`` and its
  chain table now give run 33's database.
* pictures: ``runs/33-routed-units.png`` and ``runs/33-clock-gates.png``.
* hand-off views (``make handoff`` with the ECO's sign-off SPEF): every
  view written and its 10 read-back checks pass, the power ratios fail as
  above. The first run gave the functional timing models 79 hold arcs, 8 of
  them on the scan inputs, because the hand-off scripts source the flow's
  settings and so read the SDC with ``scan_port_hold``; with ae6f618 they
  read it as sign-off does and the models have 71.

What failed or was not checked
------------------------------

* Setup and hold, above; they stand in the pending list with run 33's
  figures.
* The ECO's earlier launch weighs only the setup of the paths into the
  subtree whose clock it moves earlier, neither the hold of the paths that
  the subtree launches nor the enable checks of clock gates below it.
* The flow repairs hold at the slow and fast corners and never at typical,
  where sign-off read -0.022 ns.
* The kit's main deck with the SRAMs' own layout was not run on run 33's
  GDS.
* The layout ran at commit 0627e4b. The flow's log line that names the
  port budgets' reference register came after it (28d9a23), so run 33's
  logs show a pin handle there, and the comparison of the reference
  registers above was made in a session of its own.
