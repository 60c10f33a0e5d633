==========================================
r15 make signoff from a clean checkout
==========================================

``make signoff THREADS=8`` was started once in a fresh clone of commit
f73709f with an empty build folder, at 22:57 UTC. Against r14 (commit
2460d79) it brings the changes that the partial runs of section 4 judged:

- the slice's banks face each other across their pin channels, pairs back
  to back (R-2);
- the kit's delay cells ``HB1xp67`` to ``HB4xp67`` are free for hold repair
  at both levels (R-3);
- the top's slice trunk runs through one buffer at the centre of the four
  clock pins, and the queue SRAMs are clocked two tree levels above the
  register leaves beside them (R-4, R-5);
- a far-load copy stands no further than the far distance from its feed
  (R-9), and repair_design at global route keeps 20% of slew and load in
  hand (R-8);
- detailed route runs up to 20 passes (R-1), and the ECO takes an
  incremental global route with up to 20 overflow (R-7).

The slice reached GDS and its ``signoff run`` ended. The top was still in
its flow when the work was landed, so it has no sign-off figure from this
run, and flat timing, the scan shift simulations, the four-state
simulation and the target checks had not run. Section 2 gives the top's
stages as far as they had gone.

1 Slice
=======

The stage times and figures of the slice are listed below (slow corner for
setup, fast corner for hold).

================  ==========  ===========  ==========  ========  ============
Stage             Time        Setup WNS    Hold        Cells     Hold buffers
================  ==========  ===========  ==========  ========  ============
synth-slice       0.4 min                              26,117
floorplan-slice   0.5 min
place-slice       2.3 min
cts-slice         2.3 min     0.0 ps       +9.2 ps     29,025    422
grt-slice         5.2 min     -24.8 ps     +9.1 ps     29,562    894
route-slice       119.0 min   -76.7 ps     +9.9 ps     29,562    894
finish, gds       1.7 min     -76.7 ps     +9.9 ps     29,562    894
================  ==========  ===========  ==========  ========  ============

The slice took 131 minutes to GDS (r14: 63.5), 119 of them in detailed
route. The router's markers after each of its 20 passes were::

  20392 7494 6376 2246 1615 1242 1146 1076 1013 969
    750  610  580  550  499  461  398  985  439  287

and 249 were left after its last check (r14: 2,318 after ten passes). The
router's own schedule raised the count in pass 17, and passes 12 to 18 took
6 to 16 minutes each with two to three threads busy. The slice's ECO does
not run in ``make signoff``.

The slice's ``signoff run`` took 9 minutes::

  SIGNOFF FAIL slc_slice (not signed off): 21 passed; failed: record;
  open: routing, ir, drc, lvs, slack, clocks, electrical; not applicable:
  frozen, antenna, rebuilt, levels, faults

Record failed because runs/signoff.csv held r14's figures. It now holds
r15's. The open checks are listed below.

=============  ===================================================================
Check          r15 (r14)
=============  ===================================================================
slack          setup -76.7 ps (214 endpoints, bank select to return data;
               -74.3 ps), output setup -47.7 ps on ``evict_mask`` (9;
               -59.6 ps on ``evict_data``), hold met (-15.0 ps at FF)
clocks         13 register clock pins at up to 65.3 ps of slew at TT
               (``u_evict.high_beat``; 2 at 64.7 ps), port skew met (55.4 ps)
electrical     62 pins over 320 ps at SS, worst 353.2 ps (161, 402.2 ps)
routing        249 markers (2,324)
drc            6 markers in M4.S.2 and V4.S.1-2-3 (173)
lvs            29 shorts (102)
ir             VSS 0.545% against 0.5% at the mask macro (same)
=============  ===================================================================

The worst setup path is shown below in short, from the route stage's report
(SS, times in ps). The launching bank-select register hangs behind the
slot's clock gate and a delay buffer that the tree builder put ahead of
it, so its clock comes 55 ps after that of the capturing return register.
An HB4 delay cell that hold repair at global route put at the register's
output, ahead of its seven loads, takes 112.6 ps::

  275.7 ^ u_data_banks.g_slot[1].row[6]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_R)
  468.2 v hold7476/Y (HB4xp67_ASAP7_75t_R)
  883.2 v _25241_/Y (AOI21x1_ASAP7_75t_R)
 1172.8 v u_return.ret_data[248]$_DFF_P_/D (SDFHx1_ASAP7_75t_R)
 1158.2 ^ u_return.ret_data[248]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_R)
 1096.1   data required time
  -76.7   slack (VIOLATED)

The hold cell came from the hold repair at global route, which unlike the
tree stage's kept no setup margin. It keeps 40 ps from commit 7407002 on,
which no full run has used yet. Of the 249 markers, 220 lie between
y = 40 and 50 um, at the south row's top edge, 91 of them at x = 20 to
30 um and 133 at x = 80 to 90 um, at the pin edges of the west banks of
pairs 0 and 2.

.. image:: img/r15_slice_routed.png
   :width: 400

2 Top
=====

The top was built on the slice's final views. Its stages as far as they had
gone when the work was landed are listed below.

================  ==========  ===========  ==========  ========  ============
Stage             Time        Setup WNS    Hold        Cells     Hold buffers
================  ==========  ===========  ==========  ========  ============
synth-top         0.3 min                              29,920
slice-views       1.2 min
floorplan, pdn    2.8 min
place, repair     2.3 min
cts-top           9.3 min     -34.1 ps     +9.5 ps     39,091    746
grt-top           6.5 min     -108.0 ps    -27.6 ps    39,749    1,167
route-top         running
================  ==========  ===========  ==========  ========  ============

Against r14 (cts-top -114.6 ps and 3,063 hold buffers, grt-top -145.2 ps,
-38.8 ps and 4,195), the central slice trunk and the earlier queue SRAM
clocks took three quarters of the hold buffers away. The worst setup path at
global route runs from ``u_slice3``'s ``walk_done`` into
``u_evict.drain_count`` (-108.0 ps), as in the partial run TT of section
4.2. The worst hold misses at global route are input ports into
``u_camera.u_aw_skid`` (-27.6 ps from ``cam_awaddr[1]``), the registers of
r14's port-skew miss. The router's markers after its first sixteen passes
were::

  27619 9555 7594 2909 2083 1630 1316 1219 1008 744
    412  258  232  137   97   86

(r14: 504 after ten passes). Passes 14 and 15 took about ten minutes each.
The ECO, fill, GDS, the top's ``signoff run``, flat timing, the scan shift
simulations, the four-state simulation and the target checks had not run
when the work was landed, so the top's sign-off figures remain those of
r14.

3 What was not run
==================

Of ``make signoff``, only the slice's build and ``signoff run`` ended
before the work was landed. Flat timing, the scan shift simulations, the
four-state simulation, the target checks and the top's ``signoff run`` of
this commit have no result. ``make ci`` passed all 12 steps on clean clones
of commits f73709f and 11ecb7f.


4 Partial runs before the full run
==================================

The changes of commit f73709f were judged first in partial runs, each in a
copy of the repository with a build folder of its own, at four threads
(two for T0 and T1). None of them is a sign-off figure.

4.1 Slice pin and channel plan
------------------------------

In r14, 1,689 of the slice's 2,324 router markers lay at the south bank
row's top edge, at the pin edges of lane 0's west bank (x 10 to 20 um) and
of the first inner channel (x 30 to 40 um), where the banks' clock, enable
and address pins meet the nets that turn from the channels into the
street. Three plans were taken from placement through global route, and
two of them into detailed route, from the flow of commit 1e7c633 (the
kit's HB cells free for hold repair):

- S1: the two banks of a pair face each other across their pin channel,
  pairs back to back, so that no bank pin faces the west channel or the
  core's east edge, and the east channel is given to the pin channels;
- S2: every port in one band beside the street, 805 pins alternating
  between M4 and M2 tracks, banks as in r14;
- S3: both.

The results at global route (after repair) are listed below.

=====  ===========  ===========  ============  ============  ===========
Plan   Setup WNS    Setup WNS    Hold, FF      Hold          Cells
       before       after                      buffers
       repair       repair
=====  ===========  ===========  ============  ============  ===========
r14    not kept     -22.1 ps     -11.7 ps      2,358         31,216
S1     -111.7 ps    -14.7 ps     +8.7 ps       737           29,382
S2     -204.0 ps    not reached  not reached   not reached
S3     -155.8 ps    -15.6 ps     -23.5 ps      986           29,834
=====  ===========  ===========  ============  ============  ===========

S2's setup repair at global route had not ended after 18 minutes and was
stopped. S3 stopped at the route gate on hold (eight input ports into
their registers, worst ``wr_data[124]``), and its detailed route was
started by hand on the saved database. The router's markers after each
pass are listed below.

=====  ========  ========  ========  ========  ========  ========
Pass   0         1         2         3         4         9
=====  ========  ========  ========  ========  ========  ========
r13    25,998    11,982    10,279    5,007     4,244     2,414
S1     20,225    7,320     6,790     2,825     1,981     1,069
S3     24,583    10,132    9,264     stopped
=====  ========  ========  ========  ========  ========  ========

S1 passes 5 to 8 gave 1,643, 1,439, 1,356 and 1,169 markers, in two to
three minutes each. The pin band of S2 and S3 brings every port net into
the street at its west end, beside the port registers, and cost setup
before repair as well as routing. S1 was taken into the flow.

4.2 Top clock tree
------------------

Two tree stages were run from the r14 top's saved placement with the same
slice views (those of an earlier slice build, so that the figures compare
with each other and not with r14): T0 with the tree of commit 1e7c633, and
T1 with three changes:

- the slices' trunk runs from the port to one buffer at the centre of the
  four clock pins and from there to one buffer beside each pin, where r14
  drove each pin's buffer from the port, so that ``u_slice3``'s branch was
  some 220 um longer than ``u_slice0``'s;
- the queue SRAMs' clock buffers are fed two tree levels above the leaves
  of the registers beside them;
- a far-load copy stands no further than the far distance from the buffer
  that feeds it (the r14 port-skew miss sat behind a copy with an 84 um
  input wire).

The results after the tree and repair, on placement parasitics, are listed
below.

=====  ===========  ==============  ===========  ============
Run    Setup WNS    Setup TNS       Hold, FF     Hold buffers
=====  ===========  ==============  ===========  ============
T0     -55.8 ps     -4,285.0 ps     +9.5 ps      1,219
T1     -7.6 ps      -37.9 ps        -25.9 ps     742
=====  ===========  ==============  ===========  ============

T1's hold misses are five input ports into ``u_camera.u_aw_skid``, which
hold repair at global route takes up. Both runs stopped at global route
with RSZ-0090 on the slices' ``scan_en`` pins, whose earlier view gave
them 6.4 pF.

T1's flow was then run from synthesis to global route on slice views
written from S1's global-route database (TT). The results are listed
below against r14.

======  ===========  ===========  ===========  ============
Run     Stage        Setup WNS    Hold, FF     Hold buffers
======  ===========  ===========  ===========  ============
r14     cts-top      -114.6 ps    +9.3 ps      3,063
TT      cts-top      -40.8 ps     +9.5 ps      733
r14     grt-top      -145.2 ps    -38.8 ps     4,195
TT      grt-top      -105.1 ps    -17.8 ps     1,131
======  ===========  ===========  ===========  ============

TT's worst setup path at global route runs from ``u_slice3``'s
``walk_done`` (502.7 ps after its clock pin in the slice's view) through
three wire repeaters of 101.8, 144.5 and 27.1 ps and the drain counter's
four-slice reduction into ``u_evict.drain_count``.

TT's route, with up to 20 passes, left 63 router markers (r14: 468 after
ten). The router's counts after each pass were::

  28158 9990 7808 2623 1852 1397 1184 1082 880 696
    486  334  211  127  101   99   94   94   66   64

On its extracted parasitics setup was -68.0 ps (189 endpoints) and hold
-13.8 ps at SS and -12.1 ps at FF (28 endpoints), with 1,131 hold buffers.
The worst hold paths now run from ``u_slice0`` into the ISP return FIFO
(``u_isp.g_return[0].u_fifo``), and none ends at a queue SRAM. TT's ECO
had not ended when the work was landed.

4.3 ECO on a routed slice
-------------------------

The ECO script of commit f73709f was run at two threads on an earlier
routed slice (2,407 router markers), from a build of the r13 flow. Its
repairs changed 757 nets, and the incremental global route ended with no
overflow, so the ECO went on to the detailed router. The router first
stopped with DRT-1231 on ``scan_en`` (4,740 pins), whose wires the script
removed, and then gave 16,867, 6,016, 5,346, 4,187, 3,901, 3,703 and 3,518
markers in its first seven passes, when it was stopped. The router routes
every net again in its first passes, so an ECO reroute costs as much as the
route stage and ends above the route's count unless it runs as long. The
ECO is therefore not yet a small step (R-7 stays open).

4.4 Gated branches of the slice tree
------------------------------------

A step that delays a clock gate's branch when its registers are clocked
more than 15 ps ahead of the register mean was tried on r15's placed slice.
At the tree stage no gate qualified. On r15's routed slice, with its
extracted parasitics, the ten gates' register means lie between 241.5 and
274.0 ps against a register mean of 254.1 ps (the return registers' gate
at 241.5 ps). The 55 ps between the worst path's launching and capturing
registers therefore lies within the branches, between their leaves, and
the step was not taken into the flow.
