==================================
Bayberry-SLC Integration Notes
==================================

1 Hand-off views
================

The block is delivered as one hardened macro, ``bayberry_slc``, with its long
edge north at about 1.6 to 1. Its outline is fixed at RTL freeze. With the
trial outlines of the Bayberry-SLC Specification, section 11.2, its core is
about 502 by 315 um. It contains four placed copies of the
hardened slice ``slc_slice``, whose views are delivered as well for the
top-level owner. The Makefile builds every view from a clean checkout. The
views are listed below.

=================  =============================  ===============================================
View               Levels                         Notes
=================  =============================  ===============================================
GDS                ``bayberry_slc``               slices and SRAM macros included
LEF                ``bayberry_slc``, slice        abstract with pins, obstructions to M7
Liberty            both, slow, fast and typical   one file per corner, each written in its own session
Netlist            both                           final Verilog after routing
SPEF               both, slow, fast and typical   extracted from the final layout
SDC                both, ``func`` and ``shift``   the sign-off constraints, one file per level
=================  =============================  ===============================================

The Liberty views are written from an SDC without the clock port's driving
cell, so that the clock-to-output arcs do not count it twice. Every figure
that rests on the SRAM macros' abstract or typical-only views is an estimate.

2 Pins
======

The three AXI ports lie on the north edge in the NoC stop's order, west to
east: camera AW, W, B, ISP AR, R, DRAM AW, W, B. Within a channel the signals
follow the port list of the Bayberry-SLC Interface Specification, section 1,
and each bus runs from bit 0. The 900 pins stand 0.48 um apart, centred on
the edge, alternately on M5 and M7.

The other pins lie on the west edge from north to south: the APB port, then
``clk``, ``rst_n``, ``pclk``, ``presetn``, ``scan_en``, ``scan_mode``,
``scan_in[19:0]`` and ``scan_out[19:0]``. They alternate between M4 and M6.
The pin plan is generated from the RTL port list, so a port that has no edge
stops the build.

3 Power
=======

The block has one supply (VDD, VSS). Its grid runs to M9, and M8 and M9
carry power only. It must be fed from bump points on M9 at most 40 um apart
over the four slices, which is a grid of at least 4 by 4 points over each
139 um slice, plus points over the spine. The static IR-drop limit of 3% per
rail is shared as 0.5% in the slices and 2.5% in the top, with every data
macro taken as active at 3 mW, every tag or mask macro at 1.5 mW and each
eviction queue macro at 6 mW, 234 mW of macros in all. The block's IR check
uses bump points 40 um apart as its sources, each on a crossing of one
rail's M9 and M8 straps (signoff/bayberry_slc.bumps.toml), so a chip grid
with fewer feed points over the slices, or bumps off those crossings, must
be checked again.

4 Clocks
========

``clk`` must be the LPDDR5X-8533 controller clock at 1,066 MHz (0.938 ns),
the same clock as the memory controller's AXI end, because the eviction port
has no crossing. Its port budgets are 375 ps on the camera and ISP ports and
420 ps on the DRAM port, counted from the mean clock arrival at the port
registers. ``pclk`` runs at 100 MHz with the APB bridge, asynchronous to
``clk``, with 4.0 ns budgets. In scan shift both clocks run at 10 ns, and
the scan ports have 3.0 ns outside the block. In functional use the scan
ports carry nothing, the scan inputs keep 30% of the core period outside and
``scan_out`` has no outside budget. The block holds its own
synchronizers, and no constraint between the two clocks is needed outside
it.

5 Resets
========

``rst_n`` and ``presetn`` are active low, asserted asynchronously and
released through the block's own synchronizers. ``rst_n`` must also reset the
NoC stop's end of the camera and ISP ports and the memory controller's end of
the DRAM port, since transfers in flight are lost on both sides. ``presetn``
is the APB bridge's reset. Each must be held for at least 4 cycles of its
clock.

After ``rst_n`` alone, the camera and ISP readies rise within 80 ``clk`` edges
of its release. After ``presetn`` alone, ``apb_pready`` rises within 4
``pclk`` edges. After both, the AXI readies rise within the later of 80
``clk`` edges after ``rst_n`` and 6 ``pclk`` plus 8 ``clk`` edges after
``presetn``. Neither reset alone disturbs the other domain.

6 Scan
======

The block has twenty scan chains. ``scan_in[4s+3:4s]`` and
``scan_out[4s+3:4s]`` are the four chains of slice s,
``scan_in[18:16]`` the three ``clk`` chains of the top and ``scan_in[19]`` the
top's ``pclk`` chain, with ``scan_out`` in the same order. ``scan_mode`` must be
high throughout test, which bypasses the reset synchronizers, and
``scan_en`` high during shift, which also opens every clock gate. Both are
low in functional use. The ASAP7 scan flip-flop has an inverted output only,
so a chain may invert the data that it shifts, and the tester's patterns
must take the chain description from the flow.

7 Software
==========

``ID`` at 0x004 reads 0x4253_4C43. After ``presetn`` every stream may use
every way (``WAYMASK`` 0xFFFF), so the driver writes ``WAYMASK`` before the
camera starts. At the end of each frame the driver flushes the frame's
partial lines as follows:

1. wait for the B of the frame's last camera burst;
2. write ``WAYMASK`` with the finished stream's ways cleared, or moved to the
   ways of its next frame;
3. poll ``STATUS`` until bits 1:0 read zero, after which every line of the
   frame is in DRAM;
4. read ``STATUS`` bit 2, which is set if any DRAM write of the block has
   failed since ``rst_n``.

Writing an unchanged ``WAYMASK`` forces no line out, but STATUS bits 1:0 still
clear only after every full line then in the block has been written to DRAM,
so it can serve as a write barrier. A stream whose way mask is zero has its
bursts answered with SLVERR.
