===================================================
r19 slice ECO with hold repair, on r18's route
===================================================

Commit 7aa698a lets the threshold-swap ECO repair hold: on each path that
misses hold at any corner, every LVT or SLVT cell whose output keeps 20 ps
of setup slack takes the next slower threshold, round by round while setup
holds. r18's slice had missed hold by up to 5.5 ps from input ports through
LVT input buffers (runs/r18, section 5).

A fresh clone of commit 7aa698a was given a copy of r18's slice build
folder up to its route and the run-time kit, and ``make finish-slice
THREADS=12`` then ran the ECO, fill and GDS, keeping every earlier stage,
whose inputs had not changed. ``signoff run -j 3`` followed. The ECO took
2.3 minutes and the ``signoff run`` 22 minutes.

=============================  =============  =============  =============
Figure                         r18 route      r18 ECO        r19 ECO
=============================  =============  =============  =============
setup at SS                    -50.6 ps       +5.0 ps        +5.0 ps
hold at SS                     -8.6 ps        -8.6 ps        +4.6 ps
hold at FF                     -5.5 ps        -5.5 ps        -1.6 ps
hold endpoints failing         12             10             4
threshold swaps                               114            124
cells slowed for hold                         0              10
nets without a wire                           0              0
=============================  =============  =============  =============

The ``signoff run`` ended::

  SIGNOFF FAIL slc_slice (not signed off): 22 passed; failed: drc, record;
  open: routing, lvs, slack, clocks, electrical; not applicable: frozen,
  antenna, rebuilt, levels, faults

Against r18 only the slack check moved: setup met (+5.0 ps), hold met at
SS (+7.7 ps) and TT (+2.8 ps), and -1.3 ps at FF on two endpoints, from
``scan_in[2]`` into ``u_data_banks.g_slot[0].data[22]/SI``, whose input
buffer is already RVT. The drc check failed only because the clone's
pending list predated r18's DRC row, and the record check because the
recorded setup figure was r16's. Routing (208 markers), lvs (15 shorts),
drc (2 markers), clocks (one pin at 63.1 ps) and electrical (13 pins, worst
338.2 ps) are r18's, since no wire moved.
