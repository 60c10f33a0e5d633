==========================================
r16 make signoff from a clean checkout
==========================================

``make signoff THREADS=8`` was started once in a fresh clone of commit
094d9b5 with an empty build folder, at 03:49 UTC. While the slice was in
detailed route, and before the top's synthesis began, the clone was moved
to commit 8f01f20, which changes only the top's RTL and the top's tree
stage (files that no slice stage reads), so the run is that of commit
8f01f20. Against r15 (commit f73709f) it brings:

- hold repair at global route keeps 40 ps of setup slack, as at the tree
  stage (commit 7407002, R-3);
- ``walk_done`` is registered where it enters ``u_waymask``, and the drain
  snapshot takes the registered in-flight count less the edge's B
  response (commit 7f85733, R-5);
- the top's tree stage balances the slice trunk and the register tree
  again on a trial global route (commit 8f01f20).

Later commits (the slice's extra VSS strap, the far-load repeaters, the
bump pads and the IR stand-in) are not in this run. Section 4 gives the
partial runs that judged the changes.

1 Slice
=======

The stage times and figures of the slice are listed below (slow corner for
setup, fast corner for hold).

================  ==========  ===========  ==========  ========  ============
Stage             Time        Setup WNS    Hold        Cells     Hold buffers
================  ==========  ===========  ==========  ========  ============
synth-slice       0.3 min                              26,117
floorplan-slice   0.4 min
place-slice       2.2 min
cts-slice         2.5 min     0.0 ps       +9.2 ps     29,025    422
grt-slice         5.3 min     -11.9 ps     +9.0 ps     29,368    697
route-slice       134.0 min   -68.4 ps     +7.9 ps     29,368    697
finish, gds       1.8 min     -68.4 ps     +7.9 ps     29,368    697
================  ==========  ===========  ==========  ========  ============

The slice took 147 minutes to GDS (r15: 131), 134 of them in detailed
route. The router's markers after each of its passes were::

  19732 6985 6138 2093 1622 1494 1334 1258 1064  946
    778  698  570  489  431  400  374 1322  374  310
    208

As in r15, the router's own schedule raised the count in its 18th pass.
The slice's ``signoff run`` took 9 minutes::

  SIGNOFF OPEN slc_slice (not signed off): 22 passed; open: routing, ir,
  drc, lvs, slack, clocks, electrical; not applicable: frozen, antenna,
  rebuilt, levels, faults

Every check that fails is listed in signoff/pending, so the verdict is OPEN.
The open checks are listed below.

=============  ===================================================================
Check          r16 (r15)
=============  ===================================================================
slack          setup -68.4 ps (278 endpoints, bank select to return data;
               -76.7 ps, 214), output setup -41.9 ps on ``evict_stream``
               (6; -47.7 ps on ``evict_mask``, 9), hold met (+4.9 ps at FF;
               +8.4 ps)
clocks         20 register clock pins at up to 65.3 ps of slew at TT
               (``u_data_banks.g_slot[1]``; 13 at 65.3 ps), port skew met
electrical     127 pins over 320 ps at SS, worst 394.2 ps (62, 353.2 ps)
routing        208 markers (249)
drc            8 markers in M4.S.2, M5.S.2 and V4.S.1-2-3 (6)
lvs            34 shorts (29)
ir             VSS 0.545% against 0.5% at the mask macro (same)
=============  ===================================================================

The worst setup path is shown below in short (SS, times in ps). The HB4
delay cell at the launching register's output is still there. The 40 ps
of setup margin did not keep it out, because at global route the path was
estimated with more slack than that. After detailed route, the 64-load net
of ``place4340`` took 224.5 ps of wire and that of ``place3795`` 140.8 ps::

  276.8 ^ u_data_banks.g_slot[1].row[6]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_R)
  468.7 v hold7457/Y (HB4xp67_ASAP7_75t_R)
  686.1 v place4340/Y (BUFx10_ASAP7_75t_L)
  910.5 v _23505_/Y (OA211x2_ASAP7_75t_R)
  971.0 ^ place3795/Y (BUFx6f_ASAP7_75t_L)
 1111.9 ^ _30976_/Y (AO32x1_ASAP7_75t_R)
 1182.1 ^ u_return.ret_data[117]$_DFF_P_/D (SDFHx1_ASAP7_75t_R)
 1113.8   data required time
  -68.4   slack (VIOLATED)

The worst slew pin, ``_31949_/A``, is one of 79 loads of the BUFx24
``place4409``, spread over some 15 by 25 um. Slew and the bank-select
paths both come from such wide nets, whose routed wires the global route
underestimates. The markers lie between y = 42 and 50 um, at the south
row's top edge near x = 24 um and x = 85 to 89 um.

.. image:: img/r16_slice_routed.png
   :width: 400

2 Top
=====

The top was built on the slice's final views. Its stages as far as they had
gone when the work was landed are listed below.

================  ==========  ===========  ==========  ========  ============
Stage             Time        Setup WNS    Hold        Cells     Hold buffers
================  ==========  ===========  ==========  ========  ============
synth-top         0.3 min                              29,936
slice-views       1.2 min
floorplan, pdn    3.0 min
place, repair     2.2 min
cts-top           10.3 min    -50.0 ps     -11.7 ps    39,068    615
grt-top           4.8 min     -47.8 ps     +6.3 ps     39,560    918
route-top         140.0 min   -108.8 ps    +5.1 ps     39,560    918
eco-top           running
================  ==========  ===========  ==========  ========  ============

The tree stage's second balance, on its trial route, found the slices'
registers 39.0 ps ahead of the top's register mean and took one register
delay stage off (+6.9 ps after). At global route the register mean is
616.8 ps, and setup is -47.8 ps against r15's -108.0 ps, hold met at both
corners against -27.6 ps, with 918 hold buffers against 1,167. The worst
setup path runs from ``u_isp.g_return[2].u_fifo.count[1]`` into
``u_slice3``'s ``ret_credit``, the registers behind the far-load copy of
section 4.1, whose clock pins see 148.9 ps of slew.

The router left 68 markers after 20 passes (r15: 86 after 16, r14: 468
after ten). Its counts after each pass were::

  29749 10263 8577 3655 2647 2171 1887 1664 1481 1256
    888   486  407  306  255  227  215  215  150   96
     68

On the route's extracted parasitics setup is -108.8 ps (33 endpoints) and
hold is met at both corners (+5.1 ps at FF). The worst setup path runs
inside the eviction queue, from ``u_evict.aw_row[4]`` to
``u_evict.aw_line[0]``, through weak cells whose outputs reach 130 to
250 ps of slew (the register's QN with eight loads at 252.3 ps, an INVx1
with seven at 202.0 ps, two BUFx2 with ten loads each), which global route
had not shown.

The top's routed database was also taken, in a folder of its own and
without the ECO, through the fill and GDS steps of the flow and a
``signoff run`` limited to the checks other than drc, function and record
(``--only lock,structure,placement,macros,grid,routing,antenna,power,ir,
lvs,corners,parasitics,slack,clocks,electrical,sdc,constrained,exceptions,
levels,goals``). When the work was landed, 40 minutes into that run,
structure, placement and grid had passed and lvs had found 10 shorts
(r14: 55), and the other checks had not ended. It ran outside the
checkout's folder, so it compared no locked limit.

.. image:: img/r16_top_routed.png
   :width: 400

3 What was not run
==================

The top's ECO was running when the work was landed, so its fill, GDS and
``signoff run``, flat timing, the scan shift simulations, the four-state
simulation and the target checks of ``make signoff`` have no result, and
the top's sign-off figures in the README remain those of r14.


4 Partial runs
==============

The changes below were judged in partial runs, each in a copy of the
repository with a build folder of its own, at two to four threads. None of
them is a sign-off figure.

4.1 Drain counters and the top's tree balance
---------------------------------------------

The top's flow of commit 7f85733 (``walk_done`` registered in
``u_waymask``, R-5) was run from synthesis to global route on r15's slice
views (run A). The drain counters left the worst paths. The worst setup
path at global route then ran from a return FIFO's ``count`` into the
slices' ``ret_credit`` (-98.9 ps), and the worst hold paths from
``u_slice2`` into the same FIFO's entries (-19.5 ps at SS). Both came from
the register tree. The tree stage had balanced it against the slices on
placement parasitics (slice registers at 636.9 ps, top registers at
638.0 ps), and on the global route's parasitics the top's register mean
stood at 663.8 ps, some 60 ps after the slices' registers.

Run B added a second balance at the end of the tree stage, on a trial
global route, which takes delay stages off the late side or adds them to
the early one until the two are within 13 ps. It took two of the seven
register delay stages off (-14.1 ps before, +12.9 ps after, slices minus
registers). The results are listed below.

=====  ==========  ===========  ===========  ===========  ============
Run    Stage       Setup WNS    Hold, SS     Hold, FF     Hold buffers
=====  ==========  ===========  ===========  ===========  ============
A      cts-top     -68.4 ps     +8.6 ps      -12.0 ps     646
A      grt-top     -98.9 ps     -19.5 ps     -8.5 ps      1,000
B      cts-top     -47.0 ps     +31.3 ps     -10.1 ps     646
B      grt-top     -44.6 ps     +29.6 ps     +5.0 ps      910
=====  ==========  ===========  ===========  ===========  ============

B's register mean at global route is 611.6 ps. Its worst setup path is
still the return FIFO's ``count`` into ``u_slice3`` (-44.6 ps). Those
registers lie at y = 100 um and hang from a level-5 tree buffer at
y = 251 um through the far-load copy ``clkbuf_far_5``, which its 60 um
bound held 125 um from them, so their clock pins saw 148.9 ps of slew and
came 127 ps after the register mean. B went into commit 8f01f20 and into
the top of r16.

Run C fed each far-load copy through repeaters at most the far distance
apart and placed it among its loads. The worst register clock slew fell
to 46.9 ps, and the FIFO's registers came 10 ps later than in B, so setup
was -50.7 ps and hold at FF -7.3 ps (one endpoint). The change went into
commit b72bf66 for the slew, and is not in r16. The latency of those
registers needs a nearer feed in the tree.

4.2 Slice clock clusters
------------------------

r16's placed slice was taken through the tree and global route with the
tree builder's clusters held to 16 sinks and 30 um, and the far-load
repeaters of run C. The results are listed below against r16's own
stages.

=========  ===========  ===========  ============  ============  ============
Run        Setup WNS    Hold, FF     Hold          Register      Worst reg.
           at GRT       at GRT       buffers       skew at GRT   clock slew
=========  ===========  ===========  ============  ============  ============
r16        -11.9 ps     +9.0 ps      697           74.2 ps       70.6 ps
clusters   -25.5 ps     -3.5 ps      570           51.9 ps       70.6 ps
=========  ===========  ===========  ============  ============  ============

The worst register clock slew is on ``u_data_banks.g_slot[1]``'s gated
branch, whose leaf drives 13 registers over 25 um beside the banks, and
the cluster limits did not change it. They cost setup and hold, so they
were not taken.

4.3 Slice VSS drop
------------------

On a copy of r15's routed slice, the IR check was run with the grid
changed (``signoff run --only power,ir``). The check feeds each macro
rail's current at the rail's middle. At the mask macro that point lay
0.38 um of M4 from the nearest VSS strap's via: the M4 stub (1.91 ohm at
0.59 mA) gave 1.13 mV and the two-cut V4 (5.9 ohm at 0.455 mA) 2.69 mV,
3.82 mV in all. The VDD strap lay 0.185 um from its feed point. The
variants are listed below.

==========================================  ========  ========  ===============
Grid                                        VSS       VDD       Via stacks at
                                                                bank pin edges
==========================================  ========  ========  ===============
r15                                         0.545%    0.425%    2,237
M5 offset 1.781 um                          0.425%    0.425%    2,360
M5 offset 1.877 um                          0.425%    0.425%    2,499
one more VSS strap over the column centre   0.362%    0.425%    2,237
==========================================  ========  ========  ===============

The offsets add via stacks at the bank pin edges where the router's
markers are, so the extra strap was taken (commit d246ab7). It is not in
r16.

4.4 Top bumps
-------------

The top's IR check was run on a copy of an earlier top database whose grid
was rebuilt with the current power grid script, with r14's power
(555.1 mW). With one point a bump it gave r14's figures, 4.18% on VDD and
4.51% on VSS. With each bump fed at points 2 um apart along the M9 straps
under a 16 um pad, it gave 3.76% and 4.01%. The top's own cells within
6 um of a slice saw 0.56% to 1.04%, and the worst top cell 1.18%. About 3
points of the drop lie between each slice's edge and the node where the
check ties its current: 124 of u_slice0's 192 mA on VDD enter its M5 pins
through the vias of the one row on its centre line. The pad model went
into commit 8ba2055, and is not in r16.

4.5 IR stand-in
---------------

``scripts/ir_spread.tcl`` was changed to read the flow's own database, the
project's bump points, a top sign-off run's ``power/instances.tsv``, the
slice's own workload power and the limits' macro powers, with M8 and M9 at
0.338 and 0.356 ohm a square from the kit's extraction rules. On the
database of section 4.4 (pad model) it gave 1.01% on VDD (7.06 mV, at the
queue SRAM ``u_ram_beat1``) and 0.97% on VSS, and 0.82% and 0.77% inside
the slices. With the hot-slice case (``tests/cases/ir_spread_hot_slice.tcl``)
it failed at 8.14% and 7.60%, and each of seven broken inputs stopped it
with exit 1. It runs in ``make signoff`` from commit 303fcb1 on.

4.6 Far loads fed from a nearer buffer
--------------------------------------

A variant of the far-load step first looked for a clock buffer of the same
gate's branch within the far distance of the loads, whose output came no
later than the driver's and at most 20 ps earlier, and hung the loads on
it. On the top (run C's flow) it moved two groups to a level-4 buffer, but
found none for the return FIFO's registers. Setup at global route was
-51.7 ps and hold at FF -17.4 ps, against -50.7 ps and -7.3 ps without it,
so it was not taken.

4.7 Hold repair on the route's parasitics
-----------------------------------------

On r16's routed slice, the HB4 cell at the worst path's launching register
(``hold7457``) serves a hold path into an SRAM's ``addr_in[6]``, which the
SRAM wants held 50 ps. With the cell that path has 62.1 ps of hold slack at
FF, and the cell gives 36.9 ps there, so the layout would meet hold without
it. The cell is not in the tree stage's database. Global route's hold repair
put it in while data nets were timed on placement parasitics, which give
shorter data paths than the route does.

Global route was run again from r16's tree databases with the data nets
timed on the route's own parasitics for hold repair, read back from its
SPEF so that no net is routed again during the repair. The results are
listed below.

=====================  ===========  ===========  ===========  ============
Run                    Setup WNS    Setup TNS    Hold, FF     Hold buffers
=====================  ===========  ===========  ===========  ============
slice, r16             -11.9 ps     -49.1 ps     +9.0 ps      697
slice, route SPEF      -5.0 ps      -5.0 ps      +2.3 ps      464
top, r16               -47.8 ps     -271.3 ps    +6.3 ps      918
top, route SPEF        -47.8 ps     -119.4 ps    -3.9 ps      653
=====================  ===========  ===========  ===========  ============

No hold cell is left at the bank-select register. The change went into
commit 8a76752. It has not been routed yet.

4.8 Fanout limit in the slice's repair
--------------------------------------

The slice's worst slew pins and its worst path's long wires are on nets of
64 to 112 loads that placement repair built (``place4409``, 79 loads,
``place4340``, 64). r16's floorplan database was taken through placement,
the tree, global route and a detailed route of 12 passes with a fanout
limit of 24 set for repair at each stage. The routed figures, on the route
stage's extracted parasitics, are listed below against r16's route. Slew is
counted by ``report_check_types -max_slew`` against 320 ps on both routes.

==============  ===========  ============  ==========  ============  =========
Run             Setup WNS    Setup TNS     Hold, FF    Slew pins     Markers
==============  ===========  ============  ==========  ============  =========
r16             -68.4 ps     -4,824.7 ps   +7.9 ps     138, 434 ps   570 (12)
fanout 24       -52.1 ps     -1,886.4 ps   -6.1 ps     23, 372 ps    525 (12)
==============  ===========  ============  ==========  ============  =========

The probe has 30,001 cells against 29,368. It misses hold at FF on five
endpoints, which r16 met. It was run before commit 8a76752, so how the two
changes act together is not yet known. The limit went
into commit 358d729 for the slice only.
