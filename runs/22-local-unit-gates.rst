Run 22: local unit gates and balancing on the trunk
====================================================

Run 22 starts from an empty build folder on a new machine: ``make place``
at commit 333fd35, 8 threads, with run 21's figures to the digit (93,800
cells at synthesis, placed setup +0.027 ns, 15,402 of 15,833 flip-flops
behind clock gates). Its tree stages 22a to 22h ran directly on that
placement, each with the scripts of a working copy. Run 22h ran the
scripts of commit f08f482 (comments aside) and run 22i those of commit
2c3566f, whose only change is the balancing buffer and its place, both at
8 threads.

The clock gate without a clock
------------------------------

Run 21 put the open clock pin on hold repair. A probe in run 22b counted
the gates named ``clone_*`` after each step of the tree stage: none after
the gate split, one after ``clock_tree_synthesis``, with or without its
``-repair_clock_nets`` option. The tree builder itself copies the gate and
leaves the copy's ``CLK`` open. In run 22a the new clock pin check stopped
the stage and kept the database:

::

  FAIL unclocked clone_1_u_lane_e1_1.u_clock_gate.u_gate_split2 (sg13g2_slgcp_1): clock pin on no net
  FAIL unclocked u_lane_e1_1.logic_6583_split78 (sg13g2_slgcp_1): clock net clonenet_1_u_lane_e1_1.u_clock_gate.u_gate_split2_clock reaches no clock port
  Error: cts.tcl, 89 check_clock_pins: 6 of 20923 clock pins reach no clock port

From run 22d on, with the fine gates split before the unit gates, no copy
appeared. The flow now connects any open input of such a copy to the net
of the gate it copies, skips gate cloning in every repair after the tree,
and stops the tree, global route and ECO stages on a clock pin that traces
to no clock port (``check_clock_pins``). ``make clock-pins-bad`` opens one
gate's clock pin on the placed design and must see the check fail; it runs
in CI.

Why the tree was slow
---------------------

Three causes, each read from the tree report and the worst paths:

- Unit gates were copied per 800 um region, and the fine gates split into
  local copies only afterwards, so a unit copy's sinks still spread over
  the die. Its subtree nets spanned up to 1.8 mm, and the gated flip-flops
  sat 2.5 to 4.2 ns below the port before balancing (22a).
- The enable of a fine gate that takes ``code_req_ready``,
  ``code_rsp_valid`` or ``ring_in_valid`` in the same cycle went into the OR
  of a unit gate clocked near the root, so it missed setup by 1.3 ns (run
  21b). Such fine gates now get a unit gate tied open (22a: -0.545 ns, the
  remaining worst path an OR'ed enable from ``u_combiner.rec_valid``).
- Balancing put its buffers right after each early unit gate, one branch at
  a time: 1,846 buffers in 22d and 3,387 in 22f, and a chain of 12 to 18
  buffers at the entry of the free-running flip-flops' own tree.

The stage now splits the fine gates first, then copies each unit gate for
every eight fine gates within 150 um, which the tree builder drives through
one buffer. The free-running flip-flops sit behind a unit gate and a fine
gate that are both tied open, and the balancing puts one buffer per round
on the highest trunk net whose branches all lead the latest by more than
60 ps (22h), as a drive-1 buffer at the clock input of that net's driver
or gate (22i).

============================================  =========  =========  =========  =========  =========
figure (slow corner)                          22a        22d        22f        22h        22i
============================================  =========  =========  =========  =========  =========
unit gate copies: span / fine gates           800 / any  200 / any  150 / 8    150 / 8    150 / 8
free-running flip-flops behind open gates     no         no         no         yes        yes
balancing                                     per gate   per gate   per gate   on trunk   on trunk
balancing buffer and its place                buf_8      buf_8      buf_8      buf_8      buf_1 at
                                              after      after      after      after      cell
                                              driver     driver     driver     driver     input
mean latency of gated flip-flops (ns)         3.870      3.271      3.295      3.448      3.463
skew of gated flip-flops (ns)                 0.890      0.297      0.292      0.261      0.299
latency / skew, free-running (ns)             3.857 /    3.271 /    3.293 /    3.458 /    3.454 /
                                              0.455      0.448      0.449      0.190      0.238
balancing buffers                             --         1,846      3,387      1,123      1,047
setup WNS / TNS at the end (ns)               -0.545 /   -0.214 /   -0.223 /   -0.071 /   -0.004 /
                                              -2.367     -0.388     -1.631     -0.081     -0.004
hold WNS slow / fast (ns)                     +0.037 /   +0.036 /   +0.068 /   +0.058 /   +0.012 /
                                              +0.028     +0.030     +0.026     +0.028     +0.007
cells added by hold repair                    2,373      1,246      1,286      1,195      1,189
clock pins that reach no port                 6          0          0          0          0
============================================  =========  =========  =========  =========  =========

Run 22h's tree report (``5_cts_tree.txt``), latency in ns:

::

  clock       gates enabled   flops      min     mean      max     skew
  core_clk        2       0     400    3.349    3.458    3.539    0.190
  core_clk        2       1    1525    3.312    3.451    3.562    0.250
  core_clk        2       2   13709    3.302    3.448    3.563    0.261
  ring_clk        2       0      31    1.232    1.259    1.292    0.060
  ring_clk        2       2     164    1.158    1.253    1.329    0.171

  cells driving clock nets, by kind
  sg13g2_buf_16             3
  sg13g2_buf_8           4660
  sg13g2_slgcp_1         6356
  deepest net: 22 cells below the port
  clock nets with more than 8 sinks: 0

Before balancing, the unit branches of run 22h arrived between 2.73 and
3.03 ns (10th and 90th percentile of 1,130), the latest at 3.44 ns. The
trunk alone takes 2.44 ns to a unit gate: 0.95 ns from the port's entry
buffer along the repair buffer to the tree's first buffer at the die's
centre, and seven buffer levels of the tree builder's binary tree.

Worst setup paths at the end of run 22h: ``u_lane_e1_1.resync_seen`` to
``bank[0].data_write`` (-0.071 ns), the OR'ed enable from
``u_combiner.rec_valid`` into ``core_clk_unit_22`` copies (-0.007 ns), and
``m_axis_tready`` to ``u_meas_out.room`` (-0.001 ns).

Run 22i's tree report: every ``core_clk`` flip-flop between 3.308 and
3.608 ns (skew 0.300 ns), mean 3.463 ns, 1,047 ``sg13g2_buf_1`` balancing
buffers, deepest net 21 cells below the port, no clock net over 8 sinks.
Its worst setup path, ``u_lane_l5_1.bank[0].pack_sum[0]``, misses by
0.004 ns; hold ends at +0.012 ns (slow) and +0.007 ns (fast), short of the
repair's 30 ps margin.

Power
-----

Power on the tree netlists (``scripts/power_ratios.sh``, placement
parasitics, typical corner, mW):

=========================  =========  =========  =========  =========
figure                     22d        22f        22h        22i
=========================  =========  =========  =========  =========
workload                   62.13      78.96      72.69      67.17
idle                       12.43      16.06      22.01      20.34
four E1                    22.44      29.41      32.58      29.81
clock trunk, every run     4.25       5.19       6.42       5.25
idle / workload            20.0%      20.3%      30.3%      30.3%
four E1 / workload         36.1%      37.3%      44.8%      44.4%
=========================  =========  =========  =========  =========

All fail (limits 15% and 30%). Run 22d, with unit gate copies per 200 um
region and no limit on their fine gates, takes the least power in every
run, but its workload falls with its idle power, so the ratios hardly move.
In runs 22f and 22h the local unit gates put about 1,100 gate copies on the
trunk, which runs in every cycle, and in run 22h the 1,123 drive-8
balancing buffers sit on trunk nets too, where run 22f had its 3,387 after
the unit gates and stopped with them. Run 22i puts drive-1 buffers at the
clock inputs of the trunk's cells instead: 1.2 mW less on the trunk and
5.5 mW less in the workload, the same ratios. Run 21's figures (15.3%
and 31.8%) came from a netlist with unclocked flip-flops and are not a
baseline; the last valid ones, 14.9% and 31.6%, are from the lost run 20e
with unit gates per 800 um.

What is open
------------

- Latency misses the plan's 2.5 ns by about 0.95 ns. The trunk's entry run
  and binary levels, and the late tail of branches that balancing follows,
  are the causes named above; neither is changed yet.
- The 1,047 balancing buffers of run 22i run in every cycle, and some clock
  pins have several in series, which the plan's "no delay chains"
  excludes. With them and the gate copies on the trunk, both power ratios
  fail by far (30.3% and 44.4%). Skew sits at the limit (0.300 ns).
- Not run: global routing and everything after it, the reset check and
  floorplan check on this tree, and sign-off.

On run 22i's tree, with the scripts of commit 2c3566f, ``make scan-flush``
passes (SCAN FLUSH PASS, 15,833 of 15,833 scan flip-flops on the eight
chains), so the gates tied open pass the shift clock, and ``make gating``
passes at 97.3% (15,402 of 15,833).
