# Tisdale-TRK

Tisdale-TRK is the coherent triple-band code tracker of a survey GNSS
receiver, built as one flat hard macro in IHP SG13G2 at 137 MHz. It correlates
L1/E1, E6 and L5/E5a samples for up to 4L satellites (L = `LANES_PER_BAND`,
set to 2 from the first scan synthesis), combines each satellite's three
correlation functions into one wideband function, and steers a common code
phase, an ionospheric delay, a carrier phase and a Doppler. Measurements
leave on a 64-bit AXI4-Stream and configuration arrives on an 8-bit register
ring. Seven SRAMs hold the sample rings and the channel state.

The design is **not signed off**. The figures below come from the commit named
in "Figures", and every open item is listed.

![Placed layout: cell density in blue, SRAMs dark, the north-west keep-out orange](runs/placed.png)

The picture shows the design after global placement (run `05-carry-trees`):
three sample-ring SRAMs on the north edge east of the keep-out, the E6 and
L5 state SRAMs back to back at the centre, and the two E1 state SRAMs on the
south edge.

## Targets and results

| target | bar | measured | run |
|---|---|---|---|
| core clock | 7.30 ns (137 MHz) | placed: worst setup slack +0.030 ns, TNS 0, slow corner, ideal clocks | `runs/05-carry-trees.rst` |
| placed setup slack (trial netlist) | no worse than -0.37 ns | +0.030 ns | `runs/05-carry-trees.rst` |
| lane capacity | at least 20.46 Msps | 33.46 Msps (`bench_lane_capacity_msps`) | `signoff --only bench`, `runs/02-bench-mutants.rst` |
| combiner update | at most 48 cycles | 42 cycles worst (RTL assertion in every run) | combiner unit testbench, 8 seeds |
| size | about 31,000 cells (size check: at most 93,000) | 91,465 cells at synthesis | `runs/05-carry-trees.rst` |
| outline | 1.4:1, 53% start utilization outside the keep-out | 2,481.60 x 1,772.82 um, 0.562 after placement | `runs/05-carry-trees.rst` |
| clock gating | at least 90% of flip-flops behind a gate | 95.2% (14,664 of 15,407) | `runs/05-carry-trees.rst` |
| bench | every run ends with BENCH PASS | 12 of 12 | `signoff --only bench` |
| mutants | 26 of 30 over all modules, 14 of 20 in control | 26 of 30, 20 of 20 | `runs/02-bench-mutants.rst` |
| coverage | 90% of lines and branches | passed | `signoff --only coverage` |
| constraints | lock, sdc, constrained, exceptions | pass (`--early`, PARTIAL by design) | `runs/05-carry-trees.rst` |
| power ratios | idle at most 15%, four E1 at most 30% of the workload | 21.3% and 35.6% on the placed design, before the clock tree (fail) | `runs/08-power-placed.rst` |
| scan flush | every chain shifts a pattern through | 8 of 8 chains, placed netlist | `runs/07-own-checks-placed.rst` |
| four-state reset | no control output unknown after reset | none unknown (RTL, synthesized and placed netlists) | `runs/07-own-checks-placed.rst` |
| timing after the tree and at global route | met at the slow corner | -0.982 ns after the tree, -1.794 ns at global route (fail) | `runs/09-clock-tree-groute.rst` |
| global route overflow | none | 0 on Metal2 to Metal5 | `runs/09-clock-tree-groute.rst` |
| sign-off | SIGNOFF PASS in both modes | not run: no detailed route yet | open |

## Figures

The figures above come from commit 6fbed89 (RTL of b827131, bench cases of
cb86580, the flow with Han-Carlson carry trees), and those after the clock
tree from the stage scripts of commit 78a85a3 on that placement. The run records in `runs/`
name the commit of each run, and `runs/README.rst` holds the table of runs.

## What is closed and what is open

Closed:
- The specification (`doc/plan.rst`, `doc/interface.rst`, `doc/units.rst`,
  `doc/combiner.rst`), the bit-exact reference model and its case generator.
- The full RTL at L = 2 with all seven SRAMs, passing the twelve bench runs
  against the model, the unit testbenches and the model tests.
- Mutants and coverage in CI, passing their bars.
- Every row of the design review but R10 (`doc/design_review.rst`).
- Constraints for `func` and `shift` mode, passing `signoff run --early`.
- The flow through global placement with setup met at the slow corner, and
  the floorplan and scan check (`scripts/check_floorplan.tcl`), which is
  shown to fail on a placed design with an SRAM in the keep-out.
- The own scripts for the scan flush, the four-state reset check, the
  clock-gating count and the power ratios, each run on the placed design and
  each shown to fail on a bad input (`make scan-flush reset-check gating
  power` and their `-bad` twins).

Open:
- Timing after the clock tree. The tree builder balances the registers
  under the unit gates against those under the fine gates with 1,009 delay
  buffers, and the fine gates' enables, some of them deep logic, are clocked
  about 0.8 ns ahead of the registers that drive them. Setup is -0.98 ns
  after the tree and -1.79 ns at global route (`runs/09-clock-tree-groute.rst`).
  The enables need registers in the RTL.
- Detailed routing, fill, GDS and a whole `signoff run` in both modes. The
  stage scripts exist (`make route`), but detailed routing waits for timing
  at global route. `flow/tisdale_trk/eco.tcl` holds the ECO round for the
  routed database and has not been run.
- RTL freeze, which waits for the RTL changes above.
- Power ratios (review row R10): both miss on the placed design, because
  742 flip-flops, half of them the combiner's step selects, are clocked in
  every cycle. A trial that gave 289 of them a load enable passed the bench
  and the mutants and brought the ratios to 15.8% and 31.0%, but cost 1.0 ns
  of placed setup slack on the lanes' fine-gate enables, so it waits for the
  enable change below (`runs/10-combiner-gating-trial.rst`). The own scripts
  are still to be run on the routed design.
- Size: 91,465 cells against the planned 31,000. The combiner's arithmetic
  and each lane's per-channel state are larger than the plan assumed, and
  L = 2 is the smallest allowed value. `signoff/pending` lists it.

Known weaknesses:
- The bench compares records, not the cycle in which each leaves, so a
  change that only delays a record is not seen (mutant survivor 1 of
  `runs/02-bench-mutants.rst`).
- After an overrun or a resync skip, a channel's phases are off by the
  skipped samples. The record marks the channel lost, and the processor must
  restart it.
- Placed timing has 0.030 ns of setup margin with ideal clocks. Clock skew
  and routed wires will move it, and hold is not judged before the tree.
- In Verilator the kit's Verilog cell models fail the `workload` and
  `e1_four` runs on the placed netlist, though cells modelled from Liberty
  pass them. The cause is not proven (`runs/08-power-placed.rst`), so the
  power and scan scripts do not use the kit's flip-flop models as they are.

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
