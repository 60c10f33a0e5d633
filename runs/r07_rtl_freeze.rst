==================
r07 RTL freeze
==================

The RTL is frozen at commit c11f5f0. The last change before it set the R
output register's id, resp, last and user fields to zero while the register
is empty, after the four-state netlist simulation found them unknown after
reset. The slice RTL has not changed since the first synthesis (r01). Later
RTL changes need a reason from a report, a review or a failing test.

Coverage from all ten testbench runs together is 100% of lines and 100% of
branches at both levels, with no exclusion (``signoff run --only coverage``
at commit 4587274). Coverage joins CI from this commit on.

1 Outlines
==========

The outlines are derived in the floorplan scripts from the netlist's cell
and macro areas, with the scan flops swapped in and before any repair. The
figures below are from the floorplan stage of the current netlists.

============================  ===================  ========================
Figure                        slc_slice            bayberry_slc
============================  ===================  ========================
Utilization target            52%                  54%
Cells and macros              9,777 um2            85,457 um2 (a)
Core                          137.16 x 137.16 um   503.28 x 315.36 um
Die                           139.32 x 139.32 um   505.44 x 317.52 um
Die area                      19,410 um2           160,488 um2
Shape                         square               1.592:1, long edge north
============================  ===================  ========================

(a) 4,705 um2 of cells, four slices at their outline (77,640 um2) and two
``fakeram7_64x256`` of 33.25 x 46.80 um.

The slice core side is the square root of the area over 0.52, rounded up to
the 0.54 um row pitch. The top core is sized to the area over 0.54 at an
aspect of 1.6, and its width and height are rounded to the placement site and
the row pitch, which gives 53.8% at the floorplan. Both dies add a margin of
1.08 um on each side.

2 Targets
=========

The die widths and heights are added to both sign-off configurations as
goals, so that a later change of outline fails ``signoff run``. The
specification's locked limits have no outline figure of their own.
