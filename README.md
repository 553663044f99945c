# Tisdale-TRK

Tisdale-TRK is the coherent triple-band code tracker of a survey GNSS
receiver, built as one flat hard macro in IHP SG13G2 at 137 MHz. It correlates
L1/E1, E6 and L5/E5a samples for up to 4L satellites (L = `LANES_PER_BAND`,
set to 2 from the first scan synthesis), combines each satellite's three
correlation functions into one wideband function, and steers a common code
phase, an ionospheric delay, a carrier phase and a Doppler. Measurements
leave on a 64-bit AXI4-Stream and configuration arrives on an 8-bit register
ring. Seven SRAMs hold the sample rings and the channel state.

The design is **not signed off**. Run 30 took the current flow (commit
6edb670) from an empty build folder through detailed routing and judged
the routed design with the whole `signoff run`: 25 checks pass, among them
antenna, DRC, LVS, recovery, port skew, fanout, capacitance and port
buffers, and setup (-0.903 ns), hold (-0.032 ns), clock slew and data slew
fail. The ECO stage after it (run 30c) cleared the shared tie nets and most
of the clock slew, but its design repair buffered 53 nets that only their
antenna diodes took over the fanout limit, and setup fell to -3.27 ns; the
ECO now keeps repair off those nets, which has not been run yet. Every miss
stands in `signoff/pending` with run 30's figures.

Since the first full pass (run 14) every clock-gate enable comes from
flip-flops, the tree stage gives every gated flip-flop a unit gate and a
fine gate, synthesis keeps the carry trees, the outline is fixed, the SRAMs
keep a channel between them, every port is buffered, lanes are fenced at
global placement, the tree keeps off the SRAMs, the combiner forms its
start requests by channel, and global routing holds back less of each
layer. The figures below come from the runs named in "Figures" and in each
run record (`runs/30-first-routed-signoff.rst` for the current flow). Runs
19 and 20 were made from working commits that were lost before they
landed, whose content landed in commits ba340c6 to fab072b.

![Layout of run 30c after the ECO, cells coloured by unit, SRAMs dark, the north-west keep-out orange](runs/30-routed-units.png)

The picture shows run 30c after routing and the ECO: three sample-ring
SRAMs on the north edge east of the keep-out, the E6 and L5 state SRAMs at
the centre with a 40 um channel between them, and the two E1 state SRAMs on
the south edge with a channel of their own. The E6 lanes lie in the band
below the rings, the E1 and L5 lanes in the west and east columns, and the
combiner in the centre below the middle pair, with the measurement FIFO at
its south-east. Its clock gates are in `runs/30-clock-gates.png`, the
guide demand of its global routes in `runs/30-groute-demand.png`, run
26b's tree in `runs/26-tree-units.png`, run 18's placement, whose lanes
spread over most of the die's width, in `runs/18-placed-units.png`, and
the routed design of run 14 in `runs/14-routed-units.png`.

## RTL freeze

The RTL was frozen at commit b827131. Every RTL change since names in its
commit the report, review finding or failing test that calls for it: the
registered gate enables (ba340c6, b49227d, cce86c8) and the combiner's
start requests formed by channel (4112cff, for the tree stage's worst path
of run 25e). The outline was fixed at freeze
and no longer follows the cell area.

| figure | at freeze (commit 6fbed89) | now (run 18, commit f026bf0) |
|---|---|---|
| cells at synthesis, buffers and ties aside | 91,465 | 91,918 |
| standard-cell area at synthesis | 1,450,156 um2, 1,673,942 um2 with scan | 1,462,378 um2, 1,689,734 um2 with scan |
| outline | fixed at 2,481.60 x 1,772.82 um, at most 4,400,000 um2 | 4,399,430 um2; utilization 0.576 after placement (run 24e), 0.648 after the ECO (run 30c) against at most 0.591 (fail) | `runs/30-first-routed-signoff.rst` |
| core | 7.68 um and 7.56 um inside the die, 4.335 mm2 | the same |

The specification estimated about 31,000 cells at three lanes per band; the
planned size is corrected to 92,000 cells at two lanes per band, the
smallest allowed value, and the size check allows 1.5 times that.

## Targets and results

| target | bar | measured | run |
|---|---|---|---|
| core clock | 7.30 ns (137 MHz), setup met at the slow corner | sign-off: -0.903 ns, 174 endpoints on the routed design (run 30a), -3.270 ns after the ECO (run 30c) (fail); current flow: +0.053 ns after placement, -0.042 ns after the tree, -0.536 ns at the end of the global-route stage, -0.557 ns on the flow's own extraction of the routed design (run 30a) | `runs/30-first-routed-signoff.rst` |
| hold | met at every corner in both modes | sign-off: -0.032 ns at fast in both modes, 23 endpoints (run 30a); -0.042 ns at fast, 4 and 5 endpoints after the ECO (run 30c) (fail) | `runs/30-first-routed-signoff.rst` |
| clock tree | latency about 2.5 ns, skew 0.3 ns, no delay chains (plan) | 2.978 ns mean latency and 0.219 ns skew over the flip-flops behind two enabled gates after the tree, 3.131 ns and 0.342 ns on the global routes (run 30a) (fail); no clock net over 8 sinks, 3,131 balancing cells, none above the unit gates, at most 4 in series (fail); sign-off's clock slew: 243 pins over 150 ps at typical on the routed design, 12 after the ECO (fail) | `runs/30-first-routed-signoff.rst` |
| lane capacity | at least 20.46 Msps | 33.46 Msps (`bench_lane_capacity_msps`) | `runs/14-timing-eco.rst` |
| combiner update | at most 48 cycles | 42 cycles worst (RTL assertion in every run) | combiner unit testbench, 8 seeds |
| size | planned 92,000 cells (size check: at most 138,000) | 94,161 cells at synthesis, SRAMs included (run 26) | `runs/26-start-requests-chains.rst` |
| outline | fixed at 2,481.60 x 1,772.82 um, at most 4,400,000 um2 | 4,399,430 um2, 0.576 after placement (at most 0.591) | `runs/24-lane-fences.rst` (run 24e) |
| clock gating | at least 90% of flip-flops behind a gate | 97.3% (15,402 of 15,833) on run 30c's ECO database, every flip-flop behind a unit gate and a fine gate or, if it runs free, one unit gate tied open, gates tied open not counted | `runs/30-first-routed-signoff.rst` |
| bench, gate-level bench | every run ends with BENCH PASS, records on time | 12 of 12 on the RTL, each record within its window after the model's update start; gate-level on run 14's netlist | `runs/14-timing-eco.rst` |
| mutants | 26 of 30 over all modules, 14 of 20 in control | 26 of 30, 19 of 20 on commit 4112cff; five survivors, each listed with its reason or its test | `doc/verification.rst` |
| coverage | 90% of lines and branches | passed | `signoff --only coverage` in CI |
| equivalence, RTL against layout | proved | `equiv` and `rtl` pass on run 14 | `runs/14-timing-eco.rst` |
| power ratios | idle at most 15%, four E1 at most 30% of the workload | routed, run 30c: 17.2% and 32.6% (fail), 10.21, 19.29 and 59.23 mW, clock cells 6.41, 10.95 and 31.46 mW of them; after the tree with estimated parasitics, run 26b: 14.8% and 30.7% | `runs/30-first-routed-signoff.rst` |
| scan flush | every chain shifts a pattern through | 8 of 8 chains on run 30c's ECO database | `runs/30-first-routed-signoff.rst` |
| four-state reset | no control output unknown after reset | none unknown on the RTL, the synthesized netlist and run 30c's ECO database | `runs/30-first-routed-signoff.rst` |
| stuck-at fault coverage | aim at 95% of collapsed faults | 88.4% in capture, 97.65% with the chain test, on run 30c's ECO netlist (run 14's: 88.9% and 98.7%) | `doc/test.rst` |
| routing, antennas, LVS | clean | pass on the routed design and after the ECO (runs 30a and 30c) | `runs/30-first-routed-signoff.rst` |
| DRC | no marker | sign-off's DRC passes on runs 30a and 30c (SRAMs are black boxes there; extra rules left to the release); the kit's main deck with the SRAMs' own layout has not run on a routed GDS (`make sram-markers`) | `runs/30-first-routed-signoff.rst` |
| sign-off | SIGNOFF PASS in both modes | run 30a: SIGNOFF FAIL, 25 checks pass, slack, clocks and electrical fail; run 30c (ECO): SIGNOFF FAIL, 26 checks pass, electrical fails, slack and clocks open | `runs/30-first-routed-signoff.rst` |

## Figures

Synthesis, placement, tree, global-route and routed figures come from run
30: `make cts` and `make signoff` of commit 6edb670 from an empty build
folder on one machine, whose routed database (`6_final`) the whole
`signoff run` judged as run 30a. Run 30c is the ECO stage of commit
8ee12d5 with the tie cell and clock slew steps that landed with its
record, run by hand on that database and judged by the whole `signoff
run` with the configuration of the same commit; `runs/signoff.csv` holds
its figures. The own checks and the pictures come from run 30c's
database. The RTL freeze table's second column is still run 18's (commit
f026bf0). The fault coverage and the hand-off views come from run 30c's ECO
database. The run records in `runs/` name the commit of each run, and
`runs/README.rst` holds the table of runs.

## What is closed and what is open

Closed:
- The specification (`doc/plan.rst`, `doc/interface.rst`, `doc/units.rst`,
  `doc/combiner.rst`), the bit-exact reference model and its case generator.
- The full RTL at L = 2 with all seven SRAMs, passing the twelve bench runs
  against the model, with each record's leave cycle held to a window after
  the model's update start, the unit testbenches and the model tests. RTL
  freeze, above.
- Mutants and coverage in CI, passing their bars.
- Constraints for `func` and `shift` mode, passing `signoff run --early` and
  the constraint checks of the whole run.
- The whole flow to GDS (`make route`) and a timing ECO on the routed
  database with antenna rounds (`make eco`). `make signoff` chains them with
  the two sign-off runs and the own scripts. On the routed design of run
  30a, sign-off's antenna, DRC, LVS, recovery, port skew, fanout,
  capacitance and port buffer checks pass.
- Uniform clock-gate depth: the tree stage puts every flip-flop behind a
  unit gate and a fine gate (gates tied open for the free-running ones),
  copies fine gates to groups of six flip-flops and unit gates to regions
  of 800 um, each copy with its own OR enable, splits clock nets over eight
  sinks, and balances below the unit gates with one delay cell per branch
  top. After the tree idle power was 13.6% and four E1 channels 29.7% of
  the workload on run 24e (`runs/24-lane-fences.rst`); on run 26b's tree
  they are 14.8% and 30.7% (open, below).
- Gate enables from flip-flops in the lanes, the combiner, the code port,
  the sample inputs, the FIFO and the register file, each predicted
  register checked by an assertion (`make gate-depth`).
- Carry trees kept through synthesis (Yosys's generic ABC pass off), which
  took placed setup from -0.93 to +0.02 ns on the same gating
  (`runs/17-uniform-gate-depth.rst`, `runs/18-lifted-gates.rst`).
- Clock trees that keep off the SRAMs: every gate copy and tree net is
  parted at an SRAM that lies between its sinks, and the core clock's
  trunk starts from two buffers at the clock pin, one for each side of the
  middle pair (`runs/25-trees-off-the-srams.rst`).
- The combiner's start requests formed for every channel and selected by
  the channel pick (sequentially equivalent to the old combiner), chains
  of drive-1 rebuffering cells taken out after each setup repair, buffering
  allowed in the tree stage's setup repair, Metal3 at 0.35 and a data
  slew limit of 1.25 ns at global routing: placement meets setup
  (+0.053 ns), the tree misses by 0.088 ns, and the whole global-route
  stage runs in one piece without overflow, ending at -1.047 ns with hold
  met (`runs/26-start-requests-chains.rst`).
- Mutant survivor 9 of the current draw is killed by the generated case
  `e1_join`, which runs in CI as `make bench-extra` because the sign-off
  bench holds twelve runs at most; survivor 107 cannot change an output
  (`doc/verification.rst`).
- Lane fences for global placement and buffer trees for the core reset
  and the scan enable, built by place (run 24e: each lane one cluster,
  5% to 95% spans of 480 to 870 um against up to 2,280 um); chain 7 ends
  on the ring-side core reset synchronizer by name, and the four-state
  reset check passes on the tree (`runs/24-lane-fences.rst`).
- The fixed outline, a 40 um channel between the two SRAM pairs, rows cut
  two sites east of the keep-out, every port buffered at placement, clocks
  routed on Metal4 and Metal5, wire estimates calibrated against run 14's
  extraction (`runs/16-wire-calibration-table.txt`), and a tree report at
  the tree stage.
- The own scripts: scan flush, four-state reset check, clock-gating count,
  clock pin check,
  power ratios with a split by unit and class, and the floorplan and scan
  check, which now reads routed wires and follows hold cells along a chain;
  each is shown to fail on a bad input (`make ... -bad` targets).
- A stuck-at fault simulator and the scan description for a tester
  (`make fault-coverage scan-description`, `doc/test.rst`), the hand-off
  views with their read-back checks (`make handoff`, `doc/handoff.rst`) and
  the integration notes (`doc/integration.rst`), each tried on run 14's
  database; the fault simulation and `make handoff` ran again on run 30c's
  ECO database, where every view was written and read back.

Open (each sign-off miss with its figure in `signoff/pending`):
- Setup: -0.903 ns at sign-off's slow corner on the routed design (run
  30a), on combiner paths whose drive-1 and drive-2 cells drive long wires
  (0.40 pF from a `sg13g2_buf_2` on the worst). Sign-off reads 0.35 ns
  worse than the flow's own extraction of the same wires, whose slow
  corner takes nominal capacitance. The ECO's setup repair reached
  -0.002 ns on sign-off's parasitics, but its design repair had split 53
  routed nets that only their antenna diodes took over the fanout limit
  with drive-1 buffers, and after the ECO's route setup was -3.270 ns (run
  30c). The ECO now keeps design repair off those nets
  (`eco_protect_diode_fanout`), which has not been run yet.
- Hold: -0.042 ns at the fast corner on 4 and 5 endpoints after the ECO,
  a state port path (run 30c).
- Clock slew: 12 clock pins over 150 ps at typical after the ECO (243
  before it). The kit's clock gate comes in one drive only, so a fine gate
  whose flip-flops lie apart now gets a buffer among them in the ECO; the
  tree stage does not yet keep each fine gate's flip-flops together.
- Slew and capacitance: 28 and 7 pins over at slow after the ECO, behind
  its own fanout buffers (run 30a had 47 slew misses, 45 of them on shared
  tie nets that the ECO now splits, and no capacitance miss).
- The clock tree misses the plan's latency: 2.98 ns mean after the tree,
  3.13 ns on the global routes, against about 2.5 ns, with 3,131 balancing
  cells, up to four in series at one clock pin, and 0.34 ns of skew on the
  global routes.
- The tree builder of the installed OpenROAD copies a clock gate now and
  then and leaves the copy's clock pin open (runs 21 and 22a). The tree,
  global route and ECO stages stop on any clock pin that reaches no clock
  port (`make clock-pins`, shown failing on a bad input by `make
  clock-pins-bad`); no copy appeared since run 22d.
- `make gate-depth` still fails on 4 of 415 gates (state ports and ring
  node at 5 cells). The lane fences hold only for global placement, since
  timing-driven placement stops inside them (RSZ-2008) and legalization
  fails with them (DPL-0036); the last, unfenced pass keeps each lane in
  one cluster.
- Power ratios from routed parasitics fail: idle 17.2% and four E1
  channels 32.6% of the workload on run 30c (limits 15% and 30%). Clock
  cells take 6.41 of the 10.21 mW in idle and 31.46 of the 59.23 mW of the
  workload, more than the estimate after the tree gave.
- The floorplan and scan check passes 68 of 69 items on run 30c's ECO
  database and fails utilization (0.648 against at most 0.591).
- The kit's main rule deck with the SRAMs' own layout has not run on a
  routed GDS to its end (`make sram-markers`): on run 30c's GDS it was
  still running after an hour at 3 processes when the session ended. On each SRAM alone it gives only
  `metal1_pin_Offgrid` (a bit-line driver's Metal1 pin 1 nm off the grid,
  1,024 and 512 markers) and the density rules of Metal5, TopMetal1 and
  TopMetal2, and no NW.b1 marker. The 260 NW.b1 markers of run 12 lay
  along the edge where the E6 and L5 SRAMs abutted, where the bit-cell
  array's NWell stripes, 1.66 um apart and joined only by the macro's own
  taps, were judged without those taps; with the 40 um channel no SRAM
  edge is shared.
- `make signoff` has not run in one piece: run 30's was stopped after its
  first sign-off run, when an edit to the ECO script changed every
  stage's digest.

Known weaknesses:
- Mutant survivor 1 (a change that only delays a record) produces the same
  outputs as the RTL in every cycle of the twelve bench runs, so no output
  check can see it with this stimulus.
- After an overrun or a resync skip, a channel's phases are off by the
  skipped samples. The record marks the channel lost, and the processor must
  restart it.
- In Verilator the kit's flip-flop primitive updates its output within the
  clock edge, so a reader in the same edge can take the new value; the
  placed netlist passes with a nonblocking model of that one primitive
  (`tests/cases/verilator_models`, `doc/verification.rst`). The power and
  scan scripts use cells modelled from Liberty.

## Repository

| folder | contents |
|---|---|
| `doc/` | the block plan (`plan.rst`), interface, unit boundaries, combiner arithmetic, testbench contract and design review |
| `rtl/` | SystemVerilog, one module per file; `rtl/files.f` lists them in compile order |
| `model/` | bit-exact reference model, signal generator and case writer (`model/gen_cases.py`) |
| `tb/` | top-level self-checking testbench |
| `tests/` | generated bench cases (`tests/cases/`), model tests, unit testbenches |
| `constraints/` | SDC by mode (`func.sdc`, `shift.sdc`) |
| `flow/` | Tcl flow library (`flow/lib/`) and the block's stage scripts (`flow/tisdale_trk/`) |
| `scripts/` | the project's own checks |
| `signoff/` | sign-off configuration, locked limits and the pending list |
| `runs/` | table of runs, run records and the layout picture |

## Tools

The project needs the installed `signoff` command (version 1.6d), which is the
project's sign-off; only its SIGNOFF PASS counts as signed off. The flow uses
Yosys with its built-in `read_slang`, OpenROAD, OpenSTA, Verilator 5, Icarus
Verilog and KLayout, the IHP SG13G2 PDK at `$PDK_ROOT` and the
OpenROAD-flow-scripts platform files at `$FLOW_HOME`, and Python 3 with numpy
(`$PYTHON_EXE`).

## Test command

    make ci

`make ci` runs what CI runs: the tool check, `signoff run
signoff/tisdale_trk.toml --only lock,design,bench,coverage,mutants`, the flow through
global placement, `signoff run --early` on the placed database, the
floorplan and scan check, and the same check on a bad input, which must
fail, and the clock pin check on the placed design and on a copy with one
clock gate's clock pin open, which must fail. The combiner's request check,
the enable depth check and the SRAM marker listing (`make sram-markers-bad`)
also run on bad inputs. `.ci/run` installs what
it needs and calls it at 8 threads.

`make picture` draws the placed layout, `make unit-pictures` draws cells by
unit and the clock gates, and `scripts/bench.sh` builds the top-level bench
with Verilator and runs its cases outside `signoff`. `make bench-late-record`
shows the bench failing on a copy of the RTL that delays every record, and
`make verilator-models` reproduces the Verilator fault of the kit's
flip-flop primitive. `make fault-coverage` and `make scan-description` work
on a final netlist and database, and `make handoff` writes and checks the
hand-off views (`doc/handoff.rst`).

`make signoff` builds the design to GDS (`make route`), judges it with
`signoff run`, repairs it by ECO against that run's parasitics (`make
eco`), judges the ECO's database and GDS, and runs the own scripts on it.
In run 30, synthesis to the end of the first sign-off run took about
two hours and twenty minutes at 8 and 12 threads, and the ECO stage 73
minutes at 12.
