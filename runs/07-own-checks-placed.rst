Own checks on the placed design
===============================

The scan flush, the four-state reset check and the clock-gating count were
run on the placed database of run 05 (commit 6fbed89), with their bad
inputs. The routed design does not exist yet, so they are to be run again
on it.

==================  ========  ====================================================
check               time      result
==================  ========  ====================================================
gating              6 s       PASS: 14,664 of 15,407 flip-flops behind a gate (95.2%)
gating-bad          3 s       FAIL as it must: every gate bypassed, 0 of 15,407
reset-check         39 s      PASS on the RTL, the synthesized and the placed netlist
reset-check-bad     5 s       FAIL as it must: ``m_axis_tvalid`` unknown without its reset
scan-flush          292 s     PASS on all eight chains
scan-flush-bad      308 s     FAIL as it must: chain 2 with two scan inputs exchanged
==================  ========  ====================================================

Chains 0 to 6 on ``core_clk`` hold 2,173, 2,172, 2,173, 2,173, 2,173, 2,172
and 2,173 flip-flops, and chain 7 on ``ring_clk`` holds 198. The flush runs
4,602 shift cycles, and each chain's output equals its input delayed by
exactly its length. On the bad input, 1,212 of 2,429 bits of chain 2 were
wrong and the pattern came out after 1,173 shifts instead of 2,173.

By clock, 95.3% of the ``core_clk`` flip-flops and 84.8% of the
``ring_clk`` ones are behind a gate. The plan's target of 90% applies to the
whole block. The sample input units (74%) and the reset synchronizers
(0%) are below it on their own.

The reset check holds every input unknown but the clocks and resets, and
releases both resets as the plan says. ``code_req_valid``, ``m_axis_tvalid``,
``m_axis_tlast`` and ``ring_out_valid`` are 0 in and after reset, and
``code_rsp_ready`` is 0 in reset and 1 after it. On the placed netlist
``scan_out[7]`` is 1 after reset, because chain 7 ends on the second stage of
the core reset's synchronizer in the ring domain.

Two tool limits shaped the scripts. Verilator ignores the ``$recrem``
checks of the kit's flip-flop models, so their delayed reset stays unknown
and every flip-flop is held in reset. The flush therefore compiles against a
copy of the cell models made in its work folder, with the delayed reset and
set tied to their pins. Icarus does not read the RTL's automatic variables
and variable indices into unpacked arrays, so the reset check has Yosys
elaborate the RTL without optimization first. An ``if`` on an unknown
condition then merges both branches, which is more pessimistic than RTL
simulation.
