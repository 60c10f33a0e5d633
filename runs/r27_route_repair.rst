=====================================================================
r27 the top's route repair with a window round each marker
=====================================================================

1 What ran
==========

``make signoff THREADS=12 TOP_LATE_THREADS=15`` in a clean clone of
e47e55a, started at 16:02 with a copy of r26's build folder. e47e55a is
718394a, r26's commit, with one change: each round of the top's route
repair also takes the wires off every signal net of up to 12 pins of the
standard cells within 0.75 um of each marker per round (the same change
as c6c6b20 on the main line). Every stage up to the top's global route had
unchanged inputs and was kept; the top's route stage, ECO, finish and both
levels' ``signoff run`` and scripts ran again. The route stage ran beside
r26's sign-off and took 69 minutes.

2 Route
=======

The detailed route repeated r26's 20 passes count for count (24,165,
5,978, 4,461, 719, 413, 292, 218, 216, 145, 91, 19, 14, 14, then 2 for
eight passes), so the route is the same at a pinned thread count. The
repair rounds:

=======  ================  =======================  ====================
Round    markers before    nets rerouted            markers after
=======  ================  =======================  ====================
1        2                 32 (window 0.75 um)      1
2        1                 1 (window 1.5 um)        2
3        2                 1 (window 2.25 um)       3
=======  ================  =======================  ====================

The first round cleared the short of ``u_evict.g_header[24].gclk`` to VDD.
The marker left, and the two and three of the later rounds, are one and
the same M2 spacing marker of ``net1953`` against ``u_ram_beat0``'s
obstruction at (301.53, 268.11) um, which the router's report lists two
and three times. The nearest standard cell, the wire buffer that drives
that net, stands 2.26 um from it, so no window added a net there. This version kept every round's result,
so the stage ended with the third round's count.

The ECO took 119 threshold swaps and 4 trunk swaps; setup met (+5.2 ps),
hold +2.5 ps at FF.

3 Sign-off
==========

The call ended at 18:20, after 2 h 19 min. The slice said SIGNOFF PASS
slc_slice again (29 checks). ``signoff run`` (version 1.6d) on the top:
SIGNOFF FAIL bayberry_slc, 23 checks passed; open routing (1 marker) and
ir ('tool:' row); drc, lvs, slack, clocks and goals failed only on their
pending rows, the ones of r25 in this commit, which nothing failed under.

=====================================  ==================  ==================
Check                                  r26                 r27
=====================================  ==================  ==================
setup, SS (func)                       +4.8 ps (outputs)   +4.1 ps (outputs)
setup into the slices, SS              +5.3 ps             +5.3 ps
hold, FF (func and shift)              +2.5 ps             +2.5 ps
removal, FF (shift)                    +23.0 ps            +22.8 ps
port skew, SS                          43.7 ps             43.7 ps
clock slew, TT                         56.9 ps             57.0 ps
routing                                1 short, 1 spacing  1 spacing
LVS                                    1 short             clean
DRC                                    clean               clean
IR drop (check, 'tool:' row)           3.75% / 3.98%       3.75% / 3.98%
``make ir-spread``                     1.01% / 0.97%       1.01% / 0.97%
power, workload at TT                  555.1 mW            555.1 mW
=====================================  ==================  ==================

Flat timing passed in func and shift at SS and FF: setup at SS +4.1 ps in
the top, +4.6 ps on the crossings and +5.2 ps in the slices, hold +2.5 ps
at FF. Scan shift, the four-state run and the 18 target checks passed (top
55.3% utilization, 8.0% SLVT).

.. image:: img/r27_top_routed.png

4 After the run
===============

The repair now runs each round in a session of its own and keeps a round
only if it lowers the count, and where a marker names a macro, the cells
with a pin on its nets within 3 um of it move 3 um off that macro's edge
first (commit dd7389e). On a copy of r26's routed top, its first round
moved ``wire1973``, the buffer that drives ``net1953``, 3 um west of
``u_ram_beat0`` (legalization moved 16 more cells), rerouted 70 nets and
left no marker after 18 passes, in some 17 minutes at 8 threads. Its
second round found no marker, and the finish step wrote the route summary:
setup -89.6 ps (TNS -1,390.7 ps) and fast hold +2.3 ps before the ECO,
against r26's -89.6 ps, -1,395.6 ps and +2.5 ps. The threshold-swap ECO,
run on that copy with the stage's scripts, met setup (no violating
endpoint at any corner) and kept fast hold at +2.3 ps. Finish and sign-off
were not run on it, and no full run has used the commit.
