Runs
====

One line per run that decided something, newest last. Setup figures are
worst and total negative slack at the slow corner from the flow's own
report, with ideal clocks and placement parasitics until the clock tree is
built. A dash means that the run did not reach the stage that gives the
figure. "(lost)" marks a working commit that was lost before it landed.
Cell counts leave out buffers and tie cells, and areas are standard
cells only.

===  ======================  =======  ================  ========  ========  =========  ========  ===  ===============
no.  record                  commit   stage reached     WNS (ns)  TNS (ns)  hold (ns)  overflow  DRC  cell area (um2)
===  ======================  =======  ================  ========  ========  =========  ========  ===  ===============
01   trial-synthesis         3598fa5  scan replacement  --        --        --         --        --   1,907,802
02   bench-mutants           cb86580  RTL bench         --        --        --         --        --   --
03   first-placement         975f16a  global placement  -3.118    -240      --         --        --   --
04   pipelined-placement     b827131  global placement  -0.944    -68.890   --         --        --   1,669,798
05   carry-trees             3351673  global placement  +0.067    0.000     --         --        --   1,693,044
05   carry-trees             6fbed89  global placement  +0.030    0.000     --         --        --   1,673,942
06   ci-clean-checkout       15e0d4d  global placement  +0.030    0.000     --         --        --   1,673,942
07   own-checks-placed       6fbed89  global placement  --        --        --         --        --   --
08   power-placed            6fbed89  global placement  --        --        --         --        --   --
09   clock-tree-groute       78a85a3  global route      -1.794    -178      -0.608     0         --   --
10   combiner-gating-trial   0731862  global placement  -1.006    -3.896    --         --        --   --
11   gate-split-trial        3648ce5  clock tree        -2.750    -369.9    --         --        --   --
12   first-signoff           d5d52ae  sign-off          -3.941    -740.1    -1.054     0         --   --
13   code-carry-trial        71455a2  clock tree        -2.099    -102.7    +0.029     --        --   --
14   timing-eco              32eabd2  sign-off          -2.373    -566.3    -0.756     0         0    2,144,586
15   clock-layers-groute     93d9311  global route      -3.390    --        -0.475     0         --   --
17   uniform-gate-depth      c6ba692  clock tree        -2.461    -256.4    +0.027     --        --   1,599,969
17   uniform-gate-depth      c6ba692  clock tree        -0.402    -8.111    +0.030     --        --   1,617,703
18   lifted-gates            f026bf0  clock tree        -0.703    -6.118    +0.026     --        --   1,462,378
18   lifted-gates            f026bf0  global route      -8.559    -1,559    -0.588     0         --   --
19   two-level-tree          (lost)   clock tree        -0.514    -13.07    +0.018     --        --   1,463,643
20   two-level-tree          (lost)   clock tree        -1.058    -25.40    +0.025     --        --   1,492,268
20   two-level-tree          (lost)   clock tree        -0.384    -0.813    +0.027     --        --   1,492,268
21   tree-on-landed-commits  657ac00  clock tree        -1.307    -9.831    +0.025     --        --   --
21   tree-on-landed-commits  657ac00  clock tree        -1.317    -2.886    +0.025     --        --   --
22   local-unit-gates        333fd35  clock tree        -0.545    -2.367    +0.028     --        --   --
22   local-unit-gates        333fd35  clock tree        -0.214    -0.388    +0.030     --        --   --
22   local-unit-gates        333fd35  clock tree        -0.223    -1.631    +0.026     --        --   --
22   local-unit-gates        333fd35  clock tree        -0.071    -0.081    +0.028     --        --   --
22   local-unit-gates        f08f482  clock tree        -0.004    -0.004    +0.007     --        --   --
23   balancing-below-gates   333fd35  clock tree        -1.054    -4.533    -0.110     --        --   --
23   balancing-below-gates   bce12f9  clock tree        -0.007    -0.012    +0.004     --        --   --
23   balancing-below-gates   333fd35  clock tree        +0.022    0.000     -0.004     --        --   --
23   balancing-below-gates   2c3566f  global route      -3.515    -647.3    -0.251     0         --   --
24   lane-fences             d861a45  global placement  -2.224    -1,281    --         --        --   --
24   lane-fences             d861a45  global placement  -0.447    -1.159    --         --        --   1,859,825
24   lane-fences             d861a45  clock tree        -0.606    -1.963    +0.005     --        --   --
24   lane-fences             d861a45  global route      -2.324    -90.50    -0.835     0         --   --
25   trees-off-the-srams     67a9299  clock tree        -0.663    -1.674    +0.020     --        --   --
25   trees-off-the-srams     67a9299  global placement  -0.457    -7.938    --         --        --   --
25   trees-off-the-srams     67a9299  global route      --        --        --         16        --   --
25   trees-off-the-srams     67a9299  clock tree        -0.710    -1.939    +0.016     --        --   --
25   trees-off-the-srams     ed406fd  global route      -2.534    -55.25    -0.229     0         --   --
26   start-requests-chains   ed406fd  clock tree        -0.710    -1.939    +0.016     --        --   --
26   start-requests-chains   4112cff  global placement  +0.053    0.000     --         --        --   --
26   start-requests-chains   4112cff  global route      --        --        --         43        --   --
26   start-requests-chains   0d83907  clock tree        -0.088    -0.366    +0.016     --        --   --
26   start-requests-chains   0d83907  global route      --        --        --         59        --   --
26   start-requests-chains   42e8ba1  global route      -1.812    -133.6    -0.004     0         --   --
26   start-requests-chains   4ebdbdd  global route      -1.047    -77.00    +0.010     0         --   --
27   first-detailed-route    16bb33d  detailed route    -0.448    -4.459    -0.037     0         0    --
28   first-detailed-route    1ef90ec  global route      -0.623    -39.60    +0.015     0         --   --
30   first-routed-signoff    6edb670  clock tree        -0.042    -0.091    -0.008     --        --   --
30   first-routed-signoff    6edb670  global route      -0.536    -44.86    +0.003     0         --   --
30   first-routed-signoff    6edb670  sign-off          -0.903    -30.48    -0.032     0         0    --
30   first-routed-signoff    8ee12d5  sign-off          -3.270    -1,038    -0.042     0         0    2,159,230
31   signoff-in-one-piece    ba104c4  sign-off          -0.928    -8.896    -0.019     0         --   --
31   signoff-in-one-piece    9388a8b  clock tree        -0.004    -0.007    +0.020     --        --   --
31   signoff-in-one-piece    9388a8b  global route      -0.623    -70.24    +0.016     0         --   --
31   signoff-in-one-piece    9388a8b  sign-off          -0.766    -20.57    -0.021     0         0    --
31   signoff-in-one-piece    9388a8b  sign-off          -0.654    -15.92    -0.019     0         0    2,158,000
32   eco-useful-skew         3ae40e8  ECO, own extr.    -0.918    -8.187    +0.006     0         --   --
32   eco-useful-skew         3ae40e8  sign-off          -0.288    -1.004    -0.018     0         0    2,158,519
32   eco-useful-skew         f2ac797  sign-off          -0.334    -1.836    -0.024     0         0    2,160,274
33   permits-and-skips       0627e4b  clock tree        -0.571    -1.577    +0.021     --        --   --
33   permits-and-skips       0627e4b  global route      -1.323    -66.24    +0.010     0         --   --
33   permits-and-skips       0627e4b  sign-off          -1.665    -14.82    -0.010     0         0    2,175,391
33   permits-and-skips       0627e4b  sign-off          -1.086    -8.861    -0.040     0         0    2,182,960
34   pick-and-start          7db81b5  clock tree        -0.202    -2.312    +0.028     --        --   --
34   pick-and-start          7db81b5  global route      -0.450    -55.46    +0.028     0         --   --
34   pick-and-start          7db81b5  sign-off          -0.630    -4.864    -0.023     0         0    2,169,003
34   pick-and-start          7db81b5  sign-off          -0.431    -4.067    -0.137     0         0    2,173,384
34   pick-and-start          175aa78  sign-off          -0.353    -2.586    -0.006     0         0    2,175,839
35   skips-and-code-port     d29c68b  clock tree        -0.736    -27.60    +0.010     --        --   --
36   skips-and-code-port     0416343  clock tree        -0.464    -13.36    -0.006     --        --   --
36   skips-and-code-port     0416343  global route      -0.689    -66.59    +0.024     0         --   --
36   skips-and-code-port     0416343  sign-off          -0.546    -13.14    -0.024     0         0    2,178,826
36   skips-and-code-port     e108632  sign-off          -0.570    -19.88    +0.013     0         0    2,186,884
===  ======================  =======  ================  ========  ========  =========  ========  ===  ===============

Hold is judged only after the clock tree, and DRC only after detailed
routing. The hold figure of run 09 is from before its hold repair at global
route, which had not ended. From run 12 on, the figures are sign-off's:
setup and hold at the worst corner and mode, with extracted parasitics, and
the DRC count of the kit's deck. Run 11's figure is from after the design
repair of its tree stage, which was stopped during setup repair. Run 12's
design rule check did not end (its extra rule decks were stopped), and its
cell area is not given for that reason. ``runs/signoff.csv`` holds the
figures of run 14 and is written by ``signoff run --record``. Runs 17 and 18
ran the working tree after the commit named, whose stage scripts landed
with their records; the two lines of run 17 are its multiplexer runs with
and without Yosys's generic ABC pass, and their area is that of
synthesis. Run 18's global route used the routing adjustments that land
with its record (Metal3 0.45, Metal5 0.10). ``runs/16-wire-calibration-table.txt`` is the wire calibration
that the flow's estimates use, written by ``scripts/rc_calibration.tcl``.
Runs 19 and 20 ran their tree stages with the scripts of the working tree
after the commit named; the second line of run 20 is its tree stage with
the balancing after the unit gates and without the removal of rebuffer
chains (run 20b of its record), and their area is that of synthesis.
The five lines of run 22 are its tree stages 22a, 22d, 22f, 22h and 22i,
each run with the scripts of a working copy on the placement of commit
333fd35; the scripts of 22h landed as commit f08f482 and those of 22i as
commit 2c3566f. The four lines of run 23 are its tree stages 23b, 23d and 23e
on the same placement (23d ran the scripts of commit bce12f9, and those of
23e landed with the record's last part), and a global route of run 22i's
tree with the scripts of commit 2c3566f. The lines of run 24 are its
placements 24b (fenced, no timing-driven pass, trees built after the
fences) and 24e (the placement stage of commit d861a45), the tree stage on
24e, and run 24g, the global route of that tree with a working copy of the global-route stage, whose figures are from
after setup repair (hold before its repair); the stage stopped later, at
its last design repair (EST-0104). Run 24b ran a
working copy of the placement stage; 24e's cell area is that of the
floorplan check on its placement. The lines of run 25 are its tree 25a on
run 24e's placement, the placement 25d with a region for the measurement
FIFO, the first global route of 25d's tree (ended with overflow, so no
timing), and the tree 25e on run 24e's placement, each with working
copies after commit 67a9299 whose tree and global-route scripts landed as
commit ed406fd, and the global route of 25e's tree with the stage of that
commit, whose figures are from after setup repair (hold before its
repair). The lines of run 26
(``runs/26-start-requests-chains.rst``) are its tree 26a (``make cts`` of
ed406fd on a new machine), the placement of 4112cff, the first global
routes of the trees 26c and 26b (both ended with overflow, so no timing),
the tree 26b with the tree stage of 0d83907, and the whole global-route
stage 26d of 42e8ba1 and 26e of 4ebdbdd (with a data slew limit) on 26b's
tree, each with its end figures.
The line of run 27 (``runs/27-first-detailed-route.rst``) is the detailed
route of run 26e's global routes with the route and final stages of
commit 16bb33d, timed by the final stage's own extraction, and its DRC
column counts the detailed router's violations; the line of run 28 is the
global-route stage of commit 1ef90ec on run 26b's tree. Their databases
were lost with the machine before sign-off judged them.
The four lines of run 30 (``runs/30-first-routed-signoff.rst``) are the
tree and global-route stages of commit 6edb670 from an empty build folder,
the whole sign-off run on its routed database (30a), and the whole
sign-off run after the ECO stage (30c), which ran the flow of 8ee12d5 with
the tie cell and clock slew steps that landed with the record. Their
setup and hold figures are sign-off's, and the DRC column is the kit's
deck in sign-off.
The five lines of run 31 (``runs/31-signoff-in-one-piece.rst``) are the
ECO of ba104c4 on run 30a's routed database judged by sign-off's slack,
clocks, electrical and antenna checks alone (31a), and the tree stage, the
global-route stage, the routed sign-off run and the sign-off run after the
ECO of ``make signoff`` of commit 9388a8b in one piece from an empty build
folder (31b). Setup and hold on the sign-off lines are sign-off's, the DRC
column is the kit's deck in sign-off (not run for 31a), and the cell area
of the last line is sign-off's placement figure.
The three lines of run 32 (``runs/32-eco-useful-skew.rst``) are ECOs of
run 31b's routed database: two rounds with buffering and pin swaps
allowed, read by the stage's own extraction (32a, commit 3ae40e8 with
those moves allowed); the sign-off run on the first of two rounds without
them (32b); and the one-round ECO with earlier launch and its sign-off run
(32c). Setup and hold on the sign-off lines are sign-off's, the DRC column
is the kit's deck in sign-off, and the cell area is sign-off's placement
figure.
The four lines of run 33 (``runs/33-permits-and-skips.rst``) are the tree
and global-route stages of ``make signoff THREADS=12`` of commit 0627e4b
from an empty build folder, the routed sign-off run (antenna and clock slew
failed there, before the ECO) and the sign-off run after the ECO, run again
by hand with ``--record``. Setup and hold on the sign-off lines are
sign-off's, the DRC column is the kit's deck in sign-off, and the cell area
is sign-off's placement figure.
The five lines of run 34 (``runs/34-pick-and-start.rst``) are the tree
and global-route stages of ``make signoff THREADS=12`` of commit 7db81b5
from an empty build folder, the routed sign-off run, the sign-off run
after that make's ECO (34a, run again by hand with ``--record``), and the
sign-off run, with ``--record``, after the ECO of commit 175aa78 on the
same routed database and parasitics (34b). Setup and hold on the sign-off
lines are sign-off's, the DRC column is the kit's deck in sign-off, and the
cell area is sign-off's placement figure.
The line of run 35 (``runs/36-skips-and-code-port.rst``) is the tree stage
of ``make signoff THREADS=12`` of commit d29c68b from an empty build
folder, stopped there. The four lines of run 36 are the tree and
global-route stages of ``make signoff THREADS=12`` of commit 0416343 with
run 35's synthesis, the routed sign-off run, and the sign-off run, with
``--record``, after the ECO of commit e108632 on the same routed database
and parasitics (36c). Setup and hold on the sign-off lines are sign-off's,
the DRC column is the kit's deck in sign-off, and the cell area is
sign-off's placement figure.
