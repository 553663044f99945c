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
next 32 consecutive chips. At most four requests are outstanding.
``code_rsp_ready`` is high whenever the core is out of reset. A response is
stray when no request sent in an earlier cycle is still unanswered. A stray
response is acknowledged, discarded and flagged in STATUS (CODE_ERROR).
While ``core_rst_n`` is asserted ``code_req_valid`` and ``code_rsp_ready``
are low.

What the generator must do at a channel start and at a core reset is in the
integration notes (section "Code generator").

Register ring
-------------

The ring carries frames of nine bytes, with ``ring_in_valid`` high for the
nine bytes and low for at least one cycle between frames. The block passes
every byte to ``ring_out`` one ``ring_clk`` cycle later. In a frame addressed
to it, it replaces the status byte, and in a poll also the data bytes.

====  ==========================================  ===========================
byte  in the frame sent                           in the answer
====  ==========================================  ===========================
0     node address, 8'h54 for this block          unchanged
1     command: 8'h01 write, 8'h02 read, 8'h00     unchanged
      poll
2     register address [7:0]                      unchanged
3     register address [15:8]                     unchanged
4-7   write data, [7:0] first                     unchanged, except in a poll:
                                                  the read result
8     any                                         status
====  ==========================================  ===========================

=====  ========================================================================
bit    status byte
=====  ========================================================================
0      accepted
1      read result valid (poll only)
2      busy: a transfer is still in its handshake
3      core in reset
7:4    0
=====  ========================================================================

A write or read is accepted when the core is out of reset and no earlier
transfer is still in its handshake. Otherwise the frame passes with accepted
low and has no effect, and you send it again. A poll is accepted whenever
the core is out of reset, also while a transfer is in its handshake. A frame with an unknown
command is answered not accepted. The transfer starts one ring cycle after
the status byte has passed, and only if the ninth byte was valid, so a frame
shorter than nine bytes has no effect. Bytes after the ninth pass unchanged.

A read result is held until a poll returns it. The poll answer then carries
the result in bytes 4 to 7 with status bit 1 set, and the poll clears it.
Without a held result the data bytes of a poll answer are zero, and you
should ignore them whenever bit 1 is clear. A poll reports the result and the
busy bit as they stood at its third byte, so a read that finishes during the
poll shows as busy and is returned by the next poll. Accepting a new read
discards an unreturned result. A poll that is not accepted neither returns
nor clears it.

After a ring reset
^^^^^^^^^^^^^^^^^^

The ring side leaves reset at the second rising ``ring_clk`` edge after
``ring_rst_n`` rises. While it is in reset it passes nothing on, and a frame
under way when it leaves reset is dropped whole and not passed on either.
Start a ring access no earlier than the third rising ``ring_clk`` edge after
``ring_rst_n`` rises.

A ring reset clears the framing, the ring side of the handshakes and a held
read result. A transfer whose handshake was under way completes or is
dropped whole in the core. It is never repeated and never applied with other
data.

During a core reset
^^^^^^^^^^^^^^^^^^^

While the core is in reset every frame addressed to the block is answered
not accepted, with status bit 3 set. The ring side sees a core reset up to
two ring cycles late, so a frame answered in that window may show accepted
and is then aborted, and a read aborted this way returns no result. A
pending transfer is aborted in the same way. After the reset the core
accepts a new transfer only once it has seen the request low. A held read
result survives a core reset.

Registers
---------

Addresses are 16-bit word addresses. Unused bits read as zero.

================  ===============  ===  ========================================
address           name             acc  fields (reset value)
================  ===============  ===  ========================================
0x0000            ID               RO   32'h54524B31
0x0001            CONFIG           RW   [3:0] LANES_PER_BAND (RO),
                                        [6:4] DUMP_LOG2 (0),
                                        [11:8] DUMP_SHIFT (0)
0x0002            GAIN_CODE        RW   [15:0] code loop gain
0x0003            GAIN_IONO        RW   [15:0] ionosphere loop gain
0x0004            GAIN_PHASE       RW   [15:0] carrier loop proportional gain
0x0005            GAIN_FREQ        RW   [15:0] carrier loop integral gain
0x0008            STATUS           W1C  [11:0] overrun, bit 4b + l for band b
                                        lane l (0); [16] CODE_ERROR (0)
0x0009            DROP_COUNT       RO   [15:0] records dropped, saturating (0)
0x000A            BLOCK            RO   [15:0] ``blk_common`` (0)
0x0010 + c        CHANNEL[c]       RW   [2:0] band enable (e1, e6, l5) (0),
                                        [31:16] start block (0), at most
                                        32,752 blocks ahead of BLOCK; a
                                        write restarts channel c
0x0040 + 2i       LANE_SAMPLES[i]  RO   samples correlated by lane i = 4b + l,
                                        wrapping (0)
0x0041 + 2i       LANE_BUSY[i]     RO   busy cycles of lane i, wrapping (0)
0x8000 to 0x87FF  STATE            RW   state SRAM window: address bits [10:9]
                                        select the SRAM (0 e1_a, 1 e6, 2 l5,
                                        3 e1_b), [8:1] the word, [0] the half
                                        ([31:0] or [63:32])
================  ===============  ===  ========================================

The reset values and the scaling of the four gain registers are in the
combiner arithmetic (section "Gain registers").

A lane counts as busy from the first ring read of a burst to its last
sample, so a lone burst adds 68 cycles and each burst of a back-to-back train
adds 64.

A STATE write changes only the addressed half of the 64-bit word, and the
other half stays as it was. A STATE read returns the addressed half.

Addresses that the table does not name ignore writes and read zero. These
include everything from 0x8800 up and CHANNEL[c] for c >= 4L. The lane
counters of lanes that do not exist (l >= L) and their STATUS bits also read
zero.

To start channel c, write its loop state through the STATE window (words 0
and 1 of ``u_state_e1_b``), then CHANNEL[c] with the band mask and a start
block. The loop state refers to the end of the block before the start block.

Where requests meet
-------------------

.. list-table::
   :header-rows: 1
   :widths: 45 55

   * - case
     - outcome
   * - two ring writes to one register
     - applied in ring order, one transfer at a time
   * - a read accepted while a result is held
     - the held result is discarded
   * - a read that finishes during a poll
     - the poll shows busy, and the next poll returns the result
   * - a ring state write and a lane's read-modify-write of the same word
     - served in port order; the lane's write-back overwrites a ring
       write to an accumulator that landed between its read and its write
   * - the combiner and a lane at one state port
     - combiner first; the lane waits
   * - an overrun or code error pulse in the cycle of a clearing STATUS
       write
     - the bit stays set
   * - CHANNEL[c] written while a lane bursts channel c
     - the burst runs to its end without effect: no phases, accumulators
       or notice are written
   * - CHANNEL[c] written during an update of c
     - the update completes, then the channel restarts
   * - a gain written during an update
     - GAIN_IONO may apply to part of the update; the others apply to all
       of it or none
   * - a resync of one band that moves next_dump of c after another band's
       lane has scheduled c's dump burst
     - that lane still writes the dump slot and clears its accumulators,
       and the combiner drops its notice because the block no longer equals
       next_dump. That band is not marked lost, and its next dump covers
       only the blocks after.
   * - a lane skip (resync or overrun) in the cycles around a CHANNEL[c]
       write or the end of its init pass
     - from the write to the last cycle of the init pass, c is not marked
       lost and its first dump stays S + N - 1, whatever its start field;
       after the pass, c is judged by the start block S that the pass set
   * - channel disabled while its update waits
     - the update is discarded, and no record is sent
   * - a code response against a core reset
     - the response is dropped; requests restart after the reset
   * - a ring reset while a write is in its handshake
     - the write is applied whole or not at all; read it back
