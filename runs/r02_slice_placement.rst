=========================
r02 Slice placement
=========================

``make report-slice`` at commit a190ab8 placed ``slc_slice`` on its trial
outline of 139.32 um square (core 137.16 um, sized to 52% from the
synthesized cell and macro area of 9,777 um2), with scan flops
swapped in and four chains stitched, and timed it at the slow corner
(SS, 0.63 V, 100 C) in ``func`` mode with 5% OCV, 28 ps setup uncertainty,
an ideal clock and placement parasitics.

Three earlier runs of the same stage decided the floorplan. With the data
banks in group order each write-data lane spanned two pair columns and all
logic crowded into the west half of the street: global routing overflowed
4,942 times (3,694 on M2). Placing lane m of every group in pair column m
removed the overflow and cut wirelength from 428 to 354 mm. A
``repair_timing -setup`` pass after ``repair_design`` then took the worst
path from -160 ps to the figure below.

Results
=======

The figures below are from the report stage's summary.

=============================  ==================
Figure                         Value
=============================  ==================
Setup WNS                      -0.5 ps
Setup TNS                      -0.5 ps
Hold WNS (not repaired)        -6.7 ps
Mask read path (DR-2) slack    +226.0 ps
Cells                          26,302
Flops, all scan                4,729
SLVT share                     5.8%
Utilization                    53%
Global-route overflow (DR-12)  0 of 59,536 gcells
=============================  ==================

The worst path runs from a fill-register valid flop through the write-data
select (fanout 37, then AO222) to ``wd_in`` of a data macro, whose 50 ps setup
leaves no margin. The mask path runs from ``u_set_pipe.u_mask.u_macro/rd_out``
(240 ps with the 10% derate of its typical-only view) through ten levels to
``u_set_pipe.c3_hit_ok``. The hottest gcells lie along the street edges of
the bank rows.

.. image:: img/r02_slice_place_layout.png

.. image:: img/r02_slice_place_congestion.png

Not run
=======

Clock tree, hold repair, the fast corner and ``shift`` mode timing were not
part of this run.
