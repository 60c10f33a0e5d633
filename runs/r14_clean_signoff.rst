==========================================
r14 make signoff from a clean checkout
==========================================

``make signoff THREADS=8`` was run once in a fresh clone of commit 2460d79
with an empty build folder. That one call ran to the end, with no restart
and no change to the clone:

- the slice to GDS and its ``signoff run``;
- the top to GDS, on the slice's final views, and its ``signoff run``;
- flat timing, the scan shift simulations of both levels, the four-state
  simulation and the target checks.

It started at 16:27 and ended at 19:45 UTC, 3 hours and 18 minutes in
all (r13: about 4.5 hours over its two calls). Its last lines were::

  PASS  build-slice-to-gds  (3810 s)
  PASS  signoff-slc_slice  (578 s)
  PASS  build-top-to-gds  (4869 s)
  FAIL  flat-timing  (396 s)
  PASS  scan-shift-slice  (25 s)
  PASS  scan-shift-top  (83 s)
  PASS  four-state  (30 s)
  PASS  targets  (24 s)
  FAIL  signoff-bayberry_slc  (3189 s)

A FAIL here means that the step ran to its end and reported misses. The
lock check compared the locked limits and passed at both levels.

Neither level is signed off. Every miss stands in signoff/pending with the
figures below. Against r13, this run is the first one with the far-load
step in both clock trees (commit 18e437f) and with the ECO script that
keeps the routed database on a congested reroute (commit d4c3e1e).

1 Slice
=======

The stage times and figures of the slice are listed below (slow corner for
setup, fast corner for hold). They equal those of the partial rebuild of
r13 section 4, made at four threads from the same scripts.

================  ==========  ===========  ==========  ========
Stage             Time        Setup WNS    Hold        Cells
================  ==========  ===========  ==========  ========
synth-slice       0.4 min                              26,117
floorplan-slice   0.5 min
place-slice       2.8 min
cts-slice         2.9 min     0.0 ps       +8.7 ps     30,141
grt-slice         5.4 min     -22.1 ps     -11.7 ps    31,216
route-slice       49.6 min    -74.3 ps     -15.0 ps    31,216
finish, gds       1.9 min     -74.3 ps     -15.0 ps    31,216
================  ==========  ===========  ==========  ========

The slice took 63.5 minutes to GDS (r13: 81). Detailed route left 2,318
router markers after ten passes (r13: 2,414). The slice's ECO does not run
in ``make signoff``. The view's ``max_clock_tree_path`` at SS is 295.9 ps
(r13: 342.7 ps).

The slice's ``signoff run`` took 10 minutes::

  SIGNOFF OPEN slc_slice (not signed off): 22 passed; open: routing, ir,
  drc, lvs, slack, clocks, electrical; not applicable: frozen, antenna,
  rebuilt, levels, faults

All that fails is on the pending list. The open checks are listed below.

=============  ===================================================================
Check          r14 (r13)
=============  ===================================================================
slack          setup -74.3 ps (319 endpoints, bank select to return data;
               -59.8 ps), output setup -59.6 ps on ``evict_data`` (12;
               -74.1 ps on ``evict_mask``), hold -15.0 ps at FF on 9 scan
               paths in ``u_wr_fifo`` (-13.4 ps on 3 in ``u_pending``)
clocks         port skew 55.4 ps at SS on 5 of 799 port registers
               (``u_wr_fifo.wr_credit``; 65.2 ps), 2 clock pins at 64.7 ps
               of slew at TT (``u_evict.take_in``; 128.7 ps)
electrical     161 pins over 320 ps at SS, worst 402.2 ps (244, 424.8 ps)
routing        2,324 markers (2,428)
drc            173 markers (132)
lvs            102 shorts (115)
ir             VSS 0.546% against 0.5% at the mask macro (same)
=============  ===================================================================

The far-load step removed most of the clock misses: the clock slew at
``u_evict.take_in`` now misses by 4.7 ps, and the port skew by 8.5 ps.
Setup inside the slice lost 14.5 ps, and output setup gained as much.

The worst setup path is shown below in short, from the sign-off report
(func, SS, times in ns). The launching bank-select register hangs behind
a clock gate and three tree levels, and its clock comes 47.4 ps after that
of the capturing return register. Three hold buffers on the path take
111.6 ps::

  0.2809 ^ u_data_banks.g_slot[1].group[0]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_R)
  0.4061 v hold9187/Y (BUFx2_ASAP7_75t_R)
  0.4425 v hold8819/Y (BUFx2_ASAP7_75t_R)
  0.4793 v hold9188/Y (BUFx2_ASAP7_75t_R)
  1.1780 ^ u_return.ret_data[229]$_DFF_P_/D (SDFHx1_ASAP7_75t_R)
  1.1715 ^ u_return.ret_data[229]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_R)
  1.1038   data required time
  -0.0743  slack (VIOLATED)

Of the 2,324 markers, 1,689 lie between y = 40 and 50 um, along the south
bank row's top edge (43.1 um), and 503 between y = 90 and 100 um, along the
north row's lower edge. In the southern band, 586 lie at x = 10 to 20 um
(the west channel) and 547 at x = 30 to 40 um (the mouth of the first
inner channel).

2 Top
=====

The top was built on the slice's final views. The stage figures are listed
below.

================  ==========  ===========  ==========  ========  ============
Stage             Time        Setup WNS    Hold        Cells     Hold buffers
================  ==========  ===========  ==========  ========  ============
synth-top         0.4 min                              29,920
slice-views       0.9 min
floorplan, pdn    3.3 min
place, repair     2.7 min
cts-top           10.0 min    -114.6 ps    +9.3 ps     41,472    3,063
grt-top           7.3 min     -145.2 ps    -38.8 ps    42,717    4,195
route-top         48.2 min    -64.9 ps     -26.6 ps    42,717    4,195
eco-top           1.2 min     not taken
finish-top        6.6 min     -64.9 ps     -26.6 ps    42,717    4,195
gds-top           0.6 min
================  ==========  ===========  ==========  ========  ============

The tree stage balanced the top's registers against the slices with 12
delay buffers (slice registers at 669.8 ps, top registers at 652.9 ps, slow
corner). The top's hold buffers fell from 8,420 in r13 to 4,195, as on the
partial rebuild of r13.

Detailed route left 504 router markers after ten passes (r13: 3,032). The
count was still falling fast (1,284, 998, 504 over the last three passes).
495 of the 504 lie in the same 50 um square as in r13, at x = 250 to 300
um and y = 200 to 250 um, in front of the pin edge of the queue SRAM
``u_evict.u_ram_beat1``. That square holds 7,156 cells at 48% of its area,
462 of them hold buffers.

The ECO resized 339 cells, swapped pins on 125 and added 2 hold buffers,
which changed 906 nets. Its incremental global route then ended with 3
overflows (2 on M2, 1 on M5), as in r13 and on the partial rebuild, so the
ECO was not taken and the top was filled and streamed as routed. The ECO's summary pointed to a congestion report that the
incremental route had not written. The ECO script now says so in the
summary.

The top took 81 minutes from the slice's GDS to its own.

The top's ``signoff run`` took 53 minutes, beside the project's scripts::

  SIGNOFF FAIL bayberry_slc (not signed off): 21 passed; failed: clocks,
  record; open: routing, ir, drc, lvs, slack, electrical, levels; not
  applicable: frozen, antenna, rebuilt, faults

The record check compares the run's figures with runs/signoff.csv, which
held those of r13: setup (-64.9 against -40.6 ps) and cell area (6,580.5
against 6,893.1 um2) lay outside 2%. runs/signoff.csv now holds this run's
figures. The clocks check failed on port skew, which passed in r13 and had
no pending row. It is now listed. The open checks are listed below.

=============  ===================================================================
Check          r14 (r13)
=============  ===================================================================
slack          setup -64.9 ps from ``u_slice3/evict_valid`` to
               ``u_evict.drain_count`` (154 endpoints; -40.6 ps), output
               setup -27.6 ps on ``dram_wdata`` (116; -38.3 ps), hold -26.6 ps
               at FF from ``u_slice0/evict_data`` into the queue SRAM's
               ``wd_in`` (22 in func, 24 in shift; -16.2 ps), and at TT -2.9
               ps on the same path in func (1) and -3.8 ps in shift from
               ``rst_n`` to ``u_camera.u_aw_skid`` (3)
clocks         port skew 48.4 ps at SS against 46.9 ps on 33 of 1,907 port
               registers (``u_camera.u_aw_skid``; passed)
electrical     72 pins over 320 ps at SS, worst 509.4 ps (55, 362.2 ps)
routing        468 markers (3,013)
drc            128 markers (334)
lvs            55 shorts (104)
ir             VDD 4.18% (29.3 mV), VSS 4.51% (31.6 mV), worst at
               ``u_slice0`` (same)
levels         the slice's run is OPEN
=============  ===================================================================

Power is 555.7 mW, 539.5 mW of it in the SRAMs. Mutants caught are 29 of
30 and 18 of 20. Coverage is 100% of lines and branches at both levels.

The port-skew registers hang on ``clkbuf_far_0``, the copy of
``clkbuf_5_10_0`` that the far-load step placed among them. Its input
wire from ``clkbuf_4_5_0`` runs some 84 um, and it drives the leaf
buffers of these registers. Their clock comes at 708.2 ps against a mean of
659.8 ps. At the tree stage, with clock wires estimated on M5, the move had
taken those leaf buffers from 505.0 to 490.9 ps.

The IR check's voltage file puts the worst drop at each slice's centre.
The top's own cells see at most 10.8 mV on VDD (1.54%) and 10.1 mV on VSS
(1.44%). In the current file, 124.3 mA of ``u_slice0``'s 199.9 mA pass
from the top's M6 into the slice's M5 pins through the vias of one row,
y = 227.34 um, which is the slice's centre line. In the slice itself, the
current spreads along the pins from its cells below. The top's figure thus
depends on how the check feeds a hardened block's current. This was read
from the check's own output files. No change was made for it.

3 Project scripts
=================

The project's scripts ran beside the top's ``signoff run``. Scan shift,
four-state and the 18 target checks pass. Flat timing fails, as listed
below (worst slack in ps, failing endpoints in parentheses).

==============  ==============================================  ==============================
Mode, corner    Setup, worst slack by class                     Hold, worst slack by class
==============  ==============================================  ==============================
func, SS        top -59.4 (254), crossing -65.3 (58),           met (worst +4.1)
                each slice -74.2 (310)
func, FF        not timed                                       crossing -36.6 (57), each
                                                                slice -15.0 (9)
shift, SS       met                                             top -14.8 (2)
shift, FF       not timed                                       crossing -36.6 (57), top -8.1
                                                                (2), each slice -15.0 (9)
==============  ==============================================  ==============================

Against r13, flat setup at SS improved from -116.0 to -74.2 ps, and hold at
SS from -54.7 ps to -14.8 ps. Hold at FF on the crossings worsened from
-27.1 to -36.6 ps: the worst paths run from ``u_slice0``'s ``evict_data``
registers into the queue SRAM ``u_ram_beat1``, as in r13. The top's own
``signoff run`` reads those paths through the slice's Liberty view.

==================  ============================================================
Script              Result
==================  ============================================================
scan-shift-slice    pass: 4 chains of 1,180 to 1,183 flops, 0 of 37,832 values
                    wrong
scan-shift-top      pass: 3 chains of 2,486 and 2,487 flops on clk, 1 of 39 on
                    pclk, 0 of 59,992 values wrong
four-state          pass: 700 clk cycles with 20 control outputs and 62 pclk
                    cycles with 3 APB outputs, 0 unknown
targets             pass, 18 targets: utilization 55.8% and 55.2%, SLVT 5.0%
                    and 10.0%, channels 11.88 um, no ``fakeram_256x64``
flat-timing         fail, as above
==================  ============================================================

4 Partial runs beside r14
=========================

These ran at four threads in folders of their own, from copies of the r14
databases, with scripts changed only in a scratch copy of the tree. None of
the changes has been committed.

4.1 Slice global route with held-back capacity
----------------------------------------------

The flow's global route uses every track. A run with the capacity of M2
held back by 50%, M3 by 40%, M4 by 30% and M5 by 20% (as a stock flow
would) stopped on overflow::

  Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
  M2              228904        149827           65.45%             3 /  1 / 8024
  M3              340638        254633           74.75%             2 /  6 / 1304
  M4              311193        148043           47.57%             3 /  1 / 1491
  M5              323058        136811           42.35%             0 /  5 / 560
  Total          1203793        689314           57.26%             8 / 13 / 11379
  [ERROR GRT-0116] Global routing finished with congestion.

Per 10 um band of height, 700 to 1,700 of the overflowing edges lie in the
bank rows (y up to 45 um and from 90 um), against 60 to 110 in the street.
The flow's global route thus sees the bank rows as routable, which the
detailed router does not find them to be.

4.2 Slice with thinly placed channels
-------------------------------------

Partial placement blockages at 25% over every pin channel of both bank
rows, kept during global placement and removed before detailed placement
(kept, they stopped legalization with DPL-0036), took the cells in the
channels from 30 to 60% of the area down to 10 to 20%, and those in the
street from about 45% to 50 to 59%. The global route had no overflow and
setup of -37.7 ps (r14: -22.1 ps). Detailed route then left 2,759 markers
after ten passes (r14: 2,318), 1,965 of them between y = 40 and 50 um,
and routed setup fell to -117.4 ps (r14: -74.3 ps).
Cell density in the channels is therefore not the cause of the band.

Pictures of the routed r14 slice at x = 8 to 44 um, y = 36 to 52 um show
the west channel filled with M5 wires over its whole width and the 3 um
gap above the south banks filled with M4. Beside each bank row stand 219 of
the slice's ports (south: 189 ``evict_`` ports, the way mask, scan, clock
and resets; north: 173 ``wr_``, 35 ``rd_`` and 11 ``ret_`` ports), against
369 beside the street. Their nets must turn in the west channel at the
row's edge, together with the pins at the top end of the lane-0 banks.

4.3 Top detailed route with more passes
---------------------------------------

The top's detailed route was run again from the r14 global route with up
to 30 passes in place of ten. The first ten passes repeated r14 exactly
(504 markers). Passes 11 to 15 left 300, 178, 162, 161 and 139 markers,
and the run was stopped during the 16th. Passes beyond ten thus take the top's markers to
about a quarter, but not to zero.

4.4 Top hold repair with the kit's hold-buffer cells
----------------------------------------------------

The flow bars every ``*xp*`` cell, and with them the kit's delay cells
``HB1xp67`` to ``HB4xp67``. With those four freed in the top's tree stage
and global route, the top was rebuilt from the r14 placement to detailed
route (ten passes). It was not filled, streamed or signed off.

=======================================  ============  ============
Figure                                   r14           HB cells free
=======================================  ============  ============
Tree stage setup WNS, SS                 -114.6 ps     -90.8 ps
Tree stage hold buffers                  3,063         1,507
Global route setup WNS, SS               -145.2 ps     -131.1 ps
Global route hold, FF                    -38.8 ps      -17.9 ps
Global route hold buffers                4,195         2,571
Routed setup WNS, SS                     -64.9 ps      -61.9 ps
Routed hold, FF                          -26.6 ps      -9.0 ps
Routed hold TNS                          -227.9 ps     -14.6 ps
Router markers after ten passes          504           467
Markers in front of ``u_ram_beat1``      495           462
=======================================  ============  ============

The delay cells halve the hold buffers and take routed hold from -26.6 to
-9.0 ps, with setup a little better. The markers stay in front of the
queue SRAM's pin edge. These figures come from the flow's own reports and
not from ``signoff run``.

5 Not run
=========

The slice's ECO did not run, as ``make signoff`` keeps it off. The top's
ECO ran, but it was not taken, so repair on the routed top was again not
judged. The experiments of section 4 were not taken to sign-off, and none
of their changes is in the flow.
