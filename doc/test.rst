Tisdale-TRK scan test
=====================

Tisdale-TRK is tested with full scan. Every one of its 15,893 flip-flops is a
muxed-D scan flip-flop (``sg13g2_sdfrbpq_1`` or ``sg13g2_sdfrbpq_2``) with an
asynchronous reset to 0, and placement stitches them into eight chains, seven
on ``core_clk`` and one on ``ring_clk``. The 5,500 clock gates
(``sg13g2_slgcp_1``) take ``scan_en`` as their test enable, so every
flip-flop shifts while ``scan_en`` is high. The seven SRAMs are not on the
chains, and their BIST ports are tied off, so scan does not test their
arrays.

This page gives you the chains, the shift and capture procedures, the
state after reset and the stuck-at fault coverage of the final netlist.

Test ports
----------

==============  =====  ==========================================================
port            dir    use in test
==============  =====  ==========================================================
``scan_en``     in     1 to shift, 0 to capture
``test_mode``   in     1 for the whole test, so that both reset pins reach the
                       flip-flops without their synchronizers
``scan_in``     in     chain inputs, bit i feeds chain i
``scan_out``    out    chain outputs, bit i ends chain i
``core_clk``    in     shift and capture clock of chains 0 to 6
``ring_clk``    in     shift and capture clock of chain 7
``core_rst_n``  in     held high while shifting, free in capture
``ring_rst_n``  in     held high while shifting, free in capture
==============  =====  ==========================================================

In functional mode ``scan_en`` and ``test_mode`` must be tied low.

Scan chains
-----------

=====  ========  ==========  =============================================================  =============================================================
chain  clock     flip-flops  first flip-flop                                                last flip-flop
=====  ========  ==========  =============================================================  =============================================================
0      core_clk  2,245       ``u_lane_e1_0.unit_sums.code_unit[2].chip[1].used.held[21]``   ``u_combiner.big_unit[1].u_multiply.block_sum[23]``
1      core_clk  2,244       ``u_state_port_e1.bank[0].access_mask[4]``                     ``u_state_port_e1.bank[0].access_mask[16]``
2      core_clk  2,245       ``u_state_port_e1.bank[0].access_mask[34]``                    ``u_state_port_e1.bank[0].access_mask[49]``
3      core_clk  2,244       ``u_state_port_e1.bank[0].access_mask[62]``                    ``u_state_port_e1.bank[1].access_mask[15]``
4      core_clk  2,245       ``u_state_port_e1.bank[1].access_mask[41]``                    ``u_state_port_e1.bank[1].access_mask[47]``
5      core_clk  2,244       ``u_lane_e1_1.next_rate[32]``                                  ``u_lane_e1_1.code_sum[1]``
6      core_clk  2,245       ``u_lane_e1_1.unit_sums.code_unit[3].chip[1].used.value[21]``  ``u_lane_e1_1.unit_sums.code_unit[3].chip[1].used.value[10]``
7      ring_clk  199         ``u_ring_node.frame_addr[1]``                                  ``u_cfg_cdc.u_core_reset_sync.sync``
=====  ========  ==========  =============================================================  =============================================================

The first flip-flop takes ``scan_in`` and the last one drives ``scan_out``.
The table is a summary of the output of ``scripts/scan_description.tcl`` on
the database of run 36c's timing ECO (``6_1_eco.odb``). The instance names carry
the suffix ``$_DFF_PN0_`` in the netlist, left out here. No chain inverts
between ``scan_in`` and ``scan_out``, and no chain changes clock. The script
traces the chains with the scan flush's own tracer
(``scripts/scan_chains.tcl``) and writes the whole shift order of every chain
to ``scan_order.txt`` in its build folder, one line per flip-flop with its
chain, its position (1 at ``scan_in``), its instance, its cell and its clock.
Run it again after any change to the layout, because the chains are stitched
by placement and their order changes with it.

Shift
-----

To shift, set ``test_mode`` and ``scan_en`` high, hold ``core_rst_n`` and
``ring_rst_n`` high, and run ``core_clk`` and ``ring_clk`` together at
40 ns (25 MHz), the period that the shift-mode constraints are timed at.
Scan data is taken on the rising edge. The longest chains need 2,245
shift cycles to load or unload completely. Pad the load of a shorter chain
with leading don't-care bits up to 2,245 and ignore as many bits that it
shifts out after its own: chain 7, with 199 flip-flops, takes 2,046 of
them, or clock ``ring_clk`` for 199 cycles only.

A load and the unload of the previous pattern overlap in the same 2,245
cycles. The bit that a chain shows at ``scan_out`` before the first shift
edge is its last flip-flop.

Before the patterns, run a chain test: shift a sequence that holds both
values at every position (``0011`` repeated, or a pseudo-random sequence)
through every chain and compare the output with the input delayed by the
chain length. ``make scan-flush`` does this in simulation on the final
netlist, changing ``scan_in`` at the falling edge.

Capture
-------

A capture cycle follows every load:

1. Set ``scan_en`` low and keep ``test_mode`` high.
2. Apply the pattern's functional inputs and reset levels.
3. Compare the functional outputs and ``scan_out`` with the pattern.
4. Pulse exactly one of ``core_clk`` and ``ring_clk`` once.
5. Set ``scan_en`` high and unload.

Pulse only one clock per capture, because the two domains are asynchronous
and their trees are not balanced against each other, so a path between them
could see either edge first. Each test pattern names its capture clock.

In capture every clock gate follows its functional enable, so a flip-flop
behind a closed gate keeps its loaded value. The patterns account for this.
A pattern may hold ``core_rst_n`` or ``ring_rst_n`` low during the capture
pulse. In test mode a low reset pin clears every flip-flop of its domain at
once, so compare the outputs (step 3) before you lower it.

State after reset
-----------------

Every flip-flop is cleared while its reset is asserted, so a chain unloaded
right after reset shifts out zeros, with one exception once the clocks run.
Chain 7 ends on the second stage of the ring-domain synchronizer of the core
reset (``u_cfg_cdc.u_core_reset_sync``). The script confirms from the
database that this stage takes D from the first stage, that the first stage
has its D tied high (``sg13g2_tiehi``), and that both stages are reset from
``core_reset_n``, the core reset after its own synchronizer. The last stage
drives ``scan_out[7]`` through buffers only.

``scan_out[7]`` is therefore 0 while ``core_reset_n`` is low and 1 from the
second rising edge of ``ring_clk`` after ``core_reset_n`` rises. In
functional mode ``core_reset_n`` rises two ``core_clk`` edges after
``core_rst_n``. In test mode it follows ``core_rst_n`` directly. The first
bit that you unload from chain 7 after a reset and two or more ``ring_clk``
cycles is 1, and the next one, from the first stage, is 1 as well.

Fault coverage
--------------

The stuck-at fault figures below come from the netlist of the timing ECO of
run 36c (``6_1_eco.v``, SHA-256 beginning ``32fb649ef60ac4b7``), through
``make fault-coverage`` at 2 threads. That netlist has not passed sign-off.
Run 34b's ECO netlist gave 88.40% in capture and 97.60% with the chain
test, with one aborted fault.

The fault simulator reads the netlist and models every cell from the
``function``, ``ff`` and ``statetable`` groups of the kit's typical Liberty
file. It models one capture cycle under full scan:

* Every flip-flop's state is an input of the model, and the value that it
  would capture is an observed output. The capture value follows the
  cell's Liberty description: the scan multiplexer, the asynchronous clear
  and the clock enable.
* ``scan_en`` is held at 0 and ``test_mode`` at 1. The reset pins and every
  functional input are free.
* Each clock gate's enable is the OR of ``GATE`` and ``SCE`` that its latch
  holds while the clock is low. A flip-flop captures only when its clock is
  the one pulsed and every gate on its clock path is open. Otherwise it keeps
  its state.
* The SRAMs are treated as black boxes with observation. Their data outputs
  are free inputs of the model and their inputs are observed, as if they were
  captured on the SRAM's own clock. The BIST inputs are left unobserved,
  because ``A_BIST_EN`` is tied low and the SRAM ignores them.
* Tie cells are constants. The clock networks (the buffers, inverters and
  clock gates between the clock ports and the clock pins) and the physical
  cells (antenna diodes among them) are not modelled and carry no faults.

Faults sit on every cell output, and on every input pin whose net drives
more than one pin. They are collapsed by equivalence: an input stuck at a
value that forces the output is the same fault as the output stuck at the
forced value. Random patterns, 64 at a time with fault dropping, come
first. Each fault left after them goes to a SAT solver on a copy of its
output cone and the input cone of that, with a limit of 20,000 conflicts.
Every pattern that the solver finds is simulated against all remaining
faults, and a proof of unsatisfiability makes the fault redundant.

==============================  ==========  ===============================================
class                           faults      meaning
==============================  ==========  ===============================================
detected in capture             482,036     a pattern detects it at a flip-flop, an output
                                            or an SRAM input
detected by the chain test      50,100      on the scan paths, untestable in capture
tied                            8,533       stuck at the value that test mode holds there
blocked                         1,571       no path to an observed point in test mode
redundant                       3,397       the solver proved that no pattern detects it
aborted                         0           the solver reached its limit
collapsed faults                545,637     of 701,008 before collapsing
==============================  ==========  ===============================================

=====================================================  ==========
figure                                                 value
=====================================================  ==========
fault coverage, capture patterns alone                 88.34%
fault coverage with the chain test                     97.53%
test coverage (untestable faults left out)             100.00%
patterns: random ones that detected a fault first      5,107 of 61,248
patterns: from the solver                              3,949
run time at 2 threads (random 15 s, solver 65 s)       80 s
=====================================================  ==========

Fault coverage is the detected faults over all collapsed faults. The
chain test detects the faults that count as detected by it, so 97.53% is the
figure for the whole test program. Test coverage leaves out the untestable
classes (tied, blocked and redundant, 13,501 faults); no fault reached the
solver's limit on this netlist. The tied class is
larger than on run 14's netlist (2,599), which was not traced. On run 14's netlist, with the SRAM inputs left
unobserved, fault coverage fell from 88.88% to 88.30% in capture and from
98.72% to 98.42% with the chain test; that figure was not measured again.

Untestable and undetected faults
--------------------------------

The lists are in the fault build folder, ``coverage/`` under ``$(OUT)/fault``
by default, one file per class (``chain.txt``, ``tied.txt``, ``blocked.txt``,
``redundant.txt``, ``aborted.txt``, ``detected.txt``). Each line holds a
fault's site, its stuck value and the number of faults that it stands for.
``equivalent.txt`` maps each collapsed fault to the one that stands for it.
The breakdown by cause below was made on run 14's netlist and not again.

Detected by the chain test (47,896):

* ``SCD`` stuck at 0 and 1 on 13,489 flip-flops whose scan input has a pin
  of its own. The others share the site with the previous flip-flop's Q.
* ``SCE`` stuck at 0 on 14,623 flip-flops, which would take D while
  shifting.
* 1,903 hold delay cells on the scan paths at both values, and 2,469
  buffers of the paths and of the ``scan_en`` tree.
* ``scan_in`` at both values, and a few Q pins that feed only the next
  flip-flop's scan input.

Tied (2,599):

* The tie cells' own value: 927 ``sg13g2_tielo`` stuck at 0 and 278
  ``sg13g2_tiehi`` stuck at 1.
* ``SCE`` stuck at 0 on the 465 clock gates whose pin has a site of its own.
  Such a gate would follow its enable while shifting, which the chain test
  does not prove.
* ``SCE`` stuck at 0 on 784 flip-flops whose D and ``SCD`` carry the same
  signal: the synchronizer stages and other two-flop runs that the
  stitching keeps together. Their ``SCE`` stuck at 1 is redundant for the
  same reason.
* ``test_mode`` stuck at 1, and 144 faults on gates whose output a tie cell
  or test mode fixes.

Blocked (1,053):

* 788 tie cells on the SRAMs' BIST inputs, stuck at 1.
* 265 faults on gate inputs whose other inputs are tied so that they cannot
  pass a change, such as ``a22oi`` cells with one input of each pair tied
  low, which synthesis left, and the inputs that test mode deselects.

Redundant (2,551): 784 are the ``SCE`` stuck at 1 faults above. The other
1,767 are logic redundancies that synthesis left, mostly single inputs of
``o21ai``, ``nand`` and ``nor`` cells. The fault coverage run passes 40 of
the solver's proofs to ``z3``, which must confirm each one.

Aborted: none.

What the figures leave out
--------------------------

* The clock networks and the clock pins. A stuck clock stops a chain, so
  the chain test covers most of these faults, but the figures do not count
  them.
* The SRAM arrays and their internal faults. The observation of the SRAM
  inputs assumes that a later read shows what was written.
* Transition and path delay faults. The patterns are stuck-at patterns at
  the shift frequency.
* Pattern files. The simulator computes patterns but does not compact them
  or write them in a tester format. Uncompacted, the 8,854 patterns need
  19.2 million shift cycles, 0.77 s at 25 MHz.

Running the checks
------------------

=============================  =====================================================================
target                         what it does
=============================  =====================================================================
``fault-coverage``             builds the simulator, models ``NETLIST`` (default
                               ``$(OUT)/6_1_eco.v``), runs it at ``FAULT_THREADS`` threads
                               (default 2) and fails below ``FAULT_BAR`` (95%) fault coverage
                               with the chain test
``fault-selftest``             runs ISCAS-85 c17 and a small scan design from
                               ``tests/cases/faultsim/`` and compares every class with its
                               expectation file and with an exhaustive simulation of the model
``fault-coverage-bad``         shows that a netlist with an unknown cell and one with a
                               combinational loop fail, and that c17 fails a wrong expectation
``scan-description``           writes the chain order and the description from ``SCAN_DB``
                               (default ``$(OUT)/6_1_eco.odb``) and confirms the end of chain 7
``scan-description-bad``       shows that the description fails when asked to find a
                               synchronizer stage at the end of chain 0
=============================  =====================================================================

The simulator needs ``g++`` and Python 3, and ``fault-coverage`` needs
``z3`` for its confirmation. It writes to ``$(OUT)/fault``, or to
``FAULT_OUT``. The scan description needs OpenROAD and writes to
``$(OUT)/scan_description``, or to ``SCAN_OUT``.
