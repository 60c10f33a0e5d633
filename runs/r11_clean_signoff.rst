=======================================
r11 make signoff from a clean checkout
=======================================

``make signoff THREADS=8`` was run in a fresh clone of commit 377cb17 with
an empty build folder. It rebuilt the slice to GDS and the top through its
clock tree, and then stopped at the top's global-route gate after 134
minutes::

  Error: global_route.tcl, 90 global_route: setup -348.5 ps (bound -200.0),
  hold -18.4 ps (bound -20.0), detailed route not started
  FAIL  build-to-gds  (8049 s)

Since the build failed, ``make signoff`` ran neither ``signoff run`` nor the
project's scripts. The issue is still open: no run from a clean checkout has
yet reached GDS at both levels.

1 Stages
========

The stage times of the run are listed below.

===============  ==========  ==========================================
Stage            Time        Result
===============  ==========  ==========================================
synth-slice      0.4 min     26,117 cells and 21 macros
floorplan-slice  0.5 min
place-slice      3.0 min
cts-slice        2.2 min     setup +4.3 ps, hold +9.3 ps (placement RC)
grt-slice        9.4 min     setup -39.5 ps, hold +7.5 ps, no overflow
route-slice      74.9 min    2,407 router markers after ten passes
finish-slice     1.8 min     setup -75.4 ps, hold +6.9 ps (extracted)
slice-views      1.1 min     three corners, one session each
floorplan, pdn   2.7 min
place, repair    5.4 min
cts-top          10.5 min    setup -105.2 ps, hold +9.2 ps (placement RC)
grt-top          21.9 min    setup -348.5 ps, hold -18.4 ps, stopped
===============  ==========  ==========================================

The slice came out the same as in r08, to the picosecond and the cell
(30,234 cells, 2,407 markers), so the slice flow repeats exactly at eight
threads. The top did not: r08 ran its tree and global route on one thread
and ended global route at -187.1 ps.

2 Cause
=======

The worst path at global route runs from the port ``scan_in[8]`` to
``u_slice2/scan_in[0]``, across the die on one wire::

     1   71.5   22.0   26.0 1015.5 ^ input324/Y (BUFx12f_ASAP7_75t_SL)
              1392.0  462.9 1478.4 ^ u_slice2/scan_in[0] (slc_slice)
                            -348.5   slack (VIOLATED)

The slice views carry no slew limit on their pins, so no repair step saw
the 1.4 ns of slew, and the wire kept 463 ps of delay. The placement stage
limits wire length, but setup repair may remove buffers later, and nothing
restores them. The fix (commit 5b28418) sets the cells' 320 ps as the
design's slew limit in the top's constraints, and the top's gate now takes
setup down to -300 ps, so that a first pass reaches GDS with its misses
reported.

3 Not run
=========

The top's detailed route, fill and GDS, both ``signoff run`` calls, flat
timing, the scan shift and four-state simulations and the target checks were
not run by this ``make signoff``. The last figures of those remain those of
r08 to r10.
