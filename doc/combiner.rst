Combiner arithmetic
===================

The combiner turns one channel's dumps into new loop state and new NCO rates.
It interpolates each band's eight taps to the delay that the loop state
predicts, rotates E6 and L5 into the phase of E1, sums the bands into one
wideband early-minus-late and prompt, and runs a second-order carrier loop
and first-order delay and ionosphere loops. Every step below is integer
arithmetic. The reference model (``model/combiner.py``) and the RTL
(``rtl/trk_combiner.sv``) follow it bit for bit, so you can compare them word
for word.

Signal convention
-----------------

The loop state (plan section "Loop state and units") describes the satellite
as the tracker expects to see it at the end of a block. With ``tau`` the E1
code phase and ``iono`` the ionospheric delay at L1, band b sees

* code phase ``m_b (tau - k_b iono)`` in chips of band b, modulo one chip,
* carrier phase ``n_b Y + kappa_b iono`` in cycles, where ``Y`` is the
  non-dispersive phase per 10.23 MHz of carrier and
  ``kappa_b = 1540 x 154 / n_b`` (1540, 1897.28 and 2062.26).

The E1 carrier NCO tracks the whole E1 phase, ionospheric advance included,
and the E6 and L5 NCOs run at ``n_b / 154`` of its rate. The E6 and L5
correlations are therefore left with the differential advance
``kappa_b - 10 n_b`` (647.28 and 912.26 cycles per chip of delay), which the
rotation removes. Because E1 is the phase reference, ``theta`` is the E1 carrier
phase that a navigation processor expects, with the ionospheric advance in
it.

Notation
--------

All values are two's complement integers. ``x >> n`` is an arithmetic shift
(rounds towards minus infinity), ``wrap(x)`` is ``x`` modulo 2^32,
``signed(x)`` reads a 32-bit word as two's complement, ``satN(x)`` clamps to
N-bit two's complement, and ``msb(x)`` is the bit position of the leading one
of ``x > 0``.

::

    scale(x, k)   = x << k  if k >= 0,  x >> -k  if k < 0
    norm(num, den) = 0 if den == 0, else sat16(scale(num, 12 - msb(den)))

``norm`` divides by ``den`` to within a factor of two with a shift alone. The
result lies between ``2^12 num / den`` and ``2^13 num / den``.

Constants
---------

=====================  ============  ============  ============  ==============
name                   e1            e6            l5            meaning
=====================  ============  ============  ============  ==============
``n_b``                154           125           115           carrier / 10.23 MHz
``m_b``                1             5             10            chip rate / 1.023 MHz
``K_b`` (Q2.14)        16384         24868         29381         code delay scale ``k_b``
``KR_b`` (Q12.3)                     5178          7298          differential carrier advance
``sh_b``               16            16            17            tap unit shift (2^-14 taps)
=====================  ============  ============  ============  ==============

``R_NOM`` = 214748365 is the nominal E1 code rate (0.05 chips per sample in
2^-32), ``R_BLOCK`` = 858993472 is ``wrap(64 R_NOM)``, and ``K_TENTH`` = 26214
divides the Doppler by ten (``26214 / 2^30`` = 1 / 40960.6).

The rotation table holds ``T[k] = floor(2047 sin(2 pi k / 256) + 0.5)`` for
``k`` = 0 to 64. For an 8-bit index ``i`` with quadrant ``q = i[7:6]`` and
``k = i[5:0]``::

    SIN(i) = T[k], T[64 - k], -T[k], -T[64 - k]   for q = 0, 1, 2, 3
    COS(i) = SIN(i + 64 mod 256)

Units of the loop state
-----------------------

``tau``, ``iono`` and ``theta`` have the units of the plan. ``dopp`` is
held in 2^-44 cycles per sample per 10.23 MHz of carrier, 4096 times finer
than the carrier NCO. The finer unit matters at a dump interval of 16 blocks:
a 15 Hz carrier loop then moves its frequency state by about 10^-3 of an NCO
step per update, and in NCO units the integrator would never move. The range
is +-385 kHz at L1. The NCO rate is ``dq = (dopp_eff + 2048) >> 12``, in
2^-32 cycles per sample, and each band gets exactly ``n_b dq``, so the three
carriers stay coherent.

The state refers to the end of the channel's next dump block. The update of
block k reads the prediction for k and writes the one for k + N. The channel
table keeps that block as ``pred_blk`` (see "Channel table").

Gain registers
--------------

Each gain is an unsigned 16-bit integer. The reset values give a 15 Hz
carrier loop, a 1 Hz carrier-aided delay loop with all three bands, and a
0.05 Hz ionosphere loop at the reset dump interval of 16 blocks.

=============  =====  ============================================
register       reset  use
=============  =====  ============================================
GAIN_CODE      64     ``dtau = (GAIN_CODE e_delay + 2) >> 2``
GAIN_IONO      200    ``dion = (GAIN_IONO e_iono + 32) >> 6``
GAIN_PHASE     55     ``dprop = (GAIN_PHASE e_phase + 8) >> 4``
GAIN_FREQ      56     ``dfreq = (GAIN_FREQ e_phase + 8192) >> 14``
=============  =====  ============================================

With ``s = 10 + DUMP_LOG2`` and the nominal discriminator slopes below, one
update removes about this fraction of an error:

=============  =====================================  ====================
loop           fraction per update                    nominal slope
=============  =====================================  ====================
carrier, P     ``alpha = 154 GAIN_PHASE 2^(s-32)``    ``e_phase`` = 2^16 per cycle
carrier, I     ``beta = 154 GAIN_FREQ 2^(s-42)``      as above
delay          ``GAIN_CODE 61000 / 2^34``             61000 per E1 chip
ionosphere     ``GAIN_IONO 13800 / 2^38``             13800 per E1 chip
=============  =====================================  ====================

GAIN_IONO is read in steps 7, 11 and 26 of the schedule, so a GAIN_IONO
written during an update may apply to part of it (the old value to the E6 or
L5 code correction and the new one to ``dion``, for example). The other gains
are read once and apply to all of an update or none.

For a second-order loop with natural frequency ``w`` and damping 0.707, set
``alpha = 1.41 w T`` and ``beta = (w T)^2`` with ``T = 2^s / 20.46 MHz``.
To keep the same bandwidths at a longer dump interval, keep GAIN_PHASE and
double GAIN_FREQ, GAIN_CODE and GAIN_IONO for each step of DUMP_LOG2. The delay slope is that of three bands of equal
amplitude. E1 alone gives about 17,000 per chip, so multiply GAIN_CODE by
3.5 then. Because ``norm`` is exact only to a factor of two, every loop gain
varies by up to a factor of two with the signal amplitude.

Update
------

The update of channel c for block k takes the enabled mask, the set of
*present* bands whose dump arrived, their taps ``v_b[0..15]`` (E1 in-phase set
``a``, and the quadrature set ``qv[0..15]``), the code phase ``P_b`` and, for
E1, the carrier phase ``phi_1`` from word 0 of each present band, and the loop
state. Tap t holds I at ``v[2t]`` and Q at ``v[2t+1]``. A band that is not
present has all taps zero and no word 0.

Model phases and offsets
^^^^^^^^^^^^^^^^^^^^^^^^

``D`` is ``signed16(k - pred_blk)``, which is zero unless a lane skip moved the
dump block. The prediction is carried over such a gap at the nominal rate
only. The code Doppler of the gap then shows up as an offset, which the
interpolation and the delay loop take out. ::

    tau_k    = wrap(tau + R_BLOCK D)
    theta_k  = wrap(theta + ((154 ((dopp D) >> 16)) >> 6))
    kb_b     = iono for e1,  (iono K_b) >> 14 for e6 and l5
    offset_b = signed(wrap(m_b (tau_k - kb_b) - P_b))

Interpolation
^^^^^^^^^^^^^

The point of tap 4 (prompt) moves by the offset in tap units::

    x_b = 65536 - (offset_b >> sh_b), clamped to [49152, 81919]
    j   = x_b >> 14          (3 or 4)
    f   = x_b & 16383

    lerp(lo, hi) = ((lo << 14) + f (hi - lo)) >> 14

For each component (I: +0, Q: +1) E1 forms early, prompt and late in both
sets. E6 and L5 form the prompt and the early-minus-late difference ``Dl``
directly::

    E  = lerp(v[2(j-1)], v[2j])          (e1, a and q sets)
    Pr = lerp(v[2j],     v[2(j+1)])      (every band)
    Lt = lerp(v[2(j+1)], v[2(j+2)])      (e1, a and q sets)
    Dl = lerp(v[2(j-1)] - v[2(j+1)], v[2j] - v[2(j+2)])    (e6, l5)

The clamp keeps the point within one tap of the prompt, so the combiner
uses taps 2 to 6 and reads only dump words 1 to 3. Because every update
steers each NCO onto the model, the offset stays a small fraction of a tap
in tracking. It grows only over a skipped gap, by the code Doppler of the
gap, and there the clamp limits the interpolation but not the loop.

Rotation
^^^^^^^^

E6 and L5 are turned back by their differential advance::

    a_b  = wrap((iono KR_b) >> 3)
    i_b  = ((a_b + 2^23) >> 24) & 255
    C, S = COS(i_b), SIN(i_b)
    rot(X) = ((X_I C + X_Q S) >> 11,  (X_Q C - X_I S) >> 11)

``RP_b = rot(Pr_b)`` and ``RD_b = rot(Dl_b)`` for b = e6, l5.

An error of d E1 chips in ``iono`` turns E6 by 647 d and L5 by 912 d cycles
against E1. To keep the rotation error below 0.05 cycle, ``iono`` must be
within about 1/18,000 E1 chip (1.6 cm). The ionosphere loop removes at most
about 0.3% of its error in an update (GAIN_IONO = 65,535), so it only
follows slow changes, and you must write ``iono`` to that accuracy at a
channel start.

Band sum and normalization
^^^^^^^^^^^^^^^^^^^^^^^^^^

E1 joins the wideband prompt but not the wideband early-minus-late. Its
in-phase correlation has side lobes of half the main peak at half a chip. A
coherent early-minus-late on them has a stable zero near 0.46 chip, which is
the false lock that equation (6) of the BOC acquisition architecture paper
(section "The SCPC Method") exists to avoid. E1's delay therefore enters
through that equation alone. ::

    WP = Pr_1 + RP_6 + RP_5
    WD = RD_6 + RD_5
    mag = max(|WP_I|, |WP_Q|) + (min(|WP_I|, |WP_Q|) >> 1)
    n   = msb(mag), or 13 if mag = 0
    P'  = scale(WP, 13 - n)                (each component)
    D'  = sat18(scale(WD, 13 - n))

After the shift ``mag`` lies in [2^13, 2^14), so ``|P'|`` fits 15 bits.

Discriminators
^^^^^^^^^^^^^^

::

    e_wide  = norm(D'_I P'_I + D'_Q P'_Q,  P'_I^2 + P'_Q^2)
    e_phase = P'_Q                       if P'_I >= 0
              32767 or -32768            if P'_I < 0 (sign of P'_Q, zero counts as plus)

    dQ      = sum over the a and q sets and I, Q of (E - Lt)(E + Lt)
    QP      = sum over the a and q sets and I, Q of Pr^2
    e_boc   = norm(dQ, QP)               (equation (6): Q_E - Q_L over Q_P)

    e_l5    = norm(Dl_I Pr_I + Dl_Q Pr_Q, Pr_I^2 + Pr_Q^2)    (L5, not rotated)

    e_delay = sat16(e_wide + e_boc)
    e_iono  = sat16(e_boc - ((5 e_l5) >> 5))   if e1 and l5 are present, else 0

A positive ``e_delay`` means the signal's code phase is ahead of the model, so
``tau`` grows. ``5 / 32`` brings the L5 slope (about 20 per chip at a half-chip
spacing) to the E1 equation (6) slope (about 3 per chip at a quarter chip),
so ``e_iono`` measures ``(1.793 - 1) iono`` and leaks little common delay.
The E1 and L5 errors go the same way for a common delay and differ for the
ionosphere. The prompt phase error ``e_phase`` holds the largest value beyond
a quarter cycle, so the loop pulls in from any phase.

Loop filters
^^^^^^^^^^^^

::

    tau_c    = wrap(tau_k + dtau)
    iono'    = wrap(iono + dion)
    dopp'    = wrap(dopp + dfreq)
    dopp_eff = wrap(dopp' + dprop)
    dq       = (signed(dopp_eff) + 2048) >> 12
    r        = wrap(R_NOM + ((signed(dopp) K_TENTH) >> 30))

``dtau``, ``dion``, ``dprop`` and ``dfreq`` are the gain products of the
table above. ``r`` is the E1 code rate with carrier aiding. It uses the Doppler
as read, so its product runs early in the schedule.

New rates
^^^^^^^^^

Every enabled band gets carrier rate ``wrap(n_b dq)``. A present band gets a
code rate that brings its NCO from ``P_b`` to the model phase at the end of
block k + N. An enabled band that is missing gets the plain rate ``m_b r``,
because its word 0 does not hold the end of block k. ::

    dkb_1 = dion
    dkb_b = (G_b e_iono + 2^19) >> 20,  G_b = GAIN_IONO K_b   (e6, l5)
    u_b   = signed(wrap(offset_b + m_b (dtau - dkb_b)))
    code rate_b = wrap(m_b r + (u_b >> s))   present
                  wrap(m_b r)                missing

``dkb_b`` is the change of ``k_b iono`` in this update, so ``u_b`` is the offset
of the NCO from the corrected model at the end of block k. The NCO then ends
block k + N within 2^s / 2^32 of a chip of the target that the next update
computes.

``u_b`` wraps at half a chip of band b, and a wrapped ``u_b`` steers that
band's NCO to a neighbouring chip, where it stays. With ``|e_delay|`` up to
32,768, one update's step reaches half an L5 chip once 8,192 GAIN_CODE +
918 GAIN_IONO exceeds 2^31 / 10, and half an E6 chip once 8,192 GAIN_CODE +
777 GAIN_IONO exceeds 2^31 / 5. With L5 enabled keep GAIN_CODE at most
18,000, and with E6 at most 46,000, so that one update moves the code by
less than half a chip.

New loop state
^^^^^^^^^^^^^^

::

    tau'   = wrap(tau_c + (r << s))
    theta' = wrap(theta_k + (((154 dq) << s) + (phi_1 & 65535 if e1 is present, else 0)) >> 16)

The low 16 bits of ``phi_1`` carry the E1 NCO's fraction into ``theta``, so
``theta`` follows the E1 carrier NCO exactly and does not drift however
often the loop updates. Without E1 the fraction is dropped, and ``theta`` can
drift by up to 2^-16 cycles per update.

The written state is ``(tau', iono', theta', dopp')``.

Init pass
---------

The init pass runs when CHANNEL[c] is written with a non-zero mask. It reads
the loop state, which refers to the end of block S - 1, and writes words 0
and 1 of every enabled band and the advanced loop state::

    dq          = (signed(dopp) + 2048) >> 12
    r           = wrap(R_NOM + ((signed(dopp) K_TENTH) >> 30))
    word 0      = carrier phase 0, code phase wrap(m_b (tau - kb_b))
    word 1      = carrier rate wrap(n_b dq), code rate wrap(m_b r)
    tau'        = wrap(tau + (r << s))
    theta'      = wrap(theta + (((154 dq) << s) >> 16))
    iono, dopp  unchanged

Every carrier phase starts at zero, so the three NCOs start from a common
phase and stay coherent. ``s`` and the first dump block ``S + N - 1`` use
DUMP_LOG2 as read when the pass starts. The first update then finds a
zero offset on every band.

Record beats 3 to 5
-------------------

Prompts are interpolated values, and E6 and L5 are rotated. Each prompt is
saturated to 16 bits. Absent bands read zero.

=====  =======  ==========================================================
beat   bits     content
=====  =======  ==========================================================
3      15:0     E1 prompt I (in-phase subcarrier set)
3      31:16    E1 prompt Q
3      47:32    E6 prompt I
3      63:48    E6 prompt Q
4      15:0     L5 prompt I
4      31:16    L5 prompt Q
4      47:32    ``e_boc``
4      63:48    ``e_l5``
5      31:0     ``tau_c``, the corrected E1 code phase at the end of block k
5      47:32    ``e_delay``
5      63:48    ``e_phase``
=====  =======  ==========================================================

You can form ``e_iono`` from beat 4. The carrier phase at the end of block k
is about ``theta' - 154 dq 2^(s-16)`` plus ``e_phase / (2 pi |P'|)`` cycles.

Control
-------

Dump notices
^^^^^^^^^^^^

A notice from band b for channel c is taken when the channel is ready, band
b is enabled in its mask, the block equals ``next_dump[c]`` and the channel
is not being updated. Other notices are dropped. The first notice opens the
channel's pending entry. The entry becomes ready when every enabled band
that is running has sent its notice, or 256 cycles after the first notice.
Notices arriving after that, before the update starts, still join the entry.

A lane writes the last word of a dump only while it holds a dump permit
(``dump_request`` and ``dump_permit``, registered at both ends). The
combiner grants the permit to the requesting lanes of one channel at a time,
lowest channel first, and only while no permit is out, no update runs or is
ready, and no record is being offered. A lane's permit ends with its notice,
or when it drops its request without one. An entry that becomes ready
without a notice, by its timeout or because a band it waits for stopped
running, needs a settle grant, which takes the place of a permit and comes
before the lanes. Its timeout is therefore 256 cycles or the end of the
update then running, whichever is later. Every update thus starts within two
cycles of the notice or grant that made its entry ready, or after an init
pass as described below, whatever the spacing of the lanes' dump bursts.

The combiner runs one operation at a time and starts the ready entry of
the lowest channel first. An init pass starts only when no entry is open.
The pick reads two flags per channel, entry ready and init pass pending,
which are registered from the table's next values and from the register
file's restarts of the next cycle (``ch_restart_next``), so a channel is
passed over in the cycle of its CHANNEL write without the restart pulse
reaching the state port requests.
If an entry becomes ready before an init pass has written anything (step 9
or earlier), the pass is abandoned as soon as its two reads have returned,
and it runs again after the update.

After the update it writes ``next_dump[c] = pred_blk[c] = k + N``, with N read
at the start of the update, and offers the record one cycle later.

Channel table
^^^^^^^^^^^^^

=============  ====  ===========================================================
field          bits  use
=============  ====  ===========================================================
S              16    start block (``ch_start``), the written one from the
                     CHANNEL write on
ahead          1     S after ``blk_common + 2`` (``ch_ahead``), registered
                     from the next S
next_dump      16    block of the next dump (``ch_next_dump``)
pred_blk       16    block that the stored loop state refers to
ready          1     init pass done (``ch_ready``)
restart        1     init pass pending
lost           3     marked lost since the last record, per band
entry          2     idle, open, ready
present        3     bands noticed for the entry
slot           3     dump slot of each noticed band
age            9     cycles since the entry opened or became ready
=============  ====  ===========================================================

A write of CHANNEL[c] (``ch_restart``) clears ready, lost and the pending
entry, marks the init pass pending and, from the next cycle on, holds the
written start block ``S = F + ((c + 1 - F) mod 16)`` with ``F`` the start
field. A mask of zero disables the channel and runs no init pass. An update
already running for the channel completes and offers its record, and the
init pass follows it. The pass sets ``S = B + ((c + 1 - B) mod 16)`` with
``B`` the later of the start field and ``blk_common + 2`` (16-bit block
arithmetic), which leaves the written block when the start field still lies
after ``blk_common + 2``, then ``next_dump = pred_blk = S + N - 1``, and ready
once its writes are granted. A pass that a later write with bands enabled has
made stale, in its last cycle or before, leaves that write's block in place.

A lane skip marks band b lost for each channel in its mask whose S is not
after ``B = blk_common + 2`` (16-bit block arithmetic) and whose init pass
neither waits nor runs. From the cycle of its CHANNEL write to the last cycle
of its init pass (``op_done``, or ``op_end`` of an abandoned pass) a channel
is left alone whatever its start field, because the pass puts S at or after
``blk_common + 2`` as it reads it in step 0 and then sets ``next_dump`` to
S + N - 1. The flag ``ch_ahead`` is registered from the table's next S, so
it agrees with S in every cycle after a CHANNEL write or an init pass and
follows ``blk_common`` one cycle late. A lane takes its mask again in the
cycle after a CHANNEL write and leaves out every channel whose flag is set.
A skip that the lane reports in that cycle still carries the mask taken
before the write, so the combiner applies both tests again to every skip.
If a marked channel has no open entry and no update running,
``next_dump`` becomes ``B + ((c - B) mod 16)``. An open entry keeps
``next_dump`` because its update sets it, and the skipped band is then
reported missing. ``pred_blk`` is kept, which starts the gap correction.

``blk_common`` is the latest ``blk`` of the running bands, compared in 16-bit
block arithmetic, and holds its value while no band runs.

A lane fixes whether a burst dumps when it schedules the burst. If a resync
of another band moves ``next_dump`` after that, the lane still writes the
dump slot and clears its accumulators, and the combiner drops its notice
because the block no longer equals ``next_dump``. That band is not marked
lost, and its next dump covers only the blocks after.

Header fields
^^^^^^^^^^^^^

The combiner fills beat 0 as the plan specifies. Missing bands are the
enabled bands without a notice. Lost bands are those marked since the last
record. They are cleared as the record is offered, and a skip in that cycle
is kept for the next record. Bit 9 is set when the sticky overrun flag of the
channel's lane (``4b + c / 4``) is set on any enabled band. The combiner reads
these flags from STATUS on its ``overrun_flags`` input. The sequence number
counts every record offered.

Schedule
--------

The combiner has four small multipliers and two large ones, all of one
design. The second operand is recoded into radix-4 Booth digits as it is
issued, and the digits, the first operand and the addend are registered. In
the next step carry-save adders reduce the partial products and the addend to
two rows, which are added in blocks of 12 bits on a small multiplier and 8 bits
on a large one, each block keeping its carry out. The third step passes the
block carries on. A product is usable three steps after its issue and stays in
the product register until the next issue on that multiplier. Operands are
registered only in the issue step, so an idle multiplier does not toggle.

=========  ===========  ============  =======  =====================================
unit       first        second        addend   use
=========  ===========  ============  =======  =====================================
small (4)  18 bits      17 bits       32 bits  interpolation, rotation, discriminator
                                               products, loop gains
large (2)  32 bits      16 bits       21 bits  model rates, gap terms, scaling by
                                               154, 125 and 115
=========  ===========  ============  =======  =====================================

A small multiplier can also negate its product, by negating every Booth digit.
A rotation uses this for a negative sine or cosine, because the table holds
sign and magnitude. An interpolation issues ``hi - lo`` as the first operand,
the fraction as the second and ``lo << 14`` as the addend. Products that are
summed in pairs are added in two halves as they form, so that the pair sum in
the next step only passes the carry between the halves.

Every 32-bit loop state and code phase register adds in 16-bit halves, the low
half in the step shown and the high half in the next, with the carry held in a
flip-flop. The datapath selects of a step are registered in the step before it,
so each select comes straight from a flip-flop.

Each bank serves one access per cycle. A read granted in step t returns data
in step t + 3, which is captured and usable in step t + 4. The step counter and
every datapath register stop while step 4 waits for word 0 of every bank that
is read, step 5 for state word 1, step 7 for the dump words of e1a, e6 and l5
and all but the last dump word of e1b, and step 8 for that last word. The
combiner is client 0, so its accesses are granted at once and no wait occurs
in normal operation.

Update, by step. Reads issue back to back from step 0 in the order word 0,
state word 1 on e1b, then dump words 1 to 3. Reads of absent bands are skipped.
Two steps joined by a dash hold the low and the high half of one addition.

====  ======================  ==========================  =======================  ==========================================
step  port accesses           large multipliers           small multipliers        other
====  ======================  ==========================  =======================  ==========================================
0     reads start                                                                  gap ``D``
1                             ``R_BLOCK D``
4                             ``iono K_6``, ``iono K_5``                           ``tau_k`` (4-5), E1 code phase (4-5)
5                             ``iono KR_6``,                                       offsets of the enabled bands (5-6)
                              ``iono KR_5``
6                             ``dopp K_TENTH``,                                    ``x_1``
                              ``dopp D``
7                             ``G_6``                     e1a, e1b: E              E6 and L5 offsets less ``k_b iono`` (7-8)
8                                                         e1a, e1b: Lt             ``x_6``, ``x_5``, angles
9                             154 times the gap term      e6: Pr; e1b: Pr          E6 cosine, ``r``, E6 prepared operands
10                                                        l5: Pr; e6: Dl           E6 sine, ``r << s``, L5 prepared operands
11                            ``G_5``                     e1a: Pr; l5: Dl          L5 cosine, E1 half sums
12                                                        rotate e6 Pr             L5 sine, ``5r``, ``10r``, ``theta_k`` (12-13)
13                                                        rotate l5 Pr
14                                                        rotate e6 Dl
15                                                        rotate l5 Dl
16                                                        L5 products              ``WP`` from ``RP_6``
17                                                        ``QP`` products          ``WP``
18                                                        ``dQ`` products          ``WD`` from ``RD_6``, magnitudes
19                                                                                 ``WD``, ``n``
20                                                                                 ``P'``, ``D'``, ``e_phase``, L5 sums
21                                                        wide products            ``e_l5``, ``QP``
22                                                        ``dprop``, ``dfreq``     ``msb(QP)``, ``dQ``, L5 term
23                                                                                 ``e_boc``
24                                                                                 ``e_iono``, wide sums
25                                                                                 ``e_wide``, ``dopp'``, ``dopp_eff`` (25-26)
26                            ``G_6 e_iono``,             ``dtau``, ``dion``       ``e_delay``
                              ``G_5 e_iono``
27                                                                                 ``dq``
28                            ``154 dq 2^DUMP_LOG2``,
                              ``154 dq``
29                            ``115 dq``                                           ``tau_c``, ``iono'``, ``u_b`` (29-30)
30                            ``125 dq``                                           ``tau'`` (30-31), E6 and L5 residuals
31                                                                                 ``theta'``, E1 code rate (31-32)
32                                                                                 E6 and L5 code rates (32-33)
34    write word 1 of e1a,
      e6 and l5,
      state word 0
35    write state word 1,                                                          record next cycle
      wait for the writes
====  ======================  ==========================  =======================  ==========================================

The gap ``D`` is taken from the channel table in step 0. The large multipliers
issue ``iono K_b`` in step 4, when ``iono`` is first usable, and ``iono KR_b``
in step 5, whose products give the rotation angles in step 8. One sine table
serves both rotations, with one lookup per step from 9 to 12, and its index is
registered a step ahead. The E6 and L5 prompts are rotated in steps 12 and 13
straight from the product registers. The early-minus-late operands of E6 and
L5 (``lo_D`` and ``hi_D - lo_D``) are prepared in the tap registers for both
tap windows, and the window is picked at the end. The sum of the four ``QP``
and ``dQ`` products is held in the pair sum registers as its low and high
halves, so that the normalization step adds them with a short carry chain. The
loop gain products of steps 22 and 26 are held in free E1 tap registers in
steps 24 and 28, so that the additions that use them do not load the product
registers.

The multiplications by 154 for ``theta_k`` and ``theta'`` run on a large
multiplier, so that no step holds a wide constant product and an addition in
series. For ``theta'`` it forms ``154 dq 2^(s-10)``, and the carry of the E1
fraction into bit 16 comes from the six low bits of that product. The leading
one of each power sum is found in the step after the sum, and ``e_wide`` has a
shift of its own, so that every step holds one wide operation.

The last rate is written in step 34. The dump write is granted one cycle
before the notice, the entry is ready at the end of the notice cycle, and
step 0 follows two cycles later, so the combine takes 37 cycles. An update that
abandons an init pass, or waits for one that has begun writing, starts up to
five cycles later. No update waits for another, because of the dump permits
(section "Dump notices"). The remaining cycles of the 48 cover waits at the
ports.

Init pass, by step:

====  ================================  ==============================  ==========================================
step  port accesses                     large multipliers               other
====  ================================  ==============================  ==========================================
0     read state word 0 (e1b)                                           ``blk_common + 2``
1     read state word 1 (e1b)                                           later of it and the start field (1-2)
3                                                                       residue of the channel, ``S``
4                                       ``iono K_6``, ``iono K_5``      E1 code phase (4-5)
5                                       ``dopp K_TENTH``                code phases of the enabled bands (5-6)
6                                                                       ``dq``
7                                       ``154 dq 2^DUMP_LOG2``,         E6 and L5 code phases less ``k_b iono``
                                        ``154 dq``                      (7-8)
8                                                                       ``r``
9                                       ``125 dq``, ``115 dq``          ``r << s``, ``5r``, ``10r``
10    write word 0 of enabled bands                                     ``tau'``, ``theta'`` (10-11), E1 carrier
                                                                        rate
12    write word 1 of enabled bands,
      state word 0
13    write state word 1
====  ================================  ==============================  ==========================================

Each code phase register of an init pass takes its code rate from the grant
of its word 0 write.

The bound on the combine is checked by an assertion in the RTL. It fails when
the last word 1 write of an update is granted more than 47 cycles after the
cycle in which the entry's last notice (or its settle grant) arrived. In
simulation every update also prints its figure, and the bench script reports
the longest of each run.

Ports
-----

``trk_combiner`` has the ports listed for it in the units description, plus
``overrun_flags[11:0]`` (the STATUS overrun bits). Its state port client
signals are packed over four banks in the order e1 ``a`` (0), e1 ``b`` (1),
e6 (2) and l5 (3), each with ``req``, ``we``, ``addr[7:0]``, ``wdata[63:0]``,
``wmask[63:0]``, ``gnt``, ``rvalid`` and ``rdata[63:0]``. The combiner always
writes whole words.

Its unit clock gate opens with the operation register, which is set the cycle
before step 0, so the datapath is clocked only while an update or an init
pass runs. The notice collection, the channel table and the step counter run
on the ungated clock. The permit arbiter's registers load only while a lane
asks for or holds a permit or an entry is open, and the pick flags only on a
table event or a restart, so both stay on gated clocks while no channel runs.

Unit testbench
--------------

The unit testbench (``tests/unit/combiner/run.sh``) drives ``trk_combiner``
with dump notices, skips and channel writes from ``gen_vectors.py``, which
takes every expected value from ``model/combiner.py``. Four SRAM stand-ins
play the state ports with the three-cycle read. The bench compares each
record beat, the NCO words and loop state after every update and init pass,
and ``ch_ready``, ``ch_start`` and ``ch_next_dump``. Each seed runs once with
every grant immediate and once with 5% of the grants withheld for a cycle.

A seed covers about 120 updates and 18 init passes, on every band mask,
with dump intervals of 16, 64, 512 and 2,048 blocks, random gains, zero
and saturated taps, and offsets up to half a chip. It also covers these
cases:

* a timeout on a running band that never sends its notice;
* a stopped band, which is not waited for;
* dropped notices, for an old block and for a band outside the mask;
* a lane skip that moves the next dump, then the gap correction;
* a lane skip while an entry is open;
* a lane skip before a channel's start block, which leaves it alone;
* overrun flags in the header;
* a disable while an entry is open;
* a restart during an update;
* two channels ready in one cycle;
* an update that abandons an init pass.

In the same-cycle case the second channel waits for the first, so the bench
switches the 48-cycle assertion off for it.

::

    tests/unit/combiner/run.sh [seed ...]

The script prints ``PASS combiner`` when every seed passes. Seeds 1 to 8
pass. The worst rate write comes 41 cycles after the last dump write with
every grant immediate, and 44 cycles with grants withheld (seed 3).
