First clock tree and global route
=================================

The placed design of run 05 (commit 6fbed89) was taken through the clock
tree and global routing with the stage scripts of commit 78a85a3, at 8
threads. Global routing has no overflow, but setup at the slow corner is
far from met, so detailed routing was not started.

=========================  ================  =====================  ========
stage                      setup WNS / TNS   hold WNS slow / fast   overflow
=========================  ================  =====================  ========
placed (run 05)            +0.030 / 0        --                     --
tree, before repair        -2.029 / -98.1    -0.830 / -0.382        --
tree, after repair         -0.982 / -19.3    +0.033 / -0.019        --
global route, no repair    -4.035 / -478     -0.608                 0
global route, setup rep.   -1.794 / -178     (hold repair not ended) 0
=========================  ================  =====================  ========

The tree stage took 24 minutes and global routing 11. Layer usage at
global route:

::

    Metal2          283881        175538           61.84%             0 /  0 /  0
    Metal3          560944        385294           68.69%             0 /  0 /  0
    Metal4          705212        258006           36.59%             0 /  0 /  0
    Metal5          941073        398055           42.30%             0 /  0 /  0
    Total          2491110       1216893           48.85%             0 /  0 /  0
    [INFO GRT-0018] Total wirelength: 11450095 um

Antenna repair at global route went from 262 violations to none in three
rounds. Each SRAM's clock pin arrives within 65 ps of the mean of the
flip-flops that capture its outputs.

Cause
-----

The tree builder balances the registers directly under each unit gate
against those under its fine gates, and it did so with 1,009 sg13g2_buf_16
delay buffers in chains of up to 17. Core clock latency then runs from 2.3
to 6.2 ns:

::

    Clock core_clk
      5.882 source latency u_lane_e1_0.gate_enable$_DFF_PN1_/CLK ^
     -2.175 target latency u_lane_e1_0.u_clock_gate.u_gate/CLK ^
      3.853 setup skew

The worst setup endpoints are the enables of the fine clock gates in the
lanes and the combiner. A fine gate is clocked ahead of the registers that
drive its enable by the latency of its own subtree, about 0.8 ns, and
several enables are deep logic in the RTL (7.4 ns from
``u_lane_l5_0.nco_phase[32]`` to a fine gate's enable). Repair of the data
path cannot mend these. Changing the tree builder's settings did not help:
a delay-buffer derate of 0 or 0.5 and level balancing gave the same tree,
and building without insertion delay was worse. The first setup repair also
strung 686 rebuffer cells, one chain of 40 on a lane phase adder, which
cost 1.7 ns; the tree stage now removes such chains and sizes again, which
took setup from -2.02 to -0.98 ns.

The routed wires then cost another 3 ns before repair, on the long nets of
a 2.5 mm die. The delay chains are always clocked, so they also add to the
clock power that the idle ratio of run 08 already misses.

Next
----

The fine-gate enables need to come from registers, or the gates need a
tree that clocks them with their enable registers, and the deep enables of
the lane NCO and the combiner need a pipeline stage. Both are RTL changes
that the bench, the mutants and the power runs must see again. Detailed
routing, fill, GDS and the whole sign-off run come after that.
