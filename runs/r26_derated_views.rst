=====================================================================
r26 the top on derated slice views: flat timing met, two markers left
=====================================================================

1 What ran
==========

``make signoff THREADS=12 TOP_LATE_THREADS=15`` in a clean clone of
718394a, started at 14:14 with a copy of r25's build folder. The kit, every
slice stage and the top's synthesis had unchanged inputs and were kept; the
slice's ``signoff run`` ran again. The top was built from its slice views
onwards, on these changes:

- Slice views (``flow/top/slice_views.tcl``): ``write_timing_model`` leaves
  out the SDC's derates (with every derate set to 1.0 it wrote r25's slow
  view unchanged) and writes one setup and one hold value per input, at the
  slew of the SDC's driving cell. The views stage now times each data
  input's worst setup and hold check in the slice itself, with the derates,
  at input slews of 10, 40, 80, 120 and 160 ps, and writes the values as
  tables over the input slew, with ``max_transition`` 160 ps on every data
  input. All 944 check values of each corner were tabled; the stage took
  some 6 minutes a corner at 4 threads.
- Tree: a register left on an inner net of a tree moves to the nearest leaf
  of that net where it is clocked 15 ps before that leaf's registers. The
  reset ports' bypass branch gets delay buffers until hold in shift at the
  fast corner has 35 ps on the estimate.
- Route: ``flow/top/route_repair.tcl`` runs after the top's detailed route
  while markers remain, takes the wires off the signal nets that they name
  and routes again, up to two rounds.
- Floorplan: the frozen outline, 505.44 x 317.52 um (a95e919); the cells
  alone would have sized it 505.87 um wide.

The top's build took 1 h 41 min. The call then ran both levels'
``signoff run``, flat timing, scan shift, the four-state run, ``make
targets`` and ``make ir-spread``, and ended at 17:12, after 2 h 57 min.

2 The views against flat timing
===============================

Read with r25's final top and parasitics, the new slow view gives -32.2 ps
on the crossing into ``u_slice3/waymask[4]`` (flat timing of r25: -33.7 ps;
the old view: +5.5 ps) and -48.2 ps into ``u_slice3/scan_in[1]`` (flat:
-50.6 ps; old view: +17.7 ps). Eight slice inputs fail with it, where flat
timing found nine crossing endpoints. Of the 39.2 ps between the old view
and flat timing on ``waymask[4]``, the derates make some 20 ps (the check
timed with them gives -28.1 ps against the view's -48.5 ps at the same
slew) and the pin's 96.9 ps of slew, against the driving cell's 30 ps or
so, some 12 ps.

3 Top through the flow
======================

=====================================  ==================  ==================
Top, slow setup / fast hold (ps)       r25                 r26
=====================================  ==================  ==================
after the tree and repair              -20.5 / -2.4        -45.5 / -16.8
global route, after repair             -6.8 / -1.3         -20.7 / +8.1
detailed route                         -84.4 / -5.6        -89.6 / +2.5
ECO (threshold swaps)                  met (+5.2) / +1.7   met (+5.2) / +2.5
=====================================  ==================  ==================

- Tree: two registers on inner nets moved to a leaf,
  ``u_camera.burst_addr[34]`` (635.5 to 665.8 ps, leaf at 661.6 ps) and
  ``u_evict.evict_take[2]`` (633.2 to 663.2 ps). rst_n's removal branch
  took 7 delay buffers (-65.0 to +26.8 ps) and its bypass branch 3 (+2.4 to
  +38.9 ps); presetn's took 3 and none. 81 register leaves were split and
  8 balance buffers brought the slices' and the top's register means
  together (669.9 and 670.4 ps). The tree stage's worst setup was the
  slice view's clock-to-output arc of ``u_slice2`` into
  ``u_evict.in_flight`` (-45.5 ps), and its worst hold the new hold tables
  at ``u_slice0``'s write-data inputs (-16.8 ps at FF), which global route
  repaired.
- Global route: -20.7 ps on 4 endpoints, ``u_slice3`` to ``scan_out[15]``
  and ``u_evict.dram_wlast`` to ``dram_wdata``; no crossing into a slice
  among them. 1,190 hold buffers.
- Detailed route: 20 passes (24,165, 5,978, 4,461, 719, 413, 292, 218, 216,
  145, 91, 19, 14, 14, 2, then 2 for seven passes) left 2 markers: a short
  of ``u_evict.g_header[24].gclk`` to VDD on M3 at (239.13, 240.03) um,
  0.4 um above that clock gate's GCLK pin, where 17 of the header FIFO's
  clock gates stand within a 4 um square, and an M2 spacing marker of ``net1953``
  against ``u_ram_beat0``'s obstruction at (301.53, 268.11) um, where the
  wire buffer that drives the net across that SRAM stands 2.3 um from its
  west edge. The repair took the wires off those two nets in two rounds;
  both markers came back each time (the report of the second round counts
  each twice).
- ECO: 118 threshold swaps and 4 trunk swaps (slice gap 35.1 to 11.0 ps);
  setup met (+5.2 ps), hold +2.5 ps at FF.

4 Top sign-off
==============

``signoff run`` (version 1.6d): SIGNOFF FAIL bayberry_slc, 23 checks
passed; failed drc, slack, clocks and goals, each only on its pending row,
which nothing failed under any more; open routing, lvs and ir.

=====================================  ==================  ==================
Check                                  r25                 r26
=====================================  ==================  ==================
setup, SS (func)                       +4.6 ps             +4.8 ps (outputs)
hold, FF (func and shift)              +1.9 / -13.4 ps     +2.5 / +2.5 ps
removal, FF (shift)                    n.r.                +23.0 ps
port skew, SS                          54.6 ps             43.7 ps (limit 46.9)
clock slew, TT                         58.4 ps             56.9 ps (limit 60)
slew, SS                               no pin over         no pin over
routing                                5 shorts            1 short, 1 spacing
DRC                                    2 markers           clean
outline                                505.87 um wide      505.44 x 317.52 um
power, workload at TT                  555.1 mW            555.1 mW
IR drop (check, 'tool:' row)           3.75% / 3.98%       3.75% / 3.98%
=====================================  ==================  ==================

- slack passes: the shift hold from rst_n into the AW skid buffer's
  synchronously reset registers, -13.4 ps at FF in r25, is met, and
  removal in shift keeps 23.0 ps at FF. The worst func setup is +5.3 ps at
  ``u_slice3/wr_addr[21]``, a crossing timed on the new view.
- clocks passes: port skew 43.7 ps at SS (``u_waymask.ports_open``), where
  r25 missed at 54.6 ps on a register that the tree had left on an inner
  net.
- electrical: the slices' input pins are now held to the views' 160 ps;
  the worst is 136.9 ps at ``u_slice1/rd_addr[28]`` at SS.
- routing and lvs stay open on the 2 markers of section 3; the klayout
  DRC found nothing.
- ir (open, 'tool:' row): 3.751% on VDD and 3.978% on VSS by the check,
  worst at the slices' centres; ``make ir-spread`` gave 1.01% and 0.97%,
  worst at ``u_ram_beat0``.

.. image:: img/r26_top_routed.png

5 Flat timing and the other scripts
===================================

``make flat-timing`` on r26's layouts passes in all four runs, the first
time since the runs began:

====================  ==========================  ==========================
Run                   setup (ps)                  hold (ps)
====================  ==========================  ==========================
func, SS              met: top +4.8, crossings    met: top +20.6, crossings
                      +4.6, slices +5.2           +60.0
func, FF              met                         met: top +2.5, crossings
                                                  +13.3, slices +3.8
shift, SS             met                         met
shift, FF             met                         met: top +2.5
====================  ==========================  ==========================

r25 missed setup by 50.6 ps on 9 crossings into ``u_slice3`` and shift
hold by 8.7 ps at FF. Scan shift at both levels, the four-state run and the
18 target checks passed (top 55.3% utilization, 8.0% SLVT, 505.4 x
317.5 um at 1.592:1, channels 11.88 um).

6 The slice
===========

The slice's stages were kept, and its ``signoff run`` said SIGNOFF PASS
slc_slice again, with r25's figures (runs/r25, section 2).

7 Next
======

- The two markers: r27 (runs/r27_route_repair.rst) ran a repair round
  that also takes the wires off the small nets of the cells round each
  marker on this layout. For the cause: room among the header FIFO's clock
  gates, 17 of which stand within a 4 um square, and wire buffers kept back
  from the SRAMs' edges. A placement padding of 4 sites on each side of
  the clock gates, tried on this floorplan, left 18 of them within a 4 um
  square, as without it, and was dropped.
- Release: the [[rebuilt]] comparison of hand-off views has not been set
  up (section 8).

8 Hand-off views
================

``make handoff HANDOFF_STAGE= THREADS=4`` was run on r26's final databases
at commit dd7389e, whose top timing model is written in a session per
corner with the derated check tables of the slice views (commit b2d5e78).
Each corner's model tabled 1,296 check values and kept the model's value
for the rise of ``rst_n`` and ``presetn``, whose worst check is a recovery
check. ``check-handoff`` passed every check of the slice's views (805 LEF
pins, obstructions on M1 to M5, three Liberty views with arcs on 803 data
ports, the GDS) and of the top's (1,027 LEF pins on their planned edge,
layer and order, obstructions on M1 to M9, VDD and VSS on M9, three
Liberty views with arcs on 973 data ports, the GDS with every macro and
slice, the func SDC), and failed the shift SDC on its 5,971 unconstrained
endpoints, as its pending row says. Run again with the three model
sessions side by side (commit 1321262), the stage took 6.4 minutes at 4
threads and wrote the three Liberty views, both SDCs and the LEF byte for
byte as before. The views were not committed, and no [[rebuilt]] entry
names them yet.
