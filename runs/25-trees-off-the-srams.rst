Run 25: clock trees that keep off the SRAMs
===========================================

Run 25 builds the tree again with gate copies and tree nets that do not
reach across an SRAM, and tries a placement region for the measurement
FIFO. Every run here ran a working copy of the stage scripts directly, at
the thread count given; the tree and global-route scripts of runs 25d and
25e are those of the commit that lands with this record.

Why the tree's skew rose on the global routes
---------------------------------------------

On run 24g's global routes the tree's skew over the core clock's
flip-flops was 1.32 ns at the slow corner, against 0.20 ns on the tree
stage's estimate, and the worst setup path of run 24h launched 2.27 ns
after its capture clock. The guides of run 24g's clock nets (read from its
database saved after setup repair) give the cause: eleven tree nets had
sinks both north and south of the middle SRAM pair within the pair's
width. The SRAMs block Metal1 to Metal4, and of the clock layers only
Metal4 runs vertically, so such a net has no way across the pair and
detours round one of its ends, which the tree stage's Steiner estimate does
not see. The worst were four leaf nets under a combiner unit gate copy that
drove fine gates 500 um apart on either side of the pair, two nets of the
copy ``core_clk_unit_1_split1`` (the late branch of run 24h's worst path,
with 0.54 and 0.58 pF on its nets), and level-4 nets of the trunk.

What changed
------------

* Every split of a clock gate's or a tree net's sinks into groups (fine
  gate copies, unit gate copies, the unit gates over fine gates and the
  fanout buffers) first parts a group at any SRAM that lies between its
  sinks, that is with sinks above and below it inside its width, and only
  then halves by place (``sram_between`` in ``flow/lib/clock.tcl``).
* The core clock's trunk starts from one buffer for each part of its sinks
  so parted (``part_clock_roots``): 69 unit gate copies south of the pair
  and 27 north of it on run 24e's placement. Each part's buffer is a
  ``sg13g2_buf_16``, since the tree builder skips a net that one of its own
  buffers drives (CTS-0105, met in the first try of run 25a), and the
  tree builder builds one tree for each part.
* After the tree is built, the parts' buffers go back to the clock pin
  beside the entry buffer, and the repeaters that the tree builder put
  between them go, so that each part's long wire is a two-pin net of its
  own with a way round the SRAMs that the estimate measures correctly.
  Left at the parts' centres (runs 25a and 25b), one net from the entry
  reached both parts: on run 25a's global routes it carried 0.83 pF, and
  the south part's clock arrived 0.95 ns after the north part's. In run
  25c the parts' buffers did not move, because a repeater of the tree
  builder sat between them and the entry; the proc now removes such
  repeaters and moves the buffers it finds through them.
* The global-route stage writes the tree report on the first global
  routes' parasitics (``6_groute_tree.txt``, slow and fast).

Runs
----

==========  ===================  ===============================  =========
run         placement            tree                             threads
==========  ===================  ===============================  =========
25a         24e                  parted; parts' buffers at the    8
                                 parts' centres
25b         FIFO region 200 x    as 25a                           6
            260 um (full)
25c         25b's                parts' buffers meant to move to  6
                                 the pin, not moved
25d         FIFO region 340 x    parts' buffers at the pin        8
            260 um
25e         24e                  as 25d (the stage of this        6
                                 commit)
==========  ===================  ===============================  =========

FIFO region (runs 25b and 25d)
------------------------------

On run 24e's tree the worst setup path ran from the stream's ready input
into the measurement FIFO (-0.606 ns), whose cells spread over 960 x 700 um
of the south centre, 600 to 1,500 um from the east pins. Runs 25b and 25d
fenced the FIFO's 833 cells next to the east column for the first two
placement passes. Run 25b's region (200 x 260 um) was smaller than the
FIFO's cells (52,810 um2 in 52,000 um2); run 25d's (340 x 260 um) held
them at 0.60. Both took the ready path out of the twenty worst paths of the tree
stage's report, and run 25d's placement passed the floorplan check (utilization
0.576). Both global routes ended with overflow:

::

  [ERROR GRT-0116] Global routing finished with congestion.

after the 50 extra iterations, in 38 and 45 minutes (the first route of
run 25a, on run 24e's placement, needed 27 iterations and 14 minutes and
ended without overflow). Run 25d's route left 16 overflows, Metal4
8, Metal5 7 and Metal3 1, in four places south and north of the middle
pair, with 13.30 m of wire against 12.46 m for run 25a on run 24e's
placement; where the extra wire lies was not traced. The region is
therefore not kept: placement at this commit is that of run 24e, and the
ready path stays open.

==================================  ===========  ===========  ===========
figure (slow corner)                24e          25b          25d
==================================  ===========  ===========  ===========
FIFO 5% to 95% span, x (um)         907 to       1,509 to     1,492 to
                                    1,868        1,995        1,966
FIFO 5% to 95% span, y (um)         185 to 888   207 to 483   211 to 506
placement setup WNS / TNS (ns)      -0.447 /     -0.640 /     -0.457 /
                                    -1.159       -0.671       -7.938
tree setup WNS / TNS (ns)           -0.606 /     -0.813 /     -0.540 /
                                    -1.963       -1.221       -7.044
first global route                  no           overflow     overflow
                                    overflow     (25c)
==================================  ===========  ===========  ===========

Run 25d's worst paths after placement and after the tree are requests of
the E6 lane in the north-west to the code port, answered into the E1 lane
of the south-west in the same cycle (``u_lane_e6_0.chip_req_valid`` to
``u_lane_e1_0.chip_pending[5]``, -0.540 ns after the tree).

Tree figures
------------

``runs/25-clock-gates.png`` shows the 5,406 clock gates of run 25e's tree
by unit, with the clock root buffers; the placement is run 24e's
(``runs/24-placed-units.png``).

The tree stage's report on each saved database, with parasitics estimated
from placement:

=====================================  ========  ========  ========  ========
figure (slow corner, after the tree)   24e       25a       25d       25e
=====================================  ========  ========  ========  ========
balancing cells                        2,994     3,101     2,825     3,046
longest run of balancing cells         3         4         4         4
clock nets over 8 sinks                0         0         0         0
mean latency, flip-flops behind two    3.435     3.422     3.328     3.299
gates (ns)
latency over all ``core_clk``          3.351 to  3.323 to  3.241 to  3.193 to
flip-flops (ns)                        3.549     3.556     3.447     3.420
setup WNS (ns)                         -0.606    -0.663    -0.540    -0.710
setup TNS (ns)                         -1.963    -1.674    -7.044    -1.939
hold WNS slow / fast (ns)              +0.005 /  +0.026 /  +0.082 /  +0.026 /
                                       +0.009    +0.020    +0.017    +0.016
hold cells                             1,238     1,190     1,315     1,201
=====================================  ========  ========  ========  ========

Run 25e, the tree stage of this commit on run 24e's placement (6 threads,
41 minutes beside other runs), gives 0.23 ns of skew on the estimate
(0.20 ns for run 24e) and 0.14 ns less latency. Its worst paths are those of run 24e, the combiner's sample-port
request from its own channel table (``u_combiner.entry_state[2]`` to
``u_combiner.sp_req[1]``, -0.710 ns, the same logic that run 24e reached
from the register file's ``ch_restart``), the stream's ready input
(-0.581 ns) and a unit gate's OR enable from ``u_combiner.rec_valid``
(-0.138 ns). The own scripts passed on run 25d's tree, whose scripts are
those of this commit: the scan flush of all 8 chains, the four-state reset
check, 97.3% of the flip-flops behind an enabled gate and every clock pin
traced to a clock port (each ``make <check> DB=...`` at 2 threads); they
were not run on run 25e's tree.

Power on run 25d's tree (``scripts/power_ratios.sh``, 4 threads,
parasitics estimated from placement, typical corner, standard cells only):

================  ===========  ===========
run (mW)          24e          25d
================  ===========  ===========
workload          51.100       51.763
idle              6.969        7.664
four E1           15.155       15.812
idle / workload   13.6%        14.8% (at most 15%)
four E1 /         29.7%        30.5% (at most 30%)
workload
================  ===========  ===========

The four-E1 ratio fails by 0.5 points on run 25d. In idle the clock
buffers rose by 0.63 mW (``units.txt``): the trunk by 0.13 mW (the two
parts' wires from the clock pin), and the clock buffers of the code port
(+0.24 mW), the register file and ring node (+0.15 mW), the E6 lanes
(+0.12 mW) and the ring ports (+0.10 mW), while the FIFO's fell by
0.23 mW. Run 25e's tree, on the placement of this commit, was not
measured.

Global route
------------

Run 25a's global route (8 threads), on the tree whose parts' buffers sat
at the parts' centres, read the tree on the first routes' parasitics:

==============================================  ===========  ===========
``core_clk`` latency on the global routes (ns)  24g          25a
==============================================  ===========  ===========
slow corner, all flip-flops                     3.313 to     3.264 to
                                                4.632        4.124
skew, slow                                      1.318        0.860
skew, fast                                      1.032        0.639
setup WNS before repair                         -6.308       -6.230
setup WNS after design repair and a second      -3.679       -3.239
full route
==============================================  ===========  ===========

Its worst path after the second full route shows the rest of the skew: the
entry's net to the two parts' buffers carried 0.826 pF, and the stage of
the south part's buffer took 1.83 ns with its input wire, against 0.88 ns
for the north part's (``u_combiner.sp_req[2]`` to
``u_state_port_e6.bank[0].access_addr[0]``, -3.239 ns). The run was
stopped there, and the parts' buffers now go to the clock pin (runs 25d and
25e).

Run 25e's global route (the global-route stage of commit ed406fd, 8 threads,
beside the CI run of that commit) routed the tree of this commit without
overflow (27 extra iterations, 15 minutes). The figures to the end of its
setup repair, 43 minutes in:

==============================================  ===========  ===========
figure on the global routes                     24g          25e
==============================================  ===========  ===========
``core_clk`` latency, slow (ns)                 3.313 to     3.056 to
                                                4.632        4.028
skew, slow / fast (ns)                          1.318 /      0.972 /
                                                1.032        0.752
mean latency, flip-flops behind two gates,      --           3.275
slow (ns)
setup WNS / TNS before repair (ns)              -6.308 /     -6.061 /
                                                -924.1       -847.3
after design repair and a second full route     -3.679 /     -2.666 /
                                                -534.5       -393.8
after setup repair                              -2.324 /     -2.534 /
                                                -90.5        -55.2
hold WNS / TNS before hold repair, slow (ns)    -0.697       -0.142 /
                                                             -0.160
hold WNS / TNS before hold repair, fast (ns)    -0.835       -0.229 /
                                                             -2.796
hold buffers at this stage                      87           189
==============================================  ===========  ===========

Run 24g's record gives one total for hold before repair, -75.6 ns; run
25e's worst hold before repair is a quarter of run 24g's. On the worst
setup path the south part's first tree buffer now switches 0.24 ns after
the north part's (1.03 ns on run 25a's routes). The skew left on the
global routes comes from single branches: against the tree stage's
estimate, the unit gate copies ``core_clk_unit_2_split1`` (+0.46 ns),
``u_lane_e1_0.u_clock_gate.u_gate_split7`` (+0.32 ns) and
``core_clk_unit_1`` (+0.30 ns) run late and ``core_clk_unit_4_split4`` and
``core_clk_unit_5`` (-0.18 ns) early; their nets were not traced. The tree
still has leaf nets of up to 1,270 um with seven sinks.

The worst setup paths after setup repair are cross-die wires into the
state ports under the middle pair and the combiner's request logic:

::

  -2.534  u_lane_l5_0.source[2] -> u_state_port_l5.bank[0].access_data[2]
          (L5 lane in the west column to the L5 state port's write data)
  -1.311  u_regs.ch_restart[5] -> u_combiner.sp_req[1]
  -0.700  u_combiner.taps[369] -> u_combiner.carrier_e1[30]

After the second full route, the worst path was the combiner's request to
the E6 state port (``u_combiner.sp_req[2]`` to
``u_state_port_e6.bank[0].access_data[15]``, -2.666 ns), with a drive-1
cell driving 0.317 pF and a 2.95 ns slew on a net that the full route had
lengthened after design repair. The stage went on to its final full route,
design repair, antenna repair and reports after this record was written;
those figures are not in this record.
