==========================================
r13 make signoff from a clean checkout
==========================================

``make signoff THREADS=8`` was run in a fresh clone of commit e5465c0 with an
empty build folder. It took the slice to GDS and ran its ``signoff run``,
and then stopped in the top's ECO stage after detailed route, when the
ECO's incremental global route ended with congestion::

  [ERROR GRT-0116] Global routing finished with congestion.
  Error: eco.tcl, 329 GRT-0116
  FAIL  build-top-to-gds  (6230 s)

The ECO stage now treats that case as it treats a reroute that adds router
markers: the ECO is not taken and fill starts from the routed database
(commit d4c3e1e). That one file, ``flow/eco.tcl`` of d4c3e1e, was put on
top of e5465c0 in the same clone as a local commit, and ``make signoff
THREADS=8`` was called again. Every stage whose inputs had not changed was
kept, the slice's ``signoff run`` was repeated with the same result, and
the rest ran to the end. No single ``make signoff`` from a clean checkout
has therefore reached the end, since this run needed one restart after the
fix.

Neither level is signed off. Every miss stands in signoff/pending with the
figures below.

The lock check reads the locked limits beside the checkout, and there were
none beside this clone, so it reported n/a in both runs. ``signoff run
--only lock`` passes at both levels in the project's own checkout, on the
same configuration files.

1 Slice
=======

The stage times and figures of the slice are listed below (slow corner for
setup, fast corner for hold).

================  ==========  ===========  ==========  ========
Stage             Time        Setup WNS    Hold        Cells
================  ==========  ===========  ==========  ========
synth-slice       0.5 min                              26,117
floorplan-slice   0.5 min
place-slice       2.7 min
cts-slice         2.0 min     0.0 ps       +7.1 ps     30,095
grt-slice         9.9 min     -14.1 ps     -5.1 ps     31,740
route-slice       63.1 min    -67.3 ps     -13.4 ps    31,740
finish-slice      2.1 min     -67.3 ps     -13.4 ps    31,740
================  ==========  ===========  ==========  ========

Detailed route left 2,414 router markers after ten passes (r12: 2,028 and
2,596), again above the south bank row. The slice's ECO did not run, since
``make signoff`` fills the routed slice as it is.

The slice's ``signoff run`` took 10 minutes::

  SIGNOFF FAIL slc_slice (not signed off): 20 passed; failed: record;
  open: routing, ir, drc, lvs, slack, clocks, electrical; not applicable:
  lock, frozen, antenna, rebuilt, levels, faults

The record miss came from the figures of r09 in runs/signoff.csv, which now
hold this run's. The open checks are listed below.

=============  ===================================================================
Check          r13
=============  ===================================================================
slack          setup -59.8 ps (382 endpoints, bank select to eviction data),
               output setup -74.1 ps on ``evict_mask``, hold -13.4 ps at FF on
               3 scan paths in ``u_pending``
clocks         port skew 65.2 ps on 14 of 799 port registers
               (``u_pending.done_row``), 2 clock pins at up to 128.7 ps of slew
               (``u_evict.take_in``)
electrical     244 pins over 320 ps at SS, worst 424.8 ps
routing        2,428 markers
drc            132 markers
lvs            115 shorts
ir             VSS 0.546% against 0.5%
=============  ===================================================================

2 Top
=====

The top was built on the slice's final views, whose slow-corner
``max_clock_tree_path`` is 342.7 ps. The stage figures are listed below.

================  ==========  ===========  ==========  ========  ============
Stage             Time        Setup WNS    Hold        Cells     Hold buffers
================  ==========  ===========  ==========  ========  ============
synth-top         < 1 min                              29,920
slice-views       1.4 min
floorplan, pdn    3.5 min
place, repair     2.2 min
cts-top           11.5 min    -89.7 ps     +9.5 ps     43,146    4,724
grt-top           8.1 min     -106.7 ps    -19.1 ps    47,008    8,420
route-top         74.7 min    -40.6 ps     -16.2 ps    47,008    8,420
eco-top           2.2 min     not taken
finish-top        7.9 min     -40.6 ps     -16.2 ps    47,008    8,420
gds-top           0.7 min
================  ==========  ===========  ==========  ========  ============

The tree stage balanced the top's registers against the slices with 12
delay buffers (slice registers at 693.2 ps, top registers at 677.0 ps, slow
corner). Detailed route left 3,032 router markers after ten passes (r12:
5,572, r08: 242), 2,921 of them in the 50 um square at x 250 to 300 um,
y 200 to 250 um, in front of the pin edge of the queue SRAM
``u_evict.u_ram_beat1``. That square holds 1,139 hold buffers (r12: 2,204,
r08: 409), so the markers follow the hold buffers there.

The worst routed setup path runs from ``u_evict.aw_row`` to
``u_evict.aw_line`` (-40.6 ps), and the worst fast-corner hold paths from
``u_slice0`` into the queue SRAMs' data pins (-16.2 ps, 24 endpoints).

The ECO resized 362 cells and added 55 hold buffers, and the incremental
global route of its 959 changed nets then ended with 3 overflows (2 on M2,
1 on M5), all in the same square. The ECO was not taken, so the top was
filled and streamed as routed.

The top's ``signoff run`` took 61 minutes, beside the project's scripts::

  SIGNOFF FAIL bayberry_slc (not signed off): 17 passed; failed: rtl,
  macros, clocks, sdc, record; open: routing, ir, drc, lvs, slack,
  electrical, levels; not applicable: lock, frozen, antenna, rebuilt,
  faults

The rtl, macros, clocks and sdc checks failed only because their pending
rows had nothing left to hold (``nothing fails under the pending row``), so
the fixes of r12 pass there, and the rows are removed. The record miss came
from the figures of r10, which runs/signoff.csv now replaces. The open
checks are listed below.

=============  ===================================================================
Check          r13
=============  ===================================================================
slack          setup -40.6 ps (``u_evict.aw_row`` to ``u_evict.aw_line``, 84
               endpoints), output setup -38.3 ps on ``dram_wdata`` (95), hold
               -16.2 ps at FF from ``u_slice0`` into the queue SRAMs' data pins
               (24 in func, 26 in shift)
electrical     55 pins over 320 ps at SS, worst 362.2 ps
routing        3,013 markers
drc            334 markers, at the router markers
lvs            104 shorts, at the router markers
ir             VDD 4.18% (29.3 mV), VSS 4.51% (31.6 mV), worst at ``u_slice0``
levels         the slice's run fails
=============  ===================================================================

Against r10, setup improved from -161.2 to -40.6 ps, the IR drop from 15.9%
to 4.5% and the worst slew from 5.4 ns to 362.2 ps, and port skew and the
scan outputs' budget now pass. Power is 555.9 mW, 539.5 mW of it in the SRAMs.
Mutants caught are 29 of 30 and 18 of 20.

3 Cause of the top's hold buffers
=================================

The top rebuild of r12 took 7,442 hold buffers at its tree stage (r08:
2,513), and its detailed route left 5,195 of its 5,572 markers in the same
square as r13. Partial runs at four threads, on the r12 slice views and in
folders of their own, looked for the cause while r13 ran.

A clock gate on the queue's header register (commit ff10a38) left the tree
stage at 8,120 hold buffers, since no header path needed hold buffers
before repair. The hold misses before repair lay elsewhere, as listed below
(slow and fast corner, endpoints with negative slack).

=================================================================  ======  ======
Paths                                                              SS      FF
=================================================================  ======  ======
``u_slice0`` and ``u_slice2`` ``ret_data`` to the return FIFOs     1,022   1,024
``evict_data`` to the queue macros' ``wd_in``                      441     496
``cam_wdata`` and ``cam_awaddr`` to the camera skid buffers        296     362
other                                                              60      103
=================================================================  ======  ======

The change was withdrawn (commit b5d5cde). The top clocks its registers
late against the slices' outputs, because it balances its register tree
against the slice view's ``max_clock_tree_path``, which is the slice's
latest clock pin and not its typical one. In the r12 slice that was
372.1 ps at SS, against a register median of 251.2 ps (the r08 slice had
253.1 ps as its maximum). The slice's latest pins are listed below (r12
slice, extracted, SS).

===============================================  ============
Clock pin                                        Arrival, SS
===============================================  ============
``u_data_banks.g_group[2].g_macro[0]`` SRAM       390.7 ps
``u_pending.done_row[0..7]``, ``reset_n``         348.5 ps
``u_data_banks.g_group[3].g_macro[0]`` SRAM       344.0 ps
register median                                  251.2 ps
===============================================  ============

The first two hang on the far end of one leaf net,
``clknet_5_1__leaf_clk_regs``. In the r13 slice that net's driver stands
some 68 um east of them, and the net also feeds ``u_evict.take_in``
directly, the register clock pin over its slew limit at sign-off. At the tree stage, where
clock wires are estimated on M5, the pending rows come 26 ps and the SRAM
65 ps after the register median (r13 slice). The routed wires make that
about 100 and 140 ps.

With the median (251.2 ps) in place of the view's maximum, the top's tree
stage took 3,457 hold buffers in place of 8,120, and its setup after repair
fell from -84.0 to -181.1 ps, on paths from ``u_slice3``'s eviction outputs
through the queue's counters, whose clock pin the slice trunk reaches last
(491 ps at SS). This was not adopted.

A stop of the balancing loop once the early side changes (9 delay buffers
in place of 12) left the top's registers 16 ps after the slices' in place
of 13 ps before them, and hold repair then stopped on RSZ-0060 after 9,243
buffers. The loop was left as it is. The hold-buffer count of the top thus
follows the offset between its register tree and the slices' registers
within a few picoseconds.

4 Far clock loads in the slice
==============================

The top's tree stage already moved clock loads that lie far from their
driver to a copy of the driver placed among them. That step is now a
procedure shared by both levels, counts SRAM clock pins as loads, and runs
in the slice's tree stage with a bound of 40 um (commit 18e437f). The slice
was rebuilt with it at four threads from the placement of r13, in a folder
of its own. The figures below are extracted at SS, with routed setup and
router markers from the route stage.

=============================================  ============  ============
Figure                                         r13           Rebuild
=============================================  ============  ============
Latest clock pin                               359.8 ps      310.7 ps
Latest register clock pin                      324.5 ps      310.7 ps
Register median                                252.6 ps      245.6 ps
View ``max_clock_tree_path``                   342.7 ps      295.9 ps
Routed setup WNS                               -67.3 ps      -74.3 ps
Routed hold, FF                                -13.4 ps      -15.0 ps
Router markers                                 2,414         2,318
=============================================  ============  ============

The move took the pending rows' leaf buffer and one SRAM's clock buffer
off the long wire (277.4 to 259.9 ps at placement parasitics). A top built on the rebuilt
slice's views with the commit's flow, again at four threads, took the
figures below against r13. With half the hold buffers, its detailed route
left a tenth of the router markers, at the cost of some 37 ps of setup and
14 ps of hold. Its ECO (314 cells resized, 952 nets changed) was not taken
either, since the incremental global route again ended with 3 overflows,
all on M2. A copy of the ECO script with ``global_route -allow_congestion``
went on to detailed route, but its reroute still held 5,855 markers after
nine passes against the route stage's 321, so it would have been discarded.
That run was stopped, and the ECO script was not changed.

=============================================  ============  ============
Figure                                         r13           Rebuild
=============================================  ============  ============
Tree stage setup WNS, SS                       -89.7 ps      -114.6 ps
Tree stage hold buffers                        4,724         3,063
Global route setup WNS, SS                     -106.7 ps     -154.8 ps
Global route hold, FF                          -19.1 ps      -28.8 ps
Global route hold TNS                          -318.6 ps     -10,965 ps
Global route hold buffers                      8,420         4,195
Routed setup WNS, SS                           -40.6 ps      -77.9 ps
Routed hold, FF                                -16.2 ps      -30.3 ps
Router markers after ten passes                3,032         321
=============================================  ============  ============

5 Project scripts
=================

The project's scripts ran beside the top's ``signoff run``. Scan shift,
four-state and the 18 target checks pass. Flat timing fails, as listed
below (worst slack in ps). Setup is timed at SS only.

==============  ==============================================  ==========================
Mode, corner    Setup, worst slack by class                     Hold, worst
==============  ==============================================  ==========================
func, SS        top -116.0 (301), crossing -84.0 (39),          top -48.9 (15)
                each slice -59.8 (376)
func, FF        not timed                                       crossing -27.1 (105)
shift, SS       met                                             top -54.7 (25)
shift, FF       not timed                                       top -27.3 (14)
==============  ==============================================  ==========================

The figures in parentheses count failing endpoints. Hold inside the slices
fails at FF on 12 endpoints (3 in each copy) by up to 13.4 ps, the slice's
own scan-path misses.

==================  ============================================================
Script              Result
==================  ============================================================
scan-shift-slice    pass: 4 chains of 1,180 to 1,183 flops, 0 of 37,832 values wrong
scan-shift-top      pass: 3 chains of 2,486 and 2,487 flops on clk, 1 of 39 on
                    pclk, 0 of 59,992 values wrong
four-state          pass
targets             pass, 18 targets: utilization 56.0% and 55.4%, SLVT 6.9% and
                    9.9%, channels 11.88 um, no ``fakeram_256x64``
flat-timing         fail, as above
==================  ============================================================

6 Not run
=========

No ``make signoff`` from a clean checkout of the current commit has been
run, so the far-load step and the ECO fix have been judged only on the
partial runs of section 4. The top's ECO was not taken in r13, so its hold
and setup repair on the routed top was not judged. The rebuilt top of
section 4 was not filled, streamed or signed off.
