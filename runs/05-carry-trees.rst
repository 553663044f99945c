Carry trees and setup repair at placement
=========================================

Run 04 missed by 0.944 ns on adders that synthesis had left about 50 gates
deep. Two changes went into the next runs. Synthesis maps every carry tree
in a parallel-prefix form before ABC, and placement ends with a setup
repair (resizing and buffering with a 0.05 ns margin) and a second
legalization. Two prefix forms were placed from the same RTL (commit
b827131) and floorplan.

=================  ===========  ============  ===============  =========  ========
carry tree         commit       synth cells   area with scan   WNS (ns)   TNS (ns)
=================  ===========  ============  ===============  =========  ========
Brent-Kung (04)    b827131      91,026        1,669,798        -0.944     -68.890
Kogge-Stone        3351673      94,854        1,693,044        +0.067     0.000
Han-Carlson        6fbed89      91,465        1,673,942        +0.030     0.000
=================  ===========  ============  ===============  =========  ========

Before its repair the Kogge-Stone placement stood at -0.901 ns on 174
endpoints, and the repair cleared them with 42 larger cells and 20 buffers:

::

    [INFO RSZ-0094] Found 174 endpoints with setup violations.
        final |       0 |      42 |       20 |      0 |    14 |    +0.0% |    0.066 |        0.0 |        0.0 |      0 |
    setup at slow: worst slack 0.067 ns, total negative slack 0.000 ns

The Han-Carlson placement, which the flow now uses, ends with:

::

    setup at slow: worst slack 0.030 ns, total negative slack 0.000 ns
    14664 of 15407 flip-flops behind clock gates (95.2%)

Kogge-Stone trees put the synthesized netlist at 94,852 cells by the size
check's count, above its bar of 93,000 (1.5 times the 62,000 planned). Han-
Carlson trees have half the prefix cells at one more level, and stay below
it. Placement of the Brent-Kung netlist with the same setup repair was
started for comparison and stopped after ten minutes in its first repair
pass at -0.944 ns, so it gave no figure.

The outline from the plan's formula is 2,481.60 x 1,772.82 um at 53%
utilization of the area outside the keep-out. After placement the
utilization is 0.562, within the 15% that repair and tie cells may add.
``signoff run --early`` on the Han-Carlson placement gave:

::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  exceptions   3 of 3 items passed, 132 s
    PASS  constrained  19 of 19 items passed, 132 s
    PASS  sdc          21 of 21 items passed, 132 s
    SIGNOFF PARTIAL tisdale_trk (not signed off): 4 passed; not applicable: placement

The floorplan and scan check passed all 66 of its items on it, and failed
on the same database with the E1 ring moved into the keep-out, as it must:

::

    FAIL  no instance in the keep-out u_ring_e1.u_macro
    FAIL  rings on the north edge
    FAIL  rings east of the keep-out in band order e1, e6, l5
    FAIL  u_ring_e1 has 80 um of core in front of its south pins
    check-floorplan-bad: the check failed on the bad input, as it must

The same checks passed on the Kogge-Stone placement. The picture
``placed.png`` shows the Han-Carlson placement (cell density in blue, SRAMs
dark, the keep-out orange).
