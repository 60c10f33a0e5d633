==========================================
Bayberry-SLC Interface Specification
==========================================

1 Ports of bayberry_slc
=======================

The block has three AXI4 ports and one APB port. The camera write port and the
ISP read port are slaves towards the NoC stop, and the DRAM eviction port is a
master towards the memory controller. All three use INCR bursts only and run
on ``clk``. The APB port runs on ``pclk``. The design behind the ports is
given in the Bayberry-SLC Specification. Directions are seen from the block,
and widths are in bits.

1.1 Camera write port
---------------------

The camera write port has the signals below.

==================  ===  =====  ===========================================================
Port                Dir  Width  Meaning
==================  ===  =====  ===========================================================
``cam_awvalid``     in   1      AW valid
``cam_awready``     out  1      AW ready
``cam_awid``        in   4      burst ID, returned on ``cam_bid``
``cam_awaddr``      in   40     byte address of the first beat
``cam_awlen``       in   8      beats minus one
``cam_awsize``      in   3      beat size, must be 4 (16 bytes)
``cam_awburst``     in   2      burst type, must be INCR (2'b01)
``cam_awuser``      in   2      stream number
``cam_wvalid``      in   1      W valid
``cam_wready``      out  1      W ready
``cam_wdata``       in   128    beat data
``cam_wstrb``       in   16     byte strobes, must be all ones
``cam_wlast``       in   1      last beat of the burst
``cam_bvalid``      out  1      B valid
``cam_bready``      in   1      B ready
``cam_bid``         out  4      ``cam_awid`` of the burst
``cam_bresp``       out  2      OKAY (2'b00) or SLVERR (2'b10)
==================  ===  =====  ===========================================================

1.2 ISP read port
-----------------

The ISP read port has the signals below.

==================  ===  =====  ===========================================================
Port                Dir  Width  Meaning
==================  ===  =====  ===========================================================
``isp_arvalid``     in   1      AR valid
``isp_arready``     out  1      AR ready
``isp_arid``        in   4      read ID, returned on ``isp_rid``
``isp_araddr``      in   40     byte address of the first beat
``isp_arlen``       in   8      beats minus one, 0 or 1
``isp_arsize``      in   3      beat size, must be 5 (32 bytes)
``isp_arburst``     in   2      burst type, must be INCR (2'b01)
``isp_rvalid``      out  1      R valid
``isp_rready``      in   1      R ready
``isp_rid``         out  4      ``isp_arid`` of the read
``isp_rdata``       out  256    beat data, zero in a missing granule
``isp_rresp``       out  2      OKAY (2'b00) or SLVERR (2'b10)
``isp_rlast``       out  1      last beat of the read
``isp_ruser``       out  2      missing granules, bit 0 for bytes 15:0, bit 1 for 31:16
==================  ===  =====  ===========================================================

1.3 DRAM eviction port
----------------------

The DRAM eviction port has the signals below. Its burst format is fixed, so
``dram_awlen``, ``dram_awsize`` and ``dram_awburst`` are constant outputs.

==================  ===  =====  ===========================================================
Port                Dir  Width  Meaning
==================  ===  =====  ===========================================================
``dram_awvalid``    out  1      AW valid
``dram_awready``    in   1      AW ready
``dram_awid``       out  4      {slice, 2'b00}
``dram_awaddr``     out  40     line address, bits 5:0 zero
``dram_awlen``      out  8      constant 1 (two beats)
``dram_awsize``     out  3      constant 5 (32 bytes)
``dram_awburst``    out  2      constant INCR (2'b01)
``dram_wvalid``     out  1      W valid
``dram_wready``     in   1      W ready
``dram_wdata``      out  256    half-line data
``dram_wstrb``      out  32     byte strobes from the granule mask
``dram_wlast``      out  1      second beat of the line
``dram_bvalid``     in   1      B valid
``dram_bready``     out  1      B ready, high outside reset
``dram_bid``        in   4      ``dram_awid`` of the write
``dram_bresp``      in   2      write response
==================  ===  =====  ===========================================================

1.4 APB, clocks, resets and test
--------------------------------

The remaining ports are listed below. They lie on the west edge.

==================  ===  =====  ===========================================================
Port                Dir  Width  Meaning
==================  ===  =====  ===========================================================
``apb_psel``        in   1      select
``apb_penable``     in   1      enable, access phase
``apb_pwrite``      in   1      write
``apb_paddr``       in   12     byte address
``apb_pwdata``      in   32     write data
``apb_prdata``      out  32     read data
``apb_pready``      out  1      ready, high outside reset
``apb_pslverr``     out  1      error response
``clk``             in   1      core clock, 1,066 MHz
``rst_n``           in   1      core reset, active low, asserted asynchronously
``pclk``            in   1      APB clock, at most 100 MHz, any phase against ``clk``
``presetn``         in   1      APB reset, active low, asserted asynchronously
``scan_en``         in   1      scan shift enable, also opens every clock gate
``scan_mode``       in   1      test mode, bypasses the reset synchronizers
``scan_in``         in   20     chain inputs, [4s+3:4s] slice s, [18:16] top, [19] top on ``pclk``
``scan_out``        out  20     chain outputs, same order, tied low until the chains are stitched
==================  ===  =====  ===========================================================

2 Camera write port
===================

A burst is accepted when ``cam_awsize`` is 4, ``cam_awburst`` is INCR and
``cam_awaddr[3:0]`` is zero. Any ``cam_awlen`` is accepted (1 to 256 beats),
and a burst may cross line and slice boundaries. Beat n is written at
``cam_awaddr`` + 16n. A burst that crosses a 4 KB boundary is not checked.
``cam_awuser`` gives the stream whose way mask the burst's lines use.

The block takes one beat per cycle when the beats' slices have room. W beats
are taken in burst order, and ``cam_wready`` may stay low until the beat's AW
has been accepted. The port stalls while the next beat's slice has no room,
while the core applies a new way mask, and (on AW) while eight bursts are
accepted and not yet answered. On every way-mask transfer, which follows each
``WAYMASK`` write and each reset (section 6), the slices hold camera beats for
their flush walk, so the port stalls once the slices' input FIFOs are full. A
walk takes about 192 cycles, and longer when it sends lines out
(Bayberry-SLC Specification, section 2.8). After ``rst_n`` the walk starts
when init ends, close to the first ready, so the first bursts can stall. The
burst ends after ``cam_awlen`` + 1 beats whatever ``cam_wlast`` shows.

A beat is checked at some cycle between its W handshake and its burst's B
and meets the mask in force then, so a beat accepted after STATUS BUSY has
read 0 following a ``WAYMASK`` write meets the new mask. A beat accepted
earlier may meet either the old or the new mask, and either result is
correct. Once a beat has met a zero mask for its stream, every later beat of
its burst is dropped, even if the mask allows a way again before the burst
ends.

The error cases are listed below with the beats that each one excludes. A
beat is written only if no row excludes it, so a beat with bad strobes is
never written, and the B is SLVERR if any row but the last applies. Every
beat of an erroneous burst is still accepted, so the burst always takes
exactly ``cam_awlen`` + 1 W handshakes.

=============================================================  ==============================================  ========
Case                                                           Beats not written                               B
=============================================================  ==============================================  ========
``cam_awsize`` not 4, ``cam_awburst`` not INCR, or unaligned   every beat                                      SLVERR
a beat meets a zero way mask for its stream                    that beat and every later beat of the burst     SLVERR
a beat with ``cam_wstrb`` not all ones                         that beat                                       SLVERR
``cam_wlast`` high before the last beat, or low on it          none                                            SLVERR
none of the above                                              none                                            OKAY
=============================================================  ==============================================  ========

One B is returned per burst, in the order in which the bursts' AW were
accepted, whatever their IDs. A burst's B is sent only when every beat that it
wrote has been merged into its line. A read whose AR handshake follows the B
handshake therefore sees every granule that the burst wrote (section 7).

3 ISP read port
===============

A read is accepted when ``isp_arsize`` is 5, ``isp_arburst`` is INCR,
``isp_araddr[4:0]`` is zero and either ``isp_arlen`` is 0, or ``isp_arlen`` is
1 and ``isp_araddr[5]`` is zero. A one-beat read returns the half-line that
``isp_araddr[5]`` names, and a two-beat read returns half 0 and then half 1 of
the line. Any other read returns ``isp_arlen`` + 1 beats with SLVERR, zero
data, ``isp_ruser`` zero and ``isp_rlast`` on the last beat.

Each granule of an accepted read is returned as follows. If the line is held
and the granule has been written, its data is returned and its ``isp_ruser``
bit is 0. Otherwise its 16 bytes are zero and its ``isp_ruser`` bit is 1, and
the NoC stop reads that granule from DRAM. ``isp_rresp`` is OKAY in both
cases. A granule reported present was written by the camera after its line
was last allocated or reopened, and the data is the newest write merged
before the read.

R beats leave in AR order for all IDs, and ``isp_rid`` is the read's
``isp_arid``. Error reads keep their place in that order.

The latency of a read that the block answers with OKAY is counted from its AR
handshake to its first R handshake, leaving out cycles in which ``isp_rvalid``
is high and ``isp_rready`` low. It is at most 10 cycles, and exactly 8 when
every beat of earlier reads has had its R handshake by this read's AR
handshake. To keep that bound, ``isp_arready`` is high in a cycle only if a
two-beat read to any slice, accepted in that cycle, could meet it, given the
beats already owed. It does not depend on the AR address. With reads spread
over the slices and ``isp_rready`` high the port returns one beat per cycle.

4 DRAM eviction port
====================

Each line leaves as one write of two 32-byte beats. The fields are fixed as
follows.

=========================  ================================================================
Field                      Value
=========================  ================================================================
``dram_awid``              {slice, 2'b00}, slice = ``dram_awaddr[7:6]``
``dram_awaddr``            {tag, set, slice, 6'b000000}
``dram_awlen``             1
``dram_awsize``            5
``dram_awburst``           INCR (2'b01)
Beat 0 data                bytes 31:0 of the line (granules 0 and 1)
Beat 1 data                bytes 63:32 of the line (granules 2 and 3), ``dram_wlast`` high
``dram_wstrb[15:0]``       all ones if granule 2b of beat b is in the mask, else zero
``dram_wstrb[31:16]``      all ones if granule 2b+1 is in the mask, else zero
=========================  ================================================================

Data bytes whose strobe is low are not defined. A line forced out before it is
full has the strobes of its unwritten granules low, and at least one granule's
strobes high. W beats follow the order of their AW. A line's W beats may be
presented before, with or after its AW, as AXI4 allows.

All writes of one slice carry one ID, so they complete in order. Writes of
different slices are to different lines, and their order is free. The block
has at most eight writes per slice (32 in all) waiting for their B, and stops
issuing AW for a slice that has eight. ``dram_bready`` is high outside
reset. A B whose ``dram_bresp`` is not OKAY sets STATUS DRAM_ERROR, and the
line is treated as written. A line is never written again before the B of its
previous write has arrived. At full camera rate the port carries one line
every four cycles.

A full line's ``dram_awvalid`` rises at most 19 cycles after the W handshake
of its last beat, and its AW handshake can follow one cycle later. The
bound holds while the queue is empty, every DRAM ready is high, the line's
slice has fewer than eight writes waiting for their B, no other line waits
to leave the block, no ISP read or way-mask transfer is in progress, and no
beat of the line forces a line out or waits for one (Bayberry-SLC
Specification, section 5.3).

5 APB registers
===============

The APB port has no wait states outside reset. ``apb_prdata`` and
``apb_pslverr`` are valid in the access phase, when ``apb_psel``,
``apb_penable`` and ``apb_pready`` are high, and are zero in every other
cycle. The registers are listed below.

=======  ============  ======  =============  ==========================================
Offset   Name          Access  Reset          Contents
=======  ============  ======  =============  ==========================================
0x000    ``WAYMASK``   RW      0x0000_FFFF    way masks, bits [4s+3:4s] for stream s
0x004    ``ID``        RO      0x4253_4C43    block identifier
0x008    ``STATUS``    RO      0x0000_0003    way-mask transfer and DRAM status
=======  ============  ======  =============  ==========================================

In ``WAYMASK``, bit w of a stream's field allows way w. Bits 31:16 are ignored
on a write and read as zero. Every write starts a transfer of the value to the
core, even when the value is unchanged, and a write during a transfer updates
the register and is followed by another transfer.

The bits of ``STATUS`` are listed below. Its reset value is read while the
transfer that follows every reset is in progress, with bit 2 as held by the
core.

=====  ==============  ==================================================================================
Bit    Name            Meaning
=====  ==============  ==================================================================================
0      ``BUSY``        set from a transfer's start until the core holds the value and every slice has ended its walk
1      ``DRAIN``       set from a transfer's start until every eviction taken into the queue before the last walk ended has received its DRAM B
2      ``DRAM_ERROR``  set by a DRAM B other than OKAY, within two ``pclk`` and two ``clk`` cycles of that B
                       and no later than DRAIN reads 0 for that write, cleared only by ``rst_n``
31:3                   zero
=====  ==============  ==================================================================================

A transfer starts on a ``WAYMASK`` write (BUSY and DRAIN read 1 from the APB
cycle after the write until the transfer has ended), after ``presetn`` ends
and after ``rst_n`` ends. On every transfer each slice writes every line that
it holds FILLING to DRAM, whatever stream opened it and whatever the new
masks allow. Software flushes a frame by writing ``WAYMASK`` without the
finished stream's ways and polling ``STATUS`` until bits 1:0 read zero
(section 7).

An access to any address other than 0x000, 0x004 and 0x008, and a write to
0x004 or 0x008, gets PSLVERR. Such a write changes nothing, and such a read
returns zero.

6 Reset behaviour at the ports
==============================

The table gives each port's outputs in each reset. "Low" holds from the
assertion of the reset until the time given in the last column.

=================================  ===================================  ===================  =============================================
Port                               During ``rst_n``                     During ``presetn``   First ready after the reset ends
=================================  ===================================  ===================  =============================================
Camera and ISP readies             low                                  unchanged            at most 80 ``clk`` edges after ``rst_n`` rises
Camera B and ISP R valid           low, transfers in flight are lost    unchanged
DRAM AW and W valid                low, queued lines are lost           unchanged
``dram_bready``                    low                                  unchanged            when the synchronized core reset releases
``apb_pready``                     unchanged                            low                  at most 4 ``pclk`` edges after ``presetn`` rises
``apb_prdata``, ``apb_pslverr``    unchanged                            low
=================================  ===================================  ===================  =============================================

The bound holds for ``cam_wready`` whether or not an AW is presented. With
both resets, the AXI readies rise no later than the later of 80 ``clk`` edges
after ``rst_n`` rises and 6 ``pclk`` plus 8 ``clk`` edges after ``presetn``
rises. The minimum lengths are 4 ``clk`` cycles for ``rst_n`` and 4 ``pclk``
cycles for ``presetn``. With both resets asserted together for at least these
lengths, the core loads only 0xFFFF or a value written after the reset, and
no AXI ready rises while ``presetn`` is low, because the APB reset withdraws a
way-mask request at once. The NoC stop's and the memory controller's ends of
the AXI ports must be reset by the same ``rst_n``. A valid raised in the first
cycle after a reset ends waits for its ready.

After ``rst_n`` alone the APB registers keep their values, and the current
``WAYMASK`` is sent to the core again. A request in flight when ``rst_n`` is
asserted is still served. BUSY is free in an access that ends on one of the
first six ``pclk`` edges after ``rst_n`` falls, and then reads 1 until the
core holds the value and every slice has ended its walk. DRAM_ERROR is
cleared. After ``presetn`` alone ``WAYMASK`` reads 0xFFFF and that value is
sent to the core. Its walk can stall the camera port as any transfer does
(section 2), and camera and ISP traffic continue without loss.

7 Requests that meet
====================

The outcome of requests that meet on one address or resource is given below,
as seen at the ports. Where the order is free, either result is correct.

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - Case
     - Outcome
   * - Read of a granule whose write burst has not yet had its B
     - Free per granule. The granule is returned as before the write (old
       data, or zero and flagged) or as written, never mixed within a granule.
   * - Read accepted after the B of a write to the granule
     - The written data, with ``isp_ruser`` 0. The granule is flagged only if
       its line has since been replaced or reopened, and DRAM then holds it.
   * - Two bursts writing one granule
     - Bursts are applied in AW order and the later data wins. Each eviction
       carries the data merged before it, so DRAM ends with the later data
       once the line has left.
   * - Camera and ISP handshakes in the same cycle
     - Free. The write is seen by the read only as in the first row.
   * - Read of a line whose eviction is queued
     - Hit on the line's written granules. The line cannot be replaced or
       reopened before its DRAM B has arrived.
   * - Partial line evicted (flush walk or victim choice)
     - DRAM gets strobes for the written granules only. Later reads of the
       line still hit those granules until the line is replaced.
   * - Two writes of one line on the DRAM port
     - Same ID, and the second AW is issued only after the first B.
   * - ``WAYMASK`` write during camera traffic
     - The camera port pauses until the beats in flight are merged and again
       while the slices walk. Each beat uses the masks in force when it is
       checked (section 2), so for beats accepted around the write the
       outcome is free between the old and the new masks. The walk writes
       every FILLING line to DRAM with its written granules, and a later beat
       to such a line reopens it once its DRAM B has arrived. A burst of a
       stream whose mask becomes zero ends with SLVERR.
   * - STATUS bits 1:0 read zero after a ``WAYMASK`` write
     - Every line that the walk found FILLING or FULL, and every line taken
       into the queue before the walk ended, has its DRAM B. If DRAM_ERROR
       reads 0 in the same read, every granule of a burst whose B came before
       the write is in DRAM. A DRAM B other than OKAY also counts as the
       line's answer, and the block does not retry the write.
   * - Reads and writes to different slices
     - Free in the block, but R beats and B responses keep their own port's
       order.

8 Slice interface
=================

8.1 Ports of slc_slice
----------------------

The hardened slice has the ports below. Every port is registered on the
slice side, and the top may use an output combinationally within its 65% of
the period. Widths follow ``slc_pkg``.

=====================  ===  =====  =========================================================
Port                   Dir  Width  Meaning
=====================  ===  =====  =========================================================
``clk``                in   1      core clock
``rst_n``              in   1      synchronous reset from the top's reset pipeline
``wr_valid``           in   1      one camera beat
``wr_addr``            in   34     {tag, set, granule}
``wr_data``            in   128    granule data
``wr_stream``          in   2      stream of the beat
``wr_tag``             in   3      burst tag
``wr_credit``          out  1      one input FIFO entry freed
``wr_done``            out  1      one beat merged into its line
``wr_done_tag``        out  3      ``wr_tag`` of that beat
``rd_valid``           in   1      one ISP read
``rd_addr``            in   33     {tag, set, half}
``rd_whole``           in   1      both halves, two beats, half is 0
``ret_credit``         in   1      one top return FIFO entry freed
``ret_valid``          out  1      one return beat
``ret_data``           out  256    beat data, zero in missing granules
``ret_miss``           out  2      per granule of the beat, 1 when missing
``evict_valid``        out  1      a line waits in the staging register
``evict_addr``         out  32     {tag, set}
``evict_mask``         out  4      granule mask
``evict_stream``       out  2      stream of the line
``evict_way``          out  2      way of the line
``evict_data``         out  256    beat 0, then beat 1 after a take
``evict_take``         in   1      the top takes the line
``evict_done``         in   1      DRAM B of the line in ``evict_done_row`` received
``evict_done_row``     in   8      {set, way}
``waymask``            in   16     way masks, bits [4s+3:4s] for stream s
``waymask_load``       in   1      new ``waymask`` value, start the walk
``walk_done``          out  1      walk ended and its lines taken
``init_done``          out  1      mask rows written after reset
``scan_en``            in   1      scan shift enable
``scan_in``            in   4      chain inputs
``scan_out``           out  4      chain outputs
=====================  ===  =====  =========================================================

8.2 Protocols
-------------

**wr.** One register in the top drives ``wr_addr``, ``wr_data``,
``wr_stream`` and ``wr_tag`` of all four slices, and ``wr_valid`` selects the
slice. The top starts with four credits per slice, spends one per beat
(``wr_valid`` high for one cycle per beat) and gets one back for each cycle
of ``wr_credit``. The slice has an input FIFO of eight slots (twice
``WR_FIFO_DEPTH``) and never drops a beat. It returns a credit as soon as a
beat arrives while fewer than four beats are held on returned credits, and
otherwise when a held beat merges. The credit loop is four cycles, so four
credits carry one beat per cycle. ``wr_done`` pulses once per beat when its
granule has been merged, so that a read entering stage 1 later sees it, and
``wr_done_tag`` echoes ``wr_tag``.

**rd.** There is no ready. The top counts the return entries reserved in each
slice (1 for a half read and 2 for a whole read at the AR handshake, one cycle
before it sends the request, and minus 1 one cycle after each cycle of
``ret_valid``), and accepts an AR only while every slice's count leaves room
for a whole read within ``RETURN_DEPTH``. The count is never below the
slice's own. The slice reserves the entries when
the read enters stage 1, accepts one read per cycle and never drops one.

**ret.** The slice starts with two credits, spends one per beat
(``ret_valid`` high for one cycle, with ``ret_data`` and ``ret_miss`` valid in
that cycle) and gets one back for each cycle of ``ret_credit``. Beats leave in
request order, a whole read's two beats in half order.

**evict.** ``evict_valid``, ``evict_addr``, ``evict_mask``, ``evict_stream``
and ``evict_way`` are stable while ``evict_valid`` is high, and ``evict_data``
shows beat 0. The take runs over the edges listed below. The top never raises
``evict_take`` for a slice in the two cycles after it raised it.

====  ==================================================  ==================================================================
Edge  Top                                                 Slice
====  ==================================================  ==================================================================
e0    registered ``evict_take`` rises, for one cycle
e1    writes beat 0 into the queue, registers the header  samples ``evict_take``
e2    writes the header into its FIFO row                 drives beat 1 on ``evict_data`` for one cycle, ``evict_valid`` low
e3    writes beat 1                                       may show its next line
====  ==================================================  ==================================================================

The slice sets the line CLEAN and its pending bit when it issues the line's
eviction read, before ``evict_valid`` rises. At the ports this is the same as
a change at e3, because DRAM is written only after e3 and the line is
readable, and takes no beat, in both cases.

**evict_done.** The top pulses it, registered, with ``evict_done_row`` =
{set, way} when the DRAM B of that line's write arrives. The slice clears the
line's pending bit.

**waymask.** The top changes ``waymask`` only together with a one-cycle
``waymask_load`` pulse, and only when no beat that it has sent is still
unmerged. The slice starts its walk, or starts it after init if the pulse
came during init, and pulses ``walk_done`` once. It holds camera beats in its
input FIFO until the walk ends, while ISP reads continue. A slice never
receives a pulse while its walk runs. A beat that reaches stage 1 after the
pulse uses the new masks.

**init_done.** It is low from reset until the slice has written all 64 mask
rows after its reset, and then high until the next reset.

**rst_n.** The top's synchronized core reset, delayed by two register stages
per slice. The slice registers it once more.
