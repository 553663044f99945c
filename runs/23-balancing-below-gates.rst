Run 23: balancing below the unit gates
======================================

Run 23 builds five clock trees on run 22's placement (``make place`` at
commit 333fd35, 93,800 cells), each with the tree stage of a working copy
run directly, at 8 threads (23b at 4, 23e at 6). Run 23d ran the scripts of
commit bce12f9, whose report fixes (reading through delay cells) it got
afterwards, and run 23e those that land with this record.

Why idle power was high
-----------------------

Run 22i met the skew but ran 20.3 mW in idle, 30.3% of its workload. Two
parts of its tree ran in every cycle although no unit needed them: the
1,047 balancing buffers, all above the unit gates, and the trunk to 1,100
unit gate copies (one for every eight fine gates within 150 um), 5.2 mW
of trunk alone. The plan allows no delay buffer on the part of the tree
that never stops.

The stage now balances below the unit gates. Each fine gate's branch is
timed on its own, and the balancing walks down from each unit gate's
output and puts a delay cell at the highest cell whose branches all lead
the latest. Run 23a kept 64 fine gates within 400 um per unit gate copy;
run 23b made one copy for each 800 um region that a unit's fine gates
occupy, as the lost run 20e had done.

=====================================  =========  =========  =========  =========
figure (slow corner, after the tree)   22i        23a        23b        23d
=====================================  =========  =========  =========  =========
unit gate copies (trunk sinks)         about      282        95         95
                                       1,100
balancing cells                        1,047      4,125      3,855      2,925
balancing cells above every gate       1,047      0          0          0
longest run of balancing cells         --         10         10         3
clock nets over 8 sinks                0          10         14         0
mean latency, gated flip-flops (ns)    3.463      3.377      3.661      3.605
skew over all ``core_clk`` flip-flops  0.300      0.292      0.377      0.209
setup WNS / TNS (ns)                   -0.004 /   -0.080 /   -1.054 /   -0.007 /
                                       -0.004     -0.128     -4.533     -0.012
hold WNS slow / fast (ns)              +0.012 /   -0.072 /   -0.110 /   +0.004 /
                                       +0.007     -0.031     -0.080     +0.009
=====================================  =========  =========  =========  =========

Idle power follows the number of unit gate copies, because each is a sink
of the trunk and its clock pin toggles in every cycle:

==================================  ========  ========  ========  ========
power, typical corner, after the    22i       23a       23b       23c
tree (mW)
==================================  ========  ========  ========  ========
workload                            67.166    52.196    51.490    51.007
idle                                20.336    9.485     7.692     7.578
four E1 channels                    29.813    17.873    16.005    15.794
idle / workload (at most 15%)       30.3%     18.2%     14.9%     14.9%
four E1 / workload (at most 30%)    44.4%     34.2%     31.1%     31.0%
==================================  ========  ========  ========  ========

The power of run 23d is in the table of its own below.

Run 23b's tree had three faults, each read from its reports. Drive-1
buffers had been strung up to ten in series on the branches of the
free-running flip-flops, whose subtrees are shallow and which need about
1 ns of delay. A buffer put on a branch that led by just over the
tolerance of 60 ps took it up to 0.1 ns past the target, so skew ended at
0.377 ns. And the tree builder drove the leaf buffers of a subtree a few
hundred micrometres wide straight from its root, 16 to 32 of them, past the
fanout limit of 8.

Run 23c adds the remedies. Every clock net with more than eight sinks gets
a level of drive-8 buffers, one for each group of up to eight nearby
sinks (34 buffers). The balancing takes the slowest of four cells that the
lead allows, ``sg13g2_dlygate4sd3_1`` (0.58 ns), ``sd2`` (0.30 ns),
``sd1`` (0.21 ns) or ``sg13g2_buf_1`` (0.10 ns), and puts none on a
lead shorter than the fastest. Its skew fell to 0.178 ns with no clock net
over 8 sinks and at most three cells in series, but setup missed by
1.000 ns into the copies of the combiner's unit gate:

::

  Startpoint: u_combiner.rec_valid$_DFF_PN0_
  Endpoint: core_clk_unit_6_split1 (rising clock gating-check end-point clocked by core_clk)
     2    0.126    1.721    1.379    7.140 v _116313_/Y (sg13g2_nand3_1)
     1    0.003    0.096    0.681    7.820 v core_clk_unit_6_or_0_16/X (sg13g2_or4_1)
     1    0.153    0.412    0.532    8.353 v core_clk_unit_6_or_1_4/X (sg13g2_or2_2)
     4    0.348    0.914    1.036    9.388 v core_clk_unit_6_or_2_0/X (sg13g2_or2_2)
                                    -1.000   slack (VIOLATED)

One OR of the fine gates' enables served all copies of that unit gate, up
to 800 um apart, and the copies are clocked about 1.9 ns ahead of the
flip-flops. Run 23d gives every copy of an OR-enabled unit gate its own
OR of the enables of the fine gates below it, placed at the copy, and
removes the ORs that no gate reads (20 copies, 38 OR cells removed). The
worst setup slack over all 5,320 clock gate enables is then +0.026 ns,
and the two paths that still miss (-0.007 ns) are lane data paths, from
``u_lane_l5_1.bank[0].value[1]`` to ``pack_sum``.

Power of run 23d
----------------

=====================================  =========  =========  ==========
run 23d, typical corner                workload   idle       four E1
=====================================  =========  =========  ==========
total (mW)                             50.771     7.357      15.602
clock buffers / gates (mW)             14.814 /   2.267 /    4.569 /
                                       9.269      1.564      3.114
registers / logic (mW)                 19.324 /   2.829 /    5.624 /
                                       7.365      0.698      2.294
ratio to the workload                  --         14.5%      30.7%
limit                                  --         15%        30%
=====================================  =========  =========  ==========

In idle, the 188 copies of the fine gates tied open over the free-running
flip-flops take 0.983 mW, the 274 balancing cells that run 0.561 mW, and
the trunk 0.532 mW. The scan flush passes on this tree (8 chains, 15,833
flip-flops), every clock pin traces to a clock port, and 15,402 of 15,833 flip-flops sit behind an enabled gate
(97.3%).

The ratio of four E1 channels can only fall through power that runs in
every cycle: a saving in the lanes lowers the workload six times as much as
the four-E1 run. At 30.7%, about 0.52 mW of idle power must go. The
largest part that serves no function is the fine gates tied open over the
free-running flip-flops (0.983 mW), which only give those flip-flops the
same depth as the gated ones. The free-running registers themselves take
2.83 mW, and registered enables for those of the register file and the
sample inputs are the other candidate.

Global route on run 22i's tree
------------------------------

A global route of run 22i's tree with the stage of commit 2c3566f (3
threads, 71 minutes) gave the first figures of the current placement at
that stage. It ended with no overflow, Metal2 at 64.7% and Metal3 at 68.5%
of their tracks and 12.52 m of wire. Setup on the global routes read
-5.966 ns (TNS -1,930 ns) before repair, -2.264 ns after design and setup
repair, and -3.515 ns (TNS -647 ns) at the end of the stage, because the
incremental routes of the hold and antenna repairs made new detours. Hold
ended at -0.115 ns (slow) and -0.251 ns (fast), 1,766 hold cells in all.

The worst paths have a buffer with a wire several times longer than its
pins' bounding box: ``place36826`` (``sg13g2_buf_1``) drives 0.148 pF on
the placement estimate and 0.847 pF on the global route, a net whose pins
span 700 um. Over all nets the guides are 1.15 times the bounding boxes,
but 240 signal nets run more than twice their box plus 100 um, 0.36 m of
extra wire, and nearly all of them lie around the middle SRAM pair
(``u_state_e6`` over ``u_state_l5``, 784 um wide, x = 848 to 1,633 um,
y = 934 to 1,212 um):

::

  extra wire (mm) of those nets by the centre of their box, north at the top,
  columns of 414 um west to east
  y 1330-1773     0.0     1.1    10.3     0.0     0.0     0.0
  y  886-1330     0.0     8.6   142.1    60.8    10.9     0.0
  y  443- 886     0.0    10.7    58.4    47.7     0.0     0.0
  y    0- 443     0.0     0.9     1.9     4.2     0.0     0.0

The SRAMs block Metal1 to Metal4, and Metal5, the only layer open over
them, runs east to west, so no wire crosses the pair from north to south.
253 nets span the pair north to south, 123 of them within its width, and
they go round it through the logic at its ends and along the L5 SRAM's
pin edge. A second global route with ``-critical_nets_percentage 10`` gave
the same 12,522,981 um and the same -5.966 ns, so that option changed
nothing here. Logic of one unit on both sides of the pair is the cause to
remove: lane regions that keep the E6 lanes north of the pair and the L5 lanes
south of it, or a floorplan that moves the pair, come next.

Run 23e: no fine gate over the free-running flip-flops
------------------------------------------------------

Run 23e puts the free-running flip-flops behind one unit gate tied open for
each region of 800 um, without the fine gate tied open below it, and
balances them below that gate like the other branches (a branch whose
flip-flops hang straight below a unit gate takes that gate's lead). Its
latest branch before balancing fell from 3.607 to 3.497 ns.

=====================================  =========  =========
figure (slow corner, after the tree)   23d        23e
=====================================  =========  =========
gates tied open over free flip-flops   199        11
balancing cells                        2,925      2,733
longest run of balancing cells         3          3
clock nets over 8 sinks                0          0
mean latency, gated flip-flops (ns)    3.605      3.495
skew over all ``core_clk`` flip-flops  0.209      0.307
setup WNS / TNS (ns)                   -0.007 /   +0.022 /
                                       -0.012     0.000
worst setup slack of a gate enable     +0.026     +0.074
hold WNS slow / fast (ns)              +0.004 /   +0.001 /
                                       +0.009     -0.004
workload / idle / four E1 (mW)         50.771 /   49.983 /
                                       7.357 /    6.678 /
                                       15.602     14.892
idle / workload (at most 15%)          14.5%      13.4%
four E1 / workload (at most 30%)       30.7%      29.8%
=====================================  =========  =========

Both power ratios hold after the tree for the first time, on estimated
parasitics. The scan flush passes (8 chains, 15,833 flip-flops), every
clock pin traces to a clock port, and 97.3% of the flip-flops sit behind an
enabled gate.

Skew misses by 7 ps. The stage's own report before repair gave 0.228 ns
(3.366 to 3.594 ns); after setup and hold repair and legalization the same
report gives 3.366 to 3.673 ns. The late tail is small (the 99th
percentile is 3.581 ns, the 99.9th 3.666 ns) and sits in the read data
registers of the E6 state port, ``u_state_port_e6.bank[0].read_data``,
at the SRAM's pin edge; its cause was not found in this run. One hold path
misses by 4 ps at the fast corner, from ``u_state_port_e6.bank[0].access_addr[6]``
into the E6 state SRAM.

A global route of run 23e's tree with the stage of the same commit (4
threads) routed in 16 minutes with no overflow and 12.21 m of wire (Metal2
63.7%, Metal3 67.5%). Setup on the global routes read -7.731 ns (TNS
-2,758 ns) before repair and -3.008 ns after design repair, on 2,070
endpoints. Setup repair then stopped the stage inside the router's
incremental update:

::

  [ERROR GRT-0229] Vertical edge usage exceeds the maximum allowed. (69, 141) usage=65535 limit=2800

A usage of 65,535, the largest 16-bit value, on an edge with a limit of
2,800 looks like a counter that went below zero rather than a route; this
was not checked. The stage saved no database.

Reset check on the tree
-----------------------

The four-state reset check passes on the RTL and the synthesized netlist
and fails on the tree netlists of runs 23d and 23e alike:

::

  scan_out[7]      x         x        FAIL, unknown from 343.1 ns
  RESET CHECK FAIL: 1 control outputs unknown

The cause is the chain order, not the tree. On run 22's placement chain 7
ends on ``u_ring_node.r_wdata[1]``, a ring data register without a reset,
which drives ``scan_out[7]`` through the port buffer. On run 14's design it
ended on the second stage of the ring-domain core reset synchronizer, as
the scan description in ``doc/test.rst`` still says. The stitching must end
chain 7 on a flip-flop with a reset again, which needs a new placement.

Not run
-------

Global routing of run 23e's tree to its end, detailed routing, sign-off
and the floorplan check on it. The tree's latency (3.495 ns) still misses
the plan's 2.5 ns: 0.9 ns from the port to the first buffer at the centre,
about 1.2 ns of trunk to the unit gates and about 1.4 ns below them.
