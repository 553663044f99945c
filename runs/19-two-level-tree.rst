Two-level clock gating built at the tree stage
==============================================

Run 18 hung all 461 clock gates on the always-running trunk, and the tree
builder gave every gate a subtree as wide as its registers' spread: 6,133
clock buffers, 4.71 ns of mean latency, 0.78 ns of skew, and a trunk of
13.1 mW in every run. The tree stage now keeps the nesting that synthesis
gives and makes every gated flip-flop pass exactly two gates, a unit gate
and a fine gate:

- a unit gate's own flip-flops get a fine gate with its enable tied high;
- fine gates on the root clock get a unit gate for each 800 um region of
  their registers (first with the enable tied high, then with the OR of
  the enables below it, see below);
- each unit gate is copied for each 800 um region of its sinks, and each
  fine gate for each group of at most six flip-flops within 50 um, so that
  a fine gate drives its flip-flops without a buffer within the clock slew
  limit;
- each clock is driven by a buffer at its pin, the tree is built to the
  unit gates and the ungated flip-flops with a subtree below each unit
  gate, and the early branches are delayed to the latest one.

An idle unit then stops its whole subtree at its unit gate. The RTL changes
of this pass (gate enables from flip-flops in the combiner, the lanes and
the smaller units) landed in commits ba340c6, b49227d and cce86c8; the
working commits that runs 19 and 20 were made from were lost with their
machine before they landed, and their content is in those commits and in
fab072b. ``make gate-depth`` reports every gate enable's depth in cells.

Trials on run 18's placement
----------------------------

Each trial started from run 18's placed database (lifted gates put back
under their unit gates for the two-level trials) and stopped after the tree,
at 4 threads. Latency and skew are those of the gated flip-flops at the
slow corner, from the tree report.

========================================  ========  =====  ========  ==============
trial                                     latency   skew   clock     idle / four E1
                                          (ns)      (ns)   buffers   (placement)
========================================  ========  =====  ========  ==============
run 18, one level, buffers every 100 um   4.71      0.78   6,133     47.2% / 56.6%
copies of 64 sinks, buffers every 300 um  3.28      0.43   6,098     --
copies of 8 sinks on the trunk            2.93      0.61   933       58.3% / 65.8%
two levels, unit copies, balanced         3.93      0.80   --        35.7% / --
========================================  ========  =====  ========  ==============

Copying the gates alone shortened the subtrees but kept a buffer for every
two or three flip-flops, because the tree builder puts a root buffer and an
H-tree below every gate net. Copies of eight flip-flops on the trunk need
no buffers below them, but then the trunk clocks 2,735 gates in every cycle:
10.1 mW of trunk and 5.7 mW of gate clock pins in idle, an idle ratio of
58.3%. The two-level tree keeps the trunk at 2.1 mW.

The tree builder does not balance branches behind different unit gates
(its balancing stops at a net that is not listed, CTS-0179), and its
H-tree branches in two at every level, so a unit subtree of several
hundred gates is six to seven buffers deep. Unbalanced, the branches
arrived between 2.4 and 3.6 ns (E1 lanes at 4.47 ns before the unit gates
were copied by region). The flow balances them itself: it puts one buffer
at a time after each early unit gate, or at the entry of the ungated
flip-flops' tree, and times again. Chasing the latest branch as it moved
raised it from 3.77 to 4.49 ns with 646 buffers; a target fixed before
balancing took 331. Buffers put in front of the unit gates ran in every
cycle, so they now go after the gate, where they stop with it.

Runs through the tree stage
---------------------------

Run 19 used a working commit with the combiner change and the old lanes,
and run 20 one with the lanes changed too (neither landed; see above), each through synthesis, scan, floorplan and
placement at 8 and 6 threads; their tree stages ran the scripts of the
working tree, as listed.

=========================================  ==========  ==========  ==========
figure                                     run 19      run 20      run 20b
=========================================  ==========  ==========  ==========
cells at synthesis                         91,549      93,472      93,472
standard-cell area with scan (um2)         1,688,785   1,721,955   1,721,955
placed setup WNS (ns)                      -0.024      -0.073      -0.073
fine-gate copies / unit-gate copies        4,546 / 17  4,654 / 18  4,654 / 18
balancing buffers                          331         261         281
mean latency, gated flip-flops (ns)        4.19        3.97        3.97
skew, gated flip-flops (ns)                0.81        0.97        1.00
setup after repair, WNS / TNS (ns)         -0.514 / -13.1  -1.058 / -25.4  -0.384 / -0.81
hold after repair, slow / fast (ns)        +0.018 / +0.023  +0.025 / +0.028  +0.042 / +0.027
cells added by hold repair                 2,430       2,218       2,200
flip-flops behind a gate                   97.5%       97.4%       97.4%
idle / workload (after the tree)           30.0%       --          24.2%
four E1 / workload (after the tree)        43.3%       --          38.7%
=========================================  ==========  ==========  ==========

Runs 19 and 20 balanced in front of the unit gates; run 20b balanced after
them and dropped the step that took out the rebuffer chains after setup
repair, which had made the worst slack worse in both earlier runs (-0.259
to -0.514 ns in run 19, -0.357 to -1.033 ns in run 20). Run 20b's worst
paths after repair are the combiner's code shift into its code carry
(-0.384 ns) and a lane's NCO phase into the new code sum register
(-0.196 ns); no gate enable fails.

Power after the tree (``scripts/power_ratios.sh``, typical corner,
estimated parasitics), run 20b, in mW:

==========================  ========  ======
part                        workload  idle
==========================  ========  ======
clock trunk                 1.57      1.57
measurement FIFO            2.40      2.36
state ports                 4.29      2.25
combiner                    2.17      1.49
sample inputs, resets       1.42      1.40
three bands of lanes        37.02     2.39
everything else             4.37      1.43
total                       53.23     12.89
==========================  ========  ======

The lanes stop almost entirely in idle. What runs is the trunk and the
subtrees below unit gates whose enables were tied high: the measurement
FIFO's write side and the state ports' registers have fine gates on the
root clock, and their tied-high unit gate kept 1.9 mW of the FIFO's
subtree running. The flow now enables such a unit gate with the OR of the
fine-gate enables below it (run 20e below).

Global routing
--------------

Run 20's global route needed 36 of 50 extra iterations to remove overflow
(Metal3 at 68% and Metal2 at 64% of their tracks, 12.4 m of wire against
9.0 m in run 14). Setup before repair was -5.22 ns (the combiner's selects
into its multipliers over long wires), -0.95 ns after design and setup
repair; hold repair then found 2,863 endpoints, and the incremental route
after it stopped with GRT-0232 (congestion too high). Run 20b's global
route ended (59 minutes at 8 threads) at -5.14 ns of setup and -2.29 ns of
hold at slow (-2.17 ns at fast), so detailed routing was not started. The
congestion near the limit and the long wires of the spread lanes and the
combiner stay the causes to work on.

Run 20e
-------

Run 20e repeated run 20's tree stage from its placement (run 20's working commit
with the stage scripts that land with this record, 5 threads) with two more
changes: unit gates above fine gates on the root clock are enabled by the
OR of the enables below them, and each clock's entry buffer is put back at
its pin after the tree is built, since the tree builder moves the driver
of a root net to the tree's centre (the port's modelled driver had 1.4 mm
of wire and a repeater to drive, about 0.9 ns).

============================================  ========  ========
figure                                        run 20b   run 20e
============================================  ========  ========
mean latency, gated flip-flops (ns)           3.97      3.52
skew, gated flip-flops (ns)                   1.00      1.00
setup at the end of the stage, WNS (ns)       -0.384    -1.702
cells added by hold repair                    2,200     2,261
idle / workload, after the tree               24.2%     14.9%
four E1 / workload, after the tree            38.7%     31.6%
workload / idle / four E1 (mW)                53.2 / 12.9 / 20.6  49.3 / 7.4 / 15.5
============================================  ========  ========

The idle ratio is met after the tree for the first time (limit 15%); four
E1 channels miss 30% by 1.6 points, with the E1 lanes at 7.0 of 15.5 mW and
the trunk at 1.6 mW. Setup got worse in two places: the OR of the enables
reaches the new unit gates late (-0.87 ns at the end of setup repair, into
``core_clk_unit_6``), and setup repair strung 45 rebuffer cells on a path
from the code port into a lane, which ended at -1.70 ns. The rebuffer chains
need a narrower remedy than the old removal step, and the OR'ed enables a
unit gate placed at their driver or registered ahead; neither is done.

Lane regions
------------

The lanes still spread over the die: each lane's 5% to 95% span covers
2,260 um of the 2,466 um core width in run 18. Trials fenced each lane in
its band (E6 between the north row and the middle pair, L5 and E1 below
it, each band split in a west and an east half), with the keep-out's
placement blockage taken out during global placement so that the placer
no longer counts it inside every region (GPL-0301):

- timing-driven global placement stopped with RSZ-2008 (no wire step for
  a buffer inside a region);
- without timing-driven placement, legalization failed (DPL-0036) on 557
  cells, tie cells of the SRAM pins and repair buffers outside any region
  that found no free row within reach; with cells inside or within 40 um
  of a region added to its group, on 141 wire buffers.

The fences were not adopted. Regions with channels between them for other
cells, and tie and repair cells joined to the region that they serve, are
the next step.

Not checked in these runs: detailed routing and everything after it, the
scan flush, reset check and floorplan check on the new tree, and sign-off.
