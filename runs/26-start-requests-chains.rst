Run 26: start requests, rebuffering chains and the middle strip
================================================================

Run 26 takes the flow of commit ed406fd from an empty build folder on a new
machine, then changes what its reports show: the combiner's start requests,
the chains of drive-1 buffers that setup repair strings, the tree stage's
repair without buffering, and Metal3's share at global routing.

Runs
----

========  ======================================  ================================  =======
run       what ran                                flow                              threads
========  ======================================  ================================  =======
26a       synthesis to tree, ``make cts``         ed406fd                           8
26c       synthesis to global route, ``make       4112cff (chains taken out at      8
          signoff``                               placement, new start requests)
26b       tree stage on 26c's placement           0d83907 (tree repair buffers)     4
26d       global-route stage on 26b's tree        42e8ba1 (Metal3 at 0.35)          8
26e       global-route stage on 26b's tree        4ebdbdd (data slew limit of       6
                                                  1.25 ns)
========  ======================================  ================================  =======

Run 26a reproduced run 25e exactly: placement -0.447 / -1.159 ns and tree
-0.710 / -1.939 ns, 3,046 balancing cells.

Rebuffering chains
------------------

Run 26a's worst placed path, in an E1 lane's sample counter, ran through 38
``sg13g2_buf_1`` cells in series that placement's setup repair had added,
each driving only the next one:

::

    u_lane_e1_0.samples[1] -> u_lane_e1_0.samples[13]   -0.447 ns
      ... u_lane_e1_0.logic_1229/Y (sg13g2_nand3_1)         2.798
      rebuffer45739/X (sg13g2_buf_1) ... rebuffer45702/X    6.986

Taking the chain out of run 26a's placement (``remove_rebuffer_chains``
in ``flow/lib/setup.tcl``, chains of four or more) left -0.306 ns, the
combiner path below. Placement and global route now take such chains out
after every setup repair and repair the nets that they leave. The tree
stage had repaired setup without buffering since run 21 for the same
reason; run 26c's tree then kept a drive-1 NAND on a unit gate's OR enable
from ``u_combiner.rec_valid`` with a 1.6 ns slew (-0.245 ns). Run 26b lets
the tree stage's repair buffer and takes its chains out after it (16 cells,
longest chain 10).

Start requests
--------------

The tree stage's worst path of run 25e (``u_combiner.entry_state[2]`` to
``u_combiner.sp_req[1]``, -0.710 ns) ran from the channel table's pick
through the start access lists, their sums and their compares to the index.
The combiner now forms the request that each channel would give on an
update start side by side, and the one-hot pick selects one of them. The
new combiner is sequentially equivalent to the one of ed406fd (Yosys
``equiv_make``, ``equiv_simple -seq 2`` and ``equiv_induct`` on the
flattened combiner at L = 2: 10,914 of 10,914 cells proven). The sign-off
bench (16 of 16), coverage (3 of 3) and mutants (2 of 2, with the five
survivors of ed406fd's draw) pass on it. Synthesis gives 94,161 cells with
the SRAMs, 361 more than before.

Figures after placement and the tree
------------------------------------

=====================================  ==============  ==============  ==============
figure (slow corner)                   26a             26c             26b
=====================================  ==============  ==============  ==============
placement setup WNS / TNS (ns)         -0.447 /        +0.053 / 0      as 26c
                                       -1.159
tree setup WNS / TNS (ns)              -0.710 /        -0.245 /        -0.088 /
                                       -1.939          -0.811          -0.366
hold WNS slow / fast (ns)              +0.026 /        +0.031 /        +0.031 /
                                       +0.016          +0.016          +0.016
hold cells                             1,201           1,310           1,310
balancing cells, longest run           3,046, 4        3,156, 4        3,156, 4
``core_clk`` latency, all flip-flops   3.193 to        3.234 to        as 26c
(ns)                                   3.420           3.478
=====================================  ==============  ==============  ==============

Run 26b's worst paths after the tree are requests of the E6 lane 1 into the
E6 state port's mask register (-0.088 ns), which pass a chain of six
``sg13g2_buf_1`` cells that placement's design repair built for the port's
select, each driving seven loads and the next buffer:

::

    u_lane_e6_1.source[2] -> u_state_port_e6.bank[0].access_mask[1]   -0.088 ns
      place31557/X (sg13g2_buf_8)   fanout 6   6.730
      place31556/X (sg13g2_buf_1)   fanout 8   7.319
      ...
      place31551/X (sg13g2_buf_1)   fanout 8   9.597

A count on run 26b's tree finds 201 such daisy chains of three or more
buffers (one of nine, two of six, thirteen of five). A probe on run 26b's
tree (not a flow stage, 2 threads) took every daisy chain of repair buffers
out, 869 chains with 3,047 buffers under a wider count that also follows
chains through cells with fewer loads, and built a balanced tree of
``sg13g2_buf_4`` leaves and ``sg13g2_buf_8`` branches on each net instead,
then repaired as the tree stage does. Setup came out at -0.990 / -8.554 ns
against -0.088 / -0.366 ns, with the register file's restart into the
combiner's requests worst again: a chain gives its first loads a short path,
and a tree that ignores which loads are critical takes it from them. The
chains were therefore kept.

The own scripts pass on run 26b's tree (each ``make <check> DB=...`` at 2
threads): the scan flush of all 8 chains, the four-state reset check,
97.3% of the flip-flops behind an enabled gate (15,402 of 15,833) and every
clock pin traced to a clock port. Power with parasitics estimated from
placement (``scripts/power_ratios.sh``, 4 threads, typical corner, standard
cells only): workload 51.944 mW, idle 7.688 mW (14.8%, at most 15%) and
four E1 channels 15.931 mW (30.7%, at most 30%, fails). The E1 lanes take
7.09 mW of the four-E1 figure.

Global route
------------

The first global routes of run 26c's tree (in ``make signoff``) and of run
26b's tree (global-route stage of 0d83907, 6 threads) both ended after 50
extra iterations with congestion:

::

    [ERROR GRT-0116] Global routing finished with congestion.

with 43 and 59 overflows, of which 38 and 48 on Metal5, nearly all
horizontal and one track over. They lie in a strip at x = 1,150 to 1,310 um
from the E1 SRAMs' pin edge up to the middle pair, and along the L5 SRAM's
pin edge. Every east-west wire in the south half crosses that strip, since
the middle pair blocks Metal1 to Metal4 above it. Run 26d gives Metal3, the
other horizontal layer, an adjustment of 0.35 instead of 0.45; its first
route ended without overflow after 17 extra iterations in 7 minutes.

==============================================  ===========  ===========
figure on the global routes (slow corner)       25e          26d
==============================================  ===========  ===========
first route                                     27 extra     17 extra
                                                iterations   iterations
``core_clk`` latency, flip-flops behind two     3.056 to     3.091 to
gates (ns)                                      4.028        3.457
skew of that group, slow / fast (ns)            0.972 /      0.365 /
                                                0.752        0.243
setup WNS / TNS before repair (ns)              -6.061 /     -2.854 /
                                                -847.3       -574.1
after design repair and a second full route     -2.666 /     -2.286 /
                                                -393.8       -414.9
after setup repair                              -2.534 /     -1.594 /
                                                -55.2        -75.6
hold WNS / TNS before its repair, slow (ns)     -0.142 /     -0.132 /
                                                -0.160       -0.243
hold WNS / TNS before its repair, fast (ns)     -0.229 /     -0.346 /
                                                -2.796       -0.958
==============================================  ===========  ===========

The 400 free-running flip-flops behind one gate reach 3.677 ns, 0.22 ns
above the rest (not traced). The worst paths after setup repair are
combiner datapaths whose last drive-1 gate drives a long wire with a slew
of up to 2 ns, under the Liberty limit that design repair works to:

::

    -1.594  u_combiner.e_wide[1] -> u_combiner.small_unit[0].u_multiply.two_q[5]
            _115773_/Y (sg13g2_nand4_1)  0.112 pF  slew 2.014  delay 1.792
    -1.299  u_combiner.state_dopp[0] -> u_combiner.carrier_e1[15]
            _077450_/Y (sg13g2_nand2_1)  0.150 pF  slew 1.389  delay 1.156
    -0.695  u_combiner.entry_state[14] -> u_combiner.sp_req[1]
    -0.654  u_combiner.pair_low[19] -> u_combiner.pair_sum[51]

Run 26d is the first global-route stage that ran in one piece (43 minutes
at 8 threads): its final route ended without overflow (12.26 m of wire),
hold repair added 38 cells to the tree stage's 1,310, and antenna repair
left no violation.

=====================================  ===========
end of run 26d's stage (slow corner)   figure
=====================================  ===========
setup WNS / TNS (ns)                   -1.812 /
                                       -133.6
hold WNS slow / fast (ns)              +0.017 /
                                       -0.004
design area, utilization               2,663,932
                                       um2, 61%
overflow, antenna violations           0, 0
=====================================  ===========

Its worst paths at the end start at one combiner register whose output
net the final full route lengthened after the last design repair:

::

    -1.812  u_combiner.state_tau[10] -> u_combiner.code_carry[2]
            u_combiner.state_tau[10]$_DFF_PN0_/Q (sg13g2_sdfrbpq_1)  0.500 pF  slew 3.153  delay 2.344

Why the design repair on the final routes left this net over its slew limit
was not traced.

Data slew limit at global route (run 26e)
-----------------------------------------

Design repair works to the Liberty slew limit (about 2.5 ns at the slow
corner, less the 20% margin), so a drive-1 gate on a long wire keeps a slew
of up to 2 ns, which costs its own stage and the next one. Run 26e sets a
data slew limit of 1.25 ns on the design from the start of the
global-route stage (``data_max_slew``), which design repair then works to
with the same margin. The stage took 54 minutes at 6 threads beside other
runs.

=====================================  ===========  ===========
figure on the global routes (slow)     26d          26e
=====================================  ===========  ===========
setup after design repair and a        -2.286 /     -1.702 /
second full route (ns)                 -414.9       -385.3
setup after setup repair (ns)          -1.594 /     -1.606 /
                                       -75.6        -65.9
hold before its repair, fast (ns)      -0.346       -0.144
setup at the end (ns)                  -1.812 /     -1.047 /
                                       -133.6       -77.0
hold at the end, slow / fast (ns)      +0.017 /     +0.059 /
                                       -0.004       +0.010
utilization                            61%          62%
overflow, antenna violations           0, 0         0, 0
=====================================  ===========  ===========

The multiplier path above kept its 2 ns slew through setup repair in run
26e as well (-1.606 ns), since the second full route lengthened its net
after design repair; it is gone after the final design repair. The worst
path at the end is a long wire:

::

    -1.047  u_combiner.state_tau[0] -> u_combiner.code[45]
            place39663/X (sg13g2_buf_4)   0.509 pF  slew 0.479  delay 0.374
            _086545_/Y (sg13g2_o21ai_1)   0.018 pF  slew 0.491  delay 1.440

where most of the o21ai's 1.44 ns is the RC delay of the 0.5 pF wire before
it, which design repair does not split. The limit lands with commit 4ebdbdd.

What is open
------------

* Setup at global route is -1.05 ns after the stage (run 26e), against the
  0.1 ns that detailed routing waits for, so detailed routing was not
  started. The worst paths are combiner paths on wires of 0.5 pF that
  design repair does not split.
  Sign-off has still not judged the current flow.
* The design-repair daisy chains on high-fanout selects (run 26b).
* The four-E1 power ratio (30.7%) on run 26b's tree.
* The tree's latency, 3.32 ns mean after the tree against about 2.5 ns.
