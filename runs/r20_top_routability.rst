======================================================================
r20 top with routability-driven placement and hold finish, on r19's slice
======================================================================

1 The run
=========

r20 built the top alone, from its synthesis to GDS, on the slice of r19
(r18's routed slice with the threshold-swap ECO of commit 7aa698a). A
clone of commit dd5d454 was given r19's final slice database, netlist,
SPEF and GDS, r18's top build folder and the run-time kit, and the
changes of commits d730239, f8846c6 and 0ac049c were applied to its
files. ``make finish-top`` then ran with ``TOP_SLICE_STAGE=kit``, so that
no slice stage ran, and the slice's views were written from r19's final
database:

- d730239: after hold repair at global route, each endpoint still under
  the 10 ps margin gets an HB1 delay cell at the input pin nearest it on
  its worst hold path that keeps 40 ps of setup slack;
- f8846c6: the top's global placement is routability driven;
- f8846c6 and 0ac049c: at the top, paths through the slices' outputs are
  held to 25 ps of hold slack at global route.

The top's synthesis was kept from r18 (its inputs had not changed). The
floorplan and placement ran at 4 threads, the clock tree, global route,
detailed route and ECO at 15. The global route was first judged at 7
threads (section 2), with the placement script in a scratch form that
passed the same arguments; the run whose figures follow placed again
with the committed script and ran the clock tree and global route at 15
threads, with the same figures. ``signoff run -j 8`` and ``make
flat-timing`` followed on the final database.

2 Before the detailed route
===========================

=============================  ===========  ===========
Figure                         r18          r20
=============================  ===========  ===========
placement area inflation                    +8.0%
tree stage: setup at SS        -49.5 ps     -26.1 ps
tree stage: hold at FF         -22.3 ps     -3.3 ps
tree stage: hold buffers       672          624
global route: setup at SS      -49.0 ps     -36.1 ps
global route: TNS              -798.4 ps    -372.5 ps
global route: hold at FF       -16.3 ps     +1.9 ps
global route: hold buffers     701          669
hold finish: delay cells                    0
finish from slice outputs                   0
overflow                       0            0
=============================  ===========  ===========

The placer inflated cells by 8.0% for routability and ended with a
weighted congestion of 1.02. The hold finish found no endpoint under its
margin on this run; on r18's own tree database it had put in 7 cells and
taken the fast hold at global route from -16.3 to +5.0 ps with setup
unchanged, and on r18's slice tree database 126 cells, from -1.0 to
+6.0 ps. Through the slices' outputs no endpoint was under 25 ps at global
route: the return FIFO's ``u_isp.g_return[2].u_fifo.entry[100]`` had
30.1 ps there on placement parasitics, where r18's final layout left it
3.4 ps in the top's own timing and -7.6 ps in flat timing. The loss comes
after global route, so this margin does not act where it is set.

3 Detailed route, ECO and final database
========================================

The detailed route took 105 minutes at 15 threads (r18: 121). Its markers
after each of the 21 passes were 27,072, 9,580, 7,830, 3,378, 2,509,
2,039, 1,693, 1,501, 1,158, 882, 458, 270, 222, 189, 150, 140, 108, 108,
67, 50 and 50 (r18: 29,003 in the first pass, 603 after the tenth and 56
at the end). The 50 markers lie between x = 234 and 302 um and y = 222 and
252 um, among the header FIFO's registers (17 of them name a
``u_evict.g_header`` register) and VDD and VSS: routability-driven
placement spread them over a wider area but did not clear it.

=============================  ===========  ===========  ===========
Figure                         route        ECO          final
=============================  ===========  ===========  ===========
setup at SS                    -95.1 ps     -10.9 ps     -16.2 ps
setup violating endpoints      45           1            1
hold at FF                     -6.0 ps      -6.0 ps      -6.0 ps
hold at SS                     +2.3 ps      +2.3 ps      +2.3 ps
slew violations                18           15
threshold swaps                             45
=============================  ===========  ===========  ===========

The worst routed path was again inside the eviction queue,
``u_evict.aw_row[3]`` to ``aw_line[14]``, which the ECO's 45 threshold
swaps repaired. It left one setup miss that a threshold cannot mend:
``dram_wready`` into the enable of the clock gate ``u_evict.u_line_gate``,
whose clock pin is some 270 ps earlier than the port budget's reference
register, through cells that are already SLVT. The fast hold miss
(-6.0 ps) is inside the camera's AW skid buffer,
``skid_data[25]`` to ``out_data[25]``, and -3.5 ps between two header
FIFO registers; the ECO's hold step found no cell that it could slow.

.. image:: img/r20_top_routed.png
   :width: 500

4 Flat timing
=============

``make flat-timing`` on r20's top and r19's slices (about 110 s a run):

=====================  ===========================================================
Run                    r20 (r18)
=====================  ===========================================================
func SS                setup -44.7 ps in the top (106 endpoints; -27.5), -22.2 ps
                       on crossings (12; -30.1), slices met (+5.1); hold -29.2 ps
                       in the top (35; -11.4), -20.4 ps on crossings (285; -6.9)
func FF                hold -10.1 ps in the top (53; -22.0), -7.2 ps on
                       crossings (49; -7.6), slices met (+6.2)
shift SS               hold -32.9 ps in the top (49), -20.4 ps on crossings
shift FF               hold -15.3 ps in the top (14), -7.2 ps on crossings
=====================  ===========================================================

Two causes were read from the paths:

- Crossing hold. Each slice view gives one arc from clk to each output,
  the latest path. The top takes it with the 0.95 early derate, but the
  earliest path is shorter: from ``u_slice0``'s clk to ``ret_data[164]``
  flat timing found 308.2 ps at SS where the top read 330.4 ps (0.886 of
  the view's arc), and from ``u_slice2``'s clk to ``ret_data[100]`` 190.5
  against 200.9 ps at FF (0.90). The return FIFOs' hold misses on the
  crossings follow from it. Writing the views without the slice's derates
  was tried first and left the arcs unchanged: write_timing_model does not
  apply them.
- Port budgets. Flat timing counts the port budgets from the mean clock
  arrival over all registers, the slices' included, while the top's own
  timing counts from its own registers, which are clocked later (at SS
  the top's port registers average 0.611 ns, and the slices' registers
  some 0.49 to 0.53 ns). The top's output ports
  (``dram_wdata``, ``cam_awready``) and input hold (``cam_awvalid``) miss
  in flat timing on that account.

5 A global-route trial: the slice views' early derate
=====================================================

The crossing hold misses of section 4 lie in the slice views' arcs, so the
top's SDC gives the views an early cell-delay derate of 0.88 in place of
0.95 (commit 12624c9; flat timing loads no view and is unchanged). The
top was built again from its floorplan to global route at 4 threads in a
scratch copy of r20's folder with that SDC:

=============================  ===========  ===========
Figure                         r20          trial
=============================  ===========  ===========
tree stage: setup at SS        -26.1 ps     -26.1 ps
tree stage: hold buffers       624          847
global route: setup at SS      -36.1 ps     -41.5 ps
global route: TNS              -372.5 ps    -311.1 ps
global route: hold at FF       +1.9 ps     +8.9 ps
global route: hold buffers     669          893
=============================  ===========  ===========

The 224 more hold buffers go onto paths from the slices' outputs. The trial
was not routed. A second loss lies after global route: on r20's layout the
path from ``u_slice0``'s ``ret_data[164]`` had 26.7 ps of hold at SS at
global route and 2.3 ps on the final database, because the slices' clock
pins were reached 40 ps earlier once the trunk was routed (343.1 ps at
``u_slice0/clk`` at global route, 303.2 ps final), while the return
FIFO's registers moved 18 ps earlier. The tree stage balances the slices'
trunk against the register tree on estimated wires, and the trunk's centre
net, ``clknet_slice_centre``, had 21.3 fF and 2.54 kohm in the global
route's SPEF against 13.0 fF and 2.15 kohm once routed (the four nets to
the slices' pins 0.6 to 0.9 fF against 0.3 to 0.5 fF).

6 The top's sign-off run
========================

``signoff run -j 8`` on r20's final database took 69 minutes, and ``make
ir-spread`` 10 minutes beside its last checks. It ended::

  SIGNOFF FAIL bayberry_slc (not signed off): 21 passed; failed: record;
  open: routing, ir, drc, lvs, slack, clocks, electrical, levels; not
  applicable: frozen, antenna, rebuilt, faults

The record check failed on the csv's r14 figures of area and setup, which
now hold r20's.

=============  ==========================================  =====================
Check          r20 top                                     r18 top
=============  ==========================================  =====================
routing        50 violations, 12 shorts, between x = 234   50, 13 shorts
               and 302 um, y = 222 and 252 um
drc            23 markers: 12 M4.AUX.3, 10 M4.S.1, one     6 M4.AUX.3
               V4.S.1-2-3, at the router markers
lvs            3 shorts                                    7 shorts
setup at SS    met, +1.8 ps (``dram_wdata[251]``);         met, +7.6 ps
               ``dram_wready`` into the line gate +2.2 ps
hold at FF     -6.0 ps on 6 endpoints, worst               -17.7 ps on
               ``u_camera.u_aw_skid.skid_data[25]`` to     ``cam_awburst[1]``
               ``out_data[25]``; in shift -13.6 ps from
               ``rst_n`` into ``u_aw_skid.out_valid``
clocks         slew met (52.3 ps); port skew 101.8 ps at   met (43.6 ps)
               SS, 84 of 1,906 port registers over, the
               latest ``u_aw_skid.out_data[20]`` at 0.702
               ns against a mean of 0.600 ns
electrical     15 pins over 320 ps at SS, worst 408.5 ps   44, worst 393.4 ps
               (``wire6478/A``)
ir             3.75% and 3.97% by the check; 1.01% and     the same
               0.97% by ``make ir-spread``
power          553.7 mW at TT (537.9 mW in macros)
=============  ==========================================  =====================

Against r18, routability-driven placement with the hold finish met setup
at sign-off, took the slew misses from 44 to 15 pins and the shorts from 7
to 3, and left the router's count where it was; the DRC markers rose from
6 to 23 in the same area, and port skew, met in r18, now misses at the
camera's AW skid registers, whose clock pins come 100 ps after the mean.
That branch was moved at the tree stage: the leaf buffer of the AW skid
registers (``clkbuf_leaf_17_clk_regs``) was one of four far loads of a
length repeater on the register tree, ``max_length6782``, which the
far-load step fed through a repeater and a copy (``clkbuf_far_3``), with an
estimated arrival of 574.1 ps against 579.7; on the final database the
two cells add 64.9 ps at SS and the registers are clocked at 655.9 ps,
against 609.8 ps in r18, where the leaf hung on the tree directly. The
sign-off's extraction put ``dram_wready`` at +2.2 ps where the flow's gave
-16.2 ps.
