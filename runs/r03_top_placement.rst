=====================
r03 Top placement
=====================

``make report-top`` at commit a190ab8 placed ``bayberry_slc`` (505.4 x
317.5 um, 1.59:1, 11.88 um channels, 54.9% utilization) with the four slices as hardened blocks, west slices
mirrored, the two queue macros in the spine and 1,027 pins from the pin plan.
The slice's abstract and slow timing model were written from the r02
database. Timing is at the slow corner in ``func`` mode with ideal clocks.

The first top run of this commit read -2,176 ps. The slice's timing model
carried 2.2 to 4.0 ns of clock insertion, because the slice SDC put a BUFx4
driver on ``clk``, which drove 1.7 pF of unbuffered clock net in the placed
slice. The slice SDC now drops that driver when the views are written
(``SLICE_VIEWS``), and the run below followed. An earlier scratch run had
also shown the port gates of ``dram_wvalid`` and ``dram_awvalid`` fed through
the reset tree (-2.8 ps); they now take a reset synchronizer of their own.

Results
=======

The figures below are from the report stage's summary.

===============  ===========
Figure           Value
===============  ===========
Setup WNS        +9.1 ps
Setup TNS        0.0 ps
Hold WNS         +38.1 ps
Cells            40,292
SLVT share       6.1%
Cell area        5,423 um2
===============  ===========

The worst path enters at ``isp_araddr[6]`` (375 ps input budget) and runs
through the AR acceptance slot update to ``u_isp.global_aged[0]``.

.. image:: img/r03_top_place.png

Not run
=======

The top's own scan chains were not stitched in this run. Clock tree, hold
repair, the fast corner, routing and IR drop were not run.
