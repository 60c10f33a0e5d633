=====================================================================
r23 the slice alone on the changes after r22
=====================================================================

1 What ran
==========

``make signoff-slice-run THREADS=12`` in a clean clone of be2808b took the
slice from synthesis through GDS to its ``signoff run``, in 54 minutes.
Against r22 (commit 4e544ad) the slice's flow has three changes
(runs/r22, sections 5 to 7): the tree stage's far-load step counts the
detour round macros (71a0fe0), global route keeps 20 ps of hold at the
SRAM inputs (a51005e), and the ECO swaps an SRAM's own clock buffer one
threshold faster where hold misses at that SRAM (2c82d17). The top was not
built on this slice.

2 Figures
=========

The tree stage moved 21 groups of clock loads. The global route's hold
finish put 321 delay cells on the paths under 10 ps and 199 at SRAM
inputs under 20 ps. The detailed route left no marker after 6 passes
(14,479, 3,211, 2,681, 168, 20, 0).

======================================  ==================  ==================
Slice, slow setup / fast hold (ps)      r22                 r23
======================================  ==================  ==================
after the tree and repair               3.6 / 3.2           -23.3 / -5.1
global route, after repair              -16.3 / 7.7         -42.3 / -9.1
detailed route                          -11.8 / -1.2        -37.6 / -10.2
ECO (threshold swaps)                   met / -1.1          met / -2.7
sign-off, setup                         met (5.2)           met (5.2)
sign-off, hold at FF                    -1.1                -2.7
clock slew at TT, sign-off              66.3 on 4 pins      32.0, none over
port skew at SS, sign-off               26.0                45.1
======================================  ==================  ==================

The ECO took 32 threshold swaps, slowed 2 cells for hold and swapped 2
SRAM clock buffers to SLVT.

3 Sign-off
==========

``signoff run`` (version 1.6d): 27 checks passed. Routing, DRC, LVS,
electrical (no pin over the slew limit; worst 292.9 ps), IR (0.425% and
0.303%) and clocks passed; clocks failed only because the pending row of
r22's clock slew still stood, and the row is removed. Port skew passed at
45.1 ps against 46.9 ps.

Slack stays open on one endpoint: hold -2.7 ps at FF from
``u_data_banks.g_slot[0].data[87]`` into ``wd_in[23]`` of
``u_data_banks.g_group[2].g_macro[2]``, on a path of RVT cells that
already holds an HB4 delay cell, with the SRAM's clock buffer already at
SLVT. The bank-slot registers are clocked some 73 ps before that SRAM at
FF. In this run the tree stage's database already held the two buffers
at the root of the clock tree, ``clkbuf_0_clk`` and ``clkbuf_1_1__f_clk``,
which also feed the bank-slot clock gates, at SLVT; in r22 they stayed
LVT. Which step of the tree stage swapped them was not traced.

Verdict: SIGNOFF FAIL slc_slice (not signed off): 27 passed; failed:
clocks (the stale pending row); open: slack.

4 Next
======

The remaining miss lies between the bank-slot gated tree and the SRAMs'
clocks. A full run from be2808b or later would carry this slice into the
top; the top's own items are in runs/r22, section 8.
