=============================
r06 Slice global route fixed
=============================

The r05 slice stopped at global route on 76 overflows at the mouth of the
pin channel between bank lanes 1 and 2. Four changes to the floorplan, the
scan chains, the SRAM clocks and the global-route stage took it to a clean
global route. All runs were made with ``make finish-slice THREADS=8`` or with
copies of the same scripts under build/exp, from the synthesized netlist of
r05.

1 Pin channel mouths
====================

An inner pin channel takes the 150 pins of two banks (address, write data,
read data, enables and clock) out through its mouth to the street. At 12 um
the router reported, for the channel between lanes 1 and 2::

  M3   595686   259777   43.61%   0 /  3 / 41
  M5   432568    75170   17.38%   0 /  3 / 28
  Total                           2 /  6 / 76

Chaining the scan flops by clock gate alone (section 2) still left 88
overflows. Inner channels of 14 um, taken from the west channel (22.3 to
16.3 um), gave no overflow on the first global route, with M3 at 42.4% and
M5 at 18.2%. The slice outline is unchanged at 139.32 um square.

2 Scan chain order and hold buffers
===================================

Of the 2,320 hold buffers of r05, 794 drove a scan input directly, 509 of
them in ``u_return``, whose four entries have a clock gate each and were
chained by location, so that nearly every hop crossed two gated branches.
The chains now visit one clock gate's flops at a time. After the tree, hold
buffers fell to 1,464, and to 1,189 with the mirrored north row of section 4.

3 SRAM clock buffers
====================

At global route the fast-corner hold read -22.4 ps on SRAM write-data pins,
where placement parasitics had shown +8.9 ps. The buffer that clocks each
SRAM stood on the SRAM's pin, so the long wire from the leaf's input net to
it showed 155 ps of slew at the buffer and clocked a north-row bank 80 ps
after the registers. The buffer now stands beside the leaf buffer that it
copies, and drives the wire itself.

4 North row mirrored
====================

With the buffer beside the leaf, a north-row bank's clock wire still ran
42 um up its pin channel, since the 256x32 macro has its clock, enable and
address pins at its top end, and read 99.5 ps at the fast corner. The north
row is now mirrored top to bottom (MX, R180), so that both rows have those
pins at the street.

5 Repair at global route
========================

Hold repair inside ``global_route -start_incremental`` rerouted the nets
around every new buffer and had not ended after half an hour. Repair
outside the incremental route, after a switch to placement parasitics for
hold, crashed the router twice in legalization (signal 11 in
``grt::GlobalRouter::addDirtyNet``). The stage now repairs setup and hold on
the route's own parasitics without a switch, legalizes, and routes the
whole slice again, which takes under a minute.
