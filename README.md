# Tisdale-TRK

Tisdale-TRK is the coherent triple-band code tracker of a survey GNSS
receiver, built as one flat hard macro in IHP SG13G2 at 137 MHz. It correlates
L1/E1, E6 and L5/E5a samples for up to 4L satellites (L = `LANES_PER_BAND`,
set to 2 from the first scan synthesis), combines each satellite's three
correlation functions into one wideband function, and steers a common code
phase, an ionospheric delay, a carrier phase and a Doppler. Measurements
leave on a 64-bit AXI4-Stream and configuration arrives on an 8-bit register
ring. Seven SRAMs hold the sample rings and the channel state.

The design is **not signed off**. Run 31b took commit 9388a8b through
`make signoff` in one piece from an empty build folder (3 h 51 min at 12
threads). Run 32c ran the ECO stage of commit f2ac797 on run 31b's routed
database and the whole sign-off run on its result: clock slew, data slew,
capacitance, fanout, antenna, DRC, recovery, port skew, power, IR,
equivalence and the gate-level bench pass; setup misses by 0.334 ns (16
endpoints, the combiner's request paths; 0.654 ns and 87 endpoints after
run 31b's ECO) and hold by 0.024 ns at the fast corner on five input port
paths; LVS reports one short that the layout does not hold (sign-off's
extraction joins two Via1 cuts at the kit's least space; `make
short-probe` stands in). Every miss stands in `signoff/pending` with run
32c's figures.

Since the first full pass (run 14) every clock-gate enable comes from
flip-flops, the tree stage gives every gated flip-flop a unit gate and a
fine gate, synthesis keeps the carry trees, the outline is fixed, the SRAMs
keep a channel between them, every port is buffered, lanes are fenced at
global placement, the tree keeps off the SRAMs, the combiner forms its
start requests by channel, and global routing holds back less of each
layer. The figures below come from the runs named in "Figures" and in each
run record (`runs/31-signoff-in-one-piece.rst` for the current flow). Runs
19 and 20 were made from working commits that were lost before they
landed, whose content landed in commits ba340c6 to fab072b.

![Layout of run 31b after the ECO, cells coloured by unit, SRAMs dark, the north-west keep-out orange](runs/31-routed-units.png)

The picture shows run 31b after routing and the ECO: three sample-ring
SRAMs on the north edge east of the keep-out, the E6 and L5 state SRAMs at
the centre with a 40 um channel between them, and the two E1 state SRAMs on
the south edge with a channel of their own. The E6 lanes lie in the band
below the rings, the E1 and L5 lanes in the west and east columns, and the
combiner in the centre below the middle pair, with the measurement FIFO at
its south-east. Its clock gates are in `runs/31-clock-gates.png`, run
30c's in `runs/30-clock-gates.png`, the guide demand of run 30a's global
routes in `runs/30-groute-demand.png`, run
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

| figure | at freeze (commit 6fbed89) | now (run 31b, commit 9388a8b) |
|---|---|---|
| cells at synthesis, buffers and ties aside | 91,465 | 94,125 (94,161 with 34 buffers and 2 tie cells, the seven SRAMs included) |
| standard-cell area at synthesis | 1,450,156 um2, 1,673,942 um2 with scan | 1,496,834 um2, 1,726,917 um2 with scan |
| outline | fixed at 2,481.60 x 1,772.82 um, at most 4,400,000 um2 | 4,399,430 um2; utilization 0.576 after placement (run 24e), 0.648 after the ECO (run 30c) against at most 0.591 (fail) | `runs/30-first-routed-signoff.rst` |
| core | 7.68 um and 7.56 um inside the die, 4.335 mm2 | the same |

The specification estimated about 31,000 cells at three lanes per band; the
planned size is corrected to 92,000 cells at two lanes per band, the
smallest allowed value, and the size check allows 1.5 times that.

## Targets and results

| target | bar | measured | run |
|---|---|---|---|
| core clock | 7.30 ns (137 MHz), setup met at the slow corner | sign-off: -0.334 ns, 16 endpoints after the ECO of f2ac797 on run 31b's routed design (run 32c) (fail); -0.766 ns, 125 endpoints on the routed design, -0.654 ns, 87 endpoints after run 31b's own ECO; current flow: -0.004 ns after the tree, -0.623 ns at the end of the global-route stage, -0.766 ns on the flow's own extraction of the routed design, now equal to sign-off's (run 31b) | `runs/32-eco-useful-skew.rst`, `runs/31-signoff-in-one-piece.rst` |
| hold | met at every corner in both modes | sign-off after the ECO: -0.024 ns at fast in `func` (5 endpoints, input port paths into `u_sample_e1`), -0.016 ns at fast in `shift` (1 endpoint, a scan input) (run 32c) (fail); routed, before the ECO: -0.021 ns (run 31b) | `runs/32-eco-useful-skew.rst` |
| clock tree | latency about 2.5 ns, skew 0.3 ns, no delay chains (plan) | 2.980 ns mean latency and 0.288 ns skew over the flip-flops behind two enabled gates after the tree, 3.141 ns and 0.339 ns on the global routes (run 31b) (fail); 2,928 balancing cells, none above the unit gates, at most 3 in series (fail); sign-off's clock slew: 211 pins over 150 ps at typical on the routed design, none after the ECO (runs 31b and 32c); the ECO of run 32c delays 40 clock pins by one cell each and gives 13 balancing cells faster delay cells (useful skew) | `runs/31-signoff-in-one-piece.rst` |
| lane capacity | at least 20.46 Msps | 33.46 Msps (`bench_lane_capacity_msps`) | `runs/14-timing-eco.rst` |
| combiner update | at most 48 cycles | 42 cycles worst (RTL assertion in every run) | combiner unit testbench, 8 seeds |
| size | planned 92,000 cells (size check: at most 138,000) | 94,161 cells at synthesis, SRAMs included (run 26) | `runs/26-start-requests-chains.rst` |
| outline | fixed at 2,481.60 x 1,772.82 um, at most 4,400,000 um2 | 4,399,430 um2, 0.576 after placement (at most 0.591) | `runs/24-lane-fences.rst` (run 24e) |
| clock gating | at least 90% of flip-flops behind a gate | 97.3% (15,402 of 15,833) on run 31b's and run 32c's ECO databases, every flip-flop behind a unit gate and a fine gate or, if it runs free, one unit gate tied open, gates tied open not counted | `runs/31-signoff-in-one-piece.rst` |
| bench, gate-level bench | every run ends with BENCH PASS, records on time | 12 of 12 on the RTL, each record within its window after the model's update start; gate-level on run 14's netlist | `runs/14-timing-eco.rst` |
| mutants | 26 of 30 over all modules, 14 of 20 in control | 26 of 30, 19 of 20 on commit 4112cff; five survivors, each listed with its reason or its test | `doc/verification.rst` |
| coverage | 90% of lines and branches | passed | `signoff --only coverage` in CI |
| equivalence, RTL against layout | proved | `equiv` and `rtl` pass on run 14 | `runs/14-timing-eco.rst` |
| power ratios | idle at most 15%, four E1 at most 30% of the workload | routed, run 32c: 17.1% and 32.2% (fail), 10.05, 18.98 and 58.87 mW, clock cells 6.31, 10.69 and 31.09 mW of them (run 31b within 0.03 mW); after the tree with estimated parasitics, run 26b: 14.8% and 30.7% | `runs/31-signoff-in-one-piece.rst` |
| scan flush | every chain shifts a pattern through | 8 of 8 chains on run 32c's ECO database (and run 31b's) | `runs/32-eco-useful-skew.rst` |
| four-state reset | no control output unknown after reset | none unknown on the RTL, the synthesized netlist and run 32c's ECO database (and run 31b's) | `runs/32-eco-useful-skew.rst` |
| stuck-at fault coverage | aim at 95% of collapsed faults | 88.4% in capture, 97.65% with the chain test, on run 32c's ECO netlist, as on run 30c's (run 14's: 88.9% and 98.7%) | `doc/test.rst` |
| routing, antennas, LVS | clean | routing and antennas pass on run 31b before and after the ECO and on run 32c; LVS reports one short that sign-off's extraction makes of two Via1 cuts at the least space (open, `tool:` row; `make short-probe` passes) | `runs/31-signoff-in-one-piece.rst` |
| DRC | no marker | sign-off's DRC passes on run 31b (SRAMs are black boxes there; extra rules left to the release); the kit's main deck with the SRAMs' own layout on run 30c's GDS: only the SRAMs' own `metal1_pin_Offgrid` markers, none along a shared edge, and the density rules of a GDS without fill (`make sram-markers`) | `runs/31-signoff-in-one-piece.rst` |
| sign-off | SIGNOFF PASS in both modes | run 32c after the ECO: SIGNOFF FAIL, 27 checks pass; slack open (setup, hold), LVS open (`tool:`), and record failed only on the setup figure, which the record's commit renews (fail) | `runs/32-eco-useful-skew.rst` |

## Figures

The ECO, its sign-off run, the own checks after the ECO and the power
figures come from run 32c: the ECO stage of commit f2ac797 run by hand
with the Makefile's command on run 31b's routed database and sign-off's
SPEF of it, then `signoff run` on its database
(`runs/32-eco-useful-skew.rst`). Synthesis, placement, tree, global-route
and routed figures come from run 31b: `make signoff THREADS=12` of commit
9388a8b in a clean worktree with an empty build folder, in one piece. The
pictures come from run 31b's ECO database. `runs/signoff.csv` holds run
32c's last sign-off figures for slack, endpoints and exceptions, and run
30c's for the rest, which runs 31b and 32c matched within 2%. Runs 31a
and 32a, 32b (other ECOs of the same routed databases) and the kit's main
deck on run 30c's GDS are in the records. The fault coverage comes from
run 32c's ECO netlist, the hand-off views from run 30c's ECO database, the
integration notes' figures from run 14. The run records in `runs/` name
the commit of each run, and `runs/README.rst` holds the table of runs.
Run 32c's flow is commit f2ac797; the commit that adds its record changes
only records, documents and the pending list.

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
  the two sign-off runs and the own scripts, and ran in one piece from an
  empty build folder in run 31b (3 h 51 min at 12 threads). After its ECO,
  sign-off's clock slew, slew, capacitance, fanout, antenna, DRC, routing,
  recovery, port skew, port buffer, power and IR checks pass.
- Wire estimates by corner: sign-off scales the nominal extraction's
  capacitance by 1.12 at the slow corner and 0.88 at the fast one, and the
  flow now does the same in its estimate and its own extraction. The
  flow's extraction of the routed design equals sign-off's figures, and
  setup at global route lies 0.143 ns from sign-off's routed figure (run
  31b).
- The ECO repairs on sign-off's SPEF with the nets that it changes
  estimated from placement (the resizer had judged them without wires),
  delays the clock pins of flip-flops that miss where the paths after them
  have slack, gives balancing cells above subtrees that launch missing
  paths a faster delay cell, and sizes without buffering or pin swaps
  (run 32: -0.654 to -0.334 ns at sign-off, 87 to 16 endpoints, with
  clock slew, slew and capacitance still clean).
- The ECO keeps design repair off nets that only their antenna diodes take
  over the fanout limit; after it no slew, capacitance or fanout miss
  remains (runs 31a and 31b), and the tree stage gives each copy of a gate
  tied open its own tie cell.
- The kit's main deck with the SRAMs' own layout ran on run 30c's routed
  GDS (69 minutes at 3 processes): the only markers at the SRAMs are the
  macros' own `metal1_pin_Offgrid`, none lies along a shared edge, there
  is no NW.b1 marker, and elsewhere only the density rules of a GDS
  without fill fire.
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
- Setup: -0.334 ns at sign-off's slow corner after the ECO (16 endpoints,
  -1.84 ns, run 32c), on the combiner's request paths from `entry_state`
  and `op_busy` to `sp_req`, and on `taps`; the request paths carry
  6.6 ns of logic and wire across the combiner and launch about 0.5 ns
  after they are captured. A register stage in the RTL or the placement
  of the combiner's control is the cure, not yet tried. The ECO's earlier
  launch does not weigh the enable checks of clock gates below the cells
  it changes (one gate, -0.182 ns in the stage's own report, run 32c).
  A second ECO round made things worse (run 32b: the router's detours on
  the nets that it changed), so the ECO runs once.
- Hold: -0.024 ns at fast on 5 input port paths into `u_sample_e1` and
  -0.016 ns in `shift` on one scan input, after the ECO's hold repair
  (run 32c). The ECO reads these paths about 0.035 ns better than
  sign-off; the cause is not traced.
- LVS: sign-off's extraction joins two Via1 cuts at the least Via1 space
  (0.22 um) into one contact and so reports a short at the inputs B and C
  of an `sg13g2_nor3_1` in `u_lane_l5_1`; the layout keeps the nets apart.
  The item stays pending with a reason that starts with `tool:`, and
  `make short-probe` (KLayout connectivity of the nets in a window,
  `scripts/short_probe.py`) stands in; `make short-probe-bad` shows it
  failing on a bridged layout, in CI.
- The clock tree misses the plan's latency: 2.98 ns mean after the tree,
  3.14 ns on the global routes, against about 2.5 ns, with 2,928 balancing
  cells, up to three in series at one clock pin, and 0.34 ns of skew on
  the global routes (run 31b).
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
- Power ratios from routed parasitics fail: idle 17.1% and four E1
  channels 32.2% of the workload on run 32c (limits 15% and 30%), as on
  run 31b. Clock cells take 6.31 of the 10.05 mW in idle. On run 30c the flip-flops
  clocked in idle and the trees of the gates tied open for them took half
  of the idle power (`runs/31-signoff-in-one-piece.rst`).
- The floorplan and scan check passes 68 of 69 items on run 32c's ECO
  database (and run 31b's) and fails utilization (0.648 against at most
  0.591).
- The tree's skew after repair rose to 0.288 ns in run 31b (0.219 ns in
  run 30a); the cause was not read.
- The hand-off views and the integration notes' figures are not yet from
  run 32c's database.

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
the enable depth check, the SRAM marker listing (`make sram-markers-bad`)
and the short probe (`make short-probe-bad`) also run on bad inputs. `.ci/run` installs what
it needs and calls it at 8 threads.

`make picture` draws the placed layout, `make unit-pictures` draws cells by
unit and the clock gates, and `scripts/bench.sh` builds the top-level bench
with Verilator and runs its cases outside `signoff`. `make bench-late-record`
shows the bench failing on a copy of the RTL that delays every record, and
`make verilator-models` reproduces the Verilator fault of the kit's
flip-flop primitive. `make fault-coverage` and `make scan-description` work
on a final netlist and database, and `make handoff` writes and checks the
hand-off views (`doc/handoff.rst`). `make short-probe` reads the nets of
a case in `tests/cases/short_probe/` in a stage's GDS, where sign-off's
LVS reports a short that its extraction makes (see above).

`make signoff` builds the design to GDS (`make route`), judges it with
`signoff run`, repairs it by ECO against that run's parasitics (`make
eco`), judges the ECO's database and GDS, and runs the own scripts on it.
In run 30, synthesis to the end of the first sign-off run took about
two hours and twenty minutes at 8 and 12 threads, and the ECO stage 73
minutes at 12.
