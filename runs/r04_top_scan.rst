========================
r04 Top scan chains
========================

The top's flops were swapped to scan flops at the floorplan stage, leaving
out both stages of every ``slc_sync`` and the three reset synchronizers, and
stitched by location after global placement at commit 19e405d: chains 16 to
18 on ``clk`` (2,472, 2,472 and 2,471 flops) and chain 19 on ``pclk`` (38
flops, all in the APB registers). The slices' own chains are wired to
``scan_in`` and ``scan_out`` bits 4s to 4s+3. Timing is at the slow corner with
ideal clocks and placement parasitics.

The first run with scan in read -132.8 ps WNS and -397,901 ps TNS. Every scan
flop's scan-enable pin was timed from ``scan_en`` within one 938 ps period,
and repair strung about 25 buffers on that net, which left a path from
``isp_araddr`` at -119.6 ps. ``scan_en`` only changes between shift and
capture, so the flow's own SDC mode gives those paths ten core periods, with
the reason written above the exception. Sign-off's ``func`` and ``shift``
modes hold ``scan_en`` by case analysis and do not see it.

Results
=======

The figures below compare the two runs.

==============  ==================  ===================
Figure          scan_en, 1 period   scan_en, 10 periods
==============  ==================  ===================
Setup WNS       -132.8 ps           +8.4 ps
Setup TNS       -397,901 ps         0 ps
Hold WNS        +41.3 ps            +40.6 ps
Cells           not recorded        40,906
==============  ==================  ===================

The worst path now runs from ``isp_arlen[1]`` to ``u_isp.prev_aged[2]``.
``signoff run --early`` passes at both levels on this commit (sdc 21 of 21,
constrained 19 of 19, exceptions 3 of 3 at the top).

Not run
=======

In ``shift`` mode OpenSTA leaves 5,971 endpoints behind the 74 clock gates
untimed, because an ICG with its test enable held at 1 passes no edge in
OpenSTA. No scan shift simulation was run.
