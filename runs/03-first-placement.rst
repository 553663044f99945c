First placement at 7.30 ns
==========================

The first RTL that passed the bench at L = 2 (commit 975f16a) was taken
through scan replacement, the floorplan and global placement with the flow
as first written (no timing repair after placement). The placed database was
judged with ``signoff run --early`` and the flow's own slow-corner report.

::

    setup at slow: worst slack -3.118 ns, total negative slack -240 ns

``signoff run --early`` gave SIGNOFF PARTIAL with lock, exceptions,
constrained and sdc passing. The logs of this run were lost with the
machine that ran it, and only the two figures above and the verdict were
kept.

Cause
-----

The worst paths ran through the combiner's operand multiplexers into its
32 x 16 multipliers and through the 32-bit loop state adders, and through
the lanes' grant and selection logic into the state port. The combiner alone
missed by 1.84 ns before placement.

Fix
---

The combiner was pipelined (Booth-recoded operands, carry-save reduction,
loop states added in 16-bit halves, every datapath select taken from a
flip-flop) and the lanes' grant paths were registered, all within the
48-cycle update bound. The bench, the combiner unit bench and the lane unit
bench passed again on the new RTL (commit b827131), whose run is
``04-pipelined-placement``.
