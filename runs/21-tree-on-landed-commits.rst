Run 21: the two-level tree on the landed commits
=================================================

Runs 19 and 20 were made from working commits that were lost before they
landed. Run 21 repeats the flow from an empty build folder on a new machine
with the landed content: ``make cts`` at commit 657ac00 (RTL and flow as in
commits ba340c6 to fab072b), 8 threads, through synthesis, scan, floorplan,
placement and the tree stage. Run 21b repeats only the tree stage from run
21's placement, 7 threads, with setup repair limited to resizing, pin swaps
and load splitting (``setup_repair_options`` of ``flow/tisdale_trk/setup.tcl``,
the setting that lands with this record). Run 21a, the tree stage with only
gate cloning skipped in setup repair, gave run 21's figures to the digit and
is not listed further.

============================================  ================  ================
figure                                        run 21            run 21b
============================================  ================  ================
cells at synthesis, SRAMs included            93,800            --
setup after placement, WNS (ns)               +0.027            --
mean latency, gated flip-flops (ns)           3.864             3.864
skew, gated flip-flops (ns)                   0.793             0.793
latency / skew, ungated flip-flops (ns)       3.882 / 0.456     3.882 / 0.456
setup at the end of the stage, WNS (ns)       -1.307            -1.317
setup at the end of the stage, TNS (ns)       -9.831            -2.886
rebuffer cells in the worst-path report       149               0
hold at slow / fast, WNS (ns)                 +0.041 / +0.025   +0.041 / +0.025
cells added by hold repair                    2,323             2,324
============================================  ================  ================

Worst paths at the end of the stage:

- Run 21: ``u_sample_e1.blk[3]`` to ``u_sample_e1.blk_start``, a short path
  inside the sample input on which setup repair strung a chain of drive-1
  rebuffer cells (about 0.13 ns each) after an ``o21ai_1``.
- Run 21b: ``code_req_ready`` to ``core_clk_unit_6``, the OR of fine
  enables into a unit gate that the tree stage added above fine gates on the
  root clock; the unit gate is clocked about 2 ns ahead of the flip-flops.

Finding: a clock gate without a clock
-------------------------------------

Hold repair (``repair_timing -hold``, "Cloned Gates" column of its log)
cloned the fine clock gate ``u_lane_e1_1.u_clock_gate.u_gate_split2`` and
left the clone's ``CLK`` pin unconnected, so its three flip-flops get no
clock. The tree report shows them as a group with zero latency, in both
runs. On run 21's tree netlist the workload bench run of the power script
reports wrong records (first at cycle 9,485, channel 4) and late records, so
run 21's power figures (idle 15.3%, four E1 31.8%, POWER FAIL) do not
describe the intended traffic and are not used. Skipping gate cloning in
setup repair does not remove the clone (run 21a). The hold repair's gate
cloning has to be kept off clock gates, and the tree report has to fail on
an unclocked group; neither is done, and every later stage of this flow is
unfit for sign-off until it is.

Not run: global routing and everything after it, the power ratios on a
valid tree netlist, the scan flush, reset check and floorplan check on this
tree, and sign-off.
