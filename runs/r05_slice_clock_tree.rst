==============================
r05 Slice clock tree and route
==============================

``make cts-slice`` and ``make grt-slice`` took the r02 slice (rebuilt on the
current RTL and scan scripts) through the clock tree and global routing with
eight threads. The tree was built with the M5 clock wire RC and LVT buffers.
The 21 SRAM clock pins were taken off the net before the tree and given one
buffer each at register depth after it. The SDC was then read again with a
built tree, and setup and hold were repaired at the slow and fast corners
with placement parasitics.

A first try hung the SRAMs directly on the nearest leaf nets. They came out
up to 98 ps late, with 178 ps of slew, which the per-SRAM buffers fixed.

Results
=======

The figures below are from the stage summaries. Slack is at the slow corner
unless marked fast.

=======================  ===================  ========================  ==========
Stage                    Setup WNS, TNS       Hold slow, fast           Overflow
=======================  ===================  ========================  ==========
Placement (r02)          -0.5 ps, -0.5 ps     -6.7 ps, -6.6 ps          0
Tree, before repair      -42.5 ps, -181.5 ps  -77.4 ps, -54.6 ps
Tree, after repair       +6.2 ps, 0 ps        +31.9 ps, +6.0 ps
Global route             not timed                                      76
=======================  ===================  ========================  ==========

After repair the slice has 30,028 cells, 1,356 clock buffers and 2,320 hold
buffers, at 55% utilization. Register clock latency at the slow corner is
223 to 273 ps, with a skew of 49.8 ps, and the SRAM clock pins are 13.6 to
36.0 ps behind the register mean. At the slow corner, 15 of 6,120 tree pins
have a slew over 60 ps, all at buffer inputs. The worst is the root buffer,
at 90.4 ps.

The global-route overflow of 76 (57 edges) lies at the mouth of the south
row's pin channel between bank lanes 1 and 2 (x 65 to 85 um, y 35 to 45 um).
The gate in ``flow/global_route.tcl`` stops on any overflow, so detailed
routing was not started. Three tries did not cure it:

- the alternative global router, which gave 19,233;
- one site of padding on every cell, which gave 63;
- soft blockages over the inner pin channels, which gave 8,427 because the
  logic moved into the east channel.

The next fix to try is a wider middle channel, or fewer hold buffers. Of
the 2,320 hold buffers, 536 sit on scan inputs in ``u_return``, where chains
hop between clock-gate branches.

Not run
=======

The following were not run:

- detailed routing, fill and GDS;
- extraction and DRC;
- the clock-pin slew at the typical corner;
- port-register skew against the sign-off window.
