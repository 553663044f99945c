Tisdale-TRK design review
=========================

Each finding below shows a concrete failing case found in the plan (R1 to
R11 from the first review, S1 to S5 from a second one). The plan was changed
as the fix column says, and a row stays open until the test or run that
covers it exists and passes. The statuses hold for commit cb86580, on which
all twelve bench runs pass.

.. list-table::
   :header-rows: 1
   :widths: 5 32 8 30 15 10

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
     - Status
   * - R1
     - A lane holding one channel prefetched its NCO words for block k+1
       before the update from block k was written, so block k+1 ran on old
       rates.
     - critical
     - A lane reads channel c's NCO words for block k only when
       ``next_dump[c]`` >= k. A lane whose next burst is the same channel
       uses its own end phases.
     - bench run ``lane_load``
     - closed: ``lane_load`` passes
   * - R2
     - N rewritten between two bands' dump decisions made one band dump and
       the other not, and the combiner waited forever.
     - critical
     - One ``next_dump`` per channel in the core domain, set to k + N by the
       combiner. Dumps only in blocks with k mod 16 = c mod 16.
     - bench run ``retune``
     - closed: ``retune`` passes
   * - R3
     - A stopped L5 stream stalled every band and let the E1 writer overrun
       its ring silently.
     - critical
     - The combiner waits at most 256 cycles for a missing band and flags it.
       A lapped lane sets a sticky overrun flag, skips and marks its channels
       lost.
     - bench run ``stream_gap``
     - closed: ``stream_gap`` and ``code_stall`` pass
   * - R4
     - A core reset with chip requests outstanding left every later response
       one request off, and a reset in mid-record joined two records.
     - critical
     - The code generator shares ``core_rst_n``. A response with nothing
       outstanding is flagged. Every record begins with a header beat.
     - bench run ``core_reset``
     - closed: ``core_reset`` passes
   * - R5
     - Two copies of the configuration diverged after a core reset, and a
       toggle handshake turned a ring reset into a write of address 0.
     - major
     - One copy of every register in ``trk_regs``. Four-phase handshakes.
       Frames are not accepted while the core is in reset. ``test_mode``
       bypasses every reset synchronizer.
     - bench runs ``core_reset`` and ``ring_reset``; unit testbench of the
       register path
     - closed: ``core_reset``, ``ring_reset`` and the register path unit testbench pass
   * - R6
     - Registered-only ready inputs transferred a beat twice or lost one.
     - major
     - ``m_axis_tready`` and ``code_req_ready`` drive their output registers'
       load enables through one gate level.
     - bench run ``ready_random`` with protocol assertions
     - closed: ``ready_random`` passes
   * - R7
     - At L = 4 all lanes ended their bursts together and needed at least 69
       state accesses in 64 cycles.
     - major
     - Lane offsets of floor(428 / L) cycles, a lane waits for its holding
       bank, the combiner has top priority, and the budget is counted per
       64-cycle window.
     - bench run ``workload`` at L = 4 in a trial build; holding-bank
       assertion in the lane
     - closed: ``workload`` passes at L = 2 and, in a trial build, at L = 4
   * - R8
     - Interpolating and rotating every tap took 58 to 71 cycles against a
       bound of 48.
     - major
     - Early, prompt and late only, loop filters overlapped, two 32x16
       multipliers for the rates, and a tabulated schedule of 40 cycles.
       Dump permits, so that no update waits for another when two channels'
       dumps end close together.
     - RTL assertion on the 48-cycle bound in every bench run, runs
       ``dump_overlap`` (L = 4) and ``catch_up``
     - closed: the assertion holds in every run at L = 2 and L = 4 (worst
       37 cycles), worst update 44 cycles in the combiner unit testbench
   * - R9
     - E1 handed over half a chip off locked to the BOC side lobe.
     - minor
     - The combiner forms equation (6) of the BOC acquisition architecture
       paper at early, prompt and late for the E1 delay discriminator.
     - model test of the E1 pull-in; bench run ``e1_offset``
     - closed: the model test and ``e1_offset`` pass
   * - R10
     - At L = 2 the ungated share of clock power gave idle near 16% and four
       E1 channels near 35% of full load.
     - major (estimate)
     - Read-strobe-loaded SRAM output registers, unit gates opened a cycle
       ahead, gates near each subtree root, ungated share budgeted at 10%.
     - power-ratio script on the placed and routed design
     - open: no power run on the routed design yet
   * - R11
     - The registers alone need about 10,100 scan flip-flops, so the area
       estimate of 0.85 mm2 was low.
     - minor
     - The outline stays a formula until the first scan synthesis, which sets
       L to the value nearest 31,000 cells.
     - trial synthesis record in ``runs/``
     - closed: L = 2 set from the trial synthesis, see the size note below
   * - S1
     - A channel whose lanes skipped past its ``next_dump`` block never
       dumped again, and a newly enabled channel had no first ``next_dump``.
     - critical
     - A channel start sets ``next_dump`` from its start block. A skip sets
       it to the next block at least two ahead of ``blk_common`` with
       k mod 16 = c mod 16.
     - bench run ``code_stall``
     - closed: ``code_stall`` passes
   * - S2
     - A band that lost a few blocks stayed behind by that many blocks and
       never rejoined the combination.
     - critical
     - A resuming band aligns to the next block start of a running band, and
       its lanes resync and mark their channels lost.
     - bench run ``stream_gap``
     - closed: ``stream_gap`` passes
   * - S3
     - Unused chips and tap history had no storage between bursts, and a
       request carried no code position.
     - critical
     - Each response carries the channel's next 32 consecutive chips. Each
       channel has a 72-chip buffer in its lane, emptied at a channel start.
     - every bench run, compared with the model record by record
     - closed: every run passes
   * - S4
     - Resetting one side of a handshake could repeat a write or apply one
       from a cleared bus.
     - major
     - Held address and data are not reset. A core reset aborts the pending
       request as not accepted. The core accepts only after it has seen the
       request low.
     - unit testbench of the register path; bench runs ``core_reset`` and
       ``ring_reset``
     - closed: the unit testbench, ``core_reset`` and ``ring_reset`` pass
   * - S5
     - The missing-band timeout of one block overlapped the next channel's
       dump, which the combiner could not hold.
     - major
     - A timeout of 256 cycles and one pending entry per channel.
     - bench run ``stream_gap``
     - closed: ``stream_gap`` passes

Size
----

The trial synthesis at L = 2 gives about three times the planned 31,000
cells, because the combiner's arithmetic and each lane's per-channel state
are larger than the plan's estimate (R11). L = 2 is the smallest value the
plan allows, so no choice of L reaches the plan. The run records in
``runs/`` give the counts by unit and the figure at each synthesis.
