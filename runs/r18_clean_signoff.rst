=====================================================
r18 make signoff with ECOs made of threshold swaps
=====================================================

1 The run
=========

``make signoff THREADS=12`` was started in a fresh clone of commit 43e1756
with an empty build folder. Against r16 it brings hold repair at global
route on the route's parasitics (commit 8a76752), the slice's fanout limit
of 24 (358d729), the far-load repeaters (b72bf66), the slice's extra VSS
strap (d246ab7) and the bump pads (8ba2055). It was stopped three times
and taken up again in the same folder, where the stages whose inputs had
not changed were kept:

- after seven minutes of the slice's detailed route, to take the
  threshold-swap ECO (commit 11c18ad), with its later steps pulled in
  before the ECO stage ran (317bf17, and fb76852 for the top);
- after the slice's first ECO and fill, which had taken the wires off 339
  nets (section 2), to take the two-session ECO (4453e40);
- once more a minute later, during the slice's ECO, to run the top's late
  stages at 15 threads (``TOP_LATE_THREADS=15``), since three cores would
  stand idle beside the top's route.

Commit 7aa698a, which lets the ECO repair hold by slower thresholds, was
pulled in during the top's detailed route, before its ECO. None of the
top's earlier stages reads the files that it changes. The slice's ECO
stage reads them but was not run again, so r18's slice is that of commit
4453e40; r19 ran the new ECO on it. A trial of 7aa698a on r16's routed top
gave the figures of section 2, with no hold miss to repair.

Every slice stage ran at 12 threads, the top's synthesis, floorplan and
placement at 12 and its clock tree, routing and ECO at 15.

2 Threshold-swap ECO, judged on r16's routed databases
======================================================

The full ECO (``flow/eco.tcl``) repairs the routed database and then runs
the detailed router, whose passes restart its schedule and route the whole
level again. On r16's top it took setup from -108.8 ps to -22.9 ps, but its
ten passes left 143 router markers against the route's 68 and hold at
-10.4 ps at FF, where the reroute had moved a gated clock net, so it was
dropped; on the slice it has been off since r12.

The kit's RVT, LVT and SLVT cells of one size differ only in their implant
layers: a comparison of the three cell LEFs of the kit found outline, pins
and obstructions equal for all 212 cells. A threshold swap therefore needs
no new route, and the route's SPEF stays exact. ``flow/eco_vt.tcl`` does
only that:

- setup at SS by the resizer's threshold move, with sizing, buffering,
  cloning, pin swaps and the last-gasp pass turned off;
- a cell that the move gives another footprint takes its own footprint at
  the new threshold, and the repair runs again (at most three rounds);
- the driver of each pin over the slew limit at SS, and of each register
  clock pin over 55 ps, takes its SLVT cell; a set of swaps that leaves fast
  hold worse than before and failing is undone;
- instances, footprints, pins, nets and places are compared with the routed
  database, and any other change keeps the ECO from being taken;
- timing after the ECO is read on the route's SPEF.

Each trial read a copy of r16's ``route.odb`` and ``route.spef`` at two
threads. The figures below were read on the route's SPEF after the swaps.

=============================  =============  =============  =============  =============
Figure                         slice route    slice ECO      top route      top ECO
=============================  =============  =============  =============  =============
setup at SS                    -68.4 ps       met            -108.8 ps      met
setup endpoints failing        284            0              33             0
hold at FF                     7.9 ps         7.9 ps         5.1 ps         5.1 ps
hold at SS                     39.3 ps        26.4 ps        35.0 ps        32.6 ps
slew violations                138            129            46             41
register clock pins > 55 ps    (not counted)  21             10             4
threshold swaps                               100                           50
footprints restored                           6                             1
=============================  =============  =============  =============  =============

The first slice trial, without the footprint step, stopped on the stage's
own check::

  eco_vt: the repair made changes other than threshold swaps:
  hold7300: HB4xp67_ASAP7_75t_R became BUFx4_ASAP7_75t_SL; ...

With those six cells put back as HB4xp67_ASAP7_75t_R the slice reached
-36.5 ps. With each put in as HB4xp67_ASAP7_75t_SL, the second round found
no setup miss. Slice and top take this ECO from commits 11c18ad and
fb76852; ``SLICE_ECO=full`` and ``TOP_ECO=full`` select the full one, whose
router now runs the route stage's 20 passes.

That first form of the stage was wrong, and r18's first slice build showed
it. Its final summary gave hold -30.9 ps at FF from ``waymask[7]``, where
the ECO's figures had -5.5 ps; on the final SPEF the net behind the input
buffer carried 0.4 fF against 35.4 fF on the route's. A count of nets
without a wire found none in ``route.odb`` and 339 in ``eco.odb``: the
resizer's session takes the wires off every net that it marks for the
global router, which the full ECO's reroute had always put back, and the
stage's check compared connectivity but not wires. The run was stopped
before the slice's sign-off, and from commit 4453e40 the stage has two
sessions: ``flow/eco_vt.tcl`` chooses the swaps and writes them out, and
``flow/eco_vt_apply.tcl`` reads ``route.odb`` afresh, swaps the masters
with no resizer or router loaded, checks that no net lost its wire, and
reads the route's SPEF. On r18's routed slice it gave the same figures as
the first form (setup from -50.6 ps to met with 114 swaps) with no net
without a wire. The wire check has not yet been seen failing on a bad
input.

3 r16's remaining checks
========================

The project's scripts and the top's ``signoff run`` were run after r16, in
r16's clone, on its final databases; the top's final database is its routed
one, since its ECO was dropped.

=====================  ===========================================================
Script                 r16
=====================  ===========================================================
flat timing, func SS   fails: setup -108.8 ps in the top (243 endpoints), -103.9 ps
                       on crossings (19), -68.4 ps in each slice (273)
flat timing, func FF   passes: hold worst 5.1 ps (top), 21.2 ps (crossings),
                       10.7 ps (slices)
flat timing, shift     passes at SS and FF
scan shift             passes at both levels
four-state             passes
targets                all 18 pass
=====================  ===========================================================

The hold miss of r14's flat timing (-36.6 ps from ``u_slice0``'s
``evict_data`` into the queue SRAM) is gone.

The top's ``signoff run -j 3`` took 88 minutes and ended::

  SIGNOFF FAIL bayberry_slc (not signed off): 21 passed; failed: record;
  open: routing, ir, drc, lvs, slack, clocks, electrical, levels; not
  applicable: frozen, antenna, rebuilt, faults

The record check failed because the sign-off table still held r14's
figures. r16's top predates the bump pads (commit 8ba2055), so its IR
figure is that of one point a bump.

=============  ===============================================================
Check          r16 top (r14)
=============  ===============================================================
routing        68 markers (468), around (255 to 263, 238 to 243) um, in front
               of the queue SRAM's pin edge
drc            22 markers in six rules (128), at the same place
lvs            10 shorts (55)
slack          setup -108.8 ps at SS, ``u_evict.aw_row[4]`` to ``aw_line[0]``
               (29 endpoints; -64.9 ps); output setup -26.5 ps on
               ``dram_wdata`` (98; -27.6 ps); hold met (-26.6 ps)
clocks         one register clock pin at 89.4 ps of slew at TT,
               ``u_isp.g_return[2].u_fifo.read_sel``; port skew met (48.4 ps)
electrical     46 pins over 320 ps at SS, worst 375.7 ps (72, 509.4 ps)
ir             4.17% on VDD and 4.50% on VSS (4.18% and 4.51%)
levels         the slice says OPEN
=============  ===============================================================

The return FIFO's clock pin hangs on a far-load copy fed from 150 um away;
r18's top has the far-load repeaters of commit b72bf66, which at global
route brought that slew to 46.9 ps.

4 A placement trial: channel mouths kept sparse
===============================================

r16 and r17 left most of the slice's router markers in a 10 um square at
the top of the west channel's mouth (211 of r17's 305 markers between x 20
and 30 um, y 40 and 50 um), where 91 scan flops and some 170 AND and AND-OR gates stand
beside the pins of two banks. A trial held cells to a lower density in a
box over each of the eight channel mouths during global placement only
(``create_blockage -max_density``; the boxes must go before detailed
placement, whose row check fails on the end caps beside them). The
placer's density semantics emptied the boxes more than asked: at 15% they
held 4% of their area in cells (r18's placement: 28 to 29%), and the global
route's repair then stopped with ``GRT-0183`` (heap underflow in the maze
router) on one net. At 25% they held 7%, and global route gave setup
-15.3 ps, hold -14.3 ps at FF and 611 hold buffers, against -0.7 ps,
-1.0 ps and 453 in r18. It was not routed, for lack of free
cores beside the full run, so its effect on the markers is not known.

5 The slice
===========

Detailed route took 119 minutes. The router's markers after each pass
were::

  21247 7814 6716 2396 1735 1297 1197 1111 1028  929
    684  525  459  352  289  265  248  912  311  235
    208

=============================  ===========  ===========  ===========
Figure                         global route detailed     ECO
=============================  ===========  ===========  ===========
setup at SS                    -0.7 ps      -50.6 ps     +5.0 ps
setup endpoints failing        1            270          0
hold at SS                     12.3 ps      -8.6 ps      -8.6 ps
hold at FF                     -1.0 ps      -5.5 ps      -5.5 ps
slew violations                             27           13
hold buffers                   453          453          453
=============================  ===========  ===========  ===========

The ECO made 114 threshold swaps (5 of them drivers of pins over the slew
limit, 2 clock drivers) and left no net without a wire. Its ``signoff
run -j 12`` took 11 minutes and ended::

  SIGNOFF FAIL slc_slice (not signed off): 22 passed; failed: drc, record;
  open: routing, lvs, slack, clocks, electrical; not applicable: frozen,
  antenna, rebuilt, levels, faults

=============  ===============================================================
Check          r18 (r16, r17)
=============  ===============================================================
slack          setup met, +5.0 ps (-68.4 ps, -93.0 ps); hold -5.5 ps at SS,
               -4.2 ps at TT (1 endpoint) and -5.2 ps at FF (9), from input
               ports such as ``scan_in[2]`` through an LVT input buffer
ir             VDD 0.425%, VSS 0.303% (VSS 0.545%; 0.425% both)
routing        208 markers (208, 304): 118 between x 20 and 30 um and y 40
               and 50 um, at the west channel's mouth, and 62 at the next
               channel's (x 50 to 60 um)
lvs            15 shorts (34, 28)
drc            2 markers of M4.S.1 at (62.29, 50.47) um (8, none)
clocks         one register clock pin at 63.1 ps of slew at TT (20 at up to
               65.3 ps, 10 at up to 64.4 ps); port skew passes
electrical     13 pins over 320 ps at SS, worst 338.2 ps (127, 34)
record         the recorded setup figure was r16's; updated
=============  ===============================================================

The drc check failed because no pending row listed DRC markers after r17;
a row was added. The slice's hold misses start at input ports, and the ECO
as run in r18 repaired no hold.

.. image:: img/r18_slice_routed.png
   :width: 400

6 The top
=========

The top's synthesis, floorplan and placement ran at 12 threads, beside the
slice's ``signoff run``; its clock tree, global route, detailed route and
ECO at 15 threads. Detailed route took 121 minutes, and its markers after
each pass were::

  29003 10225 8792 4019 2697 1866 1526 1292 1142 1007
    603   353  277  223  204  164  128  133   96   56
     56

Unlike the slice's, the count did not jump in the 18th pass.

=============================  ===========  ===========  ===========
Figure                         tree         global route detailed
=============================  ===========  ===========  ===========
setup at SS                    -49.5 ps     -49.0 ps     -89.9 ps
setup endpoints failing        36           35           25
hold at FF                     -22.3 ps     -16.3 ps     -11.2 ps
hold endpoints failing         32           1            1
hold buffers                                701          701
router markers                                           56
=============================  ===========  ===========  ===========

After detailed route the worst setup path runs again inside the eviction
queue, from ``u_evict.aw_row[3]`` to ``u_evict.aw_line[1]``, as in r16,
and the only hold miss is an input port, ``cam_awburst[1]`` into
``u_camera.u_aw_skid.skid_data[0]``. The worst register clock pin has
60.0 ps of slew at SS; the return FIFO pin that had 89.4 ps in r16 no
longer leads.

The threshold-swap ECO (commit 7aa698a) took setup to met at +5.4 ps with
45 swaps (one footprint restored, 8 drivers of pins over the slew limit
and 2 clock drivers to SLVT), left no net without a wire, and brought the
slew violations from 53 to 44. It found no LVT or SLVT cell to slow on the
hold path from ``cam_awburst[1]``, which stays at -11.1 ps at FF. Fill,
the final database and GDS followed (final extraction: setup +4.1 ps, hold
-10.0 ps at FF on that one endpoint). The top's ``signoff run`` had
passed its first eleven checks and found 7 LVS shorts (r16: 10) when the
work was landed; its other checks had not ended, so the top's sign-off
figures stay r16's. The scripts beside it ended:

=====================  ===========================================================
Script                 r18 (r16)
=====================  ===========================================================
flat timing, func SS   fails: setup -27.5 ps in the top (33 endpoints), -30.1 ps on
                       crossings (12), slices met at +5.1 ps (-108.8, -103.9,
                       -68.4 ps); hold -11.4 ps in the top (4), -6.9 ps on
                       crossings (28)
flat timing, func FF   fails: hold -22.0 ps in the top (2), -7.6 ps on crossings
                       (45); slices met (r16: hold met)
flat timing, shift     fails on hold at SS (-12.6 ps top, -6.9 ps crossings) and
                       FF (-18.6 ps top, -7.6 ps crossings); setup met
scan shift             passes at both levels
four-state             passes
targets                all pass
ir-spread              fails: started before the top's sign-off power existed,
                       since the run's make read the order that commit 00aca1e
                       corrects
=====================  ===========================================================

The ECO repairs each level on its own timing model of the other, so flat
timing is where the crossings' hold shows: it moved from met in r16 to
-7.6 ps on 45 crossing endpoints, and the top's own hold misses in flat
timing (-22.0 ps) are larger than its level view's (-10.0 ps).

.. image:: img/r18_top_routed.png
   :width: 500

=============================  ===========  ===========
Figure                         detailed     ECO
=============================  ===========  ===========
setup at SS                    -89.9 ps     +5.4 ps
hold at FF                     -11.2 ps     -11.1 ps
hold at SS                     14.9 ps      14.9 ps
slew violations                53           44
register clock pins > 55 ps                 4
threshold swaps                             45
=============================  ===========  ===========

7 The top's sign-off run, completed
===================================

The top's ``signoff run -j 3`` was started again in r18's folder, on its
final database and GDS, without ``make``, so that no stage ran again. It
took 81 minutes, and ``make ir-spread`` 10 minutes after it. The command
was version 1.6d. It ended::

  SIGNOFF FAIL bayberry_slc (not signed off): 21 passed; failed: clocks,
  record; open: routing, ir, drc, lvs, slack, electrical, levels; not
  applicable: frozen, antenna, rebuilt, faults

The clocks check failed only because its pending row (r16's one pin at
89.4 ps) found nothing left to fail: every register clock pin is within
60 ps (worst 51.9 ps at TT) and port skew is 43.6 ps at SS against 46.9 ps
(``u_camera.u_aw_skid.skid_data[1]``). The record check failed on the
csv's r14 figures of area and setup.

=============  ===============================================================
Check          r18 top
=============  ===============================================================
routing        50 violations, 13 of them shorts, all between x = 249 and
               267 um and y = 231 and 245 um, among the header FIFO's
               registers (``u_evict.g_header``), their gated clock nets and
               VDD and VSS
drc            6 markers of M4.AUX.3 (M4 may not bend) in the same area
lvs            7 shorts in the same area
slack          setup met at +7.6 ps (``u_evict.aw_row[1]`` to
               ``aw_line[9]``), output setup +9.5 ps; hold -17.7 ps at FF and
               -0.3 ps at TT on one endpoint, ``cam_awburst[1]`` into
               ``u_camera.u_aw_skid.skid_data[0]`` (the flow's extraction gave
               -10.0 ps); crossing hold +14.9 ps at SS
electrical     44 pins over the 320 ps slew limit at SS, worst 393.4 ps at
               ``u_slice3/waymask[10]``: the last wire to the slice's pin is
               driven from some 150 um away
ir             3.75% on VDD and 3.97% on VSS against 2.5%, worst at each
               slice's centre (``u_slice2`` at 75.2, 76.1 um), where the
               check ties the slice's current; ``make ir-spread`` gives 1.01%
               and 0.97%
levels         the slice's run (r18's slice) fails
=============  ===============================================================

Version 1.6d of the command still ties a hardened slice's current to the
centres of its pin shapes, so the ``tool:`` row on the top's IR check
stands, with the project's own solve in its place.

The flow's extraction and the sign-off's differ by 7.7 ps on the one hold
path at FF (-10.0 against -17.7 ps); the setup figures agree within 4 ps.
