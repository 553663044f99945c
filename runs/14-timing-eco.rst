Timing ECO on the routed design
===============================

The ECO stage of commit 32eabd2 (``make eco``, 8 threads) took the final
database of run 12 and the slow and fast parasitics of run 12's sign-off
run. It renamed the two nets that sign-off had left unannotated, repaired
long clock wires, slew, capacitance and fanout, sized cells for setup,
added delay cells for hold with the test controls free, and routed again
only the nets whose cells had changed. Two earlier attempts stopped in the
repair:

::

    [ERROR GRT-0703] No segment was found in the routing that connects to the pin position.

The first came after rebuffer chains were removed from routed nets, so the
stage no longer removes buffers. The stage took 45 minutes.

=====================================  ====================================
step                                   result
=====================================  ====================================
clock nets                             1 long wire, 1 buffer
design rules                           307 nets repaired, 97 cells resized,
                                       47 buffers
setup, slow corner                     -2.946 ns after the design repair,
                                       -2.084 ns after 818 resized cells
                                       and 314 pin swaps
hold, both corners                     3,376 endpoints, 2,727 delay cells,
                                       -0.107 ns left
incremental detailed route             6,922 nets, 36,632 violations in
                                       the first pass, 0 after the sixth
antennas after the route               64 nets break the rule (no repair
                                       round in this stage)
flow's own extraction                  setup -2.024 ns, hold -0.096 ns
                                       (slow) and -0.421 ns (fast)
=====================================  ====================================

Sign-off
--------

``signoff run -D build=build/route -D stage=6_1_eco -j 8 --record`` judged
the ECO's database and GDS in both modes at all three corners, with the
kit's extra design rules left to the release (the configuration committed
with this record). A first attempt of this run was killed by the kernel for
lack of memory while run 12 was still running its extra rule decks, and
both were stopped and this one started again alone. It took 23 minutes:

::

    FAIL  antenna      0 of 1 items passed, 123 s
    FAIL  electrical   0 of 19 items passed, 484 s
    FAIL  slack        31 of 39 items passed, 490 s
    FAIL  clocks       11 of 16 items passed, 746 s
    PASS  drc          3 of 3 items passed, 1381 s
    PASS  rtl          6 of 6 items passed, 1382 s
    figures: ... cell_area_um2=2.1446e+06 wire_length_um=9.0061e+06 power_mw=61.666 period_ns=7.3 setup_slack_ns=-2.3726 hold_slack_ns=-0.7557 ...
    SIGNOFF FAIL tisdale_trk (not signed off): 25 passed; failed: antenna, slack, clocks, electrical; not applicable: frozen, rebuilt, levels, faults, record

Every other check passed: lock, design, size, bench, structure, placement,
crossings, equiv, grid, coverage, macros, parasitics, gatesim, corners,
power, constrained, exceptions, sdc, routing, lvs, ir, mutants, drc, rtl
and goals. Every failed item now stands in ``signoff/pending``, which this
run predates, so its verdict is FAIL. The failed checks alone, run again on
the same database with the new pending list, are all open:

::

    OPEN  antenna      0 of 1 items passed, 101 s
    OPEN  electrical   0 of 19 items passed, 311 s
    OPEN  slack        31 of 39 items passed, 312 s
    OPEN  clocks       11 of 16 items passed, 487 s
    SIGNOFF PARTIAL tisdale_trk (not signed off): 0 passed; open: antenna, slack, clocks, electrical; ...

=====================================  ===============  ===============
figure                                 run 12           run 14 (ECO)
=====================================  ===============  ===============
setup, slow, functional (ns)           -3.941 / -740.1  -2.373 / -566.3
setup endpoints missing                1,271            1,148
hold, worst of all corners (ns)        -1.054           -0.756 (shift)
hold endpoints missing, fast, func     2,880            99
recovery, slow (ns)                    met              -1.414
removal, fast (ns)                     -0.291           met
slew, slow: pins over                  550              311
capacitance, slow: pins over           250              190
clock pins over 150 ps (typical)       96               93
nets without parasitics                2                0
antenna nets                           0                64
power and IR drop                      not run          pass (IR 0.07%)
=====================================  ===============  ===============

The ECO took hold from thousands of misses to about a hundred, and setup
from -3.9 to -2.4 ns, but left most of what the wire loads cost. The
reset's recovery paths got worse: the design repair resized and buffered
the reset tree, and its new branches have no extracted wires until they
are routed. Its incremental route also broke the antenna rule on 64 nets,
which the stage does not repair yet.

The design rule check counts no marker, and notes that it does not look
inside the kit's SRAMs. The deck's raw markers where SRAMs meet (run 12)
are all within that region and are not counted.

The own scripts on the ECO's database:

::

    SCAN FLUSH PASS
    scan-flush-bad: the flush failed on the bad input, as it must
    RESET CHECK PASS       (RTL, synthesized and 6_1_eco netlists)
    PASS  14664 of 15407 flip-flops behind clock gates (95.2%), target at least 90%

    run             total   internal  switching    leakage  clock cells  annotated
    workload       67.490     47.211     20.247     0.0322       41.918     100.0%
    idle           25.153     18.662      6.460     0.0317       19.690     100.0%
    e1_four        32.891     23.673      9.186     0.0320       23.732     100.0%

    idle     / workload   37.3%, limit 15%  FAIL
    e1_four  / workload   48.7%, limit 30%  FAIL

The floorplan and scan check, written for the placed database, passed its
67 items there and failed on the ECO's database:

::

    FAIL  utilisation 0.645 of the area outside the keep-out lies between 0.53 and 0.609
    FAIL  no routed signal wire, whose place this check cannot read
    FAIL  chain 0 runs 207 flip-flops on core_clk from scan_in[0] to
    FAIL  every scan flip-flop is on a chain (14898 left out)

Repair, the tree and the ECO took the cells from 0.562 to 0.645 of the
area outside the keep-out. The check now leaves the fill out of that
figure. It cannot read a routed wire's bounding box from Tcl, so it fails
on any routed database, and its chain walk stops at the delay cells that
hold repair put on the chains, which the scan flush follows.
