Run 36: skips in an init pass, two setup mends in the combiner, and the code port's placement
=============================================================================================

Run 36 is one new layout of the RTL as it stands (commit d29c68b) with the
flow of commit 0416343, taken through ``make signoff THREADS=12`` in a clean
worktree of that commit from an empty build folder (its synthesis files
copied from run 35, whose digest they match). Run 35, the same RTL with the
flow before it, was stopped after its tree stage.

Skips during an init pass
-------------------------

The written-start-block mend of run 34 judged a channel, from its CHANNEL
write until the cycle after its init pass, by the block of its start field.
With a start field behind ``blk_common + 2`` the pass puts the start block S
after that, so a skip in the pass's last cycle moved ``next_dump`` below S
and stalled the lane at S, and a skip earlier in the pass marked the
channel lost. The combiner's skip hit now leaves out a channel from the
cycle of its restart, while its init pass waits or runs, up to and
including the pass's ``op_done`` or ``op_end`` cycle (commit 66ee796);
``start_ahead`` judges it by S from the next cycle on.

Two new bench cases put an E6 resync into the init pass of channel 1,
written with start field 48 while ``blk_common`` is 88 (commit 08ef689).
The cycles were placed with the restart, skip and pass-end cycles printed
from a copy of the RTL. On the RTL before the mend (commit 485b118), at
L = 2 and at L = 4:

::

    skip_past_start_end:  ERROR [cycle 62404] record 5 (channel 0, block 144) reached the stream at cycle 62399, outside cycles 48597 to 48727 ...
                          ERROR [cycle 64525] ring read of STATUS: expected 00000000, got 00000010
                          ERROR [cycle 71025] 4 expected records not seen, the first for channel 0, block 128, sequence 7
    skip_past_start_pass: ERROR [cycle 49188] record 6 differs at beat 0 (channel 1, block 113, sequence 6, 6 beats)

On commit 66ee796 and on d29c68b every bench run passes at L = 2 (21
runs) and at L = 4 (22 runs with ``dump_overlap``), each with a longest
combine of 37 cycles, and the combiner unit testbench passes 8 seeds. A
new unit vector, skips 1, 9 and 15 cycles after a CHANNEL write with its
start field 40 blocks behind, fails on commit 485b118 (L5 lost in record
69's header, seed 2) and passes after.

Two setup mends in the combiner
-------------------------------

Run 34b's worst path ran from ``u_combiner.op_busy`` through its fanout
buffers and the enable logic of ``op_block`` (``capture``, which read
``idle`` as NOR(``op_busy``, ``rec_valid``)) into the OR tree of the unit
gate copy ``core_clk_unit_8``, -0.353 ns. ``idle`` is now a flip-flop
loaded from the next values of both flags, checked by an assertion every
cycle (commit d29c68b). The next path, ``ready_pick`` to ``read_count``
(-0.266 ns), ran through the encoded pick's select of the picked entry's
bands, which are now AND-OR terms of the one-hot pick (commit 66ee796).

The code port's placement
-------------------------

Run 35 (commit d29c68b with the flow before commit 0416343) missed setup
by 0.725 ns at placement and by 0.736 ns at the end of the tree stage
(0.662 ns after its setup repair), where run 34 had missed by 0.008 and
0.202 ns. Every worst path was a lane's chip request
round trip: ``chip_req_valid`` of a lane to the code port, whose grant
answers every lane in the same cycle through about 3.5 ns of logic, and
back to that lane's ``chip_pending``. Global placement had left the code
port's flip-flops at the east edge (x = 2,160 to 2,260 um, y = 1,290 to
1,330 um), 2,350 um from E1 lane 0's request logic; in run 34 they lay
280 um further south.

Commit 0416343 gives the code port's flip-flops a 100 um region below the
middle SRAM pair for the fenced placement passes. In run 36 the placement
for timing, which runs without fences, took them back east (x = 1,985 to
2,105 um, y = 718 to 741 um), and placement missed by 0.287 ns. A trial
on run 36's floorplan that also held them in place through the placement
for timing (not committed) kept them at the centre and still missed by
0.211 ns, the round trip from L5 lane 1 to E1 lane 1: from any place the
grant's round trip to the farthest lanes takes about 2.4 ns of wire beside
its 3.5 ns of logic.

The layout
----------

``make signoff THREADS=12`` of commit 0416343 ran in a clean worktree of
the commit, from 00:50 to 03:09 by the files' times: scan replacement and
floorplan under a minute, placement 10 minutes, the tree stage 20, global
routing 14, detailed routing with its antenna rounds 50, final stage and
streaming 5, the routed sign-off run 25, the ECO 11 and its GDS 3. Its
sign-off run was stopped when the ECO's figures were read (36a, below).

======================================  ===========  ===========  ===========
figure (slow corner unless named)       run 34       run 35       run 36
======================================  ===========  ===========  ===========
cells at synthesis, SRAMs included      95,564       95,847       95,847
setup at placement (ns)                 -0.008       -0.725       -0.287
setup after the tree (ns)               -0.202       -0.736       -0.464
tree latency mean, skew (ns)            2.980,       --           2.977,
                                        0.202                     0.187
balancing cells                         2,964        --           3,199
global route, setup at the end (ns)     -0.450       --           -0.689
routed, sign-off setup (ns),            -0.630, 40   --           -0.546, 104
endpoints
routed, sign-off hold at fast (ns)      -0.023       --           -0.024
======================================  ===========  ===========  ===========

The routed design's sign-off run read setup at -0.546 ns on 104 endpoints
(-13.14 ns in all), the worst from ``u_combiner.taps[361]`` to
``code_carry[1]``, then ``u_lane_l5_0.source[0]`` to the L5 state port
(-0.450 ns) and ``u_combiner.rec_valid`` to the enable of the unit gate
copy ``core_clk_unit_3`` (-0.362 ns); no chip request path is among the
worst after global routing's repair. Hold missed by 0.024 ns at fast (3
endpoints), 0.012 ns at slow and 0.014 ns at typical (1 endpoint, the E6
state SRAM's byte mask input). Clock slew missed at typical on 180 pins
and data slew on 3 pins; 26 checks passed.

The ECO
-------

Three ECOs ran on run 36's routed database with the routed sign-off run's
parasitics, each at 12 threads:

* 36a, the ECO of commit 0416343 (the Makefile's own): 131 clock gates
  buffered and one clock buffer resized for clock slew, 99 clock pins
  delayed, 77 cells resized, 242 hold cells, 1,149 nets routed again, 11
  minutes. Its sign-off run, stopped after the slack check, read setup at
  -0.653 ns on 89 endpoints (-24.48 ns in all), the worst from
  ``u_combiner.advance`` to the enable of a fine gate copy, and hold at
  -0.144 ns at fast on 92 endpoints and -0.104 ns at typical, all in the
  combiner. The resized buffer, ``clkbuf_4_3_0`` of the core clock's
  trunk, feeds copies of the combiner's unit gate; the ECO routed its net
  again, and the new route put the flip-flops below about 0.22 ns later at
  the fast corner (``u_combiner.taps[261]``: 1.305 ns to 1.523 ns), where
  the scan data paths into them from the register file and the lanes have
  no room.
* 36b, the ECO rework that times every corner on the SPEF before its
  first repair, clocks subtrees earlier where the launched paths' hold
  allows it, adds the typical corner and leaves the clock trunk unsplit
  (worked on beside run 34, not in the tree): the same resize, 3
  balancing cells made faster, 55 clock pins delayed, 122 hold cells, 900
  nets routed again, 38 minutes. Its own extraction read setup at -0.500
  ns and hold at -0.166 ns at fast, -0.121 ns at slow and -0.159 ns at
  typical, on the same combiner paths. It was not taken further.
* 36c, the ECO of commit e108632, which keeps clock buffers at their size
  in the clock slew repair: 131 gates buffered, 107 clock pins delayed,
  64 cells resized, 242 hold cells, 1,124 nets routed again, 11 minutes.
  Its own extraction read hold met at slow (+0.122 ns) and fast (+0.012
  ns) and setup at -0.570 ns (-19.88 ns in all), the worst from
  ``u_combiner.rate[19]`` to ``taps[219]`` and from ``u_combiner.advance``
  to the enables of fine gate copies (-0.525 ns), the latter behind drive-1
  and drive-2 buffers that the ECO's design repair put on ``advance``'s
  fanout. Its sign-off run, with ``--record``, is the one in
  ``runs/signoff.csv``.

======================================  ===========  ===========  ===========
figure after the ECO (slow corner       32c          34b          36c
unless named)
======================================  ===========  ===========  ===========
setup (ns), endpoints, TNS (ns)         -0.334, 16,  -0.353, 26,  -0.570, 85,
                                        -1.84        -2.59        -19.88
hold at fast (ns), endpoints            -0.024, 5    -0.0064, 3   met
hold at slow, typical                   met          met          met
clock slew, data slew, capacitance      clean        clean        clean, 4
                                                                  pins, 3 pins
utilization                             0.648        0.652        0.655
power ratios, idle and four E1          17.1%,       18.4%,       17.9%,
                                        32.2%        33.3%        33.0%
gated flip-flops                        --           96.5%        97.2%
======================================  ===========  ===========  ===========

Sign-off's power check reads 53.97 mW for run 36c's database, and its
cell area is 2,186,884 um2 (2,178,826 um2 on the routed design). The combiner
draws 1.10 mW in the idle run, against 2.96 mW in run 34b, whose start
blocks ran without their fine gates; the sample inputs with the resets
(1.91 mW, 1.33 mW of it in clock buffers) and the E1 lanes (1.36 mW) draw
the most in idle.

What remains
------------

Setup misses by 0.570 ns on 85 endpoints after the ECO of 36c, all inside
the combiner: ``u_combiner.rate`` to ``taps`` (12 endpoints, -0.570 ns),
``u_combiner.advance`` to the enables of 22 copies of one fine gate
(-0.525 ns), ``taps`` and ``code_shift`` to ``code`` and ``code_carry``
(-0.403 and -0.368 ns), ``op_init`` to the E6 state port (-0.305 ns) and
``idle`` to ``sp_req`` (-0.293 ns). ``advance``'s fanout passes drive-1
and drive-2 buffers that the ECO's design repair put on nets over the
fanout limit; the same buffers, sized on placement estimates, leave three
pins over the capacitance limit (``fanout54816`` at 382.5 fF, limit 300
fF) and four over the data slew limit (2.54 ns, limit 2.507 ns). The
routed design read -0.546 ns on 104 endpoints, so the ECO's sizing and
delayed capture (107 clock pins) did not recover what its own buffers and
reroutes cost. Against run 32c, setup, the power ratios and utilization
are worse; hold is better and met at every corner.

The unit gate enable from ``op_busy`` (run 34b's worst) and the pick to
the access counts no longer appear among the misses; ``rec_valid`` to the
enable of ``core_clk_unit_3`` misses by 0.068 ns.

What failed or was not checked
------------------------------

* Setup, data slew and capacitance, above; they stand in the pending list
  with run 36c's figures. The power ratios and utilization, above.
* Run 36's make was stopped when its own ECO's figures were read, so its
  own-check and second sign-off steps did not run on 36a. The ECO of 36b
  is not in the tree and was not taken to sign-off.
* Run 36c's ECO ran by the Makefile rule's command outside ``make`` on a
  copy of run 36's stages (the stage digests of commit e108632 differ from
  0416343's only in the ECO's), and its GDS was streamed by the same
  command as the Makefile's.
* The kit's main deck with the SRAMs' own layout was not run on run 36's
  GDS.
* The placement trial that held the code port's flip-flops through the
  placement for timing was made on run 36's floorplan at 3 threads and not
  committed.
