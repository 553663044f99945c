Trial: fine clock gates split to one leaf cluster each
======================================================

Run 09 found the fine clock gates clocked about 0.8 ns ahead of the
registers that drive their enables, because each gate sits at the root of
its own subtree. A trial split every fine gate with more than eight sinks
into gates of at most eight, each placed at the centre of its registers and
sharing the original gate's clock, enable and test enable. The unit gates
were left whole. The trial started from the placed database of run 05
(commit 6fbed89) and ran the tree stage of commit 3648ce5 at 6 threads. It
was not adopted.

The split turned 340 gates into 1,744 (1,404 added). After the tree, and
after the design repair that buffers the enable nets, setup was worse than
without the split:

=====================================  ==================  ==================
tree stage of run 09's placement       run 09, no split    split gates
=====================================  ==================  ==================
delay buffers                          1,009               917
clock buffers                          5,589               3,837
setup before repair (ns)               -2.029 / -98.1      -3.843 / -995.6
setup after design repair (ns)         -2.022 / -97.7      -2.750 / -369.9
endpoints failing after design repair  530                 862
=====================================  ==================  ==================

The worst path after the split runs from ``u_combiner.advance`` through an
enable net of 71 loads to a split gate of the combiner's multiplier. The
gate's clock pin is a leaf of the unit gate's subtree at 4.96 ns, while
``u_combiner.advance`` sits on the ungated register tree at 6.34 ns, behind
35 delay buffers in a row that the tree builder adds to match the unit
gates' insertion delay:

::

    4.562 ^ clkbuf_regs_0_core_clk/X (sg13g2_buf_16)   (after delaybuf_878 to delaybuf_912)
    6.335 ^ u_combiner.advance$_DFF_PN0_/CLK (sg13g2_sdfrbpq_1)
   12.260 ^ _115478__split7/CLK (sg13g2_slgcp_1)       (next edge, at 7.300 + 4.960)
   -3.843   slack (VIOLATED)

The split moved each fine gate's clock pin down by its subtree, but the
enables now fan out to many gates, and the gap between the gated and the
ungated registers stayed. The stage was stopped during setup repair, so it
gave no figure after repair. The enables that miss most are deep logic
(the lanes' code carry, run 10), which the RTL now registers instead.
