Run 30: the current flow through sign-off
==========================================

Run 30 takes commit 6edb670 (the layer adjustments of run 28 and the
clock wire estimate of run 29) from an empty build folder on a new
machine through detailed routing, judges the routed design with the whole
sign-off run, and repairs what that run finds with the ECO stage.

Runs
----

========  ======================================  ================================  =======
run       what ran                                flow                              threads
========  ======================================  ================================  =======
30a       ``make cts``, then ``make signoff``     6edb670                           8, 12
          through the routed sign-off
30b       tree stage on 30a's placement with      1ef90ec                           6
          the old clock wire estimate
30c       ECO stage on 30a's routed database      ECO of this record's commit,      12
          and the routed sign-off's SPEF, then    run directly
          the whole sign-off run
========  ======================================  ================================  =======

On this machine synthesis to placement took 11 minutes (06:20 to 06:31),
the tree stage 20, global routing 16, detailed routing with two antenna
rounds 58, the final stage and streaming 4, and the routed sign-off run
25 at 12 cores. Placement reproduced run 26c exactly (+0.053 ns), and run
30b reproduced run 26b's tree (latency mean 3.317 ns, skew 0.244 ns).

The ``make signoff`` of run 30a was stopped after its first sign-off run:
an edit to the ECO script, which every stage's digest includes, made its
``make eco`` start again from scan replacement. The ECO stage then ran by
hand on 30a's database (run 30c).

Tree and global route
---------------------

=====================================  ===========  ===========
figure (slow corner)                   26b / 28     30a
=====================================  ===========  ===========
tree latency mean, skew (ns)           3.317,       2.978,
                                       0.244        0.219
balancing cells, longest run           3,156, 4     3,131, 4
setup after the tree (ns)              -0.088 /     -0.042 /
                                       -0.366       -0.091
hold after the tree, slow / fast (ns)  +0.031 /     -0.024 /
                                       +0.016       -0.008
latency mean, skew on global routes    3.175,       3.131,
(ns)                                   0.374        0.342
global route, setup at the end (ns)    -0.623 /     -0.536 /
                                       -39.6        -44.9
global route, hold at the end (ns)     +0.067 /     +0.068 /
                                       +0.015       +0.003
wire, overflow                         11.80 m, 0   11.79 m, 0
=====================================  ===========  ===========

With the clock estimate of Metal4 and Metal5 wire alone the tree now reads
0.15 ns faster than its global routes, where the old one read 0.14 ns
slower. Layer usage after global routing is 62% on Metal2, 57% on Metal3,
32% on Metal4 and 27% on Metal5.

Detailed route
--------------

The router cleared the design in 14 iterations (58,580, 20,830, 19,392,
1,062, 163, 77, 37, 36, 31, 31, 15, 13, 13, 0 violations). The first
antenna round found 90 nets and placed 165 diodes, the second 11 nets and
25 diodes, and check_antennas found none after it. The final stage's own
extraction read setup -0.557 / -2.610 ns and hold -0.019 ns slow and
-0.042 ns fast; the global route's -0.536 ns was within 0.03 ns of that.

Routed sign-off (run 30a)
-------------------------

The whole sign-off run on ``6_final`` ended SIGNOFF FAIL with 25 checks
passed. Antenna, recovery, port skew, capacitance, fanout and port buffers
pass, and so do DRC, LVS, equivalence, the RTL match, the gate-level bench,
mutants, coverage, power and IR drop:

::

    FAIL  slack  setup/func/slow_1p08V_125C: -0.90299 ns, u_combiner.state_tau[3] to
                 u_combiner.code_carry[2]; 174 of 37234 endpoints miss, by 30.48 ns in all
                 hold/func/fast_1p32V_m40C: -0.032075 ns, u_lane_l5_0.chip_req_valid to
                 u_combiner.start_block[82]/SCD; 23 endpoints
                 hold/shift/typ_1p20V_25C: -0.005159 ns, scan_in[6] to u_lane_e1_1.nco_rate[41]/SCD
    FAIL  clocks slew/func/typ_1p20V_25C: 192.25 ps (at most 150), u_combiner.select[65]/CLK;
                 243 of 15833 pins over
    FAIL  electrical slew/func/slow_1p08V_125C: 47 pins over; worst
                 u_combiner.u_gate.u_gate_open_split149/GATE 4.037 ns (at most 2.507)

The worst setup path leaves ``u_combiner.state_tau[3]`` through a
``sg13g2_buf_2`` that drives 0.398 pF (slew 1.27 ns, 0.92 ns), and the
``sg13g2_inv_1`` after it takes 1.04 ns. Sign-off reads setup 0.35 ns
worse than the final stage's extraction, since its slow corner takes the
extraction's capacitance times 1.12.

Two causes stood out:

* Tie nets of the gates tied open. The tree stage copies a gate tied open
  for each group of flip-flops, and every copy shares the first gate's
  tie net. The combiner's net reached 152 enables over 927 by 998 um; the
  lanes' nets 36 to 69 enables. Of the 47 slew misses at slow, 45 are
  those enables.
* Clock slew at fine gates. Of the 251 clock pins over 150 ps at typical
  (OpenROAD on sign-off's typical SPEF), 41 drivers are fine gates
  (``sg13g2_slgcp_1``, the kit's only drive) whose six flip-flops lie far
  apart, and 5 are trunk buffers with spans of 750 to 850 um. Each of these
  drivers has a clock slew of 0.231 ns or more at the slow corner.

ECO (run 30c)
-------------

The ECO stage now gives every load of a tie net with more than eight
loads its own tie cell beside it (454 cells), upsizes a clock buffer whose
flip-flops see 0.22 ns of slew or more at the slow corner, and puts a
``sg13g2_buf_4`` among the flip-flops of such a fine gate (6 buffers
resized, 104 gates buffered), before its design, setup and hold repairs.
Setup repair, on sign-off's slow SPEF, went from -0.900 to -0.002 ns by
resizing 161 cells; buffering failed on 220 drivers (RSZ-0075) and was not
traced. Hold repair added 122 buffers. 1,501 nets were routed again.
The ECO's incremental route took 70 minutes (15,641 violations down to
none), and check_antennas found none after it.

=====================================  ===========  ===========
sign-off figure                        30a, routed  30c, ECO
=====================================  ===========  ===========
setup WNS, slow (ns)                   -0.903       -3.270
endpoints missing setup, TNS (ns)      174, -30.5   782, -1,038
hold WNS, func fast (ns)               -0.032, 23   -0.042, 4
                                       endpoints    endpoints
hold WNS, shift (ns)                   -0.032 fast  -0.042 fast
clock pins over 150 ps at typical      243          12
data pins over the slew limit, slow    47           28
pins over the capacitance limit, slow  0            7
antenna, DRC, LVS, recovery, port      pass         pass
skew, fanout, port buffers
checks passed                          25           26
=====================================  ===========  ===========

The tie cells and the clock buffers did what they were for: no enable of a
gate tied open misses its slew, and the clock pins over 150 ps fell from
243 to 12. Setup, however, fell to -3.27 ns. The ECO's design repair had
found 53 fanout violations and split those nets with drive-1 buffers, and
after the route one of them drives 0.44 pF with a 2.8 ns slew:

::

    -3.270  u_combiner.op_busy -> u_combiner.sp_req[1]
            place42228/X (sg13g2_buf_8)   fanout 2   0.045 pF
            fanout52586/X (sg13g2_buf_1)  fanout 8   0.440 pF  slew 2.768  delay 1.970

Of the 61 signal nets over eight loads on run 30a's routed database, 53
are within eight without their antenna diodes. The resizer counts a diode
as a load, where sign-off does not (its note: antenna diodes count as
capacitance, and not as fanout), so the ECO repaired fanout that sign-off
had passed, against the placement estimate of the new wires, which the
route then made long. The 28 slew and 7 capacitance misses at slow lie
behind the same buffers. The ECO now keeps design repair off such nets
(``eco_protect_diode_fanout``); that change has not been run yet. The
clock slew left at ``u_combiner.op_busy`` is on a trunk buffer that the
ECO upsized to ``sg13g2_buf_16``, which then drives 0.32 pF.

Own checks on the ECO's database
--------------------------------

Each ran as ``make <check> DB=...`` at 2 threads on run 30c's
``6_1_eco.odb``:

======================================  ==================================
check                                   result
======================================  ==================================
scan flush                              pass, 8 of 8 chains
scan flush on a swapped chain           fails, as it must
four-state reset check                  pass
clock gating                            97.3% (15,402 of 15,833)
clock pins                              pass, 21,243 pins reach a port
power ratios at typical, 20,000 cycles  idle 17.2%, four E1 32.6%,
                                        against 15% and 30% (fail)
floorplan and scan check                68 of 69; utilization 0.648
                                        against at most 0.591 (fail)
======================================  ==================================

``make fault-coverage`` on run 30c's netlist gives 97.65% of 537,730
collapsed faults with the chain test (88.38% in capture), and ``make
handoff`` on its database wrote every view and passed every read-back
check (GDS outline, LEF pins against both netlists, six Liberty models
with 176 ports each, both SDCs read without a warning), with the power
figures above; its power verdict fails with the ratios.

The layout of run 30c, cells by unit, is in ``runs/30-routed-units.png``,
its clock gates in ``runs/30-clock-gates.png``, and the guide demand of
run 30a's global routes in ``runs/30-groute-demand.png`` (horizontal
layers left, vertical right; white at 90% or more of the tracks that the
adjustments leave).

What is open
------------

* Setup: the routed design missed by 0.90 ns at sign-off's slow corner
  (0.35 ns worse than the flow's own extraction, which reads nominal
  capacitance), and the ECO made it worse by the fanout repair above.
  The worst routed paths are combiner paths on long wires from drive-1 and
  drive-2 cells.
* Hold misses of up to 0.042 ns at the fast corner on a state port path.
* Clock slew on 12 pins, slew on 28 pins and capacitance on 7 pins, all
  behind the ECO's own buffers.
* Utilization 0.648 after repair against 0.591.
* Power ratios from routed parasitics: workload 59.23 mW, idle 10.21 mW
  (17.2%) and four E1 channels 19.29 mW (32.6%). Clock cells take 31.46,
  6.41 and 10.95 mW of them. Against run 26b's tree with estimated
  parasitics (51.94, 7.69 and 15.93 mW) the routed clock tree costs more,
  most of all in idle.
* The kit's main deck with the SRAMs' own layout (the steps of ``make
  sram-markers``, run by hand on run 30c's GDS at 3 processes) had not
  finished after an hour, so no marker of the routed GDS is listed.
* The clock tree's latency, 3.13 ns on the global routes against about
  2.5 ns.
