Placement of the pipelined RTL
==============================

The pipelined RTL of commit b827131 was synthesized (91,026 cells, no
buffers, 1,446,418 um2 of standard cells; 1,669,798 um2 with scan) and
placed on an outline of 2,476.32 x 1,769.04 um, which the plan's formula
gives at 53% utilization. The flow was that of commit d9b992c without its
setup repair after placement.

::

    setup at slow: worst slack -0.944 ns, total negative slack -68.890 ns
    14635 of 15379 flip-flops behind clock gates (95.2%)

Of 145 failing endpoints, grouped by start and end register:

==========  =========  ===================================================
endpoints   worst ns   from and to
==========  =========  ===================================================
8           -0.944     combiner ``code_shift`` to ``code_carry``, ``code``
96          -0.846     E1 lanes, dump bank ``value`` to ``pack_sum``
4           -0.400     E1 lane 0 ``nco_phase`` to fine clock gate enables
22          -0.238     L5 lane 0, dump bank to dump bank
15          -0.173     combiner taps, pair sums, small multipliers
==========  =========  ===================================================

Cause
-----

Each of the worst paths was a plain adder or comparator that had come out
of synthesis as a chain of 30 to 50 two- and three-input gates. Yosys
builds its carry trees in the Brent-Kung form, and ABC's area mapping then
kept them about as deep as a ripple adder. A 32-bit registered adder on its
own took 4.66 ns at the slow corner with no wires.

Fix
---

Synthesis now maps every carry tree in the Kogge-Stone form before ABC. The
same 32-bit adder then takes 3.15 ns, for 8% more area on the adder. The
placement stage ends with a setup repair (resizing and buffering with a
0.05 ns margin) and a second legalization.
