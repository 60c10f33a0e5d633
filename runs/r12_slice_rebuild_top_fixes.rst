==========================================
r12 Slice rebuilds and fixes for the top
==========================================

This record covers the changes made after r10 and the runs that judged them.
The slice was rebuilt twice at four threads in a folder of its own, and the
top's power grid, constraints and synthesis were changed and judged on
partial runs. None of these runs is a ``make signoff`` from a clean checkout.

1 Slice
=======

1.1 Changes
-----------

Three changes were made to the slice flow, each against a miss of r08 and
r09.

- Rows stop 3 um short of the macros' top and bottom edges (1 um before), to
  leave the band where the banks' clock, enable and address pins meet the
  street to the router.
- The placement stage runs ``buffer_ports`` and releases ``scan_en`` from its
  case analysis while ``repair_design`` runs, so that ``scan_en`` gets a
  buffer tree and every port a buffer.
- Hold repair after the tree keeps 40 ps of setup slack on the paths it
  delays (``-setup_margin 40``).

The last change followed the first rebuild. Its worst path started at a
bank-select register whose four hold buffers stood ahead of a fanout shared
with the return multiplexer::

     3    1.9   45.4   94.7  394.0 ^ u_data_banks.g_slot[0].row[1]$_DFF_P_/QN
     1    0.5   10.2   21.7  415.6 ^ hold7644/Y (BUFx2_ASAP7_75t_SL)
     1    0.7   11.4   24.8  440.4 ^ hold9952/Y (BUFx2_ASAP7_75t_R)
     1    0.8   12.0   25.6  466.0 ^ hold8943/Y (BUFx2_ASAP7_75t_R)
     1    1.1   13.9   27.0  493.0 ^ hold9953/Y (BUFx2_ASAP7_75t_R)
                            -89.8   slack (VIOLATED)

1.2 Results
-----------

The first rebuild's routed layout is runs/img/r12_slice_rebuild1_routed.png.

The figures below compare r08 with the two rebuilds (slow corner for setup,
fast for hold).

=============================  ============  ============  ============
Figure                         r08           Rebuild 1     Rebuild 2
=============================  ============  ============  ============
Global route setup WNS         -39.5 ps      -35.7 ps      -36.0 ps
Global route setup TNS         -529.5 ps     -1,835.6 ps   -314.1 ps
Global route hold              +7.5 ps       -3.5 ps       +1.1 ps
Routed setup WNS               -75.4 ps      -89.8 ps      -103.9 ps
Routed setup TNS               -7,999 ps     -21,658 ps    -9,123 ps
Routed hold                    +6.9 ps       -1.4 ps       -3.2 ps
Router markers, ten passes     2,407         2,028         2,596
Cells                          30,234        31,684        31,701
=============================  ============  ============  ============

The wider cut left 16% fewer router markers. Of the 2,028, 1,338 still lie
between 1 um below and 6 um above the south bank row's top edge, and 345 at
the north row's bottom edge. The markers there are shorts and
end-of-line keep-outs on M2 to M4, where the nets from four pin channels turn
into the street.

The setup margin on hold repair cut the violating endpoints at global route
from 166 to 42, but detailed route again added some 65 ps to the worst
paths, which start at the bank-select registers and end at the eviction
staging and return registers. The second rebuild left 2,596 markers, 1,936
of them in the same band above the south row, so the band's count varies
between runs by more than the cut changed it. A lasting fix needs fewer
nets through the channel mouths, for example the first multiplexer stage of
the read data placed inside the channels, and was not tried.

1.3 Sign-off run of the second rebuild
--------------------------------------

The second rebuild was filled and streamed without the ECO, and
``signoff run`` on it (a copy of signoff/slc_slice.toml pointing at that
build, four threads) ended::

  SIGNOFF FAIL exp-slice-r2 (not signed off): 21 passed; failed: routing,
  ir, drc, lvs, slack, clocks, electrical, record

The ``record`` miss comes from the copied configuration's name. The other
checks against r09 are listed below.

=============  ===============================  ===============================
Check          r09                              r12, second rebuild
=============  ===============================  ===============================
electrical     4,880 pins over, 179 ns; 17      231 pins over, worst 412.6 ps;
               ports without a buffer           every port buffered
clocks         1 clock pin at 77.2 ps           port skew 86.9 ps on 10
                                                registers; 1 clock pin at
                                                148.9 ps
slack          -75.4 ps                         -103.9 ps, hold -4.0 ps at FF
routing        2,394 markers                    2,594 markers
drc, lvs       232 markers, 100 shorts          205 markers, 103 shorts
ir             VSS 0.546%                       VSS 0.546%
=============  ===============================  ===============================

2 Top
=====

2.1 Structure and rtl
---------------------

The 32 constant outputs and 18 unread inputs of the structure check are
listed under ``[[allow]]`` with their reasons, and ``signoff run --only
structure`` on the r08 layout then passes.

The rtl check failed because synthesis folded equal pairs of registers into
one flop (``wreduce`` and ``opt_merge``): the four per-slice reset pipelines,
``ar_len[0]`` beside ``ar_two``, and ``ack_settle[0]`` beside ``ready``.
Synthesis now splits and keeps both registers of each pair. On a fresh top
floorplan the check passes with 7,479 of 7,479 registers and 1,490 of 1,490
macro inputs, and the slice netlist is unchanged byte for byte.

2.2 Power grid
--------------

The sign-off drop of r10 (15.9% on VDD) was traced with an own estimate on
the top's floorplan, with 130 mW on each slice and the bump points as
sources, which gave the same 15.89%. The largest currents ran along M9 from
each bump to an M8 strap up to 11 um away (17 mA). The grid was changed as
listed below, each step judged by the same estimate.

==============================================================  =======  =======
Grid                                                            VDD      VSS
==============================================================  =======  =======
r10 grid, bumps between M8 straps                               15.9%    13.9%
bumps on M8/M9 crossings, M8 at 10 um                           9.5%     8.8%
and M9 at 10 um                                                 7.5%     7.4%
and M6 at 2.7 um, M7 at 5.4 um over the slices (committed)      4.2%     4.5%
==============================================================  =======  =======

With M5's resistance set to zero the committed grid's estimate falls to
0.6%. The check feeds each slice's current into its M5 power pins at the
slice's middle row, so the remaining drop lies in the slice's own M5 pins
between the top's straps and that row. Wider slice straps (0.24 um) gave
3.6% in the estimate. The drop has not yet been measured by ``signoff run``
on the new grid.

2.3 Constraints
---------------

- ``scan_in`` and ``scan_out`` keep a nominal 5% of the core period in func,
  since the tester uses the chains only in shift and the sdc check refuses a
  zero budget.
- The design's slew limit is the cells' 320 ps, since the slice views carry
  none (r11).
- The top's timing views for hand-off are written without a driver on
  ``clk`` and ``pclk`` (``TOP_VIEWS``).

2.4 Top global route
--------------------

The top was rebuilt at eight threads on the first slice rebuild's views.
Each attempt stopped at the global-route gate, and each stop led to the
next fix, as listed below.

=========================================================  ==========  =========
Run                                                        Setup, SS   Hold
=========================================================  ==========  =========
r11 (377cb17), unbuffered wire from scan_in[8]             -348.5 ps   -18.4 ps
design slew limit of 320 ps                                -79.9 ps    -27.4 ps
header register in the eviction queue, hold gate -50 ps    -555.7 ps   -6.9 ps
setup repair keeps repeaters                               -56.3 ps    -21.0 ps
=========================================================  ==========  =========

In the third run setup repair at global route had removed the repeaters of
a 460 um wire from ``scan_in[15]`` into ``u_slice3``, leaving 3.1 ns of
slew. The fourth run passed the gate, and its detailed route left 5,572
markers after ten passes (r08: 242). Of these, 5,195 lie in one 50 um
square at x 250 to 300 um, y 200 to 250 um, where the eviction queue's 64
header rows stand beside the queue macros, and 223 touch a supply net. The
header register added in the RTL feeds all 64 rows from one place, and no
change has yet been tried there. The run's ECO, fill and GDS had not ended
when this record was written.

2.5 Clock tree
--------------

Two steps were added to the top's tree stage and tried on copies of the
trees of r11 and of the rebuild above, with placement parasitics.

- Register clock loads more than 60 um from their driver move to a copy of
  the driver at their centroid, kept only where they come earlier.
- The reset synchronizers' RESETN branches get delay buffers until removal
  in shift at the fast corner has 20 ps. In shift, scan_mode bypasses the
  synchronizers, and hold repair does not repair removal.

=============================================  ============  ============
Figure                                         r11 tree      with both
=============================================  ============  ============
Port registers outside 46.9 ps, SS             215           0
Register clock pins over 60 ps, TT             3             0
Shift removal at the synchronizers, FF         -87.8 ps      +32.6 ps
=============================================  ============  ============

A full stage run with both steps ended at the same setup as without them
(-49.7 ps, 50 endpoints).

2.6 ECO
-------

The ECO stage was run on a copy of the r08 top's routed database. Setup
went from -161.2 to -73.6 ps and router markers from 242 to 76 after ten
passes, but fast hold fell from +1.8 to -4.6 ps on 7 scan-input paths. The
ECO's own clock-pin buffers moved two leaves after hold repair, and nothing
repairs that. On the second slice rebuild the ECO's reroute stopped once on
DRT-1231 at a scan-enable pin and then left some 9,200 markers against the
route stage's 2,596 after more than an hour. An ECO that leaves more markers
is now discarded, and the slice's ECO runs only with ``SLICE_ECO=1``.

3 Checks
========

The floorplan check now accepts scan-enable pins behind buffers of the
``scan_en`` net. A clean clone's ``make ci`` failed on it once after the
slice's ``scan_en`` got its buffer tree.

4 Not run
=========

Neither level's ``signoff run`` was repeated, flat timing and the other
scripts were not run on these layouts, and no top reached GDS.
