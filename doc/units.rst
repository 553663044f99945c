Tisdale-TRK units
=================

This page gives the module boundaries inside ``tisdale_trk``: the ports of
every unit and the timing of each internal interface. The behaviour is in
the block plan (``doc/plan.rst``) and the ports and registers in the
interface description (``doc/interface.rst``).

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
``trk_clock_gate`` itself; its enable must come from a register.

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

The SRAM wrappers hold no registers. The ports that own them put registers
on every SRAM input and a register loaded only on the registered read strobe
on every output.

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
wr_valid, wr_addr,  in           from ``trk_sample_in``
wr_data
slot                out  3       free-running slot counter
rd_req              in   L       lane l requests a read; only in the cycle
                                 with ``slot`` = l
rd_addr             in   8L      lane l's address in bits 8l+7:8l
rd_data             out  32      read data, shared
rd_valid            out  L       rd_data belongs to lane l; three cycles after
                                 its request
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

Ports: ``clk``, ``rst_n``, ``scan_en``, and the client arrays above. It
instantiates ``BANKS`` ``trk_sram_256x64`` and one unit clock gate, opened a
cycle ahead of a request (the gate enable is registered from the OR of the
requests and held while an access is in flight).

trk_code_port #(L)
------------------

==================  ===  ======  ===============================================
port                dir  width   meaning
==================  ===  ======  ===============================================
lane_req_valid      in   12      lane i = 4b + l asks for 32 chips
lane_req_slot       in   24      its slot, bits 2i+1:2i
lane_req_ready      out  12      request taken (pulse)
lane_rsp_valid      out  12      response for lane i (pulse)
rsp_slot            out  2       slot of the response
rsp_chips           out  32      chips, bit 0 first
code_req_*          out/in       block ports
code_rsp_*          in/out       block ports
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
ch_ready            in   4       init pass done
ch_start            in   64      start block S of each, bits 16j+15:16j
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
skip_valid          out  1       pulse: the lane skipped blocks
skip_mask           out  4       its channels that are enabled
overrun             out  1       pulse with ``skip_valid`` when lapped
samples             out  32      samples correlated
busy                out  32      cycles in bursts
==================  ===  ======  ===============================================

trk_combiner #(L)
-----------------

==================  ===  ======  ===============================================
port                dir  width   meaning
==================  ===  ======  ===============================================
scan_en             in   1
dump_*              in           the twelve lanes' notices, packed by lane i
skip_valid,         in           the twelve lanes' skips
skip_mask
band_blk            in   48      ``blk`` of the three bands
band_running        in   3
blk_common          out  16      largest ``blk`` of the running bands
ch_mask             in   3 NCH   band enables from CHANNEL[c], bits 3c+2:3c
ch_start_field      in   16 NCH  start field from CHANNEL[c]
ch_restart          in   NCH     pulse: CHANNEL[c] written
ch_ready            out  NCH
ch_start            out  16 NCH  normalised start block S
ch_next_dump        out  16 NCH
dump_log2           in   3
gain_code,          in   16 each
gain_iono,
gain_phase,
gain_freq
sp_*                             client 0 of the three state ports (E1: two banks)
rec_valid           out  1       pulse: a record is offered
rec_data            out  384     beat j in bits 64j+63:64j
==================  ===  ======  ===============================================

trk_meas_out
------------

Ports: ``clk``, ``rst_n``, ``scan_en``, ``rec_valid``, ``rec_data[383:0]``,
``m_axis_tdata``, ``m_axis_tvalid``, ``m_axis_tlast``, ``m_axis_tready``,
``drop_count[15:0]``. A record is taken whole if the 12-beat FIFO has room
for six beats, else dropped and counted.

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
ch_mask, ch_start_  out          CHANNEL[c] fields
field, ch_restart
dump_log2,          out
dump_shift, gain_*
overrun             in   12      pulses from the lanes
code_error          in   1
drop_count          in   16
blk_common          in   16
lane_samples,       in   384     32 bits per lane index i
lane_busy
sp_*                             client L + 1 of the three state ports (E1:
                                 two banks)
==================  ===  ======  ===============================================

trk_cfg_cdc and trk_ring_node
-----------------------------

``trk_ring_node`` (``ring_clk``, ``rst_n`` from ring reset) frames the ring
bytes. It hands an accepted transfer to ``trk_cfg_cdc`` as ``r_req`` (level,
held), ``r_we``, ``r_addr[15:0]``, ``r_wdata[31:0]``, and waits for
``r_ack`` with ``r_rdata[31:0]`` and ``r_ok`` (0 when the core aborted it).
``trk_cfg_cdc`` carries the four-phase handshake across the clock domains:
its core side drives ``cfg_req``, ``cfg_we``, ``cfg_addr``, ``cfg_wdata``
into ``trk_regs`` and takes ``cfg_done`` and ``cfg_rdata``. It also gives the
ring node ``core_in_reset``, the core reset synchronized to ``ring_clk``.
