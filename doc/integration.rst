Tisdale-TRK integration notes
=============================

``tisdale_trk`` is one flat hard macro in IHP SG13G2 that tracks up to eight
satellites (L = 2) on L1/E1, E6 and L5/E5a. It takes three sample streams and
a code generator on the core clock, sends measurement records to the
navigation processor on a 64-bit AXI4-Stream, and is configured over the
register ring. This page covers what the chip must provide around it. The
behaviour is in "Tisdale-TRK block plan" and the ports and registers are in
"Tisdale-TRK interface".

Clocks
------

==========  ==================  ==============================================
clock       period              source
==========  ==================  ==============================================
core_clk    7.30 ns (137 MHz)   the chip's core clock, shared with the
                                front-end decimators, the code generator and
                                the navigation processor's stream input
ring_clk    40 ns (25 MHz)      the register ring clock, asynchronous to
                                ``core_clk``
==========  ==================  ==============================================

Every interface except the ring is synchronous to ``core_clk``. The ring
bytes must be launched and captured on ``ring_clk`` by the neighbouring ring
nodes. In shift mode both clocks run at 40 ns from the tester.

The block's constraints give the chip these shares of the period outside the
block, counted from the mean clock arrival at the block's registers:

====================  ==============================  ========================
interface             ports                           outside the block
====================  ==============================  ========================
samples               ``smp_*``                       2.6 ns, input
code generator        ``code_*``                      3.0 ns, input and output
measurements          ``m_axis_*``                    4.0 ns, input and output
register ring         ``ring_in_*``, ``ring_out_*``   18 ns, input and output
scan (shift mode)     ``scan_in``, ``scan_out``       18 ns, input and output
====================  ==============================  ========================

Resets
------

Each clock domain has its own reset, ``core_rst_n`` and ``ring_rst_n``, both
active low. Each asserts asynchronously and is released inside the block
through a two-flop synchronizer, so its release needs no timing relation to
the clock. You can reset either domain alone, in mid-traffic and in any
order. What each reset clears is in the block plan (section "Clocks, resets
and modes"), and what the ring master sees is in the interface (sections
"After a ring reset" and "During a core reset").

The code generator must share ``core_rst_n`` and drop every outstanding
request and response when it is asserted, so that the first response after
the reset answers the first request after it. A core reset drops
``code_req_valid`` and ``m_axis_tvalid`` even while a request or a beat is
waiting, which valid/ready otherwise does not allow. Connect the code
generator and the stream receiver of the navigation processor to the same
reset, or make them accept a transfer that is withdrawn in reset.

A ring reset clears the ring node, and while it is asserted the block passes
no bytes on. The frames of the nodes after the block are then lost, so
assert ``ring_rst_n`` together with the rest of the ring where you can.

Hold ``test_mode`` low in functional mode, because it passes both reset pins
straight to the flip-flops.

Code generator
--------------

The code generator produces the spreading codes of every channel. It must
meet these rules:

* Answer the requests in order, each with the next 32 consecutive chips of
  the requested channel {band, channel}, bit 0 first and 1 standing for -1.
* Accept up to four outstanding requests, the most that the tracker issues.
* At a channel start, position the channel on every enabled band so that its
  first response begins two chips before the prompt chip at the start of the
  channel's start block S.
* Drop its outstanding responses on a core reset, as above.

The tracker takes every response that arrives after a write of CHANNEL[c]
for channel c as part of the new start, responses to earlier requests
included. To restart a running channel, first write CHANNEL[c] with a mask of
zero, so that its lanes stop asking for chips. Once the generator has
answered the channel's last request, reposition it and then write the new
mask and start block.

The start block S is the start field only if that field already meets the
rule of the block plan (section "Channel start, dumps and updates"). Read
BLOCK and choose a start field with S mod 16 = (c + 1) mod 16 that is still
at least two blocks ahead of ``blk_common`` when the write reaches the core.
A block lasts 3.128 us, so leave room for the ring transfer. Then position
the generator for that block.

The protocol sets no bound on the response latency. A lane starts a burst
only when its chips are in, so a slow generator delays bursts, and a lane
that falls more than 30 blocks behind is lapped and its channels are marked
lost. The testbench cases draw the latency at random from 1 to 8 cycles, and
from 1 to 20 in the run ``ready_random``. A response that arrives with
nothing outstanding is discarded and sets CODE_ERROR in STATUS, so you can
poll that bit to check the generator's reset behaviour.

Register ring
-------------

The block is one node of the daisy-chained register ring. Connect
``ring_in_data`` and ``ring_in_valid`` to the previous node's output and
``ring_out_data`` and ``ring_out_valid`` to the next node's input. The block
adds one ``ring_clk`` cycle to the ring and answers to node address 8'h54,
which must be unique on the ring. The frame format, the status byte and the
access rules are in the interface (section "Register ring").

Measurement stream
------------------

Every record is six 64-bit beats with ``m_axis_tlast`` on the sixth, and the
first beat is a header. The fields are in the block plan (section
"Measurement records"). The block never cuts a record except in a core
reset. Take the six beats that end with ``m_axis_tlast`` as one record and
discard any beats before them, after checking that the first of the six holds
the marker 16'hA55A in bits 63:48 and the length 6 in bits 47:40. This also
resynchronizes the receiver after a core reset has cut a record short.

The sequence number in bits 7:0 of the header counts every record offered,
dropped ones included, so a gap shows records that the FIFO dropped
(DROP_COUNT). It restarts from zero after a core reset.

Power
-----

The block's supply pins are the vertical TopMetal1 straps ``VDD`` and ``VSS``,
4 um wide at a 50.4 um pitch. TopMetal2 is left to the chip. Run your
TopMetal2 straps horizontally across the block and connect them to the
TopMetal1 straps where they cross.

The block's static IR drop limit is 3% per rail, measured from its TopMetal1
pins. The drop of the chip's grid down to those pins adds to it, so
it must come out of the chip's own share of the supply budget.

The north-west corner of the block, 20% of the width by 30% of the height, is
reserved for the RF synthesizer. It holds no cells, SRAMs, routing or grid on
any layer.

Pins
----

=============================  ===============================================
edge                           pins
=============================  ===============================================
west, below the keep-out       ``core_clk``, ``core_rst_n``, ``smp_*``
south                          ``code_*``
south, east of the code pins   ``scan_en``, ``test_mode``, ``scan_in``,
                               ``scan_out``
east                           ``m_axis_*``, ``ring_clk``, ``ring_rst_n``,
                               ``ring_in_*``, ``ring_out_*``
=============================  ===============================================

Pins on the west and east edges are on Metal3 and pins on the south edge on
Metal2. The pin placer sets their positions along each edge, and the LEF
gives them.

Scan
----

The block has eight scan chains between ``scan_in[i]`` and ``scan_out[i]``.
Chains 0 to 6 shift on ``core_clk`` and chain 7 on ``ring_clk``, so no chain
changes clock. To shift, set ``scan_en`` and ``test_mode`` high, hold
``core_rst_n`` and ``ring_rst_n`` high and run both clocks at 25 MHz. Every
clock gate opens while ``scan_en`` is high. In functional mode tie
``scan_en`` and ``test_mode`` low.

The chains are stitched by placement, so only the placed netlist has them.
The RTL ties ``scan_out`` low, so use the hand-off netlist for any scan
simulation.

Hand-off views
--------------

=========  =====================================================================
view       content
=========  =====================================================================
GDS        layout of the block for chip assembly
LEF        abstract view: outline, signal and supply pins, routing blockages
           and the keep-out
Liberty    timing model of the block at the slow (1.08 V, 125 C) and fast
           (1.32 V, -40 C) corners
netlist    Verilog netlist with the scan chains
SPEF       parasitics of the routed block
SDC        constraints of the functional and shift modes
=========  =====================================================================

The flow produces these views from the routed database once routing is
complete. At present the flow ends at global placement, so none of them
exists yet.
