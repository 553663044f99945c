# Tisdale-TRK

Tisdale-TRK is the coherent triple-band code tracker of a survey GNSS
receiver, built as one flat hard macro in IHP SG13G2 at 137 MHz. It correlates
L1/E1, E6 and L5/E5a samples for up to 4L satellites (L = `LANES_PER_BAND`,
set to 2 from the first scan synthesis), combines each satellite's three
correlation functions into one wideband function, and steers a common code
phase, an ionospheric delay, a carrier phase and a Doppler. Measurements
leave on a 64-bit AXI4-Stream and configuration arrives on an 8-bit register
ring. Seven SRAMs hold the sample rings and the channel state.

The design is **not signed off**. Run 36 took commit 0416343 through
`make signoff THREADS=12` from an empty build folder to its routed design
and the routed sign-off run, and the ECO of commit e108632 then ran on that
routed database (run 36c), followed by the whole sign-off run with
`--record`. Hold is met at every corner in both modes for the first time.
Setup misses by 0.570 ns on 85 endpoints, all inside the combiner, and the
ECO's design repair left three fanout buffers over the capacitance limit
and four pins over the data slew limit. Clock slew, antenna, routing,
recovery, port skew, power, IR, equivalence, the gate-level bench, DRC and
LVS pass. Every miss stands in `signoff/pending` with run 36c's figures and
its cause. Setup, the power ratios and utilization are worse than run
32c's; the run record gives what was tried and found
(`runs/36-skips-and-code-port.rst`).

Since the first full pass (run 14) every clock-gate enable comes from
flip-flops, the tree stage gives every gated flip-flop a unit gate and a
fine gate, synthesis keeps the carry trees, the outline is fixed, the SRAMs
keep a channel between them, every port is buffered, lanes are fenced at
global placement, the tree keeps off the SRAMs, the combiner forms its
start requests by channel, global routing holds back less of each layer,
the combiner grants dump permits so that no update waits for another, a
lane skip leaves alone a channel whose start block lies ahead or whose
init pass waits or runs,
every flow stage times the scan ports' hold, the routed stages read the
SDC after the parasitics, the combiner's channel pick reads registered
flags, the ECO no longer clocks subtrees earlier, the code port's
flip-flops start below the middle SRAM pair, and the ECO's clock slew
repair leaves clock buffers at their size. The figures below come from the
runs named in "Figures" and in each run record
(`runs/36-skips-and-code-port.rst` for the current flow). Runs
19 and 20 were made from working commits that were lost before they
landed, whose content landed in commits ba340c6 to fab072b.

![Layout of run 36c after the ECO, cells coloured by unit, SRAMs dark, the north-west keep-out orange](runs/36-routed-units.png)

The picture shows run 36c after routing and the ECO: three sample-ring
SRAMs on the north edge east of the keep-out, the E6 and L5 state SRAMs at
the centre with a 40 um channel between them, and the two E1 state SRAMs on
the south edge with a channel of their own. The E6 lanes lie in the band
below the rings, the L5 lanes in the middle of the west and east columns
and the E1 lanes south of them, and the combiner in the centre below the
middle pair, with the measurement FIFO at its south-east, the code port
at its east end and the register file east of the middle pair. Its clock
gates are in
`runs/36-clock-gates.png`, run 34b's layout in `runs/34-routed-units.png`,
run 33's in `runs/33-routed-units.png`,
run 31b's layout in `runs/31-routed-units.png`, the guide demand of run 30a's
global routes in `runs/30-groute-demand.png`, run 26b's tree in
`runs/26-tree-units.png`, run 18's placement, whose lanes spread over most
of the die's width, in `runs/18-placed-units.png`, and the routed design of
run 14 in `runs/14-routed-units.png`.

## RTL freeze

The RTL was frozen at commit b827131. Every RTL change since names in its
commit the report, review finding or failing test that calls for it: the
registered gate enables (ba340c6, b49227d, cce86c8), the combiner's
start requests formed by channel (4112cff, for the tree stage's worst path
of run 25e), the combiner's dump permits (22ee2fb and 54790bf, for the
combine bound that the bench's `dump_overlap` and `catch_up` broke at 49
and 60 cycles), the skip that leaves a channel whose start block lies
ahead alone (8ed197e, for the lane stall of `start_resync` and
`start_overrun`), the channel pick's registered flags and the written
start block (7db81b5, for run 33's setup report, -1.086 ns from
`u_regs.ch_restart` to `sp_req`, and for the lost marks and the lane stall
of `skip_at_write` and `skip_at_init_end`), and the start blocks' clock
gates (74b877f, for run 34's power check, which read the combiner's idle
power at 2.96 mW against 1.26 mW in run 33), the skip that leaves a
channel in its init pass alone (66ee796, for the lane stall and the lost
mark of `skip_past_start_end` and `skip_past_start_pass`), and the picked
update's bands as AND-OR terms and the registered idle flag (66ee796 and
d29c68b, for run 34b's setup report: -0.266 ns from `ready_pick` to
`read_count`, -0.353 ns from `op_busy` to the enable of
`core_clk_unit_8`). The outline was fixed at freeze and no longer follows the
cell area.

| figure | at freeze (commit 6fbed89) | now (run 36, commit d29c68b) |
|---|---|---|
| cells at synthesis, buffers and ties aside | 91,465 | 95,811 (95,847 with 34 buffers and 2 tie cells, the seven SRAMs included) |
| standard-cell area at synthesis | 1,450,156 um2, 1,673,942 um2 with scan | 1,747,405 um2 with scan |
| outline | fixed at 2,481.60 x 1,772.82 um, at most 4,400,000 um2 | 4,399,430 um2; utilization 0.576 after placement (run 24e), 0.655 after the ECO (run 36c) against at most 0.591 (fail) |
| core | 7.68 um and 7.56 um inside the die, 4.335 mm2 | the same |

The specification estimated about 31,000 cells at three lanes per band; the
planned size is corrected to 92,000 cells at two lanes per band, the
smallest allowed value, and the size check allows 1.5 times that.

## Targets and results

| target | bar | measured | run |
|---|---|---|---|
| core clock | 7.30 ns (137 MHz), setup met at the slow corner | sign-off after the ECO: -0.570 ns, 85 endpoints, -19.88 ns, all inside the combiner (run 36c) (fail), the worst from `u_combiner.rate` to `taps` and from `u_combiner.advance` to the enables of a fine gate's copies; -0.546 ns, 104 endpoints on the routed design; flow: -0.287 ns at placement, -0.464 ns after the tree, -0.689 ns at the end of the global-route stage (run 36); run 32c: -0.334 ns after the ECO, run 34b: -0.353 ns | `runs/36-skips-and-code-port.rst` |
| hold | met at every corner in both modes | met at every corner in both modes after the ECO (run 36c); routed, before the ECO: -0.024 ns at fast, -0.012 ns at slow and -0.014 ns at typical (run 36) | `runs/36-skips-and-code-port.rst` |
| clock tree | latency about 2.5 ns, skew 0.3 ns, no delay chains (plan) | 2.977 ns mean latency and 0.187 ns skew over the flip-flops behind two enabled gates after the tree, 3.134 ns and 0.303 ns on the global routes (run 36) (fail); 3,199 balancing cells, none above the unit gates (fail); sign-off's clock slew: 180 pins over 150 ps at typical on the routed design, none after the ECO (run 36c); the ECO delays 107 clock pins by one cell each (useful skew) | `runs/36-skips-and-code-port.rst` |
| lane capacity | at least 20.46 Msps | 33.45 Msps at L = 2 (bench `workload`, commit d29c68b) and 33.28 Msps at L = 4 (bench `workload` built at four lanes, commit d29c68b) | `runs/36-skips-and-code-port.rst` |
| combiner update | at most 48 cycles | 43 cycles worst in the combiner's unit testbench with withheld state port grants (41 with grants at once); 37 in every top-level bench run at L = 2 and L = 4 on commits 66ee796 and d29c68b; RTL assertion in every run | `runs/36-skips-and-code-port.rst` |
| size | planned 92,000 cells (size check: at most 138,000) | 95,847 cells at synthesis, SRAMs included (run 36, commit d29c68b) | `runs/36-skips-and-code-port.rst` |
| outline | fixed at 2,481.60 x 1,772.82 um, at most 4,400,000 um2 | 4,399,430 um2; utilization 0.655 after the ECO of run 36c against at most 0.591 (fail; run 32c: 0.648, run 34b: 0.652), 0.576 after placement in run 24e | `runs/36-skips-and-code-port.rst` |
| clock gating | at least 90% of flip-flops behind a gate | 97.2% (15,459 of 15,911) on run 36c's ECO database, every flip-flop behind a unit gate and a fine gate or, if it runs free, one unit gate tied open, gates tied open not counted | `runs/36-skips-and-code-port.rst` |
| bench, gate-level bench | every run ends with BENCH PASS, records on time | 12 of 12 on the RTL in sign-off, each record within its window after the model's update start, and `e1_join`, `catch_up`, `permit_same_index`, `start_resync`, `start_overrun`, `skip_at_write`, `skip_at_init_end`, `skip_past_start_end`, `skip_past_start_pass` and `dump_overlap` (at L = 4) in `make bench-extra`; the others all pass at L = 4 too; gate-level on run 36c's ECO netlist (`gatesim`) | `runs/36-skips-and-code-port.rst` |
| mutants | 26 of 30 over all modules, 14 of 20 in control | passed on commit d29c68b, with seven survivors, each listed with its reason | `doc/verification.rst` |
| coverage | 90% of lines and branches | passed | `signoff --only coverage` in CI |
| equivalence, RTL against layout | proved | `equiv` and `rtl` pass on run 36c's ECO database (commit d29c68b's RTL) | `runs/36-skips-and-code-port.rst` |
| power ratios | idle at most 15%, four E1 at most 30% of the workload | routed, run 36c: 17.9% and 33.0% (fail), 10.84, 20.00 and 60.60 mW, clock cells 6.79, 11.42 and 32.69 mW of them (run 32c: 17.1% and 32.2%, run 34b: 18.4% and 33.3%); the combiner takes 1.10 mW in idle, against 2.96 mW in run 34b, whose start blocks ran ungated | `runs/36-skips-and-code-port.rst` |
| scan flush | every chain shifts a pattern through | 8 of 8 chains on run 36c's ECO database | `runs/36-skips-and-code-port.rst` |
| four-state reset | no control output unknown after reset | none unknown on the RTL, the synthesized netlist and run 36c's ECO database | `runs/36-skips-and-code-port.rst` |
| stuck-at fault coverage | aim at 95% of collapsed faults | 88.34% in capture, 97.53% with the chain test, on run 36c's ECO netlist, no aborted fault (run 34b's: 88.40% and 97.60%) | `doc/test.rst` |
| routing, antennas, LVS | clean | routing, antennas and LVS pass on run 36's routed design and on run 36c's ECO database | `runs/36-skips-and-code-port.rst` |
| DRC | no marker | sign-off's DRC passes on run 36 before and after the ECO (36c) (SRAMs are black boxes there; extra rules left to the release); the kit's main deck with the SRAMs' own layout on run 30c's GDS: only the SRAMs' own `metal1_pin_Offgrid` markers, none along a shared edge, and the density rules of a GDS without fill (`make sram-markers`) | `runs/36-skips-and-code-port.rst`, `runs/31-signoff-in-one-piece.rst` |
| sign-off | SIGNOFF PASS in both modes | run 36c after the ECO, with `--record`: SIGNOFF FAIL, 27 checks pass, slack (setup) and electrical (data slew on 4 pins, capacitance on 3) fail; hold in both modes, antenna, clocks, DRC, LVS, routing, IR, power (53.97 mW), equivalence, the RTL match and the gate-level bench pass | `runs/36-skips-and-code-port.rst` |

## Figures

Synthesis, placement, tree, global-route and routed figures come from run
36: `make signoff THREADS=12` of commit 0416343 in a clean worktree, from
an empty build folder that held only the synthesis files of run 35 (commit
d29c68b's RTL, which the synthesis digest matched), in one piece to the
routed sign-off run. That make's own ECO (36a) is superseded: commit
e108632's ECO ran on run 36's routed database and that run's sign-off
parasitics, by the Makefile rule's command at 12 threads in a worktree of
the commit that holds copies of run 36's stages, and its GDS was streamed
by the Makefile's command (36c). The sign-off run on 36c's database
(`signoff run signoff/tisdale_trk.toml -D build=build/tisdale_trk -D
stage=6_1_eco --out build/tisdale_trk/signoff --record -j 10`) wrote
`runs/signoff.csv`. The own checks, the power figures, the fault coverage,
the scan description, the pictures and the hand-off views come from 36c's
ECO database, made at 2 or 3 threads each with the Makefile's targets. The
commits after e108632 change documents, records and the pending list. The
run records in `runs/` name the commit of each run, and `runs/README.rst`
holds the table of runs. The ECO with earlier launch (`eco_early_launch`,
still in `flow/lib/eco.tcl`) runs as it did at commit 74b877f and before.

## What is closed and what is open

Closed:
- The specification (`doc/plan.rst`, `doc/interface.rst`, `doc/units.rst`,
  `doc/combiner.rst`), the bit-exact reference model and its case generator.
- The full RTL at L = 2 with all seven SRAMs, passing the twelve bench runs
  against the model, with each record's leave cycle held to a window after
  the model's update start, the unit testbenches and the model tests. RTL
  freeze, above. The bench builds at any lane count, and all its runs pass
  at L = 2 and L = 4.
- Combine latency for any spacing of dump notices: a lane writes its last
  dump word only with the combiner's dump permit, which goes to one
  channel's lanes at a time and never while an update runs or waits, and a
  timed-out entry takes a turn from the same arbiter. `dump_overlap`
  (L = 4) and `catch_up` failed the 48-cycle assertion at 49 and 60
  cycles before, and pass at 37 (`runs/33-permits-and-skips.rst`).
- A lane skip, resync or overrun, leaves alone a channel whose start block
  lies ahead: it is not marked lost and its first dump stays S + N - 1.
  `start_resync` and `start_overrun` stalled a lane for about 30 blocks
  before and pass now. From its CHANNEL write to the last cycle of its init
  pass a channel is left alone whatever its start field, and after the pass
  it is judged by the pass's start block. `skip_at_write` (the restart one
  cycle before the skip), `skip_at_init_end` (the init pass ending in the
  cycle before it), `skip_past_start_end` and `skip_past_start_pass` (a
  start field behind, the skip in the pass's last cycle and two cycles
  before it) cover it; the last two gave a lane stall with an overrun and a
  lost mark on commit 485b118 and pass on commit 66ee796 and after.
- The combiner's channel pick reads flags registered a cycle ahead from
  the table and from the register file's restarts of the next cycle, so
  no path runs from the restarts through the pick to the state port
  requests (run 33: -1.086 ns on 49 such endpoints; run 34: none).
- Mutants and coverage in CI, passing their bars.
- Constraints for `func` and `shift` mode, passing `signoff run --early` and
  the constraint checks of the whole run.
- The whole flow to GDS (`make route`) and a timing ECO on the routed
  database with antenna rounds (`make eco`). `make signoff` chains them with
  the two sign-off runs and the own scripts, and ran in one piece from an
  empty build folder in runs 31b, 33 and 34 (2 h 56 min to the ECO's GDS at
  12 threads in run 34). After its ECO, sign-off's clock slew, slew,
  capacitance, fanout, antenna, DRC, LVS, routing, recovery, port skew,
  port buffer, power and IR checks pass.
- Scan-port hold in every stage: the flow reads the functional SDC with
  `scan_port_hold` set, which keeps the hold checks of the scan inputs and
  outputs at shift mode's budget, so that hold repair reaches the chain
  inputs. Sign-off reads the SDC without it. No scan input port misses
  hold in runs 33 and 34.
- Port budgets on extracted wires: the ECO and the routed stages read the
  SDC after the SPEF, as sign-off does, so that the reference register's
  arrival lies within 0.001 ns of sign-off's at both corners (0.044 and
  0.024 ns off when read before it). No input port path misses hold after
  the ECO in runs 33 and 34b.
- Wire estimates by corner: sign-off scales the nominal extraction's
  capacitance by 1.12 at the slow corner and 0.88 at the fast one, and the
  flow now does the same in its estimate and its own extraction. The
  flow's extraction of the routed design equals sign-off's figures (run
  33: -1.665 ns both, run 34: -0.630 ns both), and setup at global route
  lies 0.143 ns (run 31b), 0.342 ns (run 33) and 0.180 ns (run 34) from
  sign-off's routed figure.
- The ECO repairs on sign-off's SPEF with the nets that it changes
  estimated from placement (the resizer had judged them without wires),
  delays the clock pins of flip-flops that miss where the paths after them
  have slack, sizes without buffering or pin swaps, and repairs hold with
  0.065 ns of margin (run 32: -0.654 to -0.334 ns at sign-off, 87 to 16
  endpoints; run 34b: -0.630 to -0.353 ns, 40 to 26 endpoints, hold at
  fast from -0.023 to -0.0064 ns, with clock slew, slew and capacitance
  clean). It no longer clocks subtrees earlier: on run 34 that took hold
  at fast to -0.137 ns on 68 endpoints (34a). Its clock slew repair
  buffers clock gates and leaves clock buffers at their size: on run 36
  the new route of a resized trunk buffer's net put copies of the
  combiner's unit gate 0.22 ns later and took hold at fast to -0.144 ns on
  92 endpoints (36a); with the buffer kept, hold is met at every corner in
  both modes (36c).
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
  bench holds twelve runs at most, and survivor 93 by `permit_same_index`
  in the same way; survivors 106 and 109 widen a register enable and
  cannot change an output (`doc/verification.rst`).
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
  database; the fault simulation, the scan description and `make handoff`
  ran again on run 36c's ECO database, where every view was written and
  read back (the power ratios fail there, as above), and the integration
  notes and the pin map give run 36c's figures. The hand-off views
  read the SDC as sign-off does, with the scan ports cut in functional
  mode.

Open (each sign-off miss with its figure in `signoff/pending`):
- Setup: -0.570 ns at sign-off's slow corner after the ECO (85 endpoints,
  -19.88 ns, run 36c; run 32c: -0.334 ns, 16 endpoints; run 34b: -0.353
  ns, 26 endpoints), every endpoint inside the combiner: `u_combiner.rate`
  to `taps` (-0.570 ns), `u_combiner.advance` to the enables of 22 copies
  of one fine gate (-0.525 ns), where `advance`'s fanout passes drive-1
  and drive-2 buffers that the ECO's design repair put in, and `taps` and
  `code_shift` to `code` and `code_carry` (-0.403 and -0.368 ns). The
  routed design read -0.546 ns on 104 endpoints; the ECO's sizing and
  delayed capture judge the nets that they change on placement estimates
  and read -0.107 ns before the routes. The lanes' chip request round trip
  through the code port, the worst path at placement and after the tree
  in runs 35 and 36, no longer misses after global routing's repair.
- Electrical: the ECO's design repair put drive-1 buffers on nets over the
  fanout limit, sized on placement estimates; after the routes two of them
  (`fanout54816`, `fanout54815`) drive up to 382.5 fF against 300 fF, and
  four pins on `fanout54816`'s net see 2.54 ns of slew against 2.507 ns
  (run 36c; clean on run 34b).
- The clock tree misses the plan's latency: 2.98 ns mean after the tree,
  3.13 ns on the global routes, against about 2.5 ns, with 3,199 balancing
  cells and 0.30 ns of skew on the global routes (run 36).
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
- Power ratios from routed parasitics fail: idle 17.9% and four E1
  channels 33.0% of the workload on run 36c (limits 15% and 30%; run 32c:
  17.1% and 32.2%; run 34b: 18.4% and 33.3%). The combiner's start blocks
  have their clock gates again (1.10 mW of the combiner in idle, against
  2.96 mW in run 34b). Clock cells take 6.79 of the 10.84 mW in idle; the
  sample inputs with the resets (1.91 mW) and the E1 lanes (1.36 mW) draw
  the most of it.
- The floorplan and scan check passes 68 of 69 items on run 36c's ECO
  database and fails utilization (0.655 against at most 0.591; run 32c:
  0.648, run 34b: 0.652).

Known weaknesses:
- `permit_same_index` reaches mutant survivor 93 only because two permit
  requests land in the same cycle; a later timing change in the lanes or
  the code port could stop it reaching the mutant while it still passes.
  While its set-up was searched, many catch-up variants that the model
  accepted without doubt failed on the RTL itself, because the model's
  records did not match; those variants were not traced.
- Mutant survivor 0 of the current draw (survivor 1 of an earlier one), a
  change that can only delay dump packing, produced the same outputs as the
  RTL in every cycle of the twelve bench runs, so no output check can see
  it with this stimulus.
- Only the top-level bench holds dump permits back; the lane and combiner
  unit testbenches grant every permit at once.
- While an update runs, a missing band's timeout waits for its turn, so it
  can come later than the 256 cycles of the model. The case generator
  refuses notices within 40 cycles of a timeout, which may not cover every
  late band.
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
the enable depth check and the SRAM marker listing (`make
sram-markers-bad`) also run on bad inputs, and `make bench-extra` runs the
bench cases that the sign-off bench cannot hold: `e1_join`, `catch_up`,
`permit_same_index`, `start_resync`, `start_overrun`, `skip_at_write`,
`skip_at_init_end`, `skip_past_start_end` and `skip_past_start_pass`, and
`dump_overlap` on a bench built at four lanes per band. `.ci/run` installs
what it needs and calls it at 8 threads.

`make picture` draws the placed layout, `make unit-pictures` draws cells by
unit and the clock gates, and `scripts/bench.sh` builds the top-level bench
with Verilator and runs its cases outside `signoff`. `make bench-late-record`
shows the bench failing on a copy of the RTL that delays every record, and
`make verilator-models` reproduces the Verilator fault of the kit's
flip-flop primitive. `make fault-coverage` and `make scan-description` work
on a final netlist and database, and `make handoff` writes and checks the
hand-off views (`doc/handoff.rst`). `make short-probe` reads the nets of
a case in `tests/cases/short_probe/` in a stage's GDS. It stood in for
sign-off's LVS on run 31b's layout (commit 253dd5d), where sign-off's
extraction joined two Via1 cuts at the kit's least space and reported a
short that the layout does not hold; sign-off's LVS passes on run 33, so
the probe and its bad-input test (`make short-probe-bad`) are no longer in
CI.

`make signoff` builds the design to GDS (`make route`), judges it with
`signoff run`, repairs it by ECO against that run's parasitics (`make
eco`), judges the ECO's database and GDS, and runs the own scripts on it.
In run 34 at 12 threads, synthesis to the routed GDS took 1 h 39 min, the
first sign-off run 23 minutes and the ECO 51 minutes; the ECO of 34b took
about 30 minutes at 7 threads and its sign-off run about 25 minutes at 10.
