Trial synthesis and the choice of L
===================================

The first synthesis with scan flip-flops was run for L = 2, 3 and 4 on the
full RTL of commit 3598fa5 (flow/synth.tcl with the area ABC script, fine
clock gates from Yosys, then every flip-flop replaced by its scan twin in
OpenROAD). Cells are counted without buffers and ties, areas are standard
cells only (SRAMs add 521,190 um2).

===  ==========  ============  ===========  ===========  ================
L    cells       flip-flops    area (um2)   with scan    behind a gate
===  ==========  ============  ===========  ===========  ================
2    108,072     16,732        1,664,803    1,907,802    16,272 (97.3%)
3    138,608     22,059        2,156,567    2,476,935    21,464 (97.3%)
4    168,715     27,371        2,642,421    3,039,942    26,645 (97.3%)
===  ==========  ============  ===========  ===========  ================

Each lane adds about 10,000 cells and 1,770 flip-flops, so no L in the allowed
range comes near the planned 31,000 cells. L = 2 is nearest and is set as the
default of ``LANES_PER_BAND``. It is accepted on the condition of the design
review (R10): the idle and four-E1 power ratios must hold at L = 2, which the
power runs after routing decide.

Cause
-----

Synthesis of the units alone (Yosys, generic gates) shows where the cells go
at L = 2:

=====================  =========  ==========
unit                   cells      flip-flops
=====================  =========  ==========
trk_combiner           45,985     3,883
trk_lane, E1 (each)    11,477     1,977
trk_lane, L5 (each)    8,590      1,543
trk_lane, E6 (each)    7,871      1,413
trk_regs               2,935      321
trk_meas_out           2,223      860
=====================  =========  ==========

The plan's own registers (NCO words and their prefetch, chip buffers, partial
sums, holding banks, accumulator passes) come to about 1,000 to 1,400
flip-flops a lane, which matches the design review's estimate (R11). The
excess over that estimate is in combinational logic: the combiner's operand
multiplexers around its six multipliers and the lanes' per-channel selection.

Consequence
-----------

At L = 2 the synthesised netlist holds 108,072 logic cells, above the
ceiling of 1.5 times the locked 62,000 cells (93,000) that the size check
applies. The combiner and the lanes are being reduced without changing any
result, and the outline follows the standard-cell area after scan from the
plan's formula: at 1,907,802 um2 it is W = 2,612 um by H = 1,866 um.
