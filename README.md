# Tisdale-TRK

Tisdale-TRK is the coherent triple-band code tracker of a survey GNSS
receiver, built as one flat hard macro in IHP SG13G2 at 137 MHz. It correlates
L1/E1, E6 and L5/E5a samples for up to 4L satellites (L = `LANES_PER_BAND`,
set to 2 from the first scan synthesis), combines each satellite's three
correlation functions into one wideband function, and steers a common code
phase, an ionospheric delay, a carrier phase and a Doppler. Measurements
leave on a 64-bit AXI4-Stream and configuration arrives on an 8-bit register
ring. Seven SRAMs hold the sample rings and the channel state.

The design is **not signed off**. The last whole `signoff run` (run 14)
judged the routed design of the first full pass, and every miss of it stands
in `signoff/pending`. Since then every clock-gate enable of the lanes, the
combiner and most smaller units comes from flip-flops, the tree stage gives
every gated flip-flop a unit gate and a fine gate, keeps the carry trees
through synthesis, fixes the outline, keeps a channel between the SRAMs,
buffers every port and estimates wires from the extraction of the routed
design. Placement now fences each lane in a region of its band and builds
buffer trees for the core reset and the scan enable (run 24), and the tree
stage keeps every gate copy and tree net on one side of an SRAM (run 25).
Run 26 forms the combiner's start requests by channel, takes the chains of
drive-1 buffers that setup repair strings out again, and gives global
routing more of Metal3; with it the whole global-route stage runs in one
piece for the first time. That flow has been taken through global routing,
not yet to a new sign-off run.
The figures below come from the commits named in "Figures" and in each run
record. Placement, tree and global-route figures of the current flow are
from run 26 (`runs/26-start-requests-chains.rst`): placement of commit
4112cff, the tree 26b of commit 0d83907 and the global routes 26d of
commit 42e8ba1 and 26e of commit 4ebdbdd. Runs 19 and 20 were made from working commits that were
lost before they landed, whose content landed in commits ba340c6 to
fab072b.

![Layout of run 26b after the tree, cells coloured by unit, SRAMs dark, the north-west keep-out orange](runs/26-tree-units.png)

The picture shows run 26b after the tree stage (run 24e's placement looks
alike, `runs/24-placed-units.png`): three sample-ring SRAMs on the
north edge east of the keep-out, the E6 and L5 state SRAMs at the centre
with a 40 um channel between them, and the two E1 state SRAMs on the south
edge with a channel of their own. The E6 lanes lie in the band below the
rings, the E1 and L5 lanes in the west and east columns, each lane in one
cluster, and the combiner in the centre around the middle pair. Run 18's
placement, whose lanes spread over most of the die's width, is in
`runs/18-placed-units.png`, the routed design of run 14 in
`runs/14-routed-units.png`, the clock gates of run 25e's tree in
`runs/25-clock-gates.png` and those of run 24e's tree in
`runs/24-clock-gates.png`.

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
| outline | 2,481.60 x 1,772.82 um, 4.399 mm2 die, 53% starting utilization outside the keep-out | the same, fixed; 57.0% after placement |
| core | 7.68 um and 7.56 um inside the die, 4.335 mm2 | the same |

The specification estimated about 31,000 cells at three lanes per band; the
planned size is corrected to 92,000 cells at two lanes per band, the
smallest allowed value, and the size check allows 1.5 times that.

## Targets and results

| target | bar | measured | run |
|---|---|---|---|
| core clock | 7.30 ns (137 MHz), setup met at the slow corner | sign-off: -2.373 ns, 1,148 endpoints (fail); current flow: +0.053 ns after placement, -0.088 ns after the tree (run 26b), -1.047 ns at the end of the global-route stage (run 26e) (fail) | `runs/14-timing-eco.rst`, `runs/26-start-requests-chains.rst` |
| hold | met at every corner in both modes | sign-off: -0.371 ns in `func`, -0.756 ns in `shift` (fail); current flow: +0.031 ns slow, +0.016 ns fast after the tree (run 26b); +0.059 ns slow, +0.010 ns fast at the end of the global-route stage (run 26e) | `runs/14-timing-eco.rst`, `runs/26-start-requests-chains.rst` |
| clock tree | latency about 2.5 ns, skew 0.3 ns, no delay chains (plan) | 3.317 ns mean latency (fail), 0.244 ns skew over the flip-flops behind two enabled gates before repair (run 26b); on the global routes 3.225 ns and 0.365 ns (run 26d); no clock net over 8 sinks, 3,156 balancing cells, none above the unit gates, at most 4 in series (fail) | `runs/26-start-requests-chains.rst` |
| lane capacity | at least 20.46 Msps | 33.46 Msps (`bench_lane_capacity_msps`) | `runs/14-timing-eco.rst` |
| combiner update | at most 48 cycles | 42 cycles worst (RTL assertion in every run) | combiner unit testbench, 8 seeds |
| size | planned 92,000 cells (size check: at most 138,000) | 94,161 cells at synthesis, SRAMs included (run 26) | `runs/26-start-requests-chains.rst` |
| outline | fixed at 2,481.60 x 1,772.82 um, at most 4,400,000 um2 | 4,399,430 um2, 0.576 after placement (at most 0.591) | `runs/24-lane-fences.rst` (run 24e) |
| clock gating | at least 90% of flip-flops behind a gate | 97.3% (15,402 of 15,833) on run 26b's tree, every flip-flop behind a unit gate and a fine gate or, if it runs free, one unit gate tied open, gates tied open not counted | `runs/26-start-requests-chains.rst` |
| bench, gate-level bench | every run ends with BENCH PASS, records on time | 12 of 12 on the RTL, each record within its window after the model's update start; gate-level on run 14's netlist | `runs/14-timing-eco.rst` |
| mutants | 26 of 30 over all modules, 14 of 20 in control | 26 of 30, 19 of 20 on commit 4112cff; five survivors, each listed with its reason or its test | `doc/verification.rst` |
| coverage | 90% of lines and branches | passed | `signoff --only coverage` in CI |
| equivalence, RTL against layout | proved | `equiv` and `rtl` pass on run 14 | `runs/14-timing-eco.rst` |
| power ratios | idle at most 15%, four E1 at most 30% of the workload | routed, run 14: 37.3% and 48.7% (fail); after the tree, run 26b: 14.8% and 30.7% (four E1 fails, estimated parasitics), 7.69, 15.93 and 51.94 mW | `runs/14-timing-eco.rst`, `runs/26-start-requests-chains.rst` |
| scan flush | every chain shifts a pattern through | 8 of 8 chains on run 14's final netlist and on run 26b's tree | `runs/14-timing-eco.rst`, `runs/26-start-requests-chains.rst` |
| four-state reset | no control output unknown after reset | none unknown on the RTL, the synthesized netlist and run 26b's tree (chain 7 ends on the ring-side core reset synchronizer again; on runs 23d and 23e it ended on a ring data register without a reset and `scan_out[7]` was unknown) | `runs/24-lane-fences.rst` |
| stuck-at fault coverage | aim at 95% of collapsed faults | 88.9% in capture, 98.7% with the chain test, on run 14's netlist | `doc/test.rst` |
| routing, antennas, LVS | clean | run 14: routing and LVS clean, 64 nets over the antenna ratio after the ECO (fail) | `runs/14-timing-eco.rst` |
| DRC | no marker | run 14: none counted (SRAMs are black boxes; extra rules left to the release) | `runs/14-timing-eco.rst` |
| sign-off | SIGNOFF PASS in both modes | run 14: SIGNOFF FAIL, antenna, slack, clocks and electrical fail; 25 checks pass | `runs/14-timing-eco.rst` |

## Figures

Sign-off figures come from the ECO's database of the first full pass (run
14): the RTL of commit b827131, the flow to GDS of commit 93d9311 on the
tree of run 09, the ECO stage of commit 32eabd2, and `signoff run` with the
configuration of commit 6c1dd46. Synthesis and placement figures of the
current flow come from run 26c (`make signoff` at commit 4112cff from an
empty build folder, which stopped at its first global route), the tree,
own checks and power from run 26b (the tree stage of commit 0d83907 on
that placement), and global-route figures from runs 26d and 26e (the
global-route stages of commits 42e8ba1 and 4ebdbdd on run 26b's tree). The RTL freeze table's second column is still run 18's
(commit f026bf0). The fault coverage and the hand-off views were
written from run 14's database. The run records in `runs/` name the commit
of each run, and `runs/README.rst` holds the table of runs.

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
  the two sign-off runs and the own scripts; it has not been run in one
  piece.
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
  database.

Open (each sign-off miss with its figure in `signoff/pending`):
- The clock tree misses the plan's latency: 3.32 ns mean against about
  2.5 ns (run 26b), much of it the wire from the west clock pin to the
  parts' trees. Its 3,156 balancing cells run up to four in series at one
  clock pin. Skew is 0.24 ns over the flip-flops behind two enabled gates on
  the estimate and 0.37 ns on the global routes (run 26d, 0.97 ns in run
  25e); the 400 free-running flip-flops behind one gate reach 0.22 ns above
  the rest there, not traced (`runs/26-start-requests-chains.rst`).
- The tree builder of the installed OpenROAD copies a clock gate now and
  then and leaves the copy's clock pin open (runs 21 and 22a). The tree,
  global route and ECO stages now stop on any clock pin that reaches no
  clock port (`make clock-pins`, shown failing on a bad input by `make
  clock-pins-bad`), and connect such a copy's open inputs to the nets of
  the gate it copies; with the fine gates split first, no copy appeared in
  runs 22d to 22h.
- Sign-off has not judged the current flow. Run 14's misses stand: setup
  (-2.37 ns), recovery (-1.41 ns), hold (-0.37 ns functional, -0.76 ns in
  shift), clock slew and port skew, slew, capacitance and fanout, 39
  unbuffered ports and 64 antenna nets. The current flow addresses the
  ports, the antenna round, the reset's recovery (+0.75 ns at the tree
  stage) and hold at the tree stage, but only a routed sign-off run can
  close those rows.
- Setup after the tree misses by 0.088 ns (run 26b), on requests of an E6
  lane into its state port that pass a daisy chain of six drive-1 buffers,
  which placement's design repair built for the port's select; run 26b's
  tree holds 201 such chains of three or more buffers. The stream's ready
  input left the worst paths with run 26's placement; a placement region
  for the measurement FIFO (run 25d) had ended its global route with
  overflow and was not kept.
- Global routing (run 26e, with a data slew limit of 1.25 ns): the whole
  stage runs in one piece without overflow, setup -2.854 ns before repair
  and -1.047 ns at the end (-1.812 ns without the limit, run 26d), hold met
  at both corners at the end, no antenna violation. The worst paths at the
  end are combiner paths on wires of 0.5 pF whose RC delay design repair
  does not split. Detailed routing was not started
  (`runs/26-start-requests-chains.rst`).
- `make gate-depth` still fails on 4 of 415 gates (state ports and ring
  node at 5 cells). The lane fences hold only for global placement, since
  timing-driven placement stops inside them (RSZ-2008) and legalization
  fails with them (DPL-0036); the last, unfenced pass keeps each lane in
  one cluster.
- Power ratios after the tree with estimated parasitics: 13.6% and 29.7%
  on run 24e, 14.8% and 30.7% on run 26b's tree (the four-E1 ratio over
  its 30% by 0.7 points; the E1 lanes take 7.09 of its 15.93 mW, and more
  clock buffer power runs in idle than on run 24e's tree, the trunk's two
  parts among it). Not yet measured on a routed design, where
  `power_ratios` stays pending.
- The floorplan and scan check passes all 69 items after placement (run
  24e, utilization 0.576); on run 14's final database it fails utilization
  (0.645 against at most 0.591).
- The kit's main rule deck has not run on a GDS with the SRAM channels; run
  12's GDS had 1,289 M2.b and 101 M1.b markers along the abutted SRAM edges
  and 260 NW.b1 markers inside the L5 SRAM, not yet explained.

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
clock gate's clock pin open, which must fail. The combiner's request check
and the enable depth check also run on bad inputs. `.ci/run` installs what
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
It takes about four hours at 8 threads.
