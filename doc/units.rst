Tisdale-TRK units
=================

This page gives the module boundaries inside ``tisdale_trk``: the ports of
every unit and the timing of each internal interface. You find the
behaviour in "Tisdale-TRK block plan" and the ports and registers of the
block in "Tisdale-TRK interface".

Conventions
-----------

Every unit runs on ``core_clk`` (``clk``) with an active-low reset
(``rst_n``) from ``trk_reset_sync``, except ``trk_ring_node`` and the ring
side of ``trk_cfg_cdc``. Flip-flops reset asynchronously. A *pulse* is high
for exactly one cycle. ``L`` is ``LANES_PER_BAND`` and ``NCH`` = 4L, the
channels per band. Bands are indexed e1 = 0, e6 = 1, l5 = 2 and lanes
globally as i = 4b + l (so index gaps exist when L < 4); arrays indexed by
lane use ``[3*4]`` entries and leave unused lanes tied off. Unpacked arrays
are avoided on module ports: arrays are packed, the lowest index in the
lowest bits.

Each unit with a unit clock gate takes ``scan_en`` and instantiates
``trk_clock_gate`` itself. Its enable must come from a register.

Instance names
--------------

The netlist is flat, so flow scripts and checks find units by these instance
paths.

===============================  ==============================================
instance                         unit
===============================  ==============================================
``u_core_reset``                 ``trk_reset_sync`` of the core domain
``u_ring_reset``                 ``trk_reset_sync`` of the ring domain
``u_sample_<band>``              ``trk_sample_in``
``u_ring_port_<band>``           ``trk_sample_ring``
``u_ring_<band>``                ``trk_sram_256x32``, macro ``u_ring_<band>.u_macro``
``u_state_port_<band>``          ``trk_state_port``
``u_state_e1_a``                 ``trk_sram_256x64``, macro ``u_state_e1_a.u_macro``
``u_state_e1_b``                 ``trk_sram_256x64``, macro ``u_state_e1_b.u_macro``
``u_state_e6``                   ``trk_sram_256x64``, macro ``u_state_e6.u_macro``
``u_state_l5``                   ``trk_sram_256x64``, macro ``u_state_l5.u_macro``
``u_lane_<band>_<l>``            ``trk_lane``
``u_code_port``                  ``trk_code_port``
``u_combiner``                   ``trk_combiner``
``u_meas_out``                   ``trk_meas_out``
``u_regs``                       ``trk_regs``
``u_cfg_cdc``                    ``trk_cfg_cdc``
``u_ring_node``                  ``trk_ring_node``
===============================  ==============================================

Lanes 2 and 3 of a band exist only at L > 2 and sit inside generate blocks,
so their path is ``lane_<band>_<l>.u_lane_<band>_<l>``. Match lanes with the
pattern ``*u_lane_*``.

Wrappers
--------

============================  =================================================
module                        ports
============================  =================================================
``trk_clock_gate``            ``clk``, ``enable``, ``scan_en``, ``gclk``;
                              one sg13g2_slgcp_1 (GATE, SCE, CLK, GCLK)
``trk_sync #(WIDTH)``         ``clk``, ``rst_n``, ``d[WIDTH-1:0]``, ``q``; two
                              flip-flops per bit
``trk_reset_sync``            ``clk``, ``rst_in_n``, ``test_mode``, ``rst_out_n``;
                              asynchronous assert, two-flop release,
                              ``rst_out_n`` = ``rst_in_n`` in test mode
``trk_sram_256x32``           ``clk``, ``men``, ``wen``, ``ren``, ``addr[7:0]``,
                              ``din[31:0]``, ``bm[31:0]``, ``dout[31:0]``;
                              RM_IHPSG13_1P_256x32_c2_bm_bist, A_DLY = 1,
                              BIST inputs 0
``trk_sram_256x64``           the same with 64-bit data and mask
============================  =================================================

The SRAM wrappers hold no registers. ``trk_sample_ring`` and
``trk_state_port`` drive them from registers through their ``sram_*`` ports:
``sram_clk`` (the port's gated clock), ``sram_men``, ``sram_wen``,
``sram_ren``, ``sram_addr``, ``sram_din``, ``sram_bm`` (state port only) and
``sram_dout``, packed per bank. Every SRAM output goes into a register loaded
only on the registered read strobe.

trk_sample_in #(BAND)
---------------------

==================  ===  ======  ===============================================
port                dir  width   meaning
==================  ===  ======  ===============================================
smp_data            in   8       stream word (straight from the pin)
smp_valid           in   1
wr_valid            out  1       a ring word is ready (pulse)
wr_addr             out  8       its ring address
wr_data             out  32      its data
blk                 out  16      block being written
blk_start           out  1       pulse: ``blk`` has just advanced to a new block
                                 (by completion or by resync)
resync              out  1       pulse with ``blk_start`` when ``blk`` jumped
running             out  1       a word arrived within the last 64 cycles
band_running        in   3       ``running`` of all three bands
band_start          in   3       ``blk_start`` of all three bands
band_blk            in   48      ``blk`` of all three bands
==================  ===  ======  ===============================================

The first stage registers ``smp_data`` and ``smp_valid``. The unit ignores its
own entry in the ``band_*`` inputs when it aligns.

trk_sample_ring #(L)
--------------------

==================  ===  ======  ===============================================
port                dir  width   meaning
==================  ===  ======  ===============================================
scan_en             in   1       unit clock gate test enable
wr_valid            in   1       from ``trk_sample_in``
wr_addr             in   8       from ``trk_sample_in``
wr_data             in   32      from ``trk_sample_in``
slot                out  3       free-running slot counter, to this band's lanes
rd_req              in   L       lane l requests a read; only in the cycle
                                 with ``slot`` = l
rd_addr             in   8L      lane l's address in bits 8l+7:8l
rd_data             out  32      read data, shared
rd_valid            out  L       rd_data belongs to lane l; three cycles after
                                 its request
sram_*                           to ``trk_sram_256x32``, without ``sram_bm``
==================  ===  ======  ===============================================

The writer uses slot 7.

State port client interface
---------------------------

A state port has ``BANKS`` SRAMs (2 for E1: bank 0 = ``a``, bank 1 = ``b``)
and ``NCLIENT`` = L + 2 clients: client 0 the combiner, 1 to L the lanes,
L + 1 the register file. Per client and bank:

==================  ===  ======  ===============================================
signal              dir  width   meaning (direction seen from the client)
==================  ===  ======  ===============================================
req                 out  1       request, held until granted
we                  out  1       write
addr                out  8       channel x 16 + word
wdata               out  64
wmask               out  64      bit write mask, 1 = write this bit
gnt                 in   1       request taken this cycle (combinational)
rvalid              in   1       read data valid for this client, three cycles
                                 after the grant of a read
rdata               in   64      read data, shared by the clients of a bank
==================  ===  ======  ===============================================

Priority: client 0 first, then by index. On ``trk_state_port`` these are
packed per client and bank: ``req[NCLIENT*BANKS]`` with entry
client x BANKS + bank, and so on for the others; ``rdata[64*BANKS]``.

trk_state_port #(BANKS, NCLIENT)
--------------------------------

Ports: ``clk``, ``rst_n``, ``scan_en``, the client arrays above and the
``sram_*`` ports to its ``BANKS`` ``trk_sram_256x64``, which the top
instantiates. It has one unit clock gate, opened a cycle ahead of a request
(the gate enable is registered from the OR of the requests and held while an
access is in flight).

trk_code_port #(L)
------------------

==================  ===  ======  ===============================================
port                dir  width   meaning
==================  ===  ======  ===============================================
lane_req_valid      in   12      lane i = 4b + l asks for 32 chips
lane_req_slot       in   24      its slot, bits 2i+1:2i
lane_req_ready      out  12      request taken, in the cycle it is asked
lane_rsp_valid      out  12      response for lane i (pulse)
rsp_slot            out  2       slot of the response
rsp_chips           out  32      chips, bit 0 first
code_req_*                       block ports
code_rsp_*                       block ports
code_error          out  1       pulse: response with nothing outstanding
==================  ===  ======  ===============================================

Round-robin over the lanes, at most four requests outstanding, responses
routed through a four-entry FIFO of {lane, slot}.

trk_lane #(BAND, LANE, L, BOC)
------------------------------

==================  ===  ======  ===============================================
port                dir  width   meaning
==================  ===  ======  ===============================================
scan_en             in   1       unit clock gate test enable
slot                in   3       ring slot counter
rd_req, rd_addr     out  1, 8    ring read in slot ``LANE``
rd_data, rd_valid   in   32, 1
blk                 in   16      band's block being written
blk_start           in   1       pulse
resync              in   1       pulse
ch_en               in   4       band enable of channels 4 LANE + j
ch_ready            in   4       init pass done; low from the cycle after
                                 ``ch_restart`` until the init pass has
                                 written words 0 and 1
ch_start            in   64      start block S of each, bits 16j+15:16j
ch_ahead            in   4       S of each lies after ``blk_common`` + 2
ch_next_dump        in   64      ``next_dump`` of each
ch_restart          in   4       pulse: CHANNEL written, flush chip buffer and
                                 restart accumulation
dump_shift          in   4
sp_*                             state port client, BANKS = 2 if BOC
chip_req_valid      out  1
chip_req_slot       out  2
chip_req_ready      in   1
chip_rsp_valid      in   1
chip_rsp_slot       in   2
chip_rsp_chips      in   32
dump_valid          out  1       pulse: dump notice
dump_ch             out  4       channel 4 LANE + slot
dump_blk            out  16
dump_slot           out  1       dump slot written (0: words 8-11, 1: 12-15)
dump_request        out  1       a last dump word waits, held until the notice
dump_permit         in   1       the combiner's permit for the last dump word
skip_valid          out  1       pulse: the lane skipped blocks
skip_mask           out  4       its enabled channels, less those ahead
overrun             out  1       pulse with ``skip_valid`` when lapped
samples             out  32      samples correlated
busy                out  32      busy cycles, as register LANE_BUSY counts them
==================  ===  ======  ===============================================

trk_combiner #(L)
-----------------

==================  ===  ======  ===============================================
port                dir  width   meaning
==================  ===  ======  ===============================================
scan_en             in   1
dump_*              in           the twelve lanes' notices, packed by lane i
dump_request        in   12      the twelve lanes' permit requests
dump_permit         out  12      one permit at a time, by lane i
skip_valid          in   12      the twelve lanes' skip pulses
skip_mask           in   48      the twelve lanes' skip masks
band_blk            in   48      ``blk`` of the three bands
band_running        in   3
blk_common          out  16      latest ``blk`` of the running bands
ch_mask             in   3 NCH   band enables from CHANNEL[c], bits 3c+2:3c
ch_start_field      in   16 NCH  start field from CHANNEL[c]
ch_restart          in   NCH     pulse: CHANNEL[c] written
ch_restart_next     in   NCH     ``ch_restart`` of the next cycle
ch_ready            out  NCH     init pass done
ch_start            out  16 NCH  normalised start block S
ch_ahead            out  NCH     S lies after ``blk_common`` + 2, registered
ch_next_dump        out  16 NCH
dump_log2           in   3
gain_code           in   16      GAIN_CODE
gain_iono           in   16      GAIN_IONO
gain_phase          in   16      GAIN_PHASE
gain_freq           in   16      GAIN_FREQ
overrun_flags       in   12      STATUS overrun bits, for header bit 9
sp_*                             client 0 of the three state ports (E1: two banks)
rec_valid           out  1       pulse: a record is offered
rec_data            out  384     beat j in bits 64j+63:64j
==================  ===  ======  ===============================================

trk_meas_out
------------

Ports: ``clk``, ``rst_n``, ``scan_en``, ``rec_valid``, ``rec_data[383:0]``,
``m_axis_tdata``, ``m_axis_tvalid``, ``m_axis_tlast``, ``m_axis_tready``,
``drop_count[15:0]``. The FIFO and its drop rule are in the block plan
(section "Measurement records").

trk_regs #(L)
-------------

==================  ===  ======  ===============================================
port                dir  width   meaning
==================  ===  ======  ===============================================
scan_en             in   1
cfg_req             in   1       pulse from ``trk_cfg_cdc``
cfg_we              in   1
cfg_addr            in   16
cfg_wdata           in   32
cfg_done            out  1       pulse: transfer finished
cfg_rdata           out  32      valid with ``cfg_done`` of a read
ch_mask             out  3 NCH   band enables of CHANNEL[c]
ch_start_field      out  16 NCH  start fields of CHANNEL[c]
ch_restart          out  NCH     pulse: CHANNEL[c] written
ch_restart_next     out  NCH     ``ch_restart`` of the next cycle
dump_log2           out  3       CONFIG field
dump_shift          out  4       CONFIG field
gain_*              out  16      one per gain register
overrun             in   12      pulses from the lanes
overrun_flags       out  12      sticky STATUS overrun bits, to the combiner
code_error          in   1
drop_count          in   16
blk_common          in   16
lane_samples        in   384     32 bits per lane index i
lane_busy           in   384     32 bits per lane index i
sp_*                             client L + 1 of the three state ports (E1:
                                 two banks)
==================  ===  ======  ===============================================

The ``sp_*`` ports of ``trk_regs`` and ``trk_combiner`` are packed over four
banks in the order e1 ``a``, e1 ``b``, e6, l5, and the top splits them onto
the client arrays of the three state ports.

trk_ring_node
-------------

``trk_ring_node`` runs on ``ring_clk`` with ``rst_n`` from the ring reset
synchronizer. It frames the ring bytes and hands an accepted transfer to
``trk_cfg_cdc`` as ``r_req`` (level, held until ``r_ack``), ``r_we``,
``r_addr[15:0]`` and ``r_wdata[31:0]``. It takes back ``r_ack`` (pulse),
``r_ok`` (0 when the core aborted the transfer), ``r_rdata[31:0]`` and
``core_in_reset``.

trk_cfg_cdc
-----------

==================  ===  ======  ===============================================
port                dir  width   meaning
==================  ===  ======  ===============================================
ring_clk            in   1
ring_rst_n          in   1       ring reset, already synchronized to ``ring_clk``
core_clk            in   1
core_rst_n          in   1       core reset, already synchronized to ``core_clk``
test_mode           in   1       bypasses its own synchronizer of the core reset
                                 into the ring domain
r_*                              ring node side, as above
core_in_reset       out  1       core reset as the ring side sees it
cfg_req             out  1       pulse: a transfer for ``trk_regs``
cfg_we              out  1       held from one ``cfg_req`` to the next
cfg_addr            out  16      held from one ``cfg_req`` to the next
cfg_wdata           out  32      held from one ``cfg_req`` to the next
cfg_done            in   1       pulse: transfer finished
cfg_rdata           in   32      valid with ``cfg_done`` of a read
==================  ===  ======  ===============================================

It carries the four-phase handshake between the two clock domains.
