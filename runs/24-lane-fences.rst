Run 24: lane fences, reset and scan enable trees, and a global route that routes again
=====================================================================================

Run 24 places the design again from the floorplan of commit 333fd35 (the
outline and SRAMs are unchanged since), with the placement stage run
directly from working copies at 8 threads, builds the tree on the result,
and routes it globally. A global route of run 23e's tree (4 threads) tried
the new global-route stage first.

Why the lanes were fenced
-------------------------

On run 22's placement every lane split into two or three clusters. The
5% to 95% span of each lane's cells covered most of the core width
(``u_lane_e1_0`` x = 189 to 2,359 um, ``u_lane_l5_1`` x = 344 to 2,424 um),
the L5 lanes had a cluster west of the middle SRAM pair and one at the
north-east, and 253 nets crossed the pair, which no wire can cross north
to south (run 23). Paths inside one lane ran from one cluster to another.

Global placement now fences each lane in a region of its band: the E6 lanes
west and east in the band between the E6 state SRAM and the rings, the E1
lanes in the west and east columns next to the E1 state SRAMs, the L5 lanes
above them in the same columns, with the lane cells taking 45% to 58% of
their region. The combiner (0.6 mm2 with its unnamed logic) keeps the
centre around the middle pair; the plan's east strip cannot hold it. The
fences stand for the first two passes (spreading, then against the pins),
and a last timing-driven pass without them starts from where they left the
cells.

Two failures of run 19's trial were met again and are avoided the same way:
timing-driven placement inside the fences stops with

::

  [CRITICAL RSZ-2008] buffering pin u_lane_e1_1.logic_5881/Y: wire step options empty

so the fenced passes are not timing-driven, and legalization with fences
finds no rows for cells outside every fence (DPL-0036), so the fences are
taken down before repair and legalization. The placement blockage over the
keep-out is set aside while they stand, since the placer counts it inside
every region (GPL-0301), and put back afterwards.

Reset and scan enable trees
---------------------------

Without the timing-driven pass's own buffering (run 24b), design repair at
placement had not ended after 40 minutes. A stack sample showed it deep in
the delay calculation of a net with a very large parasitic tree:
``core_reset_n`` drives 15,602 reset pins and the scan enable, after its port
buffer, 16,254 enable pins. That each repair touching one of their loads
made the whole net's estimate stale is inferred from the stacks, not
traced. The timing-driven pass stalled the same way once it
no longer had the old placement's clusters. The plan asks for a designed
reset distribution that the flow builds and times, so place now builds a
tree of buffers for both nets after the first pass: loads are halved across
their longer extent into groups of at most eight, each group gets a
``sg13g2_buf_2`` at its centre, and each level above joins eight buffers
with a ``sg13g2_buf_8`` (2,231 buffers for the reset, 2,323 for the scan
enable, five levels). A buffer whose loads all lie in one fence joins it.
Design repair then took 91 s.

Placement figures
-----------------

==================================  ===========  ===========  ===========
figure (slow corner, after place)   run 22       24b          24e
==================================  ===========  ===========  ===========
lane fences                         none         first two    first two
                                                 passes       passes
last pass                           timing-      fenced, not  unfenced,
                                    driven       timing-      timing-
                                                 driven       driven
lane 5% to 95% span in x (um)       1,420 to     --           480 to 870
                                    2,280
buffers from design repair          14,253       10,244       8,849 + 281
setup WNS / TNS (ns)                +0.027 /     -2.224 /     -0.447 /
                                    0.000        -1,280.7     -1.159
==================================  ===========  ===========  ===========

Run 24b's worst paths were chains of drive-1 fanout buffers that design
repair strung on wide selects, inside the combiner and inside the L5 lanes,
with 1.0 to 1.3 ns slews before setup repair (1,542 endpoints still failed
after it); timing-driven placement had sized and placed
those nets before. Run 24e, with the last pass timing-driven from the
fenced placement, ends 0.45 ns short, on the E1 lane's sample shift
(``u_lane_e1_0.samples[1]`` to ``samples[13]``) and the combiner's
sample-port request from the register file (``u_regs.ch_restart[5]`` to
``u_combiner.sp_req[1]``). Its last pass begins with the density penalty
reset, so its overflow rises to 67% before it falls to 7%; the lanes stay
one cluster each near their regions all the same.

The floorplan and scan check passes on run 24e's placement (utilization
0.576 against at most 0.591; chain 7 runs 199 flip-flops and ends on the
ring-side core reset synchronizer), and the early sign-off run passes its
four checks. The four-state reset check passes on run 24b's placement,
which has the same chain order rule.

Tree on run 24e's placement
---------------------------

The tree stage of commit d861a45 (unchanged since run 23e) ran on run
24e's placement at 8 threads in 29 minutes.

=====================================  ===========  ===========
figure (slow corner, after the tree)   23e          24e
=====================================  ===========  ===========
balancing cells                        2,733        2,994
balancing cells above every gate       0            0
longest run of balancing cells         3            3
clock nets over 8 sinks                0            0
mean latency, gated flip-flops (ns)    3.495        3.435
skew over all ``core_clk`` flip-flops  0.307        0.198
setup WNS / TNS (ns)                   +0.022 /     -0.606 /
                                       0.000        -1.963
worst setup slack of a gate enable     +0.074       -0.134
hold WNS slow / fast (ns)              +0.001 /     +0.005 /
                                       -0.004       +0.009
hold cells                             --           1,238
=====================================  ===========  ===========

The skew is that of the stage's tree report read again on the saved
database (3.351 to 3.549 ns over all 15,634 flip-flops of ``core_clk``). The clock nets with the widest span are the trunk's level-4
nets (five or six unit gate copies over up to 1,110 um), as before. The
worst paths after repair are an input port and two gate enables:

::

  -0.606  m_axis_tready (input, 4.00 ns outside) -> u_meas_out.room
  -0.526  u_regs.ch_restart[7] -> u_combiner.sp_req[1]
  -0.160  m_axis_tready -> clock gate _117062_ (the FIFO's output register gate)
  -0.134  u_combiner.rec_valid -> OR enable of unit gate core_clk_unit_6
  -0.122  u_lane_e1_0.chip_req_valid -> u_lane_e1_0.chip_pending[5]

The measurement FIFO sits south of the combiner, 600 to 1,500 um from the
east edge where the stream pins are, and the ready input's 3.08 ns inside
the block include that wire. The last stage of the ready path
is a drive-1 ``o21ai`` with a 0.96 ns slew that setup repair did not size
up within its iteration bound.

The own scripts pass on this tree: the scan flush through all 8 chains, the
four-state reset check (``scan_out[7]`` known after reset again), 97.3% of
the flip-flops behind an enabled gate, and every clock pin traced to a
clock port.

Power on run 24e's tree, with ``scripts/power_ratios.sh`` at 4 threads on
parasitics estimated from placement (typical corner, standard cells only):

================  ===========  ===========
run (mW)          23e          24e
================  ===========  ===========
workload          49.983       51.100
idle              6.678        6.969
four E1           14.892       15.155
idle / workload   13.4%        13.6% (at most 15%)
four E1 /         29.8%        29.7% (at most 30%)
workload
================  ===========  ===========

Both ratios still hold, the four-E1 one by 0.3 points. The workload rose
by 1.1 mW: the clock buffers of the E6 lanes (+0.39 mW), the sample inputs
(+0.32 mW) and the measurement FIFO (+0.22 mW, which also runs in idle)
rose, those of the E1 lanes fell by 0.41 mW (``units.txt`` of both runs).
The reset and scan enable trees do not toggle in these runs.

Global route
------------

The global-route stage now routes every net again after design repair,
instead of keeping the incremental routes through setup and hold repair:
on run 23e's tree setup repair had stopped inside the incremental update
(GRT-0229), and on run 22i's the incremental routes of hold and antenna
repair took detours that no design repair saw afterwards. It also repairs
slew and capacitance once more on the final routes, before the antenna
check.

Run 24a, this stage on run 23e's tree (4 threads), got through setup
repair without GRT-0229: -7.731 ns before repair, -3.588 ns after design
repair and the second full route, -1.945 ns (TNS -133.6 ns) after setup
repair. Hold repair then ran for more than two hours on 1,562 endpoints
(worst -2.140 ns at ``u_sample_e1.word_valid``), each hold buffer updating
the incremental routes, and the run was stopped there.

The first route of run 24e's tree (8 threads) took 11 minutes, with no
overflow, Metal2 at 65.9% and Metal3 at 68.1% of their tracks and 12.48 m
of wire (run 23e's: 12.21 m).

===========================================  ============  ============
setup at the slow corner (ns), WNS / TNS     23e tree      24e tree
===========================================  ============  ============
before repair                                -7.731 /      -6.308 /
                                             -2,758        -924.1
after design repair and a second full route  -3.588 /      -3.679 /
                                             -942.5        -534.5
after setup repair                           -1.945 /      -2.324 /
                                             -133.6        -149.6
===========================================  ============  ============

The total negative slack before repair fell to a third with the lanes
fenced. The incremental routes at the end of setup repair (210 buffers
added, 434 cells sized up) then ended with overflow,

::

  [ERROR GRT-0116] Global routing finished with congestion.

and the stage stopped with no database. The worst paths after the second
full route show why the two figures after repair move so little: the full
route lengthened nets that design repair had just fixed, such as a drive-1
inverter in the combiner's operand select with 0.554 pF and a 3.5 ns slew
(``u_combiner.op_busy`` to ``u_combiner.small_select[86]``, -3.679 ns).
The other classes in the five worst were the L5 lane in the east column
writing the L5 state port under the middle pair
(``u_lane_l5_1.source[1]`` to ``u_state_port_l5.bank[0].access_data[54]``,
-2.756 ns) and the combiner's code select (-2.505 ns).

A second run of the stage (run 24g, 8 threads) kept the incremental routes
of setup and hold repair to the end of hold repair, saved the database,
and routed every net again from scratch. It repeated the figures above up
to setup repair (-2.324 ns, TNS -90.5 ns at that point of its report) and
then read hold on the global routes before hold repair: -0.697 ns at slow
and -0.835 ns at fast (TNS -75.6 ns), inside the L5 state port and the
combiner. Hold repair added 87 buffers and met its 30 ps margin in a few
minutes. The final full route then ended without overflow, and antenna
repair cleared 322 violations in three rounds (439 diodes, 25 jumpers).
The stage then stopped at its last design repair:

::

  [ERROR EST-0104] inconsistent parasitics state

The last design repair now comes before the antenna repair instead. Run
24h ran that tail of the stage of commit 6da66ff (from the final full route
on) on run 24g's database saved after hold repair, at 8 threads in 24
minutes, and ended: no overflow, design repair of 33 slew and 55
capacitance misses (77 buffers), antenna repair to no violation (441
diodes, 29 jumpers), and every clock pin traced to a clock port.

=====================================  ============
figure at the end of the stage (24h)   value
=====================================  ============
setup WNS / TNS (ns), slow             -1.740 /
                                       -134.6
hold WNS slow / fast (ns)              -0.056 /
                                       -0.693
hold cells (tree stage and here)       1,871
design area                            2,671,043 um2,
                                       62% of the core
=====================================  ============

The worst setup paths are inside the combiner's code update
(``u_combiner.code_shift[1]`` to ``u_combiner.code_carry[0]``), and the
worst hold is a gate enable of the combiner (``u_combiner.work_waiting`` to
clock gate ``_117031__split17``) at the fast corner: hold repair met its
margin on run 24g's routes, and the final full route moved the tree's
late branches again. The whole stage has not run in one piece at this
commit.

The hold misses come from the tree on the global routes. The stage's tree
report, read on run 24g's database after setup repair with parasitics from
the global routes, gives 3.313 to 4.632 ns of latency over the flip-flops
of ``core_clk`` at slow (skew 1.318 ns, against 0.198 ns on the tree
stage's estimate) and 1.032 ns of skew at fast. The late branches are those
of unit gate copies at the middle SRAM pair (``core_clk_unit_1_split1``
4.34 ns mean, ``core_clk_free_4`` 4.20 ns, the L5 state port's gate copy
4.09 ns); their trunk nets carry 0.55 pF on the global routes against about
0.22 pF on the estimate. The clocks may use only Metal4 and Metal5, the
SRAMs block Metal4, and the SRAM straps occupy Metal5 over them, so a
detour of the clock routes round the pair is the likely cause; it was not
traced net by net.

Next
----

- Take the clock tree's branches at the middle pair out of the detour:
  route the clock nets before the signals, or let the tree stage estimate
  them on a clock-only global route, so that skew holds on the routes.
- Repair design after the last full route before any setup repair, since
  each full route lengthens nets that the previous repair fixed.
- Place the measurement FIFO against the east pins, and size the ready
  input's last stage.

Not checked in these runs: detailed routing and everything after it,
sign-off, and the power ratios on global-route parasitics.
