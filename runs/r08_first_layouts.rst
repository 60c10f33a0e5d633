=====================================
r08 Slice to GDS, top through routing
=====================================

The slice was taken from its netlist to GDS with ``make finish-slice
THREADS=8`` at commit 3182af0, on the floorplan and global-route stage of
r06. The top was taken from its netlist through detailed routing at commit
8f792f5, against slice views written from the slice's global-routed
database. Both layouts are dirty: the slice keeps router markers and setup
misses, and the top was routed with its setup misses open.

1 Slice
=======

Global route had no overflow. The stage summaries give the figures below.
Slack is at the slow corner for setup and the fast corner for hold.

==========================  ============  ==========  ========  ========
Stage                       Setup WNS     Setup TNS   Hold      Cells
==========================  ============  ==========  ========  ========
Clock tree, placement RC    +4.3 ps       0 ps        +9.3 ps   28,922
Global route, before repair -123.2 ps     -20,052 ps  -49.1 ps  28,922
Global route, after repair  -39.5 ps      -529 ps     +7.5 ps   30,234
Detailed route, extracted   -75.4 ps      -7,999 ps   +6.9 ps   30,234
==========================  ============  ==========  ========  ========

After repair the slice has 1,382 clock buffers and 2,450 hold buffers, an
SLVT share of 6.5% and 55% utilization. Register skew at the slow corner is
89.5 ps, with the SRAM clock pins -5.6 to +48.2 ps from the register mean.

The worst setup paths after routing are the data-bank address from
``u_set_pipe.data_index`` to the south-west banks (-75.4 ps) and the return
multiplexer from the group select to ``u_return.ret_data`` (-66.1 ps). The
port registers by the west edge, whose clock leaf shares a net with leaves in
the south pin channels and runs round the bank row, took about 1,260 hold
buffers at global route.

Detailed route ran ten passes of about six minutes each. The router's
marker count per pass was::

  29074 12973 12306 5824 4853 4076 3651 3353 3266 3135 2407

Of the 2,407 markers left, 887 are end-of-line keep-outs and 809 shorts, on
M2 (787), M3 (768) and M4 (572). Counted in 14 um squares, 2,220 of them lie
in the band 42 to 56 um high, just above the south bank row, between x = 14
and 56 um and between 84 and 98 um. That is where the south banks' clock,
enable and address pins meet the street, with one row of cells 1 um from the
macro edge. A wider keep-out on the street side of the rows is the next fix.
No antenna rule applies on this kit.

Fill needed fillers of every threshold flavour (DPL-0050 with RVT fillers
alone). The GDS holds 148 cells and 12 via cells, and the SRAMs stay black
boxes, as the kit has no layout for them.

2 Top
=====

The top was placed and given its trees with the slice views of the slice's
global-routed database (insertion delay 253.1 ps at the slow corner). The
tree builder put the top's registers at 471.1 ps and the slices' registers
at 572.4 ps, and three delay buffers before the register tree brought them
to 542.1 and 537.5 ps. The views of the final slice give 298.3 ps, so the
slices' registers now stand some 45 ps after the top's.

==========================  ============  ==========  ========  ========
Stage                       Setup WNS     Setup TNS   Hold      Cells
==========================  ============  ==========  ========  ========
Clock tree, placement RC    -103.3 ps     -2,603 ps   +9.2 ps   44,966
Global route, before repair -150.8 ps     -6,345 ps   -22.5 ps  44,966
Global route, after repair  -187.1 ps     -6,272 ps   +8.1 ps   48,193
==========================  ============  ==========  ========  ========

The top's tree and global route ran on one thread, because the Makefile
passed an empty thread count to those stages at commit 8f792f5 (fixed in
3182af0), so a rebuild at eight threads will differ in detail. The worst
setup paths at global route end at ``u_evict.drain_count`` and start at the
slices' outputs. The global-route gate of the top takes setup down to
-200 ps so that the top reaches GDS.

3 Not run
=========

The following were not run in this record:

- a rebuild of the top with the final slice views;
- an ECO for the slice's setup misses and router markers.
