=====================================================================
r24 trials on r23's slice and on a top tree of 198b448
=====================================================================

1 What ran
==========

``make signoff THREADS=12 TOP_LATE_THREADS=15`` was called in a clean clone
of 198b448, with r23's slice stage databases in its build folder. Their
inputs were unchanged, so the slice went straight to its ``signoff run``,
which repeated r23's figures. The top was built through global route on
r23's slice views and then stopped, since the changes below replace its
tree and eviction logic. Its databases served the trials of sections 3
and 4.

=====================================  =================
Top, r24 (198b448), slow setup (ps)    WNS / TNS
=====================================  =================
after the tree and repair              -36.5 / -944.0
global route, after repair             -50.3 / -1152.9
=====================================  =================

Fast hold was +8.1 ps after the tree and -2.0 ps at global route. The five
worst setup paths at global route all started at ``dram_wready`` or
``dram_awready``: into the enable of ``u_evict.u_line_gate`` (-50.3 ps) and
into ``u_evict.dram_awaddr``, ``u_evict.next_valid`` and the AW address
registers (-48.3 to -38.7 ps).

2 Slice: hold at the SRAM by a later launch clock
=================================================

r23's last miss, hold -2.7 ps at FF from ``u_data_banks.g_slot[0].data[87]``
into ``wd_in[23]`` of ``u_data_banks.g_group[2].g_macro[2]``, had an HB4
delay cell and RVT cells only on its data path, and the SRAM's own clock
buffer was already at SLVT. The launching register is clocked through
``clkbuf_0_clk``, ``clkbuf_1_1__f_clk``, the bank slot's ICG and three
buffers of its gated tree; the SRAM through the register tree, five levels
and its own buffer, 73 ps later at FF.

The ECO (``flow/eco_vt.tcl``) now gives the launching register's clock
buffers that the capturing pin does not share the next slower threshold,
leaf first, one a round, keeping a swap only where the worst hold gains
0.5 ps or more and setup stays as it was (commit ba1ccdc). Run on r23's
routed slice (``make signoff-slice-run THREADS=12`` after the ECO stage,
in a copy of r23's build folder):

- two swaps, ``clkbuf_4_12_0`` and ``clkbuf_2_3_0`` of the bank slot's
  gated tree, from LVT to RVT; hold at FF in the ECO's estimate went from
  -2.7 to +0.6 ps;
- sign-off (version 1.6d): 28 checks passed; hold +2.0 ps at FF, setup
  +5.2 ps at SS; slack failed only on the stale pending row, which is
  removed (775a4e2).

3 Top: clock slew of the header FIFO
====================================

r22's top failed the clocks check with three header FIFO registers at up
to 62.7 ps of slew at TT. The router keeps the clock layers (M4 to M7) for
the tree's inner nets only, and routes each leaf like a signal: the leaf
of ``u_evict.g_header[23]`` had 94 um of wire, 84 um of it on M2 and M3.
On r22's global route the same pins already stood at 67 ps at SS, so the
cause shows before detailed routing.

- Split at global route: leaves with a register clock pin over 50 ps at SS
  on the first route were split and the top routed again. On r24's tree,
  15 pins on 3 leaves were over; after the split and the new route, 17 pins
  on 4 other header leaves were, since the top is routed afresh. Not taken.
- Split at the tree stage, by place: every register leaf wider than 40 um
  of half-perimeter split in two groups, the buffer among one and a copy of
  it among the other. On r24's placement, 76 of 76 such leaves were split;
  at global route the widest clock pin stood at 56.3 ps at SS against
  70.0 ps without the step, and 11 pins stood over 50 ps against 15. A
  leaf of 36.6 um with eleven registers was among them. Taken with a bound
  of 30 um, which splits 79 leaves on r24's tree (5f7f094).

4 Top: slow clock gate, slew and the DRAM ready inputs
======================================================

- ``u_camera.u_slice_gate``'s ICGx1 drove 8.4 fF over 29 um in r22, with
  131.7 ps of slew and 104.4 ps of delay at SS, and clocked the camera's
  write data to the slices some 70 ps after the register mean. It was the
  only gate over 48 ps. A gate over 50 ps on the tree stage's estimate
  now takes a larger ICG: ICGx3 on r24's tree, 111.7 to 44.1 ps (5f7f094).
  With this and the leaf splits, setup after the tree went from -36.5 to
  -33.2 ps.
- The balance against the slices stopped at its limit of twelve buffers on
  r23's views, 17.4 ps apart; the limit is now 16 (5f7f094).
- r22's eight pins over the slew limit lay on wires of 149 to 226 um round
  ``u_slice0``'s north-east corner: the route put them at 150 to 252 ps and
  extraction at 329 to 366 ps. The longest, ``net4068``, had 4.02 kOhm
  extracted against 4.0 kOhm estimated, and 51.1 fF against 36.5 fF. The
  top's global route now repairs slew with a 40% margin and cuts wires at
  150 um (55b4727). On r24's tree the repair put in 631 buffers on 328 nets
  instead of 60 on 34. Setup at global route stayed at -50.6 ps; its total
  went from -1,152.9 to -2,658.7 ps. No detailed route has yet been run
  with it.
- The two DRAM ready inputs: ``aw_load`` also wrote the outstanding-write
  table, placed some 110 um south of the AW pins, and r22's worst path
  from ``dram_awready`` crossed that distance three times. The table now
  takes the AW one edge later (c7859d7). ``dram_wready`` reached the line
  clock gate's enable, which is checked against a clock some 250 ps before
  the register mean; the gate now opens whenever a line may load, and
  ``line_load`` selects behind it (82011a2). All ten testbench runs pass
  on both; sign-off's bench, coverage and mutants checks passed on the
  first. With the line registers loading whenever the gate opens (the
  ``line_load`` condition taken out), nine of the ten runs stopped on the
  W channel's stability assertion (``tb_handshake_check``).

5 Flat timing: the reference of the top's ports
===============================================

r22's flat run missed hold on ``dram_wready`` by 35.9 ps and setup on
``dram_wdata`` by 26.0 ps, which the top's own sign-off met. Read flat, the
slices' registers joined the mean that ``at_mean_arrival`` takes, and the
reference fell on ``u_slice1/u_wr_fifo.entry_data[783]`` at 631.8 ps at SS.
The flat run now chooses the reference among the top's own registers
(8cad807). On r22's layouts it then gives, at SS in func:

======================  ============  ============
Class                   r22           r22, now
======================  ============  ============
setup, top              -26.0 (72)    -17.7 (5)
setup, crossing         -46.0 (97)    -46.3 (100)
hold, top               -35.9 (3)     +11.4
hold, crossing          +25.8         +25.8
======================  ============  ============

The top's figures are now those of its own sign-off (setup -17.7 ps on the
same five endpoints).

6 Found, not fixed: slew at the slices' inputs
==============================================

The crossing that fails flat, ``u_camera.wr_data[30]`` into
``u_slice3/u_wr_fifo.in_data[30]``, meets setup by 6.8 ps in the top's own
timing with the slice's view, and misses by 46.3 ps flat. The view's setup
arc on ``wr_data[30]`` is a scalar (-55.1 ps, falling), written with the
slice's driving cell on the port. In the top the pin sees 109 ps of slew,
and the slice's first cell there is an HB4 delay cell, whose delay grows
with its input slew: from the pin to the register the flat path takes
52.7 ps more than the view allows. Of the slices' 952 input pins in r22's
top, 897 saw 40 to 120 ps of slew at SS, 11 saw 120 to 211 ps, and 44
less than 40 ps. The ICG change of section 4 moves that launch some 60 ps earlier,
which may cover this crossing, but the views stay optimistic for every
input with a slew-sensitive first cell. The remedy (the slice's ports
timed at the slew that the top keeps under a limit on its view pins) was
not tried.
