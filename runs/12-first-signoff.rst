First routed design and whole sign-off run
==========================================

The tree of run 09 (placement of run 05, RTL of commit b827131) was routed
with the stage scripts of commit 93d9311 at 8 threads: global routing with
setup repair and no hold repair, fill, detailed routing with two antenna
rounds, final database and GDS. ``signoff run`` then judged it in both
modes at all three corners (commit d5d52ae, ``-j 8 --record``).

Two routing attempts failed first. With hold repair at global route, the
repair added 2,300 buffers for 2,445 endpoints and the incremental route
then ended congested:

::

    [ERROR GRT-0116] Global routing finished with congestion. Check the congestion regions in the DRC Viewer.

Hold repair was therefore moved to the routed design. Then
``detailed_route`` refused its layer options:

::

    [ERROR DRT-0509] -bottom_routing_layer is deprecated. Use set_routing_layers command instead.

Routing
-------

=================================  ===================================
stage                              figure
=================================  ===================================
global route, before repair        setup -4.035 / -478 ns, 0 overflow
global route, after setup repair   setup -2.722 / -210 ns, hold -0.525
                                   (slow) and -0.608 (fast)
detailed route                     41,354 violations in the first pass,
                                   0 after the fourth (40 minutes)
antenna rounds                     26, then 2 violations, 0 after the
                                   second round (13 minutes each)
utilization after fill             60% of the core by cells
=================================  ===================================

Sign-off
--------

The run did not end. Its design rule check ran the kit's extra rule decks
as well, and two of them were still running after 105 minutes, when the
run was stopped to give the sign-off run of the ECO (run 14) the memory it
needed. The configuration now leaves the extra rules to the release, as
the tool does there above 10,000 cells. Every other check had ended, and
these passed: lock, design, size, bench, structure, placement, antenna,
crossings, grid, coverage, equiv, corners, macros, gatesim, exceptions,
constrained, sdc, routing, mutants, lvs and rtl. The main decks of the
design rule check had ended too, with markers only where SRAMs meet:

=========  =======  =====================================================
rule       markers  place
=========  =======  =====================================================
M2.b       1,289    y = 1,078.8 um, x = 848 to 1,632 um, where the E6 and
                    L5 state SRAMs meet back to back
NW.b1      260      y = 1,005.5 um, x = 849 to 1,630 um, inside the L5
                    state SRAM's outline (not yet explained)
M1.b       101      x = 1,240.5 um, where the two E1 state SRAMs meet
=========  =======  =====================================================

The floorplan places these SRAMs edge to edge (the L5 SRAM's top and the
flipped E6 SRAM's bottom are both at y = 1,078.795 um), and their own
layouts break the spacing rules across the shared edge. The other checks:

::

    FAIL  parasitics   0 of 3 items passed, 464 s
            fail slow_1p08V_125C: 2 of 117887 loaded nets have no or partial parasitics (unrouted or open?): u_meas_out.m_axis_tdata\[38\], scan_out[6].net
    FAIL  electrical   0 of 19 items passed, 466 s
            fail slew/func/slow_1p08V_125C: 550 pins over; worst place38668/A 6.665 ns (at most 2.507), place38667/A 6.664 ns (at most 2.507)
            fail capacitance/func/slow_1p08V_125C: 250 pins over; worst u_regs.dump_shift[2]$_DFF_PN0_/Q 949.1 fF (at most 300), u_regs.access_data[11]$_DFF_PN0_/Q 921.5 fF (at most 300)
            fail fanout/func/slow_1p08V_125C: 14 pins over; worst clkbuf_0__041249_/X 16 (at most 8), clkbuf_0__041292_/X 16 (at most 8)
    FAIL  slack        28 of 39 items passed, 472 s
            fail setup/func/slow_1p08V_125C: -3.9414 ns (at least 0), u_lane_e1_0.reading$_DFFE_PN0P_/Q to u_lane_e1_0.gate_enable$_DFF_PN1_/D; 1271 of 31950 endpoints miss, by 740.1 ns in all
            fail hold/func/fast_1p32V_m40C: -0.83254 ns (at least 0), u_lane_l5_0.dump_here[3]$_DFFE_PN0P_/Q to u_lane_l5_1.hold_dump$_DFF_PN0_/SCD; 2880 of 31865 endpoints miss, by 553.5 ns in all
            fail hold/shift/slow_1p08V_125C: -1.0543 ns (at least 0), u_lane_l5_0.dump_here[3]$_DFFE_PN0P_/Q to u_lane_l5_1.hold_dump$_DFF_PN0_/SCD; 999 of 31809 endpoints miss, by 208 ns in all
            fail removal/func/fast_1p32V_m40C: -0.2908 ns (at least 0), u_core_reset.sync$_DFF_PN0_/Q to u_lane_e1_1.bank[0].word[11]$_DFF_PN0_/RESET_B; 72 of 15319 endpoints miss, by 7.251 ns in all
            fail output_hold/func/fast_1p32V_m40C: -0.15453 ns (at least 0), u_code_port.code_req_valid$_DFFE_PN0P_/Q to code_req_valid; 2 of 83 endpoints miss, by 0.1674 ns in all
    ERROR power        0 of 1 items passed, 650 s
            error run: the parasitics do not fit the layout (net scan_out\[6\].buffer not found)
    ERROR ir           0 of 1 items passed, 651 s
    FAIL  clocks       11 of 16 items passed, 735 s
            fail port_skew/func/slow_1p08V_125C/core_clk: 0.88114 ns (at most 0.5), u_code_port.response_seen$_DFF_PN0_/CLK at 5.417, mean 6.298; 15 of 142 port registers over
            fail slew/func/typ_1p20V_25C: 1508.3 ps (at most 150), u_lane_e1_0.rd_req$_DFF_PN0_/CLK; 96 of 15407 pins over

Setup misses only at the slow corner in functional mode, and hold misses
at every corner in both modes, mostly on scan paths between registers of
different units (``SCD`` pins). The flow's own figures rested on the
platform's estimate of wire loads, and the extracted wires load the
drivers far more: a reset buffer of drive 1 carries 198 fF with 1.25 ns of
slew, a clock leaf net carries 0.62 pF because one of its four registers
was placed 430 um from the others, and flip-flop outputs of the register
block drive up to 949 fF. The clock tree's latency rose by 0.3 to 0.6 ns
from the tree stage to global routing, and its spread with it, which
turned the hold margin of the tree stage (+0.019 ns) into misses of up to
1.05 ns.

Two net names did not match the extracted wires. One is the buffer that
the scan stitching puts between chain 6 and its output port, whose name
begins with the port's name and a bracket, and the other is a register
output of the measurement unit. Power and IR drop could not run for that
reason.

Own scripts on the final database
---------------------------------

::

    SCAN FLUSH PASS        8 of 8 chains, 15,407 flip-flops, 4,602 shift cycles
    scan-flush-bad: the flush failed on the bad input, as it must
    RESET CHECK PASS       RTL, synthesized and final netlists
    PASS  14664 of 15407 flip-flops behind clock gates (95.2%), target at least 90%

    run             total   internal  switching    leakage  clock cells  annotated
    workload       67.171     46.978     20.162     0.0309       41.938     100.0%
    idle           25.096     18.619      6.447     0.0305       19.684     100.0%
    e1_four        32.766     23.594      9.141     0.0308       23.730     100.0%

    idle     / workload   37.4%, limit 15%  FAIL
    e1_four  / workload   48.8%, limit 30%  FAIL

The power ratios are taken from the flow's own extraction of the final
database at the typical corner. With the tree in place, clock cells take
62% of the workload power and 78% of the idle power, against 7% before
the tree (run 08). The tree's 1,009 delay buffers (``sg13g2_buf_16``) and
its root sit ahead of the unit gates and run in every cycle.

The script that writes the scan flush's bad input needed one change for the
routed netlist. It followed only buffers along a chain, and the hold repair
of the tree stage had put delay cells on some links.
