# Tisdale-TRK

Tisdale-TRK is the coherent triple-band code tracker of a survey GNSS
receiver, built as one flat hard macro in IHP SG13G2 at 137 MHz. It correlates
L1/E1, E6 and L5/E5a samples for up to 4L satellites (L = `LANES_PER_BAND`,
set to 2 from the first scan synthesis), combines each satellite's three
correlation functions into one wideband function, and steers a common code
phase, an ionospheric delay, a carrier phase and a Doppler. Measurements
leave on a 64-bit AXI4-Stream and configuration arrives on an 8-bit register
ring. Seven SRAMs hold the sample rings and the channel state.

The design is **not signed off**. It is routed, streamed to GDS and judged
by a whole `signoff run` in both modes, and every miss stands in
`signoff/pending`. The figures below come from the commits named in
"Figures".

![Routed layout: cell density in blue without fill, SRAMs dark, the north-west keep-out orange](runs/routed.png)

The picture shows the routed design after its timing ECO (run
`14-timing-eco`), drawn from its DEF without the fill cells: three
sample-ring SRAMs on the north edge east of the keep-out, the E6 and L5
state SRAMs back to back at the centre, and the two E1 state SRAMs on the
south edge.

## RTL freeze

The RTL is frozen at commit b827131, the last commit that changed `rtl/`.
From here on, every RTL change names in its commit the report, review
finding or failing test that calls for it.

| figure | value |
|---|---|
| cells at synthesis, buffers and ties aside | 91,465 (commit 6fbed89) |
| standard-cell area at synthesis | 1,450,156 um2, 1,673,942 um2 with scan flip-flops |
| outline at 53% starting utilization outside the keep-out | 2,481.60 x 1,772.82 um, 4.399 mm2 die |
| core | 7.68 um and 7.56 um inside the die, 4.335 mm2 |

## Targets and results

| target | bar | measured | run |
|---|---|---|---|
| core clock | 7.30 ns (137 MHz), setup met at the slow corner | -2.373 ns at the slow corner, 1,148 endpoints (fail); -3.941 ns before the ECO | `runs/14-timing-eco.rst` |
| hold | met at every corner in both modes | -0.371 ns in `func`, -0.756 ns in `shift`, 43 to 99 endpoints a corner (fail) | `runs/14-timing-eco.rst` |
| lane capacity | at least 20.46 Msps | 33.46 Msps (`bench_lane_capacity_msps`) | `signoff --only bench`, `runs/02-bench-mutants.rst` |
| combiner update | at most 48 cycles | 42 cycles worst (RTL assertion in every run) | combiner unit testbench, 8 seeds |
| size | about 31,000 cells (size check: at most 93,000) | 91,465 cells at synthesis (size check passes) | `runs/05-carry-trees.rst` |
| outline | 1.4:1, 53% start utilization outside the keep-out | 2,481.60 x 1,772.82 um, 0.562 after placement | `runs/05-carry-trees.rst` |
| clock gating | at least 90% of flip-flops behind a gate | 95.2% (14,664 of 15,407), final database | `runs/12-first-signoff.rst` |
| bench, gate-level bench | every run ends with BENCH PASS | 12 of 12 on the RTL, and on the final netlist (`gatesim`) | `runs/14-timing-eco.rst` |
| mutants | 26 of 30 over all modules, 14 of 20 in control | 26 of 30, 20 of 20 | `runs/02-bench-mutants.rst` |
| coverage | 90% of lines and branches | passed | `signoff --only coverage` |
| equivalence, RTL against layout | proved | `equiv` and `rtl` pass | `runs/14-timing-eco.rst` |
| power ratios | idle at most 15%, four E1 at most 30% of the workload | 37.3% and 48.7% on the final netlist with routed parasitics (fail) | `runs/14-timing-eco.rst` |
| scan flush | every chain shifts a pattern through | 8 of 8 chains on the final netlist | `runs/14-timing-eco.rst` |
| four-state reset | no control output unknown after reset | none unknown (RTL, synthesized and final netlists) | `runs/14-timing-eco.rst` |
| routing, antennas, LVS | clean | routing and LVS clean; 64 nets over the antenna ratio after the ECO (fail), none before it | `runs/14-timing-eco.rst` |
| DRC | no marker | no marker counted (the SRAMs are black boxes, and the kit's extra rules are left to the release) | `runs/14-timing-eco.rst` |
| sign-off | SIGNOFF PASS in both modes | SIGNOFF FAIL: antenna, slack, clocks and electrical fail; 25 checks pass | `runs/14-timing-eco.rst` |

## Figures

Sign-off figures come from the ECO's database (run 14): the RTL of commit
b827131, the flow to GDS of commit 93d9311 on the tree of run 09, the ECO
stage of commit 32eabd2, and `signoff run` with the configuration of commit
6c1dd46. Synthesis and placement figures come from commit 6fbed89. The run
records in `runs/` name the commit of each run, and `runs/README.rst` holds
the table of runs.

## What is closed and what is open

Closed:
- The specification (`doc/plan.rst`, `doc/interface.rst`, `doc/units.rst`,
  `doc/combiner.rst`), the bit-exact reference model and its case generator.
- The full RTL at L = 2 with all seven SRAMs, passing the twelve bench runs
  against the model on the RTL and on the final netlist, the unit
  testbenches and the model tests. RTL freeze, above.
- Mutants and coverage in CI, passing their bars.
- Constraints for `func` and `shift` mode, passing `signoff run --early` and
  the constraint checks of the whole run.
- The whole flow to GDS (`make route`) and a timing ECO on the routed
  database (`make eco`). `make signoff` chains them with the two sign-off
  runs and the own scripts; it has not been run in one piece, and runs 12
  and 14 ran its steps one by one.
- Equivalence of the final netlist with the synthesized netlist and with
  the RTL, clock-domain crossings, structure, LVS, routing, IR drop and the
  gate-level bench.
- The own scripts for the scan flush, the four-state reset check and the
  clock-gating count, each run on the final database and each shown to fail
  on a bad input (`make scan-flush reset-check gating` and their `-bad`
  twins), and the floorplan and scan check on the placed database.

Open (each with its figure in `signoff/pending`):
- Setup at the slow corner (-2.37 ns), recovery of the core reset
  (-1.41 ns), and hold (-0.37 ns functional, -0.76 ns in shift). The tree
  builder balances the unit gates' subtrees with 1,009 delay buffers, the
  fine gates are clocked ahead of the registers that drive their enables,
  and the estimates that the flow repairs against before routing are far
  from the extracted wires. Routing the clock on Metal4 and Metal5 kept the
  tree's latency at global route within 0.2 ns of the tree stage's estimate
  and improved setup there from -4.04 to -3.39 ns, an experiment that the
  flow does not use yet (`runs/15-clock-layers-groute.rst`). Two trials of
  RTL and synthesis changes for the enables moved the long paths rather
  than removing them (`runs/11-gate-split-trial.rst`,
  `runs/13-code-carry-trial.rst`).
- Clock slew (93 pins over 150 ps) and port skew (0.88 ns against 0.5 ns
  at the code port), slew and capacitance of 311 and 190 pins, 14 clock
  root buffers with a fanout of 16, and 39 ports without a buffer.
- 64 nets over the antenna ratio after the ECO's incremental route, which
  has no antenna round yet.
- Power ratios (review row R10): idle 37.3% and four E1 48.7% of the
  workload. The clock tree takes 62% of the workload's power and 78% of
  idle's, because its delay buffers and root run in every cycle.
- Size: 91,465 cells against the planned 31,000. The combiner's arithmetic
  and each lane's per-channel state are larger than the plan assumed, and
  L = 2 is the smallest allowed value. The locked limit sets the planned
  count at 62,000, so the size check's bar is 93,000 and not the 62,000 that
  the limit's note gives, and the size check passes.
- The floorplan and scan check passes on the placed database but not on
  the final one: cells and SRAMs take 0.645 of the area outside the
  keep-out (0.609 allowed after repair), and the check cannot read routed
  wires or follow hold delay cells along a chain (`runs/14-timing-eco.rst`).
- The floorplan places the E6 and L5 state SRAMs back to back and the two
  E1 state SRAMs side by side with no gap, and the kit's deck marks 1,289
  M2.b and 101 M1.b spacing errors across those shared edges, inside the
  region that sign-off treats as black boxes, and 260 NW.b1 markers inside
  the L5 SRAM's outline that are not yet explained
  (`runs/12-first-signoff.rst`).

Known weaknesses:
- The bench compares records, not the cycle in which each leaves, so a
  change that only delays a record is not seen (mutant survivor 1 of
  `runs/02-bench-mutants.rst`).
- After an overrun or a resync skip, a channel's phases are off by the
  skipped samples. The record marks the channel lost, and the processor must
  restart it.
- The flow's timing estimates before routing are optimistic for this die.
  Clock latency rose by 0.3 to 0.6 ns from the tree stage to global
  routing, and the extracted wires load many drivers beyond their limits,
  so the stages before routing report far better slack than sign-off
  (`runs/12-first-signoff.rst`).
- In Verilator the kit's Verilog cell models fail the `workload` and
  `e1_four` runs on the placed netlist, though cells modelled from Liberty
  pass them. The cause is not proven (`runs/08-power-placed.rst`), so the
  power and scan scripts do not use the kit's flip-flop models as they are.
  Sign-off's own gate-level bench (`gatesim`) passes on the final netlist.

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
fail. `.ci/run` installs what it needs and calls it at 8 threads.

`make picture` draws the placed layout, and `scripts/bench.sh` builds the
top-level bench with Verilator and runs its cases outside `signoff`.

`make signoff` builds the design to GDS (`make route`), judges it with
`signoff run`, repairs it by ECO against that run's parasitics (`make
eco`), judges the ECO's database and GDS, and runs the own scripts on it.
It takes about four hours at 8 threads.
