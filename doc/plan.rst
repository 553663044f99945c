Tisdale-TRK block plan
======================

Tisdale-TRK is the coherent triple-band code tracker of the survey GNSS
receiver. It tracks up to 4L satellites on L1/E1, E6 and L5/E5a at once and
combines each satellite's three correlation functions into one wideband
function that steers a common code phase, an ionospheric delay, a carrier
phase and a Doppler. L is ``LANES_PER_BAND`` (planned 3, allowed 2 to 4).
The block is one flat hard macro in IHP SG13G2 at 137 MHz (7.30 ns).

This plan is the specification that the RTL, the reference model and the
testbench are written from. Ports and registers are given in full in the
interface description (``doc/interface.rst``). Numbers that verification needs
appear once, here or there.

Bands and channels
------------------

=====  =====  ==============  ================  =================  =========
band   index  carrier (MHz)   carrier / 10.23   chip rate (Mcps)   chip/smp
=====  =====  ==============  ================  =================  =========
e1     0      1575.42         154               1.023 (BOC(1,1))   0.05
e6     1      1278.75         125               5.115              0.25
l5     2      1176.45         115               10.23              0.5
=====  =====  ==============  ================  =================  =========

Each band has 4L channels, numbered c = 0 to 4L-1. Channel c is the same
satellite on every band. Channel c of a band is served by lane c / 4 of that
band, in slot c mod 4. The sample rate is 20.46 Msps on every band, so a
64-sample block lasts 3.128 us, or 428.54 core cycles.

Sample streams
--------------

Each stream word (``smp_<band>_data``) carries two complex samples. Bits 1:0
are I of the earlier sample, 3:2 its Q, 5:4 and 7:6 I and Q of the later one.
A 2-bit value is sign and magnitude: bit 1 set means negative, bit 0 set
means magnitude 3, clear means magnitude 1. The values are therefore -3, -1,
+1 and +3.

``trk_sample_in`` packs four words into one 32-bit ring word (word j of the
four in bits 8j+7:8j, the earliest in j = 0), so a ring word holds eight
samples and a block is eight ring words. Block k occupies ring addresses
(k mod 32) x 8 to (k mod 32) x 8 + 7. Each band keeps its own block index
``blk`` (16 bits, wrapping), the index of the block being written. It starts
at 0 after core reset.

A band is *running* while a word arrived within the last 64 cycles. When a
band stops, the partial block is discarded and the write position returns to
the start of block ``blk``. When a stopped band (or a band after reset) gets
its first word and another band is running, it discards words until a
running band starts a new block j and then writes block j from its first word
(``blk`` := j). If no other band runs, it continues at its own ``blk``. A
jump of ``blk`` is a *resync*: the band's lanes continue at the new block
and mark their channels lost. The common block count ``blk_common`` is the
largest ``blk`` of the running bands.

Sample ring and lane schedule
-----------------------------

Each ring is one RM_IHPSG13_1P_256x32_c2_bm_bist. A free-running 3-bit slot
counter gives lane l the read slot l and the writer slot 7, so every lane can
read one ring word every eight cycles and a lane never waits for its ring.
The write buffer holds one ring word, which is enough because words arrive
at least 40 cycles apart.

Lane l of a band starts block k ``LANE_OFFSET`` x l cycles after block k is
complete (``LANE_OFFSET`` = floor(428 / L): 214, 142 or 107), so the lanes of
a band never end their bursts together. A lane that is behind starts the
next block at once. The lane runs one 64-cycle burst for each active slot,
in slot order.

A lane may process block k only while the ring still holds it, that is while
``blk`` - k <= 30. If the writer laps it, the lane sets its sticky overrun
flag, skips to block ``blk`` - 1 and marks its channels lost.

Lane datapath
-------------

A burst processes the 64 samples of one block for one channel, one sample per
cycle. For sample n the lane uses the current carrier phase phi (32 bits),
code phase P (32-bit fraction of a chip) and chip buffer, then advances
phi := phi + omega and P := P + R (modulo 2^32). A carry out of P means
that the next chip is the prompt chip: the chip buffer shifts by one.

Carrier wipe-off
^^^^^^^^^^^^^^^^

With k = phi[31:29], the 3-bit cosine and sine are

===  ===  ===  ===  ===  ===  ===  ===  ===
k    0    1    2    3    4    5    6    7
cos  3    1    -1   -3   -3   -1   1    3
sin  1    3    3    1    -1   -3   -3   -1
===  ===  ===  ===  ===  ===  ===  ===  ===

and the wiped-off sample is wi = I cos + Q sin, wq = Q cos - I sin (each
within -12 to 12).

Code replica and taps
^^^^^^^^^^^^^^^^^^^^^

The unit of code delay is half a chip on L5 (U = 2) and a quarter chip on
E6 and E1 (U = 4). The unit index within the chip is q = P[31:31] on L5 and
q = P[31:30] on E6 and E1.

Each channel owns a chip buffer of 72 chips and a count of valid chips.
Buffer bit i holds the chip at prompt - 2 + i, so bit 2 is the prompt chip.
A chip value of 0 stands for +1 and 1 for -1. Tap t (0 to 7) correlates with
the replica at unit offset d = 4 - t from the prompt unit, so tap 3 is one
unit early, tap 4 prompt and tap 5 one unit late. The chip for tap t is
buffer bit floor((2U + q + d) / U).

On E6 and L5 the tap partial sums add wi x r and wq x r, with r = +1 or -1
from the chip. On E1 the subcarrier is applied too. With s = (q + d) mod 4,
the in-phase subcarrier is +1, +1, -1, -1 and the quadrature subcarrier
+1, -1, -1, +1 for s = 0 to 3. E1 keeps two sets of partial sums, ``a``
with the in-phase and ``b`` with the quadrature subcarrier. An E1 lane may
first sum wi and wq over the samples of one quarter chip and apply code and
subcarrier once per quarter chip, as in the BOC acquisition architecture
paper (section "Proposed Scheme"); the result is the same integer.

Partial sums start from zero at every burst and are 14 bits wide (the
largest magnitude is 768).

Chip supply
^^^^^^^^^^^

The lane asks the code port for 32 chips of a channel when the chips after
the prompt (count - 3) are fewer than the burst needs: 35 on L5, 19 on E6 and
6 on E1, and when the buffer has room for all chips still outstanding.
Each response carries the channel's next 32 consecutive chips, bit 0
first, and is appended at bit ``count``. A burst starts only when the buffer
holds enough chips, so a burst never stalls. When a channel starts, its
buffer is emptied, and the first chip of the first response is the chip two
before the prompt chip at the start of the channel's start block.

Burst end and accumulators
^^^^^^^^^^^^^^^^^^^^^^^^^^

At the end of a burst the partial sums move to a holding bank and the lane
writes its phases (word 0) back. From the holding bank it then adds the
partial sums to the 24-bit running accumulators in state words 2 to 7
(saturating), by read-modify-write, while the next burst runs. The first
burst of a channel after its start or after it was marked lost begins from
zero instead of reading the accumulators. A lane never starts a burst while
its holding bank is still busy.

If the block of the burst equals the channel's ``next_dump``, the burst is a
dump. The lane adds the partial sums to the accumulators, shifts each right by
``DUMP_SHIFT`` with round-half-even, saturates to 16 bits, writes the result
into the older of the channel's two dump slots, writes zero into the
accumulators and, once the last dump write is granted, sends the combiner a
dump notice (band, channel, block, slot).

Round-half-even of x >> s (s >= 1): q = floor(x / 2^s), r = x - q 2^s; add 1
to q when r > 2^(s-1), or when r = 2^(s-1) and q is odd.

NCO words and the update interlock
^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^

Before a burst the lane reads the channel's words 0 and 1 (prefetched during
the previous burst). A lane may read channel c's NCO words for block k only
when ``next_dump[c]`` >= k, so a burst never runs on rates that an update is
about to replace. A lane whose next burst is the same channel uses its own
end-of-burst phases and reads only word 1.

Channel start, dumps and updates
--------------------------------

Each channel c has, in the core domain, a band mask, a start block S, a
``next_dump[c]`` and a ready flag. A write of register CHANNEL[c] restarts
the channel: S is the smallest block >= max(start field, ``blk_common`` + 2)
with S mod 16 = (c + 1) mod 16, ``next_dump[c]`` := S + N - 1, and the
combiner runs an *init pass* that writes words 0 and 1 of every enabled band
from the loop state. Lanes serve the channel from block S once the init pass
is done. A mask of zero disables the channel. Its pending update, if any, is
discarded.

N, the dump interval in blocks, is 16 x 2^``DUMP_LOG2`` (1,024 to 131,072
samples). Channel c dumps only in blocks k with k mod 16 = c mod 16, so no
two channels of a band dump in one block.

The combiner starts on channel c's dump of block k when every enabled band
that is running has sent its notice, or 256 cycles after the first notice,
whichever comes first. A missing band is flagged in the record. A notice for a
block that was already served is dropped. The combiner keeps one pending
entry per channel and serves ready entries lowest channel first. After the
update it sets ``next_dump[c]`` := k + N, with N read then.

When a lane skips blocks (overrun or resync), ``next_dump`` of each of its
channels becomes the smallest block >= ``blk_common`` + 2 that is congruent to
c modulo 16, and the accumulators of those channels restart from zero on the
next burst.

The combine of channel c, from the last dump write to the new rates written
back, takes at most 48 cycles. An RTL assertion checks this bound on every
update.

Combiner
--------

The combiner arithmetic, its schedule and the record fields it fills are in
the section "Combiner arithmetic" (``doc/combiner.rst``), which the RTL and the
reference model both follow bit for bit.

Loop state and units
^^^^^^^^^^^^^^^^^^^^

The loop state of a channel is held in words 0 and 1 of ``u_state_e1_b``.

============  ======  ========================================================
state         bits    meaning
============  ======  ========================================================
tau           32      E1 code phase at the end of block k, fraction of a chip
iono          32      ionospheric delay at L1, signed, in 2^-32 E1 chips
theta         32      accumulated L1 carrier phase, signed, 2^-16 cycles
dopp          32      Doppler per 10.23 MHz of carrier, signed, in 2^-32
                      cycles per sample
============  ======  ========================================================

Band b uses the carrier rate omega_b = n_b x dopp_eff with n_b = 154, 125,
115, so the three carriers stay coherent exactly. Its code phase follows
m_b x (tau - k_b x iono) modulo 2^32 with m_b = 1, 5, 10 and the Q2.14 scale
factors k_b = 1.0, 1.518, 1.793. The ionospheric carrier advance of band b is
kappa_b x iono with kappa_b = 1540 x f_L1 / f_b, removed by the rotation.

State memory map
----------------

Each channel owns 16 words of each state SRAM (address = channel x 16 +
word). Accumulators and dumps hold tap t's I at value index 2t and Q at 2t+1.

=========  ===========================================  =======================
words      ``u_state_e6``, ``u_state_l5``, ``u_state_e1_a``  ``u_state_e1_b``
=========  ===========================================  =======================
0          [31:0] carrier phase, [63:32] code phase     [31:0] tau, [63:32] iono
1          [31:0] carrier rate, [63:32] code rate       [31:0] theta, [63:32] dopp
2 to 7     16 accumulators x 24 bits, value v at bits   quadrature-subcarrier
           24v to 24v+23 of the 384-bit vector          accumulators
8 to 11    dump slot 0, 16 x 16 bits, value v at 16v    quadrature dump slot 0
12 to 15   dump slot 1                                  quadrature dump slot 1
=========  ===========================================  =======================

The SRAMs are slow (5.15 ns clock to output at the slow corner). Every SRAM
input comes from a register and every output goes into a register at its
pins, loaded only on the registered read strobe, so a read returns data
three cycles after it is granted. ``A_BIST_EN`` is tied low and ``A_DLY``
high. Ring-side state access writes 32-bit halves with the bit mask.

Port budget per 64-cycle window: a lane makes 15 accesses per burst on its
port (two NCO reads, one phase write, six accumulator reads and six writes),
and a dump adds four. With the lane offsets at most three lanes of a band
share a window, which takes at most 49 of 64 cycles and leaves the
combiner's six to eight accesses. The E1 port serves ``a`` and ``b`` in
parallel, with one arbiter each.

Arbitration at a state port: combiner first, then lanes by index, then
configuration. Requests are served in order, so a write and a later read of
the same channel stay in order.

Measurement records
-------------------

Every update produces one record of six 64-bit beats on the AXI4-Stream,
``m_axis_tlast`` on the sixth. Beat 0 is the header.

=======  ==============================================================
bits     header field
=======  ==============================================================
63:48    marker 16'hA55A
47:40    record length in beats (6)
39:32    channel
31:16    block k of the dump
15:13    bands that were missing (e1, e6, l5 in bits 13, 14, 15)
12:10    bands on which the channel was marked lost since its last record
9        a lane of this channel's lanes has its overrun flag set
8        0
7:0      record sequence number, counting every record offered
=======  ==============================================================

Beats 1 and 2 hold the new loop state ([31:0] tau, [63:32] iono; [31:0] theta,
[63:32] dopp). Beats 3 to 5 hold the combiner outputs listed in the combiner
arithmetic. The measurement FIFO holds 12 beats. A record that does not fit
whole is dropped and counted (DROP_COUNT), never cut.

Clocks, resets and modes
------------------------

``core_clk`` (7.30 ns) clocks everything except ``trk_ring_node``, which runs
on ``ring_clk`` (40 ns, asynchronous). ``core_rst_n`` and ``ring_rst_n``
assert asynchronously and release through ``trk_reset_sync``.

Clock gating has two levels. A unit gate (``trk_clock_gate``, one
sg13g2_slgcp_1) stops each lane, the combiner, the measurement FIFO, each
state port and the register file when idle. Synthesis adds fine gates below
for each register group with an enable. Every gate has its test enable on
``scan_en``. Gate enables and operand-isolation controls come from registers
computed a cycle ahead. Only the stream inputs, the synchronizers and the gate
enables run ungated.

Core reset alone clears the registers, lanes, combiner and FIFO, drops stream
words, holds ``code_req_valid``, ``code_rsp_ready`` and ``m_axis_tvalid`` low,
and makes the ring node answer every frame addressed to the block as not
accepted. Ring reset alone clears the ring framing and the ring side of the
handshakes and leaves tracking running. ``test_mode`` bypasses every reset
synchronizer.

In ``shift`` mode (``scan_en`` = 1, ``test_mode`` = 1) both clocks run at
40 ns and the eight chains shift: chains 0 to 6 on ``core_clk``, chain 7 on
``ring_clk``.

Floorplan
---------

With A the standard-cell area after scan insertion and 521,190 um2 of SRAM,
the die is W x H with W = 1.4 H and (A + 521,190) / (0.94 W H) = 0.53; the
north-west keep-out (0.2 W x 0.3 H) is 6% of the outline.

=================================  =============================================
region                             contents
=================================  =============================================
north row, east of the keep-out    ``u_ring_e1``, ``u_ring_e6``, ``u_ring_l5``,
                                   pins south
middle, centred at x = W / 2       ``u_state_e6`` (MX, pins north) over
                                   ``u_state_l5`` (R0, pins south)
south row, on the south edge       ``u_state_e1_a``, ``u_state_e1_b``, pins north
between north row and middle       E6 lanes
between middle and south row       L5 lanes above the E1 lanes
east                               combiner, measurement FIFO, ring node, code
                                   port at the south-east
west, below the keep-out           sample inputs, clock entry, reset synchronizers
=================================  =============================================

Pins: ``core_clk``, ``core_rst_n`` and ``smp_*`` west below the keep-out;
``code_*`` south; ``scan_en``, ``test_mode``, ``scan_in``, ``scan_out`` south,
east of the code pins; ``m_axis_*``, ``ring_*`` east. Signals use Metal2 to
Metal5. The grid has Metal1 rails, horizontal Metal5 straps that also cross
the SRAMs' Metal4 supply pins, and vertical TopMetal1 straps that are the
block's ``VDD`` and ``VSS`` pins. TopMetal2 stays empty. The keep-out is a
placement and routing blockage on every layer and the grid stops at it.
