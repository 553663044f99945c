Runs 27 to 29: the first detailed route of the current flow, and global-route detours
=====================================================================================

Run 27 takes run 26e's global routes through detailed routing, then reads
why the global-route stage ends 0.6 ns below what detailed routing gives.
Run 28 is the global-route stage with less of each layer held back, and run
29 the tree stage with a clock wire estimate that leaves the vias out.

The machine that ran them was replaced before any of their databases, logs
or reports were copied off, so the figures below are those read from the
logs while the runs went on, and the runs that had not ended then (the
ECO and sign-off of run 27, the detailed route of run 28, the hold repair
of run 29 and its global route) have no result. Nothing here was judged by
sign-off.

Runs
----

========  ======================================  ================================  =======
run       what ran                                flow                              threads
========  ======================================  ================================  =======
27a       detailed route, antenna rounds and      16bb33d (stages of 4ebdbdd) on    8
          final stage of run 26e's global routes  run 26e's database
27b       probes on run 26e's database (fresh     working copies, not flow stages   2 to 4
          global routes, layer adjustments)
28        global-route stage on run 26b's tree    1ef90ec (Metal2 0.55, Metal3      6
                                                  0.2, Metal4 0.1, Metal5 0.0)
28r       detailed route of run 28                1ef90ec                           8
29        tree stage on run 26c's placement       1ef90ec with the clock wire       8
                                                  estimate of Metal4 and Metal5
                                                  alone
========  ======================================  ================================  =======

Detailed route of run 26e (run 27a)
-----------------------------------

The detailed router cleared every violation in eight iterations (74
minutes, with the machine oversubscribed by other runs):

==========  ======  ======  ======  ===  ===  ===  ===  ===
iteration   0       1       2       3    4    5    6    7
==========  ======  ======  ======  ===  ===  ===  ===  ===
violations  48,241  12,983  11,972  242  9    2    2    0
==========  ======  ======  ======  ===  ===  ===  ===  ===

The antenna rounds found 55 nets over a ratio after the route, placed 96
diodes, found 3 nets after the first round and none after the second.
Timing of the final stage with OpenROAD's own extraction, against the end
of the global-route stage on the same cells:

=====================================  ==============  ==============
figure (slow corner)                   26e, global     27a, routed
                                       route
=====================================  ==============  ==============
setup WNS / TNS (ns)                   -1.047 /        -0.448 /
                                       -77.0           -4.459
hold WNS slow / fast (ns)              +0.059 /        -0.015 /
                                       +0.010          -0.037
=====================================  ==============  ==============

::

    -0.448  u_combiner.entry_state[15] -> u_combiner.sp_req[1]
    -0.414  u_combiner.state_tau[0] -> u_combiner.code_carry[2]
            net39638, detoured; the o21ai_1 after it 1.366 ns
    -0.382  u_combiner.code_shift[6] -> u_combiner.code[79]

Detailed routing thus came out 0.6 ns better than global routing on the
same cells, against the bar of about 0.15 ns between the global-route
figure and sign-off's. The sign-off run on this database and the ECO
after it did not end before the machine was replaced.

Why global route reads worse (run 27b)
--------------------------------------

A fresh global route of run 26e's final database read -0.888 / -78.3 ns
(the stage's last report, -1.047 ns, carried a net whose 0.509 pF the
final route had since shortened), and the placement estimate of the same
cells -0.028 / -0.036 ns. The difference lies in the routes, not in the
cells:

* Net ``net29934``, an operand of 1 mm from ``u_combiner.small_a[51]`` to
  ``u_combiner.small_unit[1].a_q[15]``, has 2,412 um of guides that run
  through the channel between the middle SRAMs at y of about 1,051 um.
  Horizontal guide demand had filled the combiner's columns.
* Global routing's ``-critical_nets_percentage 30`` changed little
  (-0.955 / -73.6 ns).
* Metal3 0.25 and Metal5 0.0 in place of 0.35 and 0.1: -0.688 / -64.8 ns.
* Metal2 0.55, Metal3 0.2, Metal4 0.1 and Metal5 0.0: -0.588 / -56.1 ns;
  the operand net's guides shrink to 1,022 um.
* ``repair_design -max_wire_length 600``: worse (-1.698 ns).

The median skew (capture less launch) on the violating paths was -0.37 ns.
After global routing the unit gates' latencies came out 0.004 to 0.215 ns
earlier than the tree stage's estimate (median 0.137 ns), the farther
south, the earlier (correlation with the gate's y of 0.56). The clock wire
estimate takes 1.623e-3 ohm per um, in which the routed vias of data nets
are folded, about four times the resistance of Metal4 and Metal5 wire
alone; a long trunk wire is therefore estimated too slow, and the tree
stage balances the far branches against a delay that the routed tree does
not have.

Global-route stage with less held back (run 28)
-----------------------------------------------

Commit 1ef90ec sets Metal2 0.55, Metal3 0.2, Metal4 0.1 and Metal5 0.0.
Its global-route stage on run 26b's tree ran in 34 minutes:

=====================================  ===========  ===========
figure on the global routes (slow)     26e          28
=====================================  ===========  ===========
setup before repair (ns)               -2.854 /     -2.042 /
                                       -574.1       -321.4
after design repair                    -1.702 /     -1.118 /
                                       -385.3       -238
after setup repair                     -1.606 /     -1.606 /
                                       -65.9        -39.2
setup at the end (ns)                  -1.047 /     -0.623 /
                                       -77.0        -39.6
hold at the end, slow / fast (ns)      +0.059 /     +0.067 /
                                       +0.010       +0.015
overflow, antenna violations           0, 0         0, 0
wire                                   12.26 m      11.80 m
layer usage M2, M3, M4, M5             --           62%, 57%,
                                                    32%, 27%
``core_clk`` skew, latency mean (ns)   --           0.374, 3.175
=====================================  ===========  ===========

After setup repair a ``sg13g2_nand4_1`` that repair had moved kept a
1.99 ns slew; the last design repair of the stage cleared it. The worst
paths at the end:

::

    -0.623  u_combiner.entry_state[15] -> u_combiner.sp_req[1]
    -0.485  u_combiner.op_selected[6] -> u_combiner.op_gap[11]

The setting landed as commit 1ef90ec. Its detailed route (run 28r) had
reached iteration 0 (59,246 violations) when the machine was replaced.

Clock wire estimate without vias (run 29)
-----------------------------------------

Run 29 ran the tree stage on run 26c's placement with the clock nets
estimated at 4.382e-4 ohm per um (Metal4 and Metal5 wire alone) and the
same capacitance:

=====================================  ===========  ===========
figure at the tree stage (slow)        26b          29
=====================================  ===========  ===========
``core_clk`` latency mean (ns)         3.317        2.978
skew, estimate (ns)                    0.244        0.219
setup after its repair (ns)            -0.088 /     -0.042 /
                                       -0.366       -0.091
=====================================  ===========  ===========

Its hold repair and its global route did not end before the machine was
replaced, so whether the global routes keep the tree's balance is not
known from run 29.

What is open
------------

* No sign-off figure of the current flow: run 27a's routed database was
  lost with the machine before its sign-off ended.
* Global route read 0.6 ns worse than detailed routing on the same cells
  (run 27a), against the bar of 0.15 ns. Run 28's adjustments narrow the
  cause that run 27b found; no routed figure of them exists.
* The clock wire estimate of run 29 shortens the tree on the estimate; it
  is judged on the global routes in the next run.
