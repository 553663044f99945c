One clock gate for every gated flip-flop
========================================

The scan stage now lifts every fine clock gate that synthesis put below a
unit gate onto the root clock and feeds it both enables through an AND
cell, so every gated flip-flop passes exactly one gate, without the hold
multiplexers and enable fan-out buffers of run 17. Synthesis runs without
Yosys's generic ABC pass, so the carry trees reach the mapping to cells
intact. The floorplan fixes the outline at 2,481.60 x 1,772.82 um and keeps
a 40 um channel between the two SRAM pairs. This run used commit f026bf0
at 8 threads through global routing; its AND cells were renamed in the
databases after the tree stage, because Verilator refused their names,
which equalled their nets' (commit c617ca6 names them so from the start).

============================================  ============  ============
figure                                        run 09/12     this run
============================================  ============  ============
cells at synthesis                            91,465        91,918
standard-cell area at synthesis (um2)         1,450,156     1,462,378
clock gates lifted onto the root clock        --            335
flip-flops behind one gate / two gates        3,227 / 11,437  14,521 / 0
placed setup WNS / TNS (ns)                   +0.030 / 0    +0.017 / 0
utilization after placement                   0.562         0.570
floorplan and scan check, placed              67 of 67      69 of 69
delay buffers the tree inserted               1,009         554
mean latency of gated flip-flops, slow (ns)   5.40 to 5.65  4.71
skew of gated flip-flops, slow (ns)           0.94          0.78
setup after the tree, before / after repair   -2.03 / -0.98  -1.30 / -0.70
setup after the tree, TNS after repair (ns)   -19.3         -6.1
hold after repair, slow / fast (ns)           +0.03 / -0.02  +0.04 / +0.03
cells added by hold repair at the tree        --            1,889
recovery after the tree, slow (ns)            --            +0.752
============================================  ============  ============

The tree report (``5_cts_tree.txt``):

::

    clock       gates   flops      min     mean      max     skew
    core_clk        0     717    4.528    4.753    5.063    0.535
    core_clk        1   14521    4.362    4.714    5.142    0.780
    ring_clk        0      31    1.370    1.374    1.378    0.008
    ring_clk        1     168    1.302    1.373    1.435    0.132
    deepest net: 34 cells below the port
    clock nets with more than 8 sinks: 0

Each SRAM's clock now reaches it within 0.074 ns of the registers that
capture its read data (``5_cts_macro_clocks.txt``).

The delay buffers fell to about half, but the tree misses the plan's
latency of 2.5 ns and skew of 0.3 ns by about a factor of two. The lanes'
registers still spread over most of the die's width (run 17), so every
lane's subtree spans it, and the tree builder puts three or four buffers on
each branch at 100 um apart. The 461 gates each get a subtree of their
own, and the small ones are balanced against the lanes' with delay buffers
above them. The remaining tree work is a designed trunk to the gates and
lanes kept together in placement; region fences did not work (run 17).

The worst setup paths after the tree's repair are gate enables, now
clocked about 1 ns ahead of their registers (``5_cts_setup.txt``):

::

    -0.703 u_combiner.access_count[9]$_DFF_PN0_ -> _115882_
    -0.404 u_lane_l5_0.nco_rate[33]$_DFF_PN0_ -> u_lane_l5_0.logic_5343
    -0.368 u_lane_l5_0.nco_rate[33]$_DFF_PN0_ -> u_lane_l5_0.logic_5340

The first ends on a combiner fine gate's enable, the others on the lanes'
``chip_read`` gates through the code carry. Both call for enables from
registers a cycle ahead, an RTL change that this run did not make.

Power from the bench's activity (``make power``, typical corner, standard
cells only, estimated parasitics), after placement without a tree and after
the tree:

==================================  ================  ================
figure                              placed, no tree   after the tree
==================================  ================  ================
workload (mW)                       26.36             56.69
idle (mW)                           6.30              26.76
e1_four (mW)                        9.89              32.08
idle / workload (at most 15%)       23.9%             47.2%
e1_four / workload (at most 30%)    37.5%             56.6%
clock trunk in every run (mW)       --                13.14
combiner in idle (mW)               2.43              5.33
==================================  ================  ================

The tree now costs more than it did in run 14 (idle 37.3% there, routed),
because the 335 lifted gates and the 554 delay buffers all hang on the
always-running trunk: it takes 13.1 mW in every run, 23.2 of the 47.2
points of the idle ratio. The combiner keeps 92% of its workload power in
idle, because about 830 of its flip-flops run free or behind gates whose
enables stay high. Both ratios need a trunk without delay buffers and with
few gates on it, and the combiner's free-running registers gated in the
RTL.

Global routing (``make groute``) first overflowed by one track in 37 places
on Metal3 and Metal5 over the combiner, after 50 extra iterations, and
stopped with GRT-0116. With Metal3 and Metal5 giving up less of their
tracks (0.45 and 0.10 in place of 0.5 and 0.15) it routed without overflow.
The figures then, from the stage's reports and a tree report on the global
routes' parasitics:

============================================  ============  ============
figure                                        after tree    global route
============================================  ============  ============
setup WNS / TNS before repair (ns)            -1.30 / -93   -5.63 / -1,932
setup after design repair (ns)                --            -2.51
setup after setup repair (ns)                 -0.70 / -6.1  -1.26 / -275
setup at the end of the stage (ns)            -0.70 / -6.1  -8.56 / -1,559
hold at the end, slow / fast (ns)             +0.04 / +0.03  -0.48 / -0.59
cells added by hold repair, in all            1,889         4,633
mean latency of gated flip-flops (ns)         4.71          5.14
skew of gated flip-flops (ns)                 0.78          1.84
overflow                                      --            0
============================================  ============  ============

::

    1     0.889   11.426    7.541   17.781 ^ u_lane_e1_0.logic_6111/Y (sg13g2_a21oi_1)
    -8.559   slack (VIOLATED)

The estimate on the global routes loads the drivers far more than the
placement estimate did: before repair, NAND3 and OAI gates of the lanes
drove 0.30 to 0.34 pF, and the tree's buffers took 0.5 to 0.66 ns each
where the tree stage had 0.14 ns. Design and setup repair brought setup to
-1.26 ns, but after hold repair and two antenna rounds, which route the
changed nets again, single nets such as the one above carried 0.9 pF, and
the clock skew had grown from 0.78 to 1.84 ns. Detailed routing was not
started, because setup at global route is far from met.

Three causes stand out and go into the next pass: the lanes' spread over
the die (long nets and long clock subtrees), the tree built on estimates
that global routing does not keep (the skew more than doubles), and the
incremental reroutes after repair at global route, whose detours the stage
does not repair again.

A trial repeated the stage with a second design repair after the antenna
rounds, inside its own incremental route, followed by another antenna
round (same tree database, 6 threads, 51 minutes). It inserted 119 buffers
on 103 nets and took the worst setup at the end of the stage from -8.56 to
-3.78 ns, but the total stayed near -1,600 ns and hold at the fast corner
fell from -0.59 to -1.02 ns. It was not adopted: the detours are a symptom,
and the skew that the tree loses on the global routes is the larger cause.
