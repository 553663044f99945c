Uniform clock-gate depth at the tree stage
==========================================

The first full pass mixed registers under a unit gate alone with registers
under a unit gate and a fine gate, and the tree builder balanced the two
with 1,009 always-on delay buffers (runs 09 and 12). Synthesis now turns the
load enables below the unit gates into hold multiplexers and keeps fine
gates only for enabled registers that no unit gate covers, so every gated
flip-flop passes exactly one gate. The RTL is unchanged. The runs used the
working tree after commit c6ba692 with the stage scripts that land with
this record, at 8 threads, through the tree stage; the multiplexer step of
synthesis did not land, for the reason given at the end.

Synthesis kept the register names only once the multiplexers were added
after the last generic optimization: ``opt`` folded them back into enables
and re-created the flip-flops under new names, and 11,857 of 15,407
registers first came out unnamed.

============================================  ============  =============
figure                                        run 09        this run
============================================  ============  =============
clock gates                                   464           125
flip-flops behind one gate / two gates        3,227 / 11,437  14,664 / 0
ungated flip-flops                            743           743
cells at synthesis                            91,465        109,039
standard-cell area at synthesis (um2)         1,450,156     1,599,969
delay buffers the tree inserted               1,009         308
mean latency of gated flip-flops, slow (ns)   5.40 to 5.65  4.97
skew of gated flip-flops, slow (ns)           0.94          0.98
setup after the tree, before / after repair   -2.03 / -0.98  -2.51 / -2.46
hold after repair, slow / fast (ns)           +0.03 / -0.02  +0.04 / +0.03
recovery, slow (ns)                           --            +1.55
cells added by hold repair                    --            1,565
============================================  ============  =============

The tree report (``5_cts_tree.txt``, new with this run):

::

    clock       gates   flops      min     mean      max     skew
    core_clk        0     713    4.841    5.038    5.233    0.392
    core_clk        1   14496    4.436    4.973    5.412    0.976
    ring_clk        0      30    1.346    1.352    1.363    0.017
    ring_clk        1     168    1.275    1.373    1.446    0.171
    deepest net: 37 cells below the port
    clock nets with more than 8 sinks: 0

The delay chains are down to a third, but the latency stays near 5 ns,
twice the plan's 2.5 ns. A lane's clock path shows why: 12 buffers from
the port to the lane's gate and 13 below it, three to four buffers on each
branch of the tree, because each lane's registers spread over the whole
width of the die. The 5th to 95th percentile of their places after
placement:

::

    u_lane_e1_0    1770 flops  x    32..2357  y   64..903
    u_lane_e6_1    1367 flops  x   564..2169  y 1107..1659
    u_lane_l5_1    1500 flops  x   239..2386  y 1047..1666
    u_combiner     2543 flops  x   395..2057  y  275..952

A trial with 200 um between tree buffers and a buffer at the clock pin
(same placement, 6 threads) made it worse: 474 delay buffers and 2.6 ns of
skew. Both changes were taken back.

Setup after the tree is limited by the lanes' code carry, now a data path
into the hold multiplexers of ``chip_read`` and ``chip_count`` rather than
a gate enable:

::

    Startpoint: u_lane_l5_1.nco_phase[32]$_DFF_PN0_
    Endpoint: u_lane_l5_1.chip_read[24]$_DFF_PN0_
         3    0.026    0.122    0.429    5.661 ^ u_lane_l5_1.nco_phase[32]$_DFF_PN0_/Q
                       0.133    0.000   14.215 ^ u_lane_l5_1.chip_read[24]$_DFF_PN0_/D
    -2.461   slack (VIOLATED)

The 33-bit code sum in that path is a chain of 33 NAND3 gates. Synthesis
ran Yosys's generic ABC pass before the mapping to cells, and that pass
collapsed the Han-Carlson trees into carry chains: a 56-bit accumulator
took 4.3 ns with it and 2.3 ns without. Turning ABC's delay target down to
2.5 ns did not help (4.3 ns).

A second run took the generic pass out (``synth -noabc``, same hold
multiplexers, commit of this record's flow otherwise):

============================================  ============  =============
figure                                        first run     generic pass
                                                            off
============================================  ============  =============
cells at synthesis                            109,039       110,733
placed setup WNS / TNS (ns)                   -2.402 / -267  -0.933 / -3.0
setup after the tree, before / after repair   -2.51 / -2.46  -1.28 / -0.40
hold after repair, slow / fast (ns)           +0.04 / +0.03  +0.04 / +0.03
cells added by hold repair                    1,565         2,243
mean latency / skew of gated flip-flops (ns)  4.97 / 0.98   4.91 / 1.09
============================================  ============  =============

The worst paths after repair then ran into the sample inputs' block counter
and the code port's candidate select, not the carries. But the hold
multiplexers cost area that the fixed outline does not have: each load
enable now fans out to every multiplexer of its register instead of one
gate, and placement added 17,225 buffers on 2,730 such nets. The placed
cells took 2,022,508 um2 against 1,670,608 when the outline was sized, a
utilization of 0.615 against the floorplan check's 0.591.

A trial fenced each lane in its band of the floorplan for global placement
(cells named by lane in synthesis, ``odb::dbRegion`` and ``dbGroup`` of
type EXCLUSIVE, then INCLUSIVE). The placer stopped at its first region
with GPL-0301: it counted 256,741 um2 of fixed area inside a region of
267,920 um2 that holds no SRAM or blockage. The fences were taken out.

The flow therefore went back to fine clock gates and lifts the gates below
a unit gate onto the root clock instead (runs/18). The generic pass stays
off. The core reset's recovery, which failed by 1.41 ns at sign-off, had
1.55 ns to spare at the tree stage of the first run.

Not checked in these runs: detailed routing and anything after it, and the
power ratios.
