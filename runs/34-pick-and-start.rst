Run 34: a register stage before the channel pick, and skips judged by the written start block
=============================================================================================

Run 34 is one new layout of two RTL mends, taken through ``make signoff
THREADS=12`` of commit 7db81b5 in a clean worktree with an empty build
folder, then through a second ECO on its routed database. The channel
pick no longer waits for the register file's restarts, and a lane skip
judges a channel by the start block it was written with from the cycle
after the CHANNEL write.

The pick's register stage
-------------------------

Every setup miss of run 33 (-1.086 ns, 49 endpoints) ran from a restart
flip-flop of the register file (``u_regs.ch_restart``) through the
combiner's channel pick to the state port requests ``sp_req`` and
``sp_we``, about 7.2 ns of logic and wire. A session on run 33's ECO
database with sign-off's SPEF and those paths cut still read -0.96 ns
from the channel table's ``entry_state`` through the pick, because the
access lists of an init pass took their mask through the update pick's
select.

The pick now reads two flip-flops per channel, ``ready_pick`` and
``pending_pick``, registered from the table's next values and from the
register file's restarts of the next cycle (``ch_restart_next``, its
``channel_write`` flag), and an assertion compares them every cycle with
the flags they replace. The init pass's lists take the init pick's mask
alone, and a served entry is told by the pick's one-hot vector. The
function is unchanged: the combiner unit testbench gives the same worst
combine (44 cycles with withheld grants, 41 with grants at once) and
every top-level run 37 cycles.

============================================  ============  ============
slow corner, setup (ns)                       run 33        run 34
============================================  ============  ============
placement                                     -0.182        -0.008
after the tree                                -0.571        -0.202
end of the global-route stage                 -1.323        -0.450
routed, sign-off                              -1.665, 68    -0.630, 40
                                              endpoints     endpoints
============================================  ============  ============

No path from ``ch_restart`` or through the pick to ``sp_req`` is among
run 34's misses. The worst routed paths are now the combiner's multiplier
inputs (``point_y`` and ``taps`` into ``small_unit[*].u_multiply``), the
pick to the operation's access counts (``ready_pick`` to ``read_count``,
-0.352 ns) and the enable of the combiner's unit clock gate from
``op_busy`` (-0.357 ns).

A skip around a CHANNEL write
-----------------------------

The combiner's channel table took a channel's start block only at the end
of its init pass, and the flag for a start block after ``blk_common + 2``
(``ch_ahead``) followed it a cycle later. A lane skip from the CHANNEL
write until a cycle after the init pass therefore judged the channel by
its old start block: with the restart one cycle before the skip
(``skip_at_write``) channel 1's first record carried E6 as lost, and with
the init pass ending in the cycle before it (``skip_at_init_end``) the
skip moved ``next_dump[1]`` below the start block, the E6 lane stalled at
block 66, and the ring lapped it.

The table now holds the written start block (the first block at or after
the start field with low bits c + 1) from the cycle after the write, the
flag is registered from the table's next start block, and a stale init
pass leaves the written block in place. Lanes take their skip mask again
in the cycle after a CHANNEL write, and the combiner applies the flag to
every skip. On the RTL before the mend (commit c0c900c) both new cases
fail, at L = 2 and at L = 4:

::

    skip_at_write:    ERROR [cycle 35468] record 3 differs at beat 0 (channel 1, block 81, sequence 3, 6 beats)
                      lost bands: expected 0x0, got 0x2
    skip_at_init_end: ERROR [cycle 48692] record 2 (channel 0, block 112) reached the stream at cycle 48687, outside cycles 34883 to 35013 ...
                      ERROR [cycle 50810] ring read of STATUS: expected 00000000, got 00000010
                      ERROR [cycle 57310] 4 expected records not seen, the first for channel 0, block 96, sequence 4

On commit 7db81b5 and after, every bench run passes at L = 2 (18 runs)
and at L = 4 (19 runs with ``dump_overlap``), each with a longest combine
of 37 cycles. A combiner unit vector that skips one and nine cycles after
a CHANNEL write fails with the written block taken out of the table (the
record's lost bit) and passes with it.

The start blocks' clock gates
-----------------------------

The power check on run 34's ECO database read the combiner at 2.96 mW in
the idle run, against 1.26 mW in run 33, 2.02 mW of it in clock buffers.
Synthesis of commit 7db81b5 had left all 96 ``start_block`` flip-flops
and the 8 ``restart_pending`` flip-flops without a fine gate: the selects
that fed ``start_ahead`` and the pending pick flag repeated the
registers' own load selects, synthesis merged them, and a select with a
second reader gives no clock-gate enable. The permit arbiter's registers,
which were on the ungated clock in run 33, got their gates as intended.

Commit 74b877f loads the start block under an explicit enable and gives
the other readers AND-OR terms. Its synthesis leaves 23 of the combiner's
3,340 flip-flops ungated, against 127 in run 34 and 63 in run 33 (451 of
15,909 in the design, against 555 and 491). This commit has not been
laid out.

The layout
----------

``make signoff THREADS=12`` of commit 7db81b5 ran in a clean worktree of
the commit with an empty build folder, from 17:12 to 20:08 by the files'
times: synthesis 3 minutes, scan replacement and floorplan under a minute,
placement 8, the tree stage 19, global routing 16, detailed routing with
its antenna rounds 48, final stage and streaming 5, the routed sign-off
run 23 and the ECO 51 (its detailed route of the changed nets took 25).

The ECO of that run (34a, the ECO of commit 7db81b5) gave three balancing
cells faster cells, one of them (``balance_47604``) above 646
flip-flops, delayed 23 clock pins, resized 20 cells and put 135 hold cells
in. Sign-off then read setup at -0.431 ns (26 endpoints, -4.07 ns) and
hold at -0.137 ns at fast (68 endpoints) and -0.088 ns at typical, where
the routed design had -0.023 ns at fast and met typical. The worst hold
path ran from ``u_combiner.op_log2`` below ``balance_47602``, which the
earlier launch had made a drive-1 buffer, into ``u_combiner.taps``; the
hold repair that followed judged it on placement-estimated wires. That
run's sign-off (with ``--record``) ended SIGNOFF FAIL with 28 checks passed
and slack failing alone.

Commit 175aa78 takes the earlier launch out of the ECO and raises the
hold repair's margin from 0.03 to 0.065 ns, the 0.035 ns by which the ECO
had read the input port paths better than sign-off in run 32c. Its ECO ran
on run 34's routed database and that run's sign-off parasitics (34b, by
the Makefile rule's command at 7 threads, about 30 minutes): 116 clock
gates buffered and 3 buffers resized for clock slew, 24 clock pins
delayed, 22 cells resized, 287 hold cells, 906 nets routed again. Its
sign-off run, with ``--record``, is the one in ``runs/signoff.csv``.

======================================  ===========  ===========  ===========  ===========
figure (slow corner unless named)       32c          33           34a          34b
======================================  ===========  ===========  ===========  ===========
cells at synthesis, SRAMs included      94,161       94,871       95,564       (34a's)
flip-flops                              15,833       15,893       15,909       (34a's)
setup after the tree (ns)               -0.004       -0.571       -0.202       (34a's)
tree latency mean, skew (ns)            2.980,       3.018,       2.980,       (34a's)
                                        0.288        0.189        0.202
balancing cells                         --           3,206        2,964        (34a's)
global route, setup at the end (ns)     -0.623       -1.323       -0.450       (34a's)
overflow                                0            0            0            (34a's)
routed, sign-off setup (ns),            -0.766, 125  -1.665, 68   -0.630, 40   (34a's)
endpoints
routed, sign-off hold at fast (ns)      -0.021       -0.010       -0.023       (34a's)
after the ECO, setup (ns), endpoints,   -0.334, 16,  -1.086, 49,  -0.431, 26,  -0.353, 26,
TNS (ns)                                -1.84        -8.86        -4.07        -2.59
after the ECO, hold at fast (ns),       -0.024, 5    -0.040, 5    -0.137, 68   -0.0064, 3
endpoints
after the ECO, hold at slow, typical    met          -0.0044,     met,         met
(ns)                                                 -0.022       -0.088
cell area after the ECO (um2)           2,160,274    2,182,963    2,173,384    2,175,839
utilization after the ECO               0.648        0.654        0.652        0.652
power ratios, idle and four E1          17.1%,       17.9%,       18.4%,       18.4%,
                                        32.2%        32.8%        33.3%        33.3%
======================================  ===========  ===========  ===========  ===========

Run 32c's synthesis, tree and routed figures are run 31b's, whose routed
database its ECO took.

What remains
------------

Setup misses by 0.353 ns on 26 endpoints after the ECO of 34b, against
0.334 ns on 16 in run 32c. The worst is the enable of ``core_clk_unit_8``,
a copy of the combiner's unit clock gate, from ``u_combiner.op_busy``.
The gate sits at the top of the tree and is clocked 1.15 ns after the
edge, while ``op_busy`` launches 3.21 ns after it behind two balancing
cells, and the enable then passes three OR cells of the copy's local
enable (0.72, 0.32 and 0.31 ns). Next come the pick to the operation's
access counts (``ready_pick[1]`` to ``read_count[9]``, -0.266 ns, through
the select of the picked entry's bands) and ``access_index`` to ``sp_we``
(-0.212 ns). Hold misses by 0.0064 ns at fast on three scan data inputs of
combiner flip-flops, and is met at slow and typical.

The power ratios of run 34b are 18.4% in idle and 33.3% with four E1
channels (10.88, 19.70 and 59.20 mW, clock cells 6.24, 10.49 and 30.44 mW
of them), against 17.1% and 32.2% in run 32c and 17.9% and 32.8% in run
33. The lanes draw less in idle than in run 33 (E6 0.65 mW against 1.02,
L5 0.63 against 0.87), but the combiner draws 2.96 mW against 1.26 mW, the
start blocks' flip-flops and the tree that clocks them every cycle (above).
The same check on the tree stage's database, with estimated wires, gave
16.4% and 31.5% for run 34 and 15.7% and 31.0% for run 33. Commit 74b877f
mends the cause and has not been laid out.

The floorplan and scan check passes 68 of 69 items on 34b's ECO database
and fails utilization at 0.652 (at most 0.591; run 32c 0.648, run 33
0.654). The 287 hold cells of the ECO, against 50 in run 33, take part of
what the smaller tree (2,964 balancing cells against 3,206) gave back.

The mutant draw on commits 7db81b5 and 74b877f passes both bars with seven
survivors. Two of them (93 and 106) sit in the permit arbiter's new
enables: 106 only widens an enable, and 93, which sends permits to the
lanes of one lane index in different bands together, is killed by the new
case ``permit_same_index`` (76 cycles to the rate write on the mutant, 37
on the RTL), which runs in ``make bench-extra``.

What failed or was not checked
------------------------------

* Setup and hold at fast, above; they stand in the pending list with run
  34b's figures.
* The power ratios and utilization, above.
* Run 34b's ECO ran by the Makefile rule's command outside ``make`` on a
  copy of run 34's stages (the stage digests of commit 175aa78 differ from
  7db81b5's only in the ECO's), and its GDS was streamed by the same
  command as the Makefile's.
* The kit's main deck with the SRAMs' own layout was not run on run 34's
  GDS.
* Commit 74b877f, which gives the start blocks their clock gates again,
  has not been laid out; its synthesis, the bench at L = 2 and L = 4, the
  combiner unit testbench and the mutant draw ran on it.

