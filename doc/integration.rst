==================================
Bayberry-SLC Integration Notes
==================================

1 Block
=======

``bayberry_slc`` is the camera write-allocate line buffer of the system
cache, delivered as one hardened block on ASAP7 for a 1,066 MHz core clock.
It takes camera frames on an AXI4 write port, returns lines to the ISP on an
AXI4 read port and writes every full line once to DRAM on an AXI4 master
port. Its APB registers need not be written before traffic starts, since
after reset each stream may use all four ways. The design behind the ports
is given in the Bayberry-SLC Specification, and the port protocols in full
in the Bayberry-SLC Interface Specification.

The block is 505.44 by 317.52 um with its long edge north, an outline fixed
at RTL freeze (r07). It contains four placed copies of the hardened slice
``slc_slice`` (139.32 um square, r07) and 86 SRAM macros.

The slice signs off. In the last run (r32) the top passed every sign-off
check but the IR check, whose item is a fault of the check. Section 11
lists every open item with its figure. Every timing and power figure in these notes rests on the SRAM macros'
typical-only Liberty views, and every figure of the top also on the slice's
abstract and timing views, so all of them are estimates; flat timing of the
top with its four slices read cell by cell met setup and hold in r26 to
r28, r31 and r32.

2 Clocks
========

The block has two clocks, listed below with their ports and sources.

==========  =========  =============  ==============  ==============================================
Port        Function   Period, func   Period, shift   Source
==========  =========  =============  ==============  ==============================================
``clk``     core       0.938 ns       10 ns           LPDDR5X-8533 memory controller clock, 1,066 MHz
``pclk``    APB        10 ns          10 ns           APB bridge clock, 100 MHz
==========  =========  =============  ==============  ==============================================

``clk`` must be the clock of the memory controller's AXI end, since the DRAM
eviction port has no crossing. The NoC stop's ends of the camera and ISP
ports run on it too. ``pclk`` is asynchronous to ``clk``. Every crossing
between the two lies inside the block and ends in one of its synchronizers,
so no constraint between the clocks is needed outside it.

Port budgets are counted from the mean arrival of ``clk`` at the block's port
registers, which was 607.9 ps at SS over 1,624 port registers in r28. The
Liberty views are written with the block's propagated clock, so their arcs
include this delay. They are written without a driving cell on ``clk`` and
``pclk``, so that the chip's own clock driver is not counted twice.

Wide registers are clocked through clock gates whose test enable is
``scan_en``. No clock mux or divider is used in the block.

3 Resets
========

Both resets are active low, asserted asynchronously and released inside the
block on the second edge of their own clock. The table gives each reset's
minimum length from the Bayberry-SLC Specification, section 9.2, what it
clears and when the block is ready again.

=============  ===========  ===========================================  ================================
Reset          Minimum      Clears                                       First ready after release
=============  ===========  ===========================================  ================================
``rst_n``      4 ``clk``    the whole ``clk`` domain, with every line    camera and ISP readies within
               cycles       held in the slices and the eviction queue,   80 ``clk`` edges
                            every transfer in flight and DRAM_ERROR
``presetn``    4 ``pclk``   the ``pclk`` domain, ``WAYMASK`` returns     ``apb_pready`` within 4 ``pclk``
               cycles       to 0x0000_FFFF                               edges
=============  ===========  ===========================================  ================================

``rst_n`` must also reset the NoC stop's ends of the camera and ISP ports and
the memory controller's end of the DRAM port, because transfers in flight
are lost on both sides. After ``rst_n`` alone the APB registers keep their
values and the current ``WAYMASK`` is sent to the core again, with BUSY set
meanwhile. After ``presetn`` alone the value 0xFFFF, or a value written
since, is sent to the core, and camera and ISP traffic continue without loss
apart from the stall of its flush walk (section 6.2). With both resets the AXI
readies rise within the later of 80 ``clk`` edges after ``rst_n`` rises and 6
``pclk`` plus 8 ``clk`` edges after ``presetn`` rises.

No port accepts a transfer while the logic behind it is in reset. Valid and
ready outputs fall as soon as their domain's reset is asserted, and
``dram_bready`` stays low until the synchronized core reset releases. A valid
raised in the first cycle after a reset waits for its ready.

In func the constraints bound only the flight of each reset to its
synchronizer, to one period of its clock, and drop the hold check. In test,
``scan_mode`` bypasses both synchronizers (section 7).

4 Port timing
=============

4.1 Budgets by mode
-------------------

Each budget below is the delay outside the block, taken as the maximum
input and output delay against the mean clock arrival of section 2, with a
minimum of 0. The constraints give them as listed below.

=============================================  ========  ==============================  ==========
Ports                                          Clock     func                            shift
=============================================  ========  ==============================  ==========
``cam_*``, ``isp_*``                           ``clk``   375 ps                          3.0 ns
``dram_*``                                     ``clk``   420 ps                          3.0 ns
``apb_*``                                      ``pclk``  4.0 ns                          4.0 ns
``rst_n``                                      ``clk``   max delay 0.938 ns, no hold     3.0 ns
``presetn``                                    ``pclk``  max delay 10 ns, no hold        3.0 ns
``scan_in[18:0]``, ``scan_out[18:0]``          ``clk``   46.9 ps (5% of the period)      3.0 ns
``scan_in[19]``, ``scan_out[19]``              ``pclk``  3.0 ns                          3.0 ns
``scan_en``                                    none      held at 0                       held at 1
``scan_mode``                                  none      held at 0                       held at 1
=============================================  ========  ==============================  ==========

The camera and ISP ports abut the NoC stop, and the DRAM port has 45 ps more
because the memory controller sits farther off. In shift the other ports,
APB and the two test controls aside, get 30% of the 10 ns test period. The
func budget of the scan ports is nominal, because the tester uses the chains
only in shift.

4.2 Environment
---------------

The remaining settings of the constraints are listed below. They apply in
both modes and at both levels.

===================================  ==================================================
Item                                 Value
===================================  ==================================================
Input driver                         ``BUFx4_ASAP7_75t_R``, every input
Output load                          4 fF, every output
Maximum transition                   320 ps on the design
Setup and hold uncertainty           28 ps and 8 ps, both clocks
OCV derates                          0.95 early and 1.05 late
SRAM cell derates                    0.90 early and 1.10 late, typical views only
Corners                              SS (0.63 V, 100 C) for setup, SS and FF for hold
Crossings ``clk`` and ``pclk``       max delay of one ``clk`` period, no hold check
===================================  ==================================================

A port that sees a weaker driver, a heavier load or a longer wire than this
must be timed again at the chip level. The Liberty views of the top are
written in func only, so shift timing at the chip level must be taken from
the constraints. Their setup and hold values at each data input are tables
over the input's slew from 10 to 160 ps, and each data input has a
``max_transition`` of 160 ps (section 11).

5 Port behaviour
================

5.1 Normal operation
--------------------

The camera port takes one 16-byte beat per cycle when sequential lines
spread over the four slices, and returns one B per burst in AW order once
every beat of the burst has been merged. Up to eight bursts can be open.
``cam_wready`` may stay low until a beat's AW has been accepted. A read whose
AR handshake follows a burst's B sees every granule that the burst wrote.

The ISP port returns one 32-byte beat per cycle when reads spread over the
slices. R beats leave in AR order for every ID. A read that the block
answers with OKAY reaches its first R handshake at most 10 cycles after its
AR handshake, not counting cycles with ``isp_rvalid`` high and
``isp_rready`` low. The testbench run workload measured at most 8 cycles
over 5,802 reads, with 1,000 camera beats and 1,000 ISP beats per kcycle, on
the RTL with behavioural SRAM models (Bayberry-SLC Specification,
section 6).

5.2 Miss response
-----------------

Each 32-byte R beat holds two 16-byte granules, and ``isp_ruser`` carries
one bit per granule, as listed below.

==================  ================  ===============================================
``isp_ruser`` bit   Granule bytes     Value
==================  ================  ===============================================
0                   15 to 0           1 when the granule is missing, data zero
1                   31 to 16          1 when the granule is missing, data zero
==================  ================  ===============================================

A granule is missing when its line is not held or the camera has not yet
written it. ``isp_rresp`` is OKAY in both cases, so a read that covers one
written and one unwritten granule keeps the acknowledged write. The NoC stop
must read each flagged granule from DRAM and replace only that granule of
the beat. A line whose eviction is still waiting for its DRAM B stays in the
block and its written granules keep hitting, so the NoC stop never reads
DRAM ahead of a queued eviction. The specification takes a line as written
in DRAM once its B has arrived (Bayberry-SLC Specification, section 2.2).
What the memory controller's B must guarantee to a later DRAM read of the
NoC stop is not specified. A read with a format error returns SLVERR with
zero data and ``isp_ruser`` zero.

5.3 Eviction port and write order
---------------------------------

Each full line leaves as one INCR write of two 32-byte beats
(``dram_awlen`` 1, ``dram_awsize`` 5) with strobes from the line's granule
mask. A line forced out before it is full has the strobes of its unwritten
granules low. W beats may be presented before, with or after their AW. At
full camera rate the port carries one line every four cycles.

``dram_awid`` is {slice, 2'b00}, the slice being ``dram_awaddr[7:6]``. A line
maps to exactly one slice, so every write of one line carries one ID, and
the block never writes a line again before the B of its previous write has
arrived. The memory controller and any interconnect before it must keep
writes of one ID in order and return the ID unchanged on ``dram_bid``,
because the block routes each B to its slice by bits 3:2 and does not read
bits 1:0. Writes of different slices are to different lines, and their
order is free. The block keeps at most eight writes per slice (32 in all)
waiting for their B. ``dram_bready`` is high outside reset. A B other than
OKAY sets DRAM_ERROR, and the line is treated as written.

6 Registers and flush
=====================

6.1 Registers
-------------

The APB port has no wait states outside reset. The registers are listed
below.

=======  ============  ======  =============  ==========================================
Offset   Name          Access  Reset          Contents
=======  ============  ======  =============  ==========================================
0x000    ``WAYMASK``   RW      0x0000_FFFF    way masks, bits [4s+3:4s] for stream s
0x004    ``ID``        RO      0x4253_4C43    block identifier
0x008    ``STATUS``    RO      0x0000_0003    way-mask transfer and DRAM status
=======  ============  ======  =============  ==========================================

An access to any other address, and a write to ``ID`` or ``STATUS``, gets
PSLVERR. Such a write changes nothing, and such a read returns zero. The
bits of ``STATUS`` are listed below.

=====  ==============  ==================================================================================
Bit    Name            Set
=====  ==============  ==================================================================================
0      ``BUSY``        from a transfer's start until the core holds the new masks and every slice has ended its walk
1      ``DRAIN``       from a transfer's start until every eviction taken into the queue before the last walk ended has its DRAM B
2      ``DRAM_ERROR``  by a DRAM B other than OKAY, cleared only by ``rst_n``
=====  ==============  ==================================================================================

Every ``WAYMASK`` write starts a transfer to the core, and so does the end of
either reset. BUSY and DRAIN read 1 from the APB cycle after the write until
the transfer has ended.

6.2 Flush sequence
------------------

At the end of each frame the driver flushes the frame's partial lines in
the following steps:

1. Wait for the B of the frame's last camera burst.
2. Write ``WAYMASK`` with the finished stream's ways cleared, or moved to
   the ways of its next frame.
3. Poll ``STATUS`` until bits 1:0 read zero.
4. Check bit 2 of that read. If it is 0, every granule of every burst, of
   any stream, whose B came before step 2 is in DRAM. If it is 1, a DRAM
   write has failed since ``rst_n``, and the block does not retry it.

Each slice walks its 64 sets on every way-mask transfer, which follows each
``WAYMASK`` write and each reset. A walk takes about 192 cycles, and longer
when it sends lines out (Bayberry-SLC Specification, section 2.8). The slices
hold camera beats meanwhile, so the camera port stalls once their input
FIFOs are full. Beats accepted around the write may be checked against
either the old or the new masks, which is why step 1 comes first.

The walk writes every FILLING line in the block to DRAM, whatever stream
opened it and whatever the new masks allow, and an unchanged ``WAYMASK``
value is no exception. A hit ignores the stream, so a line can hold granules
of streams other than the one that opened it, and the new masks may allow
its way again. Lines of streams still running are therefore written out
partly and reopened by their next beats, which costs one extra masked DRAM
write per open line on every ``WAYMASK`` write.

A burst of a stream whose way mask is zero is answered with SLVERR, and so
is a burst whose mask becomes zero while it runs.

7 Scan
======

The block has twenty chains, stitched by the flow. The slices' chains run
straight from the block's ports to the slice and back. The chains and their
lengths in r32 are listed below.

=======================  ==============  ========  ======================
Ports                    Chains          Clock     Flops per chain (r32)
=======================  ==============  ========  ======================
``scan_in[4s+3:4s]``     4 of slice s    ``clk``   1,180 to 1,183
``scan_in[18:16]``       3 of the top    ``clk``   2,488 to 2,489
``scan_in[19]``          1 of the top    ``pclk``  33
=======================  ==============  ========  ======================

``scan_out`` follows the order of ``scan_in``. The settings of each mode are
listed below.

=======  =============  ===========  ============  ============
Mode     ``scan_mode``  ``scan_en``  ``clk``       ``pclk``
=======  =============  ===========  ============  ============
func     0              0            0.938 ns      10 ns
shift    1              1            10 ns         10 ns
=======  =============  ===========  ============  ============

``scan_mode`` must stay high throughout test. It bypasses the reset
synchronizers, so the tester drives ``rst_n`` and ``presetn`` directly, and
the synchronizer flip-flops are on no chain. The scan shift simulation holds
both resets high during shift. ``scan_en`` also opens every clock gate.
Capture (``scan_mode`` 1, ``scan_en`` 0) is not a mode of the constraints and
has not been timed.

The ASAP7 scan flip-flop drives an inverted output only, so every hop of a
chain inverts the data. The flow writes each level's chain list, flop by
flop from ``scan_in``, and the patterns must be built from it. In r32 a
pattern was flushed through every chain of both final netlists with 0 of
97,824 values wrong (37,832 in the slice and 59,992 in the top).

8 Layout abstract
=================

8.1 Pins
--------

All pins lie on the north and west edges, 0.48 um apart and 0.40 um deep,
and alternate between two layers, so that pins on one layer are 0.96 um
apart. The pin plan (``pins/bayberry_slc_pins.csv``) gives every bit with its
edge, layer and order, and is generated from the port list. The groups are
listed below, with order 0 at the west end of the north edge and at the
north end of the west edge.

=======  ===========================  ==========  ======  ========
Edge     Group                        Order       Pins    Layers
=======  ===========================  ==========  ======  ========
north    camera AW                    0 to 60     61      M5, M7
north    camera W                     61 to 207   147     M5, M7
north    camera B                     208 to 215  8       M5, M7
north    ISP AR                       216 to 274  59      M5, M7
north    ISP R                        275 to 541  267     M5, M7
north    DRAM AW                      542 to 600  59      M5, M7
north    DRAM W                       601 to 891  291     M5, M7
north    DRAM B                       892 to 899  8       M5, M7
west     APB                          0 to 80     81      M4, M6
west     ``clk``                      81          1       M6
west     ``rst_n``                    82          1       M4
west     ``pclk``                     83          1       M6
west     ``presetn``                  84          1       M4
west     ``scan_en``, ``scan_mode``   85, 86      2       M6, M4
west     ``scan_in``                  87 to 106   20      M6, M4
west     ``scan_out``                 107 to 126  20      M6, M4
=======  ===========================  ==========  ======  ========

Within a group the signals follow the port list of the Bayberry-SLC
Interface Specification, section 1, each bus from bit 0. Even orders are on
M5 (north) or M4 (west). The 900 north pins span 431.52 um centred on the
edge, the first about 36.96 um from the north-west corner. The 127 west pins
span 60.48 um, starting 3.24 um below that corner. Each position is snapped
to its layer's track.

8.2 Layers and keep-outs
------------------------

The top routes signals on M2 to M7 and clocks on M4 to M7. M8 and M9 carry
power only. The abstract LEF blocks every layer that the block occupies, M1
to M9, over the whole outline, so the chip routes nothing across the block.
The core stands 1.08 um inside the outline. No keep-out outside the outline
is specified.

The slice routes to M5. Its abstract is 139.32 um square, with its 805
signal pins on M4 along its west edge and M1 to M5 blocked over its whole
outline. The west slices stand mirrored about the y axis, so that every
slice's pin edge faces the spine.

8.3 Power pins
--------------

The block has one supply, VDD and VSS. Its power pins are the M9 straps of
its grid, 1.6 um wide, with the straps of each rail 10 um apart and VDD and
VSS straps 5 um apart. The M8 straps below them have the same width and
pitch. The slice's power pins are its M5 straps (0.12 um wide, 2.976 um
pitch), which the top's M6 straps cross.

9 Power and IR drop
===================

9.1 Budget
----------

The specification allows 3% static IR drop per rail. Because the drops of
the two levels add, it is shared as listed below, with the r32 results.
Every macro is taken as active, at 3 mW per data macro, 1.5 mW per tag or
mask macro and 6 mW per queue macro, which is 55.5 mW per slice and 234 mW
for the block.

=====================  =======  ================================  ================================
Level                  Share    VDD, r32                          VSS, r32
=====================  =======  ================================  ================================
top, sign-off check    2.5%     3.75% (26.3 mV), at ``u_slice2``  3.98% (27.8 mV), at ``u_slice0``
top, own solve         2.5%     1.01% (7.05 mV), queue SRAM       0.97% (6.78 mV), queue SRAM
slice                  0.5%     0.425% (2.97 mV), mask macro      0.303% (2.12 mV), mask macro
=====================  =======  ================================  ================================

The sign-off check feeds each slice's current into the top's grid at one
node per supply pin, at the centre of each of the slice's full-height M5
straps, so all of a slice's current enters on its centre line, where its
worst drop lies. The project's own solve (``make ir-spread``) uses the same
grid, bumps and power but draws each slice's current along its straps,
and its drop over the slices is 0.82% on VDD and 0.75% on VSS (section 11).

On the workload activity the top's sign-off run gave 554.8 mW in r32, each
slice counted at the 130.0 mW of the slice's own run (r31 and r32).

9.2 Bump plan
-------------

Each rail must be fed from bumps no more than 40 um apart, each centred on a
crossing of that rail's M9 and M8 straps, so that the bump lands on a via
stack. The chip's bump map must give every bump a pad at least 16 um square,
centred on that crossing and joined to the rail's M9 strap along the whole
length that it covers. M9 is thin, so the drop depends on the pad's width,
and a bump fed at one point overstates the drop in M9.

The sign-off IR check of the top feeds each bump over its pad, at points
2 um apart along the M9 strap under it (``signoff/bayberry_slc.bumps.toml``,
written by the power grid stage). Points beyond the straps' south ends are
left out, so the south row of bumps has fewer. The bumps are listed below in
block coordinates.

=======  ======  ===========  ===============  =======================  ========================
Rail     Bumps   Feed points  Grid             First bump (x, y)        Last bump (x, y)
=======  ======  ===========  ===============  =======================  ========================
VDD      104     923          13 by 8, 40 um   16.08, 8.08 um           496.08, 288.08 um
VSS      104     897          13 by 8, 40 um   11.08, 3.08 um           491.08, 283.08 um
=======  ======  ===========  ===============  =======================  ========================

A bump map with fewer bumps over the slices, with smaller pads, or with bumps
off these crossings must be checked again. With bumps between the M8 straps
and without the top's extra M6 and M7 straps over the slices, the top's drop
was 15.9% (r10).

10 Hand-off views
=================

``make handoff`` builds the top's views in ``build/bayberry_slc/handoff``
from the finished top, which it rebuilds on the slice's final views if
needed. Each Liberty view is written in its own session for its corner, in
func mode on the extracted parasitics, with its check values timed with the
SDC's derates and tabled over the input slew (section 11). The manifest lists every file with
its SHA-256 and those of the inputs that it was written from. The views and
where each is found are listed below.

=====================  =======  ===============================================================
View                   Level    File under ``build/bayberry_slc/handoff``
=====================  =======  ===============================================================
GDS, slices merged     top      ``bayberry_slc.gds``
Abstract LEF           top      ``bayberry_slc.lef``
Liberty SS, TT, FF     top      ``bayberry_slc_slow.lib``, ``bayberry_slc_typical.lib``,
                                ``bayberry_slc_fast.lib``
Netlist                top      ``bayberry_slc.v``
SPEF                   top      ``bayberry_slc.spef``
SDC, func and shift    top      ``bayberry_slc_func.sdc``, ``bayberry_slc_shift.sdc``
Scan chain list        top      ``scan_chains.txt``
Abstract LEF           slice    ``slc_slice/slc_slice.lef``
Liberty SS, TT, FF     slice    ``slc_slice/slc_slice_slow.lib``, ``_typical.lib``, ``_fast.lib``
GDS                    slice    ``slc_slice/slc_slice.gds``
Netlist                slice    ``slc_slice/slc_slice.v``
SPEF                   slice    ``slc_slice/slc_slice.spef``
Scan chain list        slice    ``slc_slice/scan_chains.txt``
Pin plan               top      ``pins/bayberry_slc_pins.csv`` and its generator
                                ``pins/make_pin_plan.py``
Kit set-up script      both     ``kit/kit_setup.py`` and the macro list ``kit/macros.txt``
Manifest               both     ``manifest.txt``
=====================  =======  ===============================================================

The text views that the chip integrator reads are also committed under
``handoff/``: the top's LEF, Liberty and SDC and the slice's LEF and
Liberty, as listed below. Each names its generator in its first comment line
or in its Liberty ``comment``, and ``make handoff-update`` copies them there
from a build. Each level's sign-off compares them with the views that it has
just built, and passes only if the LEF and SDC are the same and every
Liberty figure is within 1% or 0.5 ps.

======================================================  ========================================
Committed under ``handoff/``                            Built by
======================================================  ========================================
``bayberry_slc/bayberry_slc.lef``                       ``make handoff-views``
``bayberry_slc/bayberry_slc_{slow,typical,fast}.lib``   ``make handoff-views``
``bayberry_slc/bayberry_slc_{func,shift}.sdc``          ``make handoff-views``
``slc_slice/slc_slice.lef``                             ``make slice-views``
``slc_slice/slc_slice_{slow,typical,fast}.lib``         ``make slice-views``
======================================================  ========================================

The slice's views are those that the top was built on, written by ``make
slice-views`` from the slice's final database and SPEF, and its GDS is the
one merged into the top's. The top's netlist holds the slices as instances,
so the slice netlist is needed beside it. The kit has one set of extraction
rules, so each level has one SPEF, which serves every corner. The SDC in the
repository reads helper procedures of the sign-off tool, which is why both
modes' constraints are written out as applied.

``make check-handoff`` holds each view to its design: LEF pins against the
netlist's ports and the pin plan's edge, order and layer, each Liberty's
ports, arcs and clocks, the GDS's macros and slices, and each SDC read in
sta against the final netlist, with no unconstrained endpoint. In shift,
case analysis holds ``scan_en`` at 1 on every clock gate's test enable, and
OpenSTA then keeps only the gate's conditional falling arc, which leaves
the registers behind it untimed. The check sets those enable pins to X, as
the project's flat timing does, and a chip-level run of the shift SDC in
OpenSTA must do the same. ``make handoff-cases`` shows each check failing
on its own bad input. On r28's views every check passed (runs/r28,
section 5), and so did every check on r31's and r32's views.

The kit set-up script builds the run-time ASAP7 kit from the platform and
drops ``fakeram_256x64``, the shape that the new memory release withdraws.
In r32 no netlist at either level contained it.

11 Open items
=============

The slice is signed off. The top's open items stand in
``signoff/pending``, with the figures of r32 (runs/r32, section 3).

=================  ========================================================  ========================
Item               Figure                                                    Limit
=================  ========================================================  ========================
Top IR drop        VDD 3.75%, VSS 3.98% by the check, which feeds each       2.5%
                   slice's current at its pin centres; 1.01% and 0.97% by
                   the project's own solve with each slice's current drawn
                   along its straps (``make ir-spread``)
=================  ========================================================  ========================

Every other check of the top passes in r32: setup +5.4 ps at SS, hold
+1.0 ps at FF in func and shift, port skew 36.1 ps against 46.9 ps, clock
slew 49.6 ps at TT against 60 ps, no pin over the slew limit, no DRC
marker that the check judges, and no routing violation or LVS short. Release 1.0 has not
yet been cut from a run of its own.

The following items stand outside the pending list:

- The full ECO (``SLICE_ECO=full``, ``TOP_ECO=full``) reroutes the whole
  level and has not been taken in a run. The slice's ECO repairs no hold
  that a slower threshold cannot mend. The top's hold repair by delay
  cells has not made a repair that it takes; r31 and r32 did not need it.
- The ``cells`` settings of the sign-off limits, 48,000 for the slice and
  28,000 for the top, are a ceiling of twice each level's estimate, and
  the sign-off command holds a synthesized count to 1.5 times its setting.
  In r28 sign-off counted 26,117 cells in the slice's synthesized netlist,
  and 28,862 in the top's with buffers and ties aside (31,303 in all).
- The committed SDC names, as its port budgets' reference, the register
  whose clock arrives nearest the mean. Any change of the layout can move
  that choice, so the committed views hold only for a build that repeats
  r32's layout, as the flow does at a pinned thread count.
- The slices' timing views and the top's hand-off timing model are written
  by ``write_timing_model`` and then have their setup and hold values
  replaced by the block's own checks, timed with its SDC's derates at input
  slews of 10 to 160 ps and written as tables over the input slew, with
  ``max_transition`` 160 ps on every data input. The rise of ``rst_n`` and
  ``presetn``, whose worst check is a recovery check, keeps the model's
  value, which leaves out the derates.
