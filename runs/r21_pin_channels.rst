=====================================================================
r21 pin channels, held-back route capacity and the routed trunk
=====================================================================

1 Where r19's router markers stood
==================================

r19's slice (r18's route) kept 208 router markers. 118 of them lie between
x 20 and 30 um and y 40 and 50 um, 93 of those in one area of about 1 by
1.5 um at the top corner of the pin edge of
``u_data_banks.g_group[2].g_macro[0]``, the first bank of the south row,
and 62 lie between x 50 and 60 um at the next pair's first bank. They
name the banks' read-data nets and the nets of cells placed in and above
the channels, mostly as shorts and end-of-line spacing on M2 to M5.

The pin channels held much more than their banks' logic. The vertical
wires that crossed each channel's row edge were counted in r19's DEF:

===========================  ===========  ===========  =============
Channel (south row)          M3 wires     M5 wires     Cells inside
===========================  ===========  ===========  =============
first (x 23.7 to 37.7 um)    299          222          939
second (x 54.4 to 68.4 um)   268          160          1,529
third (x 85.2 to 99.2 um)    293          178          not counted
===========================  ===========  ===========  =============

Two banks bring 154 pins into a channel. The first channel held 157 of the
return buffer's data registers and 53 of the eviction's high-beat
registers, and the second 217 registers of the pending table with some
1,250 gates. Each of their nets that reaches the street crosses the
mouth, where M3 ran at 77% and M5 at about 89% of the tracks that the
power straps leave.

Global route saw none of this. It counts every track and found 28% use
and no overflow. A global route alone, with M2 and M3 held back by 30%,
M4 by 20% and M5 by 10%, on r19's clock-tree database overflowed on 343
gcell edges, among them the two channel mouths where the markers stood
and the mouth of the north row's third channel.

2 Trial: channels kept for their banks
======================================

The slice was placed again from r19's synthesis with a box over each of
the eight pin channels that holds the global placer to 25% of its area
(``create_blockage -max_density``, removed before detailed placement).
The placer emptied them further than asked. The share of each area taken
by cells after placement was:

=================================  ===========  ===========
Area                               r19          trial
=================================  ===========  ===========
first south channel, below 38 um   26%          7%
second south channel               34%          7%
west strip                         38%          50%
street                             33%          39%
=================================  ===========  ===========

With every track counted, the global route of this placement stopped with
``GRT-0183`` (heap underflow in the maze router on
``clknet_5_0__leaf_clk_regs``) during its last congestion iterations. With
the held-back capacity above it had no overflow, on the first route and on
both routes after repair. Its gate to detailed route then stopped the
stage at setup -56.6 ps and hold -33.1 ps at FF, with a bank's clock
behind a far-load copy that the estimate gave 87 ps. The detailed route
was run by hand from that database, at 7 threads:

  14252 3349 2722 176 7 1 1 0

It took 20 minutes and left no marker (r18: 208 after 21 passes and 119
minutes). The routed figures and those of the threshold-swap ECO were:

=============================  ============  ===========  ===========
Figure                         global route  detailed     ECO
=============================  ============  ===========  ===========
setup at SS                    -56.6 ps      -64.0 ps     -16.4 ps
setup endpoints failing        342           81           2
hold at FF                     -33.1 ps      -6.4 ps      -6.4 ps
slew violations                              33           25
clock pins over 55 ps                                     12
router markers                               0
=============================  ============  ===========  ===========

Setup after the ECO misses on ``evict_valid``, whose register stands some
200 um of wire from its pin. The slew misses are scan-enable pins of the
return buffer (up to 529 ps), which repair at global route passes over
because scan_en is held by case analysis, and the clock misses are
bank-data registers of one slot 35 to 55 um from their leaf buffer, which
the far-load step had left in place.

3 Trial: routability placement on the held-back route
=====================================================

A second trial gave the placer's routability mode the same held-back
capacity through the global router (``-routability_use_grt``). It cut the
overflowing tiles from 816 to under 190 in six passes. The repair that
follows placement then stopped with a segmentation fault in
``dpl::Opendp::pointOffMacro``, and with the global placement in a
session of its own, the placer's timing-driven repair stopped with a
floating-point exception. The trial was dropped.

4 Top: the trunk on routed parasitics
=====================================

The top balances the slices' trunk against its register tree on a trial
global route. On r20's final top the slices' clock pins came 44 to 55 ps
earlier than at global route, and the top's register mean 8.6 ps earlier:

======================================  ============  ============
Arrival at SS                           global route  final
======================================  ============  ============
``clkbuf_slice_root/Y`` to centre A     167.7 ps      152.9 ps
``clkbuf_slice_centre`` A to Y          44.9 ps       34.3 ps
centre Y to ``u_slice0/clk``            125.4 ps      115.1 ps
slices minus register mean              +15.8 ps      -22.6 ps
======================================  ============  ============

``clknet_slice_centre`` is 110 um of M4 in one straight run in both; the
estimate gives it 21.3 fF, the extraction 13.0 fF. The threshold-swap ECO
now takes the trunk's cells one threshold step at a time while that
brings the worst slice's gap to the register mean closer to zero (commit
0a95a13). On a copy of r20's route with the current SDC (slice views
derated early by 0.88) it made two swaps:

=============================  ===========  ===========  ===========
Figure                         route        r20 ECO      ECO with
                                                         trunk step
=============================  ===========  ===========  ===========
worst slice gap                -28.8 ps                  -6.2 ps
setup at SS                    -95.1 ps     -10.9 ps     -11.0 ps
hold at SS                     -22.0 ps     +2.3 ps      -1.1 ps
hold at FF                     -10.1 ps     -6.0 ps      -6.0 ps
hold endpoints failing         381          2            7
=============================  ===========  ===========  ===========

The route column is read with the current SDC, whose early derate shows
the crossing hold misses that r20's own ECO did not see. The same commit
makes a far-load move at the tree stage gain 15 ps on the estimate: the
move that cost r20's AW skid registers 64.9 ps had gained 5.6 ps.

5 Trial: the top at 45%
=======================

The top was placed again at a target density of 45% in place of 60%, on
r19's slice, with the SDC's early derate on the slice views. At
placement, the header FIFO's area (x 240 to 262 um, y 238 to 252 um) held
40% of its area in cells (r20: 50%, and 66% on the final layout). The
global route gave setup -45.9 ps, hold +2.6 ps at FF and 1,140 hold
buffers (r20: -36.1 ps, +1.9 ps and 669). The detailed route, at 6
threads, left these markers after each pass before it was stopped to free
the cores for r21's full run:

  22442 5014 3260 282 79 56 45 29 25 20

r20 had 2,509 after five passes and 50 after 21.

6 First full run, stopped at the slice's gate
=============================================

``make signoff THREADS=12 TOP_LATE_THREADS=15`` was started in a fresh
clone of commit 8d084cd, which held the channel boxes, the held-back
capacity, the top's 45% and commit 0a95a13. Its slice placement matched
the trial's cell for cell. The global route stopped at its gate, with
setup -241.6 ps and hold -31.1 ps at FF. The repair after the first route
had reached +4.3 ps, but each route after repair is a fresh one, and on
the held-back capacity the second took a pending-table path round the
west strip (an inverter with 215.5 ps on its input wire), giving -246.9 ps,
and the third -241.6 ps:

======================================  ============  ============
Setup at SS after each step             r21 run       trial with
                                                      scan-enable repair
======================================  ============  ============
first route, before repair              -286.3 ps     -286.3 ps
after repair                            +4.3 ps       +4.3 ps
second route (fresh)                    -246.9 ps     -101.4 ps
after repair                            -65.3 ps      -44.0 ps
third route (fresh), at the gate        -241.6 ps     -52.2 ps
======================================  ============  ============

The second column is a trial from the same placement with the
scan-enable repair added, its tree and global route run at 3 threads. The
first repair ended alike in both, and the fresh routes then went
different ways.

7 Trial: incremental routes after repair
========================================

The same global route was run on the stopped run's tree database with the
routes after repair made incremental (``global_route -start_incremental``
before each repair, ``-end_incremental`` after legalization), at 6
threads, in about 10 minutes:

======================================  ============
Figure                                  incremental
======================================  ============
after the first repair                  +4.3 ps
second route                            -119.9 ps
after repair                            -66.7 ps
at the gate: setup at SS                -66.6 ps, one endpoint (``evict_mask[0]``)
at the gate: hold at FF                 +10.5 ps
hold finish                             42 delay cells
======================================  ============

Commit e618388 takes this for the slice (``GRT_INCREMENTAL``), with the
scan-enable repair and a far-load move that mends clock slew. It was not
routed before the second full run started.

8 Second full run: the slice
============================

``make signoff THREADS=12 TOP_LATE_THREADS=15`` was started at 23:04 UTC
in a fresh clone of commit e618388 with an empty build folder. The slice
reached GDS in 35 minutes, 17 of them in detailed route, whose markers
after each pass were::

  13825 3210 2845 95 22 21 13 13 4 1 0

=============================  ============  ===========  ===========
Figure                         global route  detailed     ECO
=============================  ============  ===========  ===========
setup at SS                    -12.4 ps      -8.9 ps      -8.7 ps
setup endpoints failing        13            13           10
hold at FF                     +10.3 ps      +2.7 ps      +2.7 ps
slew violations                              17           11
router markers                               0
=============================  ============  ===========  ===========

The placement matched the trial's. The tree stage moved five groups of
far loads, two of them for slew (the eviction's header clock and eight
bank-data registers), and the global route's hold finish added 10 delay
cells. The ECO's 14 threshold swaps left the setup miss on
``waymask_load`` into ``u_set_pipe.waymask_q``, an input that crosses the
slice from its west pins to the set pipeline.

The slice's ``signoff run -j 12`` ended::

  SIGNOFF FAIL slc_slice (not signed off): 22 passed; failed: routing,
  drc, lvs, record; open: slack, clocks, electrical; not applicable:
  frozen, antenna, rebuilt, levels, faults

Routing, DRC and LVS failed only because their pending rows no longer
described a miss: the check found no routing violation, no short, no open
and no DRC marker. The rows were removed, and the recorded figures were
updated. The open checks against r18 and r19:

=============  ===============================================================
Check          r21 (r18, r19)
=============  ===============================================================
routing        no violation (208 markers, 15 shorts)
drc            no marker (2)
lvs            no short (15)
slack          setup between registers met (+5.5 ps); output setup -13.5 ps
               at SS on 12 of 567 outputs (``evict_way[1]``); hold -13.1 ps
               at FF on 46 endpoints from inputs (``evict_done_row[0]`` into
               ``u_pending.done_row[0]``) (r19: met, and -1.3 ps at FF)
clocks         3 register clock pins at up to 63.8 ps of slew at TT (one at
               63.1 ps); port skew met (29.7 ps)
electrical     11 pins over 320 ps at SS, worst 448.4 ps at
               ``u_evict.evict_data[110]/D`` (13, worst 338.2 ps)
ir             VDD 0.425%, VSS 0.305% (0.425%, 0.303%)
=============  ===============================================================

The flow's own timing of the final database gave hold +2.7 ps at FF,
where the check gives -13.1 ps. The check times each input from the clock
pin of one reference register (``u_return.entry_data[683]``), which at FF
is clocked 13.4 ps before the register mean, and ``u_pending.done_row[0]``
is clocked 56.8 ps after that register. The three clock pins over 60 ps
lie in the fourth south channel and take their clock from a leaf buffer in
the third. The bank between them blocks M4, so their clock wire runs up to
the street and back, which the tree stage's estimate, a straight 36 um
with 35.2 ps of slew, did not see, and the move was not taken.

.. image:: img/r21_slice_routed.png
   :width: 400

9 Trial: far loads across a bank
================================

A trial from r21's placed slice let the tree stage's far-load step reckon
the wire round any bank between a leaf buffer and its loads (up to the
street and back, where the slice has no layer that crosses a bank), take
such loads as far, and move them unless the move leaves them 15 ps later.
It moved 18 groups against r21's five, and routed to no marker in six
passes:

=============================  ===========  ===========
Figure after detailed route    r21          trial
=============================  ===========  ===========
setup at SS                    -8.9 ps      -57.2 ps
hold at FF                     +2.7 ps      -5.6 ps
clock pins over 55 ps          4            0
=============================  ===========  ===========

It mended the clock slew and cost setup and hold, and it was not taken.

10 Second full run: the top
===========================

The top followed the slice's GDS at 23:39, with its synthesis, floorplan
and placement at 4 threads and the later stages at 15. Placed at 45%, it
reached GDS at 00:54. On its final layout the header FIFO's area (x 240
to 262 um, y 238 to 252 um) holds 41% of its area in cells (r20: 66%). Its detailed route took 30 minutes, and its markers
after each pass were::

  22122 5150 3474 266 128 54 52 29 29 0

=============================  ============  ===========  ===========
Figure                         global route  detailed     ECO
=============================  ============  ===========  ===========
setup at SS                    -79.2 ps      -83.2 ps     -26.8 ps
setup endpoints failing        53            46           18
hold at FF                     -7.5 ps       -12.1 ps     -6.3 ps
hold at SS                     +17.0 ps      +1.0 ps      -1.5 ps
slew violations                              20           11
hold buffers                   1,183
router markers                               0
=============================  ============  ===========  ===========

The ECO's trunk step took the worst slice's gap to the register mean from
-12.1 to +3.9 ps with one swap, and 55 threshold swaps followed. The
setup misses left run from ``u_slice2``'s ``evict_valid`` into
``u_evict.in_flight``, where the slice view's clock-to-output arc is
579.8 ps, and from ``dram_awready`` into the AW address registers. The
slice's own sign-off finds its eviction outputs late too (section 8).

``make flat-timing`` on r21's layouts:

=====================  ===========================================================
Run                    r21 (r20)
=====================  ===========================================================
func SS                setup met in the top and the slices, -35.1 ps on 36
                       crossing endpoints (top registers into ``u_slice3``'s
                       write FIFO and way-mask inputs) (top -44.7 ps, crossings
                       -22.2 ps); hold met on the crossings (285 endpoints at
                       -20.4 ps), -23.1 ps on 2 top endpoints from
                       ``dram_wready`` and ``dram_awready``
func FF                hold met on the crossings (-7.2 ps), -6.3 ps on one top
                       endpoint (-10.1 ps)
shift SS and FF        hold -21.9 ps and -6.3 ps in the top (-32.9 ps and
                       -15.3 ps), crossings met
=====================  ===========================================================

Scan shift passed at both levels, the four-state run passed, and ``make
targets`` passed all 18 targets, with utilization 55.2% and 55.1%,
channels of 11.88 um, SLVT at 6.7% and 9.5% and no ``fakeram_256x64``.

.. image:: img/r21_top_routed.png
   :width: 500

The top's ``signoff run -j 12`` ended at 01:57 UTC, 2 h 53 min after the
run started::

  SIGNOFF FAIL bayberry_slc (not signed off): 21 passed; failed: routing,
  drc, lvs, clocks, record; open: ir, slack, electrical, levels; not
  applicable: frozen, antenna, rebuilt, faults

Routing, DRC, LVS and clocks failed only because their pending rows no
longer described a miss, and the rows were removed.

=============  ===============================================================
Check          r21 (r20)
=============  ===============================================================
routing        no violation, no short (50 violations, 12 shorts)
drc            no marker (23)
lvs            no short (3)
clocks         port skew 37.9 ps at SS, 0 of 1,906 port registers over;
               clock slew 58.5 ps at TT (port skew 101.8 ps, 84 over)
slack          setup -26.8 ps at SS on 19 endpoints, from ``u_slice2``'s
               ``evict_valid`` into ``u_evict.in_flight``; hold -6.3 ps at FF
               on one endpoint, ``u_isp.g_return[2].u_fifo.entry[280]`` into
               ``u_reset.slice_stage1[2]/SI`` (setup +1.8 ps; hold -6.0 ps
               at FF on 6)
electrical     11 pins over 320 ps at SS, worst 405.4 ps at ``wire6966/A``
               (15, worst 408.5 ps)
ir             3.75% on VDD and 3.97% on VSS by the check (the same)
power          554.3 mW at TT (553.7 mW)
levels         the slice says FAIL
=============  ===============================================================

``make ir-spread`` followed, with each slice's current drawn along its
straps, and gave 1.01% on VDD and 0.97% on VSS (0.82% and 0.75% at the
slices). The ``make signoff`` call ended at 02:07 UTC, after 3 h 3 min,
with 7 of its 10 steps passed and the two ``signoff run`` steps and flat
timing failed.
