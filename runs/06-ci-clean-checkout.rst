CI on a clean checkout
======================

``.ci/run`` was run on a fresh clone of commit 15e0d4d, with an empty home
folder and no environment but the system path, on the 15-core machine
while other flow runs shared it. Every step passed in 26 minutes.

::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  design       14 of 14 items passed, 2 s
    PASS  bench        16 of 16 items passed, 35 s
    PASS  coverage     3 of 3 items passed, 47 s
    PASS  mutants      2 of 2 items passed, 285 s
    91465 cells without 0 buffers, 1673942 um2 of standard cells with scan
    setup at slow: worst slack 0.030 ns, total negative slack 0.000 ns
    PASS  exceptions   3 of 3 items passed, 123 s
    PASS  constrained  19 of 19 items passed, 123 s
    PASS  sdc          21 of 21 items passed, 123 s
    floorplan check passed
    check-floorplan-bad: the check failed on the bad input, as it must
    real    26m11.079s

The placed slack and the outline equal those of run 05 at 8 threads, so
the flow repeats exactly at its pinned thread count. Synthesis and placement
take about 20 of the 26 minutes.
