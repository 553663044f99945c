Run 32: the ECO on extracted wires, with useful skew and earlier launch
=======================================================================

Run 31b's ECO had read its own sizing at -0.105 ns where the extraction
of its result read -0.654 ns, and its hold repair had left +0.030 ns where
sign-off read -0.019 ns. Run 32 finds why, gives the ECO a view of the
wires that it changes, and moves clock arrivals where the tree had
balanced them against the paths. Every run of this record starts from run
31b's routed database (``6_final``, commit 9388a8b) and the routed
sign-off run's SPEF; the stages before the ECO are run 31b's.

Runs
----

========  ==============================================  ===================  =======
run       what ran                                        flow                 threads
========  ==============================================  ===================  =======
32a       two ECO rounds (the second on the first's own   3ae40e8 with setup   12
          extraction), setup repair with buffering        buffering and pin
          and pin swaps; stopped before sign-off          swaps allowed
32b       two ECO rounds as in 3ae40e8; the whole         3ae40e8              12, 4
          sign-off run on the first round's database
32c       one ECO round with earlier launch; the whole    f2ac797              10, 12
          sign-off run on its database
========  ==============================================  ===================  =======

All ran by hand with the Makefile's commands for the ECO stage (``OUT``,
``ECO_FROM``, ``ECO_TO``, ``SPEF_DIR``), streaming with
``scripts/stream_gds.py`` and ``signoff run ... -D stage=...``, in build
folders that link run 31b's earlier stages. Figures named "view" are the
repair's own reading before the ECO's route; "extraction" is the stage's
own extraction of its routes, which equalled sign-off's in run 31b.

Why the ECO misjudged its own repair
------------------------------------

The ECO reads sign-off's SPEF and then repairs. OpenROAD's resizer had no
parasitic source set (``EST-0027 no estimated parasitics. Using wire load
models`` in run 31b's log), so every net that a repair touched lost its
wires in the repair's view: an upsized driver saw only pin loads, and the
clock nets of the gates that the ECO buffers saw none. A session that read
run 31b's ECO database with sign-off's SPEF gave -0.654 ns setup and
-0.04 ns hold on ``smp_e1_data[0]`` into ``u_sample_e1.word[0]``, against
the repair's -0.105 and +0.030 ns. Commit 3ae40e8 sets the placement
estimate as the source for the nets that repair touches
(``est::set_parasitics_src placement`` after ``read_spef``) and keeps the
SPEF on every other net; estimating first and reading the SPEF after stops
OpenROAD with EST-0104. Buffering, which had failed on every net
(RSZ-0075), then works.

Clock skew against the worst paths
----------------------------------

Run 31b's worst path, ``u_combiner.entry_state[10]`` to
``u_combiner.sp_req[1]``, launched at 3.357 ns behind a unit gate copy and
three balancing cells (1.06 ns) and was captured at 2.777 ns: 0.58 ns of
its -0.654 ns came from the tree, which balances every branch to one mean
latency at placement. Of the 40 flip-flops whose data input missed in a
session on run 31b's ECO database with sign-off's SPEF, 35 launch paths
with at least 0.1 ns to spare (``sp_req[1]``: missed by 0.654 ns,
launches with 0.973 ns).

* ``eco_useful_skew`` puts one delay cell (``sg13g2_buf_1`` or a
  ``sg13g2_dlygate4sd*``) at the clock pin of each flip-flop that misses
  setup, the slowest that fits both the miss plus 0.05 ns and the slack of
  the paths it launches less 0.1 ns. The closing help names
  ``insert_buffer -load_pins`` for this.
* ``eco_early_launch`` (f2ac797) gives a balancing cell a faster delay cell
  where the flip-flops below it launch paths that miss and the paths into
  them keep at least 0.1 ns after the advance.

Hold repair follows both and mends the hold that they take.

Setup repair with buffering (run 32a)
-------------------------------------

Round one: 57 clock pins delayed, 38 cells resized and 83 buffers put by
the first setup repair, 9 and 20 by the second, 15 hold buffers; view
-0.766 to +0.014 ns; 725 nets routed again (27 minutes for the round).
The extraction read -1.318 ns: the buffering had strung 36
``sg13g2_buf_1`` in series on a side path from ``u_combiner.taps[49]`` to
``u_combiner.taps[67]`` (4.6 ns of buffers), which the view had let
through. Taking such chains off inside the ECO stops the incremental
route (GRT-0703, tried in the view at 3 threads). Round two, on round
one's extraction, read -1.344 ns, repaired to -0.457 ns in its view and
came out at -0.918 ns: the router had taken a data net that neither
round had changed, driven by ``place36641`` (``sg13g2_buf_1``), from 82
to 309 DEF lines and 518 fF. Setup repair in the ECO neither buffers nor
swaps pins since 3ae40e8.

Two rounds without buffering (run 32b)
--------------------------------------

======================================  ==============  ==============
figure                                  round one       round two
======================================  ==============  ==============
clock pins delayed (useful skew)        57 + 1          4
cells resized by setup repair           73 + 5          21
hold buffers                            15              8
nets routed again                       684             113
setup, view after repair (ns)           -0.121          -0.178
setup, extraction, slow (ns, TNS)       -0.288, -1.00   -0.673, -13.3
hold, extraction, fast (ns)             +0.017          -0.427
time                                    71 min          19 min
======================================  ==============  ==============

Round one's route took 13 router iterations from 6,980 violations to none,
one antenna round (2 nets, 2 diodes) and a second route. Round two made
things worse: it resized ``clkbuf_1_0__f_core_clk_free_2_clock`` to
``sg13g2_buf_16``, and the router took that leaf net from 181 to 345 fF
with 0.40 ns of wire to one clock pin (hold -0.427 ns at
``u_state_port_e1.bank[0].output_client[1]``). Commit f2ac797 runs one
round.

The whole sign-off run on round one's database (``-D stage=6_1_eco_1``,
4 processes beside run 32c, 55 minutes) ended SIGNOFF FAIL with 25
checks passed:

* setup -0.288 ns at slow, 22 of 37,215 endpoints, -1.004 ns in all
  (``u_combiner.entry_state[10]`` to ``u_combiner.sp_req[2]``), against
  -0.654 ns, 87 endpoints and -15.9 ns after run 31b's ECO; the stage's
  own extraction had read the same -0.288 ns;
* hold -0.018 ns at fast in ``func`` on the same four input port paths as
  run 31b (``smp_e1_data[0]`` to ``u_sample_e1.word[0]``), where the
  stage's own report read +0.017 ns, and -0.0085 ns in ``shift``
  (``scan_in[5]`` to ``u_lane_e1_1.next_rate[33]``);
* two data pins over the slew limit at slow (2.55 ns against 2.507 at
  ``u_combiner.small_unit[0].u_multiply.c_q[26]``) and three clock pins
  over 150 ps at typical (173 ps at ``u_combiner.rec_valid``), which run
  31b's ECO had not left;
* LVS: the same one short of the ``tool:`` row (below); record: the
  setup figure differs from the recorded one.

One round with earlier launch (run 32c)
---------------------------------------

The ECO of f2ac797 on run 31b's routed database, one round (65 minutes
at 10 threads):

* 93 fine gates buffered and 2 clock buffers resized for clock slew, 7
  buffers on 6 nets by design repair (38 nets kept from it for their
  diodes);
* early launch: 12 balancing cells made faster (up to 0.48 ns by the listed delays, on
  subtrees of 2 to 681 flip-flops whose launched paths missed by 0.03 to
  0.77 ns), and 2 after sizing (one of them a second time), 13 cells in all;
* useful skew: 40 clock pins delayed; setup repair resized 61 cells; view
  -0.766 to -0.064 ns (``u_combiner.sp_req[2]``);
* hold repair: 52 buffers, to +0.030 ns in the view;
* 901 nets routed again: 16 router iterations from 5,208 violations to
  none, one antenna round (3 nets, 4 diodes) and a second route.

The stage's extraction read -0.334 ns (TNS -1.836 ns) at slow and
+0.018 ns hold at fast, worse than run 32b's first round (-0.288 ns):

::

    -0.334  u_combiner.entry_state[14] -> u_combiner.sp_req[2]   launch 3.200, capture 2.710 (+7.3)
            data path 6.61 ns through place31698, place31326 (buf_16, 294 and 357 fF), place30759 and
            place30712 (buf_16, 154 and 151 fF): the combiner's request logic across the combiner
    -0.270  u_combiner.taps[81] -> u_combiner.taps[110]
    -0.182  u_lane_e6_1.source[1] -> clock gate core_clk_unit_4_split4 (enable check)

The third line is a miss that the earlier launch made: ``eco_early_launch``
weighs the flip-flops below a balancing cell but not the enable checks of
the clock gates below it, which an advance of their clock makes tighter.
The request paths into ``sp_req`` still launch about 0.5 ns after they
are captured, and their 6.6 ns of logic and wire leave no room that clock
moves and sizing can find; their cure is in the RTL (a register stage on
the request path, where the combiner's update bound allows the latency)
or in the placement of the combiner's control.

The whole sign-off run on its database (12 processes, 29 minutes) ended
SIGNOFF FAIL with 27 checks passed, failed only on the record (its setup
figure against run 31b's recorded one, renewed with this record: the
verdict on the renewed figures is the pending list's), open on slack and
LVS:

======================================  ===============  ===============
sign-off figure                         31b, ECO         32c, ECO
======================================  ===============  ===============
setup WNS, slow (ns)                    -0.654           -0.334
endpoints missing setup, TNS (ns)       87, -15.9        16, -1.84
hold WNS, func fast (ns), endpoints     -0.019, 4        -0.024, 5
hold WNS, shift fast (ns), endpoints    -0.007, 1        -0.016, 1
clock pins over 150 ps at typical       0                0
data pins over slew or capacitance      0                0
clock latency, skew (ns)                2.947, 0.554     2.936, 1.015
cell area (um2)                         2,158,000        2,160,274
wire length (m)                         --               9.409
power, sign-off's workload (mW)         --               52.50
IR drop                                 --               0.072%
======================================  ===============  ===============

Sign-off's skew figure doubles: the ECO now clocks some flip-flops up to
0.58 ns later and some subtrees up to 0.48 ns earlier than the tree
balanced them, on purpose. The plan's 0.3 ns of skew is a figure of the
tree stage (0.288 ns in run 31b), which this run does not change.

Own checks on run 32c's ECO database (``make <check>`` at 2 threads from
the working tree of f2ac797, beside its sign-off run): scan flush 8 of 8
chains, the swapped chain fails as it must, four-state reset check pass,
gating 97.3% (15,402 of 15,833), clock pins pass (21,215), floorplan and
scan check 68 of 69 (utilization 0.648 against at most 0.591), power at
typical on the stage's own extraction:

==========  =========  ===========  =================
run         mW         clock cells  of the workload
==========  =========  ===========  =================
workload    58.866     31.088       --
idle        10.052     6.307        17.1% (at most 15%)
e1_four     18.981     10.694       32.2% (at most 30%)
==========  =========  ===========  =================

The ECO's delay cells changed the power by 0.03 mW or less against run
31b. ``make fault-coverage`` on its netlist (91 s at 2 threads): 537,707
collapsed faults, 88.38% in capture and 97.65% with the chain test, as on
run 30c's.

The ``tool:`` row tried again
-----------------------------

Sign-off's LVS check alone (``--only lvs``, signoff 1.6d) ran again on run
31b's ECO database: it reports the same short of ``_069373_`` and
``_074014_`` at ``u_lane_l5_1.logic_5226`` (22 minutes). The row stays.

What the runs leave open
------------------------

* Setup on the combiner's request paths (above).
* Hold on the four input port paths from ``smp_e1_data`` into
  ``u_sample_e1`` and on one ``shift`` chain input: the ECO's own reading
  (one session with both corners and the reference pin's latency) lies
  about 0.035 ns above sign-off's on these paths (run 32b: +0.017 against
  -0.018 ns). The cause is not traced; a larger hold margin on input port
  paths, or a delay cell at their data pins, would cover it.
* ``eco_early_launch`` leaves the enable checks of clock gates out of its
  weighing (above).
* Round two of run 32b: the router's detours on nets that a round
  changes, which no ECO round sees before it routes.
