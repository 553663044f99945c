Tisdale-TRK block plan
======================

Tisdale-TRK is the coherent triple-band code tracker of the survey GNSS
receiver. It tracks up to 4L satellites on L1/E1, E6 and L5/E5a at once and
combines each satellite's three correlation functions into one wideband
function that steers a common code phase, an ionospheric delay, a carrier
phase and a Doppler. L is ``LANES_PER_BAND``, which the RTL accepts from 2 to
4. The block is built with L = 2, the value that the first scan synthesis
set, so it tracks eight satellites. It is one flat hard macro in IHP SG13G2
at 137 MHz (7.30 ns).

This plan is the specification that the RTL, the reference model and the
testbench are written from. You find the ports and registers on the page
"Tisdale-TRK interface", the module boundaries on "Tisdale-TRK units" and the
combiner's integer arithmetic on "Combiner arithmetic". A number that
verification needs is given once, on one of these pages.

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

A band is *running* while its words arrive at most 64 cycles apart. When a
band stops, the partial block is discarded and the write position returns to
the start of block ``blk``.

A band that starts, after a stop or after reset, aligns to the others. If no
other band is running, it writes from its first word on at its own ``blk``.
Otherwise it discards words, with ``running`` low, until a running band
completes a block and starts block j. Its first word written is the first
one that arrives after that band's block-completing word, so a word in the
same cycle is discarded, and it writes block j from there (``blk`` := j), so
that both bands write the same block number over the same samples. The
band's very first word is written as word 0 of block j when the running
band's block-completing word arrived in the cycle before it. A completion
two or more cycles before that first word does not count, and the band
waits for the next one. If two bands complete a block in the same cycle, it
takes the later block number,
compared modulo 2^16. A jump of ``blk`` is a *resync*: the band's lanes
continue at the new block and mark their channels lost. Aligning to its own
block number is not a jump and causes no resync.

The common block count ``blk_common`` follows the latest ``blk`` of the
running bands. The combiner keeps it, and the combiner arithmetic gives its
exact rule (section "Channel table").

Sample ring and lane schedule
-----------------------------

Each ring is one RM_IHPSG13_1P_256x32_c2_bm_bist. A free-running 3-bit slot
counter gives lane l the read slot l and the writer slot 7, so every lane can
read one ring word (eight samples) every eight cycles and never waits for its
ring. At L = 2 slots 2 to 6 stay unused. The write buffer holds one ring
word, which is enough because ring words arrive at least 40 cycles apart. The
last word of a block reaches the SRAM at most 11 cycles after ``blk_start``,
well before any lane reads it.

Lane l of a band starts block k ``LANE_OFFSET`` x l cycles after block k is
complete (``LANE_OFFSET`` = floor(428 / L): 214, 142 or 107), so the lanes of
a band never end their bursts together. A lane that is behind starts the
next block at once. The lane runs one 64-cycle burst for each active slot,
in slot order.

Burst timeline at L = 2
^^^^^^^^^^^^^^^^^^^^^^^

A burst starts only when the holding bank's pass of the burst two before it
has finished, and the first burst of a block needs four cycles from its
first ring read to its first sample. An E6 or L5 lane's pass is short, so
its bursts follow each other without a gap and a lane with four active
channels is busy for about 260 of every 428.54 cycles (61%). An E1 lane's
pass of both subcarrier sets takes about 59 cycles, so it runs the bursts of
a block in trains of at most two, and each further train starts one ring
slot (8 cycles) later than a burst without a gap would. LANE_BUSY then grows
by 200 cycles a block with three E1 channels on the lane and by 264 with
four. A pass that waits at a busy state port delays the next burst in the
same way (at L = 4 with channels 0 to 7 on E6 and L5, lane 1 of E6 started
a second train in 5 of 12 blocks). With the lane offset of 214 cycles, the
two lanes of a band overlap in two windows of about 46 cycles per block. In
the table, cycles are counted from the completion of block k, for E6 or L5
lanes with four active channels.

===========  ==============================  ==============================
cycles       lane 0                          lane 1
===========  ==============================  ==============================
0 to 46      first bursts of block k         last burst of block k - 1
46 to 214    bursts of block k               idle
214 to 260   last burst of block k           first bursts of block k
260 to 429   idle                            bursts of block k
===========  ==============================  ==============================

Lane 1 ends block k at 474 cycles, 46 cycles into the next block. Each lane
idles for about 168 cycles per block, which absorbs a late chip response or a
wait at the state port before the lane falls behind.

Lane datapath
-------------

A burst processes the 64 samples of one block for one channel, one sample per
cycle, through four registered stages: the carrier NCO with its sine and
cosine, the wipe-off, the code delay line, and the partial-sum adders. The
adders take the tap products directly, because a tap product is the
wiped-off sample or its negative and needs no register of its own.

For sample n the lane uses the current carrier phase phi (32 bits), code
phase P (32-bit fraction of a chip) and chip buffer, then advances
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

Each channel owns a chip buffer and a count of valid chips. Buffer bit i
holds the chip at prompt - 2 + i, so bit 2 is the prompt chip. A chip value
of 0 stands for +1 and 1 for -1. Tap t (0 to 7) correlates with the replica
at unit offset d = 4 - t from the prompt unit, so tap 3 is one unit early,
tap 4 prompt and tap 5 one unit late. The chip for tap t is buffer bit
floor((2U + q + d) / U).

On E6 and L5 the tap partial sums add wi x r and wq x r, with r = +1 or -1
from the chip. On E1 the subcarrier is applied too. With s = (q + d) mod 4,
the in-phase subcarrier is +1, +1, -1, -1 and the quadrature subcarrier
+1, -1, -1, +1 for s = 0 to 3. E1 keeps two sets of partial sums, ``a``
with the in-phase and ``b`` with the quadrature subcarrier. An E1 lane may
first sum wi and wq over the samples of one quarter chip and apply code and
subcarrier once per quarter chip, as in the BOC acquisition architecture
paper (section "Proposed Scheme"); the result is the same integer.

Partial sums start from zero at every burst and are 11 bits wide, because 64
samples of at most 12 give at most 768.

Chip supply
^^^^^^^^^^^

The lane asks the code port for 32 chips of a channel when the chips after
the prompt (count - 3), together with those already requested, are fewer
than the burst needs: 35 on L5, 19 on E6 and 6 on E1. Each response carries
the channel's next 32 consecutive chips, bit 0 first, and is appended at bit
``count``. A burst starts only when the buffer holds enough chips, so a burst
never stalls.

Because a request goes out only while the chips fall short, a buffer holds at
most 31 chips beyond the need after the prompt: 40 chips on E1, 53 on E6 and
69 on L5, within 72 on every band. The lane stores the chips as whole 32-chip
words, 64 chips per channel on E1 and E6 and 96 on L5.

The code port serves the lanes round robin and grants a lane in the cycle it
asks. ``code_req_valid`` follows two cycles later, and a response reaches
its lane two cycles after its transfer on the code interface.

When a channel restarts (a write of CHANNEL[c]), its buffer is emptied, and
every response that arrives after the cycle of the restart pulse belongs to
the new start, responses to earlier requests included. The first chip of the
first such response is the chip two before the prompt chip at the start of
the channel's start block. The page "Tisdale-TRK integration notes" gives the
procedure for the code generator (section "Code generator").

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
dump. The lane adds the partial sums to the accumulators, shifts each right
by ``DUMP_SHIFT`` with round-half-even, saturates to 16 bits, writes the
result into a dump slot, writes zero into the accumulators and, once the last
dump write is granted, sends the combiner a dump notice (band, channel,
block, slot). The last dump write waits for the combiner's dump permit
(section "Combine latency"). The first dump after a channel start goes to slot 0, and the
slots alternate from there.

A burst whose channel restarts while it is in flight runs to its end, but it
takes no chips and writes nothing: no phases, no accumulators and no notice.

Round-half-even of x >> s (s >= 1): q = floor(x / 2^s), r = x - q 2^s; add 1
to q when r > 2^(s-1), or when r = 2^(s-1) and q is odd.

Overrun and resync
^^^^^^^^^^^^^^^^^^

A lane may process block k only while the ring still holds it, that is while
``blk`` - k <= 30. If the writer laps it, the lane skips to block ``blk`` - 1
and pulses ``overrun``, which sets its sticky flag in STATUS. A resync of the
band makes its lanes skip to the new block, without an overrun.

On either skip the lane reports its enabled channels to the combiner, except
those whose start block lies after ``blk_common`` + 2, which have nothing to
lose. The combiner marks the reported channels lost on that band and moves
their ``next_dump`` as the combiner arithmetic gives it (section "Channel
table"). Their accumulators restart from zero at the next burst. The NCO
phases and the chip buffers carry on from the last burst.

Note that the phases of such a channel are then off by the skipped samples.
The combiner carries its prediction over the gap at the nominal rate only, so
the record marks the channel lost and the processor must restart it.

From its CHANNEL write to the last cycle of its init pass a channel has
nothing to lose, whatever its start field, because the pass puts its start
block S at or after ``blk_common`` + 2 as it reads it, after the blocks that
a skip gives up. A skip in that window therefore leaves the channel alone,
and the pass sets its ``next_dump`` to S + N - 1. From the cycle after the
pass the channel is judged by S, so no skip leaves ``next_dump`` below S. A
lane takes its mask again in the cycle after a CHANNEL write, and the
combiner applies both tests again to every skip, because a skip reported in
that cycle carries the mask taken before the write.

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
the channel. The combiner then runs an *init pass* that writes words 0 and 1
of every enabled band from the loop state. It sets S to the first block with
S mod 16 = (c + 1) mod 16 that is not before the start field and at least two
blocks ahead of ``blk_common``, and ``next_dump[c]`` := S + N - 1. The
combiner arithmetic gives the exact rule in 16-bit block arithmetic (section
"Channel table"). Lanes serve the channel from block S once the init pass is
done. A mask of zero disables the channel, and its pending update, if any, is
discarded.

N, the dump interval in blocks, is 16 x 2^``DUMP_LOG2`` (1,024 to 131,072
samples). Channel c dumps only in blocks k with k mod 16 = c mod 16, so no
two channels of a band dump in one block.

The combiner starts on channel c's dump of block k when every enabled band
that is running has sent its notice, or 256 cycles after the first notice,
whichever comes first, though not while another update runs. A missing
band is flagged in the record. A notice for a
block that was already served is dropped. The combiner keeps one pending
entry per channel and serves ready entries lowest channel first. After the
update it sets ``next_dump[c]`` := k + N, with N read then.

Combiner
--------

The combiner's arithmetic, its schedule and the record fields it fills are on
the page "Combiner arithmetic", which the RTL and the reference model both
follow bit for bit. That page also settles the cases at the edges: the clamp
of the interpolation point, the code rate of an enabled band whose dump is
missing, the bands that the ionosphere error needs, and an update that
interrupts an init pass.

Combine latency
^^^^^^^^^^^^^^^

The combine of channel c, from its last dump write to the last new rate
written back, must take at most 48 cycles, because the model applies the new
rates at the channel's next burst. An update takes 37 cycles from the last
dump write (Combiner arithmetic, section "Schedule"), and one that abandons
an init pass, or waits for one that has begun writing, starts up to five
cycles later. That gives at most 42 cycles. The combiner is client 0 at
every state port, so its accesses are granted at once.

The combiner runs one update at a time, and the dump bursts of two channels
can end within a few cycles of each other (lane 3 at L = 4 runs into lane 0's
first burst of the next block, and lanes catching up after a lap run blocks
back to back). A lane therefore writes its last dump word only with the
combiner's dump permit, which goes to the lanes of one channel at a time
and never while an update runs or waits. An entry that becomes ready by its
timeout or by a stopped band takes the same turn. No update then waits for
another, whatever the spacing of the dumps. The longest combine measured is
44 cycles, in the combiner's unit testbench with state port grants withheld
now and then (41 with every grant at once), and 37 cycles in every bench
run at L = 2 and L = 4. An RTL
assertion checks the bound on every update.

Loop state and units
^^^^^^^^^^^^^^^^^^^^

The loop state of a channel is held in words 0 and 1 of ``u_state_e1_b``.

============  ======  ========================================================
state         bits    meaning
============  ======  ========================================================
tau           32      E1 code phase, fraction of a chip
iono          32      ionospheric delay at L1, signed, in 2^-32 E1 chips
theta         32      E1 carrier phase with its ionospheric advance, signed,
                      in 2^-16 cycles
dopp          32      Doppler per 10.23 MHz of carrier, signed, in 2^-44
                      cycles per sample
============  ======  ========================================================

``dopp`` is 4096 times finer than the carrier NCO, so that the frequency
integrator still moves at short dump intervals. E1 is the carrier phase
reference. The E1 carrier NCO tracks the whole E1 phase, the carrier rate of
band b is n_b times one common rate, and the E6 and L5 correlations are
rotated by their differential ionospheric advance. The code phase of band b
follows m_b x (tau - k_b x iono) modulo 2^32 with m_b = 1, 5, 10 and the
Q2.14 scale factors k_b = 1.0, 1.518, 1.793. The combiner arithmetic gives
the details (sections "Signal convention" and "Units of the loop state").

State memory map
----------------

Each channel owns 16 words of each state SRAM (address = channel x 16 +
word). Accumulators and dumps hold tap t's I at value index 2t and Q at 2t+1.

=========  ===================================================  ==========================
words      ``u_state_e6``, ``u_state_l5``, ``u_state_e1_a``     ``u_state_e1_b``
=========  ===================================================  ==========================
0          [31:0] carrier phase, [63:32] code phase             [31:0] tau, [63:32] iono
1          [31:0] carrier rate, [63:32] code rate               [31:0] theta, [63:32] dopp
2 to 7     16 accumulators x 24 bits, value v at bits           quadrature-subcarrier
           24v to 24v+23 of the 384-bit vector                  accumulators
8 to 11    dump slot 0, 16 x 16 bits, value v at 16v            quadrature dump slot 0
12 to 15   dump slot 1                                          quadrature dump slot 1
=========  ===================================================  ==========================

The SRAMs are slow (5.15 ns clock to output at the slow corner). Every SRAM
input comes from a register and every output goes into a register at its
pins, loaded only on the registered read strobe, so a read returns data
three cycles after it is granted. ``A_BIST_EN`` is tied low and ``A_DLY``
high. Ring-side state access writes 32-bit halves with the bit mask.

Arbitration at a state port: combiner first, then lanes by index, then
configuration. Requests are served in order, so a write and a later read of
the same channel stay in order. The E1 port serves ``a`` and ``b`` in
parallel, with one arbiter each.

Port budget
^^^^^^^^^^^

The budget is counted per bank and per 64-cycle window, not per block,
because the lanes' read-modify-write passes bunch at burst ends. With the
lane offsets at most two lanes of a band share a window at L = 2, and at
most three at L = 3 or 4. Only one channel of a band dumps in a block.

A lane makes 15 accesses per burst: two NCO reads, one phase write, six
accumulator reads and six accumulator writes.

=====================================================  =========  ===========
accesses in one 64-cycle window                        L = 2      L = 3 or 4
=====================================================  =========  ===========
lanes, 15 each                                         30         45
one dump (4 writes)                                    4          4
combiner update (at most 7, on ``u_state_e1_b``)       7          7
combiner init pass (at most 4, on ``u_state_e1_b``)    4          4
total, of 64                                           45         60
=====================================================  =========  ===========

On every bank of a present band the update reads word 0 and dump words 1 to
3. It writes word 1 (the new rates) of ``u_state_e1_a``, ``u_state_e6`` and
``u_state_l5``, and on ``u_state_e1_b`` it reads state word 1 and writes
state words 0 and 1. A ring access reaches a state port at most once per
frame of ten ring cycles (55 core cycles), so at most twice in a window,
which the remaining cycles cover.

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
arithmetic.

The measurement FIFO holds 12 beats, the output register included. A record
is taken whole or dropped and counted (DROP_COUNT), never cut. The decision
uses the fill level at the start of the cycle in which the record is
offered, so records offered at least 6 cycles apart are never dropped while
``m_axis_tready`` stays high.

Clocks, resets and modes
------------------------

``core_clk`` (7.30 ns) clocks everything except ``trk_ring_node``, which runs
on ``ring_clk`` (40 ns, asynchronous). ``core_rst_n`` and ``ring_rst_n``
assert asynchronously and release through ``trk_reset_sync`` at the second
rising edge of their own clock after the pin rises. With cycle 0 the first
rising ``core_clk`` edge after ``core_rst_n`` rises, the core leaves reset at
cycle 1, the first stream word taken is the one sampled at cycle 2, and
``code_rsp_ready`` rises at cycle 2.

Core reset alone clears the registers, lanes, combiner and FIFO, drops stream
words, holds ``code_req_valid``, ``code_rsp_ready`` and ``m_axis_tvalid`` low,
and makes the ring node answer every frame addressed to the block as not
accepted. Ring reset alone clears the ring framing and the ring side of the
handshakes and leaves tracking running. ``test_mode`` bypasses every reset
synchronizer, those of the handshakes included.

In ``shift`` mode (``scan_en`` = 1, ``test_mode`` = 1) both clocks run at
40 ns and the eight chains shift: chains 0 to 6 on ``core_clk``, chain 7 on
``ring_clk``. No chain changes clock.

Clock gating
^^^^^^^^^^^^

Clock gating has two levels. A unit gate (``trk_clock_gate``, one
sg13g2_slgcp_1) sits near the root of each unit's clock subtree, 3L + 9
gates in all (15 at L = 2):

==========================  ====================================================
unit                        gate open while
==========================  ====================================================
each lane (3L)              a block, burst, chip request, state access or notice
                            is pending
each state port (3)         a request waits or an access is in flight, from a
                            cycle ahead of the request
each sample ring port (3)   an SRAM access is issued or its data is loaded,
                            from a cycle ahead of the access
combiner                    an update or init pass runs, from the cycle before
                            step 0
measurement FIFO            beats are held or arriving
register file               a register transfer runs
==========================  ====================================================

Synthesis adds fine gates below the unit gates for every group of at least
four flip-flops with a common enable. Every gate has its test enable on
``scan_en``, so shift clocks every flip-flop. Gate enables and
operand-isolation controls come from registers computed a cycle ahead,
because the gate latch sees an earlier clock than the flip-flops. At least
90% of flip-flops must sit behind a gate.

Outside the unit gates sits only the logic that must follow its inputs in
every cycle: the stream inputs, the code port, the core side of the register
crossing, the synchronizers, the gate enables, the SRAM port registers, the
write side of the measurement FIFO, the lanes' block scheduling flags, the
combiner's notice collection, channel table and step counter, and the STATUS
flags, which take pulses that come unannounced. Synthesis gives the groups
among them that have an enable fine gates of their own.

The tree stage makes the gate depth uniform, so that every flip-flop passes
exactly two gates. A unit gate's own flip-flops get a fine gate with its
enable tied high. Fine gates outside the unit gates get a unit gate for each
region of about 800 um, enabled by the OR of their enables. A fine gate
whose enable comes from an input port in the same cycle (the code port's
request and response, the ring input) gets a unit gate tied high instead,
because the unit gate is clocked ahead of the port's data. The free-running
flip-flops get a unit gate tied high for each region, so they hang from
the trunk like the gated branches and are balanced below it.

Each fine gate is copied for each group of at most six flip-flops within
50 um, so it drives them without a buffer and keeps the clock slew limit.
Each unit gate is then copied for each region of 800 um that its fine gates
occupy, about a hundred copies in all, and a copy enabled by an OR gets its
own OR of the enables below it, placed at the copy. No group of sinks that
a gate copy or a tree net drives has sinks both north and south of an SRAM
within its width: the SRAMs block Metal1 to Metal4, so such a net has no
vertical way across and detours round the SRAM's end, which the tree's
estimate does not see (run 25). The core clock's trunk therefore starts
from two buffers at the clock pin, one for the part south of the middle
pair and one for the part north of it, each driving its own wire to its
part's tree. The trunk is built to
the unit gate copies and a subtree below each copy, and any clock net left
with more than eight sinks gets a level of buffers. The early branches are
then delayed to the latest below the unit gates, with one delay cell at the
highest cell whose branches are all early, so the trunk carries no delay
cell. When a unit idles, its fine gates and delay cells stop at its unit
gate copies, and only the trunk, the copies' clock pins and the
free-running branches keep running.

Power budget
^^^^^^^^^^^^

The power targets are ratios of standard-cell power to full load, from
20,000-cycle runs: idle (streams running, no channel enabled) at most 15%,
and four E1 channels alone at most 30%. Both runs carry the clock power that
never stops, in the tree above the unit gates and in the logic outside them.
Four E1 channels add one E1 lane busy 60% of the time, both banks of the E1
state port and the combiner's updates.

At L = 2 the design review estimated that active part at about 19% of full
load (35% for four E1 channels against 16% of ungated power, Tisdale-TRK
design review, R10). Clock power that never stops must therefore stay within
10% of full load, which gives idle near 10% against 15% and four E1 channels
near 29% against 30%. These figures are estimates, and the four-E1 margin is
thin, so L = 2 is accepted only when the ``idle`` and ``e1_four`` runs show
both ratios holding on the placed and then on the routed design.

Floorplan
---------

With A the standard-cell area after scan insertion and 521,190 um2 of SRAM,
the die is W x H with W = 1.4 H and (A + 521,190) / (0.94 W H) = 0.53, because
the north-west keep-out (0.2 W x 0.3 H) is 6% of the outline. Solved for the
height, H = sqrt((A + 521,190) / 0.6975). The floorplan script computes the
outline from the area of the scan netlist and rounds H to whole 3.78 um rows
and W to the 0.48 um site. The outline stays this formula until the area is
final.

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

Global placement fences each lane in a region of its band (run 24): the E6
lanes west and east in the band between the E6 state SRAM and the rings, the
E1 lanes in the west and east columns next to the E1 state SRAMs, the L5
lanes above them in the same columns. The combiner, about 0.6 mm2 of cells
that takes operands from all six lanes (synthesis at RTL freeze), is
left the centre around the middle pair instead of the east strip of the
table above, which cannot hold it; the measurement FIFO, the register file
and the ring node take the free rows around it. The fences stand for global
placement only, and a last pass without them places for timing from there.
Unfenced, each lane split into two or three clusters up to 2,000 um apart.

Every SRAM has a 20 um halo and at least 60 um of rows in front of its pin
edge. The keep-out is a placement and routing blockage on every layer, and
the grid stops at it. Signals use Metal2 to Metal5. The grid has Metal1
rails, horizontal Metal5 straps that also cross the SRAMs' Metal4 supply
pins, and vertical TopMetal1 straps that are the block's ``VDD`` and ``VSS``
pins. TopMetal2 stays empty. The page "Tisdale-TRK integration notes" gives
the pin edges and the supply pins (sections "Pins" and "Power").
