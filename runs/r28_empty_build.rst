=====================================================================
r28 both levels from an empty build folder
=====================================================================

1 What ran
==========

``make signoff THREADS=12 TOP_LATE_THREADS=15`` in a clean clone of
f520e97 with an empty build folder, from 19:27 to 22:14 (2 h 47 min).
f520e97 holds the route repair of dd7389e (each round in a session of its
own, kept only if it lowers the count, with a marker's cells moved 3 um
off a named macro's edge) and commits the hand-off views under
``handoff/`` with [[rebuilt]] entries at both levels. Those views were
written from r27's final databases. ``make signoff`` now writes the slice
views before the slice's sign-off run and the top's hand-off views before
the top's.

The steps and their times are listed below, as the summary printed them.

===========================  ==========  ========
Step                         Time        Result
===========================  ==========  ========
build-slice-to-gds           1,616 s     PASS
slice-views                  126 s       PASS
signoff-slc_slice            384 s       PASS
build-top-to-gds             4,332 s     PASS
handoff-views                376 s       PASS
flat-timing                  397 s       PASS
scan-shift-slice             21 s        PASS
scan-shift-top               69 s        PASS
four-state                   26 s        PASS
targets                      22 s        PASS
signoff-bayberry_slc         3,093 s     FAIL
ir-spread                    455 s       PASS
===========================  ==========  ========

2 Repeatability
===============

Built from synthesis, the slice's final netlist and its three timing views
and abstract are the same byte for byte as r25's, which r26 and r27 kept.
The top's global-route database is the same byte for byte as r26's, and
the detailed route repeated r26's 20 passes count for count (24,165 down
to 2). At 12 and 15 threads the flow repeats exactly.

3 Route repair
==============

The two markers left by the router were r26's: a short of
``u_evict.g_header[24].gclk`` to VDD among the header FIFO's clock gates,
and M2 spacing of ``net1953`` against ``u_ram_beat0``'s obstruction. The
repair's first round moved ``wire1973``, the buffer that drives
``net1953``, 3 um west of the SRAM's edge (legalization moved 16 more
cells), took the wires off 70 nets and routed again.

.. code-block:: text

   route_repair: wire1973 moved 3 um off u_evict.u_ram_beat0.u_macro
   route_repair: round 1, 2 markers, 17 cells moved, wires taken off 70 of 70 nets
   route_repair: round 1 kept, 2 to 0 markers
   route_repair: round 2, no router marker, nothing to repair

The route stage ended with setup -89.6 ps (TNS -1,390.7 ps) at SS and
fast hold +2.3 ps, and the threshold-swap ECO (116 swaps and 4 trunk
swaps) met setup with fast hold +2.3 ps.

4 Sign-off
==========

The slice said SIGNOFF PASS slc_slice, 30 checks passed, the comparison of
its committed views included. The top's run (version 1.6d) said SIGNOFF
FAIL bayberry_slc, with 28 checks passed, routing and rebuilt failed and
ir open.

- routing failed only on its pending row, which nothing failed under. The
  row is removed. Sign-off found no routing violation, short or open, and
  DRC and LVS passed.
- rebuilt failed on two of the six committed views, which came from r27's
  layout. The shift SDC names another register as the budgets' reference
  (``u_isp.u_r_skid.skid_data[0]`` in place of r27's), and the slow model's
  hold values at ``dram_wready`` differ by 3.3 ps (-175.232 against
  -171.929 ps). The LEF, the func SDC and the typical and fast models
  agreed. The committed views are now r28's (commit bb7f2a7).
- ir stays open on its 'tool:' row: 3.75% on VDD and 3.98% on VSS by the
  check, 1.01% and 0.97% by ``make ir-spread``.

The figures against r27 are listed below.

=====================================  ==================  ==================
Check                                  r27                 r28
=====================================  ==================  ==================
setup, SS (func), outputs              +4.1 ps             +4.1 ps
setup into the slices, SS              +5.3 ps             +5.3 ps
hold, FF (func and shift)              +2.5 ps             +2.3 ps
removal, FF (shift)                    +22.8 ps            +22.4 ps
port skew, SS                          43.7 ps             43.7 ps
clock slew, TT                         57.0 ps             54.2 ps
routing                                1 spacing marker    clean
DRC, LVS                               clean               clean
IR drop (check, 'tool:' row)           3.75% / 3.98%       3.75% / 3.98%
``make ir-spread``                     1.01% / 0.97%       1.01% / 0.97%
power, workload at TT                  555.1 mW            555.1 mW
=====================================  ==================  ==================

Flat timing passed in func and shift at SS and FF: setup at SS +4.1 ps in
the top, +4.6 ps on the crossings and +5.2 ps in the slices, hold +2.3 ps
at FF. Scan shift, the four-state run and the 18 target checks passed.

.. image:: img/r28_top_routed.png

5 Hand-off views
================

``make handoff`` in the same clone after the run took 40 s, since every
stage was kept. Every view's check passed except that of the shift SDC:
with ``scan_en`` held at 1 by case analysis, OpenSTA keeps only an ICG's
conditional falling arc, and 5,971 endpoints behind the clock gates were
unconstrained. Flat timing already sets such enable pins to X. The check
now does the same and leaves out of its count the 74 enable pins that it
sets, which are constant in that mode (scripts/handoff_sdc.tcl,
scripts/check_handoff.py). Run again on r28's views, it passed every view,
the shift SDC with 74 enables not timed. ``make handoff-cases`` has a
gated block whose gate is held open, which passes, and the same block with
an output left unconstrained, which fails.

6 Repeat
========

r29 (runs/r29_repeat.rst) ran ``make signoff`` and ``make handoff`` in a
clean clone of bb7f2a7, r28's views committed, with an empty build folder.
It built both levels byte for byte as r28 did, and rebuilt passed at both
levels.
