Experiment: clock nets on Metal4 and Metal5 at global route
===========================================================

Run 12 found the clock latency 0.3 to 0.6 ns higher at global route than
the tree stage had estimated, and spread further. An experiment routed the
tree of run 09 globally a second time with the clock nets held to Metal4
and Metal5, whose resistance per micron is a quarter of Metal2's, and the
signal nets on Metal2 to Metal5 as before. It ran the global route of
commit 93d9311's stage script with that one change, from a scratch script
at 6 threads, with no repair, and compared the mean clock arrival at the
flip-flops by the number of clock gates above them (slow corner). The
Metal2 to Metal5 latencies were read on run 12's global-route database,
after its setup repair, which left the clock nets as they were.

=============================  ==========  ==================  ==================
flip-flops                     tree stage  global route,       global route,
                                           clocks Metal2 to 5  clocks Metal4 to 5
=============================  ==========  ==================  ==================
ungated (713)                  5.572       5.866               5.392
behind one gate (3,059)        5.540 to    6.050 to 6.257      5.712
                               5.683
behind two gates (11,437)      5.401       5.884               5.383
=============================  ==========  ==================  ==================

=============================  ==================  ==================
before repair (ns)             clocks Metal2 to 5  clocks Metal4 to 5
=============================  ==================  ==================
setup, slow                    -4.035              -3.390
hold, slow                     -0.608              -0.397
hold, fast                     -0.608              -0.475
=============================  ==================  ==================

With the clocks on the upper layers the latency stayed within 0.2 ns of
the tree stage's estimate, and both setup and hold came out better. The
stage scripts do not use this yet. The tree stage's own estimate should
then take the same layers' resistance, so that the tree is balanced for
the wires it will get.
