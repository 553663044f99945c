Tisdale-TRK interface
=====================

This page gives every port and register of ``tisdale_trk`` and what you see
at them, including the outcome wherever two requests meet on one address or
resource.

Ports
-----

===================  ===  =====  =========  ===================================
port                 dir  width  clock      use
===================  ===  =====  =========  ===================================
core_clk             in   1                 core clock, 137 MHz
core_rst_n           in   1      async      core reset, low active
smp_e1_data          in   8      core_clk   E1 stream word
smp_e1_valid         in   1      core_clk   E1 word valid
smp_e6_data          in   8      core_clk   E6 stream word
smp_e6_valid         in   1      core_clk   E6 word valid
smp_l5_data          in   8      core_clk   L5 stream word
smp_l5_valid         in   1      core_clk   L5 word valid
code_req_valid       out  1      core_clk   chip request valid
code_req_ready       in   1      core_clk   chip request ready
code_req_channel     out  6      core_clk   {band[1:0], channel[3:0]}
code_rsp_valid       in   1      core_clk   chip response valid
code_rsp_ready       out  1      core_clk   chip response ready
code_rsp_chips       in   32     core_clk   32 chips, bit 0 first, 1 = -1
m_axis_tdata         out  64     core_clk   measurement beat
m_axis_tvalid        out  1      core_clk   beat valid
m_axis_tlast         out  1      core_clk   last beat of a record
m_axis_tready        in   1      core_clk   beat ready
ring_clk             in   1                 register ring clock, 25 MHz
ring_rst_n           in   1      async      ring reset, low active
ring_in_data         in   8      ring_clk   ring byte in
ring_in_valid        in   1      ring_clk   ring byte valid
ring_out_data        out  8      ring_clk   ring byte out
ring_out_valid       out  1      ring_clk   ring byte valid
scan_en              in   1                 scan enable
test_mode            in   1                 test mode, bypasses reset synchronizers
scan_in              in   8                 scan chain inputs
scan_out             out  8                 scan chain outputs
===================  ===  =====  =========  ===================================

Every input goes to a flip-flop first and every output comes from one, except
``m_axis_tready`` and ``code_req_ready``, which reach the load enable of their
output registers through one gate level. A transfer takes place in a cycle
with valid and ready both high.

Code generator
--------------

The tracker requests 32 chips at a time with a 6-bit channel number
{band, channel}. The generator answers in request order with the channel's
next 32 consecutive chips. At most four requests are outstanding. A response
that arrives with no request outstanding is acknowledged, discarded and
flagged in STATUS (CODE_ERROR). The generator shares ``core_rst_n`` and must
drop its outstanding responses on a core reset. While ``core_rst_n`` is
asserted ``code_req_valid`` and ``code_rsp_ready`` are low.

Before you start a channel, position the generator so that the channel's first
response begins two chips before the prompt chip at the start of the
channel's start block.

Register ring
-------------

The ring carries frames of nine bytes, with ``ring_in_valid`` high for the
nine bytes and low for at least one cycle between frames. The block passes
every byte to ``ring_out`` one ``ring_clk`` cycle later. In a frame addressed
to it, it replaces bytes 4 to 8 as the table says.

====  =========================================================================
byte  content
====  =========================================================================
0     node address; the block answers to 8'h54
1     command: 8'h01 write, 8'h02 read, 8'h00 poll
2     register address [7:0]
3     register address [15:8]
4-7   data, [7:0] first; in a poll answer, the read result
8     status, in the answer: bit 0 accepted, bit 1 read result valid,
      bit 2 busy, bit 3 core in reset
====  =========================================================================

A write or read is accepted when the core is out of reset and no earlier
transfer is still in its handshake. Otherwise the frame passes with accepted
low and has no effect, and you send it again. A read result is held until a
poll frame returns it (status bit 1 set); the poll clears it. A read that is
accepted while an unreturned result is held replaces it.

Ring reset clears the framing and the ring side of the handshakes. A transfer
whose handshake was under way completes or is dropped whole in the core; it
is never repeated and never applied with other data. Core reset, seen in the
ring domain, aborts a pending transfer as not accepted, and after reset the
core accepts a new transfer only after it has seen the request low.

Registers
---------

Addresses are 16-bit word addresses. Unused bits read as zero.

=======  ==============  ===  =================================================
address  name            acc  fields (reset value)
=======  ==============  ===  =================================================
0x0000   ID              RO   32'h54524B31
0x0001   CONFIG          RW   [3:0] LANES_PER_BAND (RO), [6:4] DUMP_LOG2 (0),
                              [11:8] DUMP_SHIFT (0)
0x0002   GAIN_CODE       RW   [15:0] code loop gain (see combiner)
0x0003   GAIN_IONO       RW   [15:0] ionosphere loop gain
0x0004   GAIN_PHASE      RW   [15:0] carrier loop proportional gain
0x0005   GAIN_FREQ       RW   [15:0] carrier loop integral gain
0x0008   STATUS          W1C  [11:0] overrun, bit 4b+l for band b lane l;
                              [16] CODE_ERROR
0x0009   DROP_COUNT      RO   [15:0] records dropped (saturating)
0x000A   BLOCK           RO   [15:0] blk_common
0x0010+c CHANNEL[c]      RW   [2:0] band enable (e1, e6, l5), [31:16] start
                              block; a write restarts channel c
0x0040+2i LANE_SAMPLES[i] RO  samples correlated by lane i = 4b + l
0x0041+2i LANE_BUSY[i]    RO  cycles in bursts by lane i
0x8000+  STATE           RW   state SRAM window: address bits [10:9] select
                              the SRAM (0 e1_a, 1 e6, 2 l5, 3 e1_b), [8:1] the
                              word, [0] the half ([31:0] or [63:32])
=======  ==============  ===  =================================================

To start channel c, write its loop state through the STATE window (words 0
and 1 of ``u_state_e1_b``), then CHANNEL[c] with the band mask and a start
block. The loop state refers to the end of the block before the start block.

Where requests meet
-------------------

=========================================  ====================================
case                                       outcome
=========================================  ====================================
two ring writes to one register            applied in ring order; one transfer
                                           at a time
ring state write and a lane's              served in port order; the lane's
read-modify-write of the same word         write-back overwrites a ring write
                                           to an accumulator that landed
                                           between its read and its write
combiner and lane at one state port        combiner first; a lane waits
code response against a core reset         the response is dropped; requests
                                           restart after reset
dump against a channel disable             the update is discarded; no record
CHANNEL[c] write during an update of c     the update completes, then the
                                           channel restarts
=========================================  ====================================
