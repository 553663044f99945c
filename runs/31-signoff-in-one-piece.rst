Run 31: the ECO without fanout repair on diodes, wire capacitance by corner, and make signoff in one piece
==========================================================================================================

Run 31 judges the ECO stage's guard against repairing fanout that only
antenna diodes make (31a), finds why sign-off read the routed design
0.35 ns worse than the flow's own extraction, and takes the corrected flow
through ``make signoff`` in one piece from an empty build folder (31b). It
also reads the kit's main deck on run 30c's routed GDS, which finished
after run 30's record had landed.

Runs
----

========  ============================================  =====================  =======
run       what ran                                      flow                   threads
========  ============================================  =====================  =======
31a       ECO stage on run 30a's routed database and    ba104c4, run by hand   10, 8
          the routed sign-off's SPEF; then sign-off's
          slack, clocks, electrical and antenna checks
31b       ``make signoff`` from an empty build folder   9388a8b                12
          in a clean worktree of the commit
========  ============================================  =====================  =======

Run 31a and the first 85 minutes of run 31b shared the machine's 15 cores
(10 and 12 threads, run 31b at a lower priority), so 31b's early stages
ran slower than they would alone.

Sign-off's corners scale the capacitance
----------------------------------------

Sign-off extracts the routed design once with the kit's rules at nominal
and scales the capacitance to each corner. Every net of run 30a's slow
SPEF carries 1.12 times the capacitance of the flow's own nominal
extraction of the same database, and every net of the fast SPEF 0.88
times it (median and total over the 37,834 nets above 10 fF); resistance
is the same at every corner. ``adjust_rc -cc_factor 1.12 -gndc_factor
1.12`` after OpenROAD's extraction gives sign-off's slow SPEF exactly
(ratio 1.000 over 40,469 nets), and the factor applies to the extraction
as it came out, not to the last scaled copy.

The flow estimated one capacitance for both corners. Refitted at nominal
to run 30a's routed wires (40,100 nets of 50 um or more, wire capacitance
against routed length per layer), its per-layer figures lay 3% to 12%
above nominal, so at the slow corner the estimate was about 3% light
(signal average 2.068e-4 pF/um against 2.124e-4) and at the fast corner
19% heavy (against 1.669e-4): the flow saw fast-corner hold better than
sign-off does. Its final stage read the routed design at nominal for both
corners, which is why it reported -0.557 ns where sign-off read -0.903 ns.

Commit 9388a8b estimates each layer at nominal times the corner's factor
(``flow/lib/wire_rc.tcl``), and the final stage and the ECO write one SPEF
a corner the same way (``extract_corners``), so their reports read what
sign-off will. The same commit makes the tree stage give each copy of a
gate tied open its own tie cell (run 31b: 445 cells), which the ECO did
after routing in run 30c, and keeps ``flow/lib/eco.tcl`` out of the
digests of the stages before the ECO.

ECO without fanout repair on diodes (run 31a)
---------------------------------------------

The ECO of ba104c4 on run 30a's database: 454 tie cells beside the loads
of shared tie nets; 110 clock drivers with 0.22 ns or more at flip-flops
(6 buffers resized, 104 fine gates buffered); 53 nets over eight loads only
by their diodes kept from design repair, which then resized 1 cell and
added 9 buffers on 8 nets (run 30c: 53 nets buffered with drive-1 cells);
setup repair on sign-off's slow SPEF from -0.900 to -0.170 ns by 158
resized cells and 71 pin swaps; hold repair 122 buffers, from -0.037 to
+0.030 ns. 1,376 nets were routed again: 13 iterations to no violation,
one antenna round (7 nets, 9 diodes) and a second route, none left. The
stage took 85 minutes at 10 threads, 77 of them in detailed routing.

=====================================  ===========  ===========  ===========
sign-off figure                        30a, routed  30c, ECO     31a, ECO
=====================================  ===========  ===========  ===========
setup WNS, slow (ns)                   -0.903       -3.270       -0.928
endpoints missing setup, TNS (ns)      174, -30.5   782, -1,038  67, -8.90
hold WNS, func fast (ns), endpoints    -0.032, 23   -0.042, 4    -0.019, 4
hold WNS, shift (ns)                   -0.032 fast  -0.042 fast  -0.019 fast,
                                                                 -0.003 typ
clock pins over 150 ps at typical      243          12           9
data pins over the slew limit, slow    47           28           0
pins over the capacitance limit, slow  0            7            0
antenna                                pass         pass         pass
=====================================  ===========  ===========  ===========

Run 31a ran sign-off's slack, clocks, electrical and antenna checks only
(``--only``, 8 threads); the other checks were not run on its database.
The guard worked: electrical passes with no slew, capacitance or fanout
miss at any corner. Setup did not improve on the routed design, although
the repair had reached -0.170 ns on the SPEF it read:

::

    -0.928  u_combiner.op_busy -> u_combiner.sp_req[1]
            op_busy/CLK            slew 0.362, wire delay 0.178 from a sg13g2_buf_16 driving 357 fF
            place42228/X (buf_8)   fanout 9   505 fF   (436 fF before the ECO)
            place31182/X (buf_16)  313 fF,  place30813/X (buf_16)  373 fF,  place30313/X (buf_16)  250 fF

Two things limit the ECO's setup repair:

* Only sizing works. Every buffering move fails on the routed database
  (RSZ-0075, makeBufferedNet failed; with gate cloning allowed, OpenROAD
  stops with RSZ-0074, "failed to build tree from global routes ... found
  route to 1 pins, expected 2"), and setup repair started before the
  incremental global route crashed in the global router's callback on the
  first resize (signal 11 in GlobalRouter::addDirtyNet). Both were tried on
  run 30a's database at 2 threads.
* Sizing is judged on the wires before the ECO. The larger cells load
  their drivers more, their rerouted nets came out longer, and the path
  that the repair left at -0.170 ns read -0.928 ns at sign-off. The stage's
  own extraction, still at nominal for both corners in ba104c4, read
  -0.536 ns.

The worst paths stay in the combiner's control: from ``op_busy``,
``entry_state`` and ``state_tau`` to ``sp_req``, ``work_waiting`` and
``code_carry``, each with four or five nets of 250 to 505 fF between cells
that lie hundreds of micrometres apart in the combiner's 1,400 by 800 um.
The clock slew left at ``u_combiner.op_busy`` (294 ps at typical, 9 pins)
is on the trunk buffer that the ECO resized to ``sg13g2_buf_16``: its
sinks lie far away on one net, so a stronger driver does not sharpen the
far edges.

Kit's main deck on run 30c's GDS
--------------------------------

The steps of ``make sram-markers`` ran on run 30c's GDS at 3 processes
and finished in 4,119 s (68.6 minutes), after run 30's record had said
they had not. The listing passed: 5,632 markers at the SRAMs, all
``metal1_pin_Offgrid``, which each SRAM's own GDS breaks alone (512 and
1,024 markers); 5,604 of them inside an outline, 28 along one SRAM's
edge, none along a shared edge, and no ``NW.b1`` marker (run 14's abutted
SRAMs had 260). Outside the SRAMs the deck found only its density and fill
rules (``M1.j`` to ``M5.j``, ``TM1.c``, ``TM2.c``, ``M1Fil.h`` to
``M5Fil.h``, ``AFil.g``, ``AFil.g2``), judged over the die on a GDS
without fill; no spacing, width or enclosure marker.

``make signoff`` in one piece (run 31b)
---------------------------------------

``make signoff THREADS=12`` of commit 9388a8b ran in a clean worktree of
the commit with an empty build folder, from synthesis through the routed
sign-off run, the ECO stage and the sign-off run on the ECO's database, in
one piece: 13,881 s (3 h 51 min) by the wrapper's clock, at a lower
priority beside run 31a for its first 85 minutes. It exited with make's
status 2 because the last sign-off run ended SIGNOFF FAIL, which stops
``make`` before its own checks; those ran next with ``make <check>`` at 2
threads on its database. Stage times from the files' times: synthesis 3
minutes, scan replacement and floorplan under a minute, placement 12, the
tree stage 24, global routing 24, detailed routing with two antenna rounds
65 (19 router iterations; 85 nets and 181 diodes, then 10 and 15, then
none), final stage and streaming 5, routed sign-off 29, ECO 41 and
streaming 3, last sign-off 27.

=====================================  ===========  ===========
figure (slow corner unless named)      30a          31b
=====================================  ===========  ===========
tie cells added by the tree stage      --           445
setup after the tree (ns)              -0.042 /     -0.004 /
                                       -0.091       -0.007
hold after the tree, slow / fast (ns)  -0.024 /     +0.114 /
                                       -0.008       +0.020
tree latency mean, skew (ns)           2.978,       2.980,
                                       0.219        0.288
hold cells added by the tree stage     --           1,240
latency mean, skew on global routes    3.131,       3.141,
(ns)                                   0.342        0.339
global route, setup at the end (ns)    -0.536 /     -0.623 /
                                       -44.9        -70.2
global route, hold at the end, slow /  +0.068 /     +0.102 /
fast (ns)                              +0.003       +0.016
overflow                               0            0
flow's extraction of the routed        -0.557 /     -0.766 /
design, setup (ns)                     -2.610       -20.7
flow's extraction, hold slow / fast    -0.019 /     +0.029 /
(ns)                                   -0.042       -0.021
=====================================  ===========  ===========

With the capacitance of each corner the flow's own extraction of the
routed design now reads what sign-off reads: -0.766 ns and -0.021 ns at
fast against sign-off's -0.766 ns and -0.021 ns. The global route's
-0.623 ns lies 0.143 ns from sign-off's routed figure (run 30a: 0.367 ns),
within the 0.15 ns that the estimate is held to; hold at global route
(+0.016 ns fast) is 0.037 ns from it. The tree's skew rose to 0.288 ns
after repair (0.219 ns in 30a) on one tail of the flip-flops behind two
enabled gates; its cause was not read.

=====================================  ===========  ===========  ===========
sign-off figure                        30a, routed  31b, routed  31b, ECO
=====================================  ===========  ===========  ===========
setup WNS, slow (ns)                   -0.903       -0.766       -0.654
endpoints missing setup, TNS (ns)      174, -30.5   125, -20.6   87, -15.9
hold WNS, func fast (ns), endpoints    -0.032, 23   -0.021, 20   -0.019, 4
hold WNS, shift fast (ns), endpoints   -0.032       -0.021, 16   -0.007, 1
clock pins over 150 ps at typical      243          211          0
data pins over slew or capacitance     47, 0        0, 0         0, 0
limits, slow
antenna, DRC, routing, recovery, port  pass         pass         pass
skew, fanout, port buffers, power,
IR, equivalence, RTL, gatesim
LVS                                    pass         1 short      1 short
                                                    (below)      (below)
checks passed                          25           25           25
=====================================  ===========  ===========  ===========

The ECO: no shared tie net was left; 95 clock drivers with 0.22 ns or more
at flip-flops (2 buffers resized, 93 fine gates buffered); 38 nets kept
from design repair for their diodes, which then added 7 buffers on 6 nets;
setup repair on the routed sign-off's SPEF from -0.766 to -0.105 ns (127
cells resized, 71 pin swaps, no buffer: RSZ-0075 as in 31a); hold repair
83 buffers, from -0.028 to +0.030 ns; 701 nets routed again, none left
with a violation and no antenna. Its own extraction read -0.654 / -15.9 ns
and hold +0.062 ns slow, +0.026 ns fast. Sign-off then read setup
-0.654 ns (the same), hold -0.019 ns fast on 4 endpoints from the input
``smp_e1_data[0]`` to ``u_sample_e1.word[0]``, an input port path that
the ECO's own extraction read at +0.026 ns or more (the difference was not
traced), and -0.007 ns in shift mode on one chain
link from ``scan_in[5]``. Clock slew, slew, capacitance and fanout pass at
every corner, and sign-off asks to remove their pending rows, which this
record's commit does.

The worst setup paths after the ECO:

::

    -0.654  u_combiner.entry_state[10] -> u_combiner.sp_req[1]
            combiner control, as in 31a; 87 endpoints, all in u_combiner

``runs/signoff.csv`` holds the figures of this last sign-off run for
setup, hold, endpoints and exceptions (renewed with ``--only slack,
constrained, exceptions --record`` on the same database, 8.6 minutes at 12
threads) and those of run 30c for the rest, which the run compared within
2% (power 52.48 mW, cell area 2,158,000 um2, wire 9.406 m).

Own checks on run 31b's ECO database (``make <check> DB=...`` at 2
threads):

======================================  ==================================
check                                   result
======================================  ==================================
scan flush                              pass, 8 of 8 chains
scan flush on a swapped chain           fails, as it must
four-state reset check                  pass
clock gating                            97.3% (15,402 of 15,833)
clock pins                              pass, 21,215 pins reach a port
power ratios at typical, 20,000 cycles  idle 17.1%, four E1 32.2%,
                                        against 15% and 30% (fail);
                                        58.84, 10.04 and 18.97 mW, clock
                                        cells 31.08, 6.30 and 10.69 mW
floorplan and scan check                68 of 69; utilization 0.648
                                        against at most 0.591 (fail)
======================================  ==================================

By class (workload / idle / four E1, mW): clock buffers 21.61 / 5.62 /
8.32, clock gates 9.47 / 0.68 / 2.37, registers 19.40 / 2.83 / 5.64, logic
8.36 / 0.91 / 2.64.

A short that sign-off's extraction makes
----------------------------------------

Sign-off's LVS on run 31b's routed design reported one short, between
``_069373_`` (``u_lane_l5_1.logic_5224/Y``) and ``_074014_``
(``u_lane_l5_1.logic_5225/Y``). Both nets end on ``u_lane_l5_1.logic_5226``
(``sg13g2_nor3_1``), on its inputs B and C, whose Metal1 pins lie 0.2 um
apart; the router reached each through a Via1 cut, and the two cuts stand
0.22 um apart, the kit's least Via1 space. Sign-off's DRC and the router's
check pass there.

* KLayout's connectivity of Metal1 to Metal4, their cuts, Cont and GatPoly,
  on the GDS that sign-off's LVS extracted (clipped to 18 by 24 um around
  the cell and flattened, text dropped), keeps the two nets apart, and each
  net's shapes are exactly the routes of the DEF.
* Magic with the kit's technology file, run as sign-off runs it on the same
  clip, joins them. Taking the layers out one at a time, only removing
  Via1 parts them; removing Metal1 or Metal2 does not. On a layout of two
  cuts alone with their metal, Magic joins two Via1 cuts 0.22 um apart and
  keeps cuts 0.23 and 0.26 um apart separate: its input merges cuts at the
  least space into one contact.

The layout is within the rules, and the short is the extraction's. The
``lvs`` item stays open in ``signoff/pending`` with a reason that starts
with ``tool:``, and ``make short-probe`` stands in for it: it clips the
window of a case file in ``tests/cases/short_probe/``, connects the routing
layers with KLayout, and fails when two named nets are joined or cannot
decide when a point lies on no shape or one net's points come apart
(``make short-probe-bad`` shows the three outcomes on a small layout and
runs in CI). On run 31b's ``6_final.gds`` it passes for the two nets.

Power in idle, by class (run 30c)
---------------------------------

Run 30c's idle power (10.21 mW at typical on its own extraction), summed
by cell name from the power check's per-cell listing, shows where the
idle figure comes from:

====================================================  ========  =======
cells                                                 mW        cells
====================================================  ========  =======
472 flip-flops clocked in idle (above 1 uW each)      2.68      472
trees of the gates tied open for them (``*free*``)    2.49      124
trunk from the clock port to the unit gates           1.54      45
(``*root*``)
balancing cells under open gates                      0.51      3,131
unit gates open in idle and their trees               0.92      142
(``unit_6``, ``unit_5``, ``unit_2``)
other clock cells                                     0.86      7,540
logic                                                 0.98      --
====================================================  ========  =======

The flip-flops clocked in idle and the trees of the gates tied open take
half of the idle power. Most of them run free: the enable registers that decide a cycle ahead
whether their unit's gate opens, spread through every unit (the E1 state
port's banks 20, the sample inputs' idle counts 21, the lanes'
``offset_count``, ``active``, ``restart_seen``, ``dump_here`` and more),
and each region's gate tied open drives a tree over the whole region to
reach them. Hanging them on the nearest unit gate's input net instead of a
tree of their own, or gating the enable registers of units that are off
by a slower condition, is where the idle ratio can come down.
