=====================================================================
r31 port skew of the slice, hold of the top
=====================================================================

1 What ran
==========

r30 laid out both levels on the mended RTL and left two misses: the
slice's port skew (47.4 ps against 46.9 ps at SS) and the top's hold at FF
after its threshold-swap ECO (-11.7 ps on 24 endpoints). Two ECO steps were
added for them and run on r30's routed databases in the same clean clone
and build folder, at ``THREADS=12 TOP_LATE_THREADS=15``. Every stage before
the ECO kept its database (the stage stamps compare input contents), so the
slice ran from its ECO and the top, whose placement reads the slice's slow
view, from its floorplan.

- The threshold-swap ECO moves the clock buffers of port registers that
  stand more than 42.9 ps (the limit less 4 ps) from the register mean one
  threshold, ahead of its setup repair (``flow/eco_vt.tcl``, commit
  c5a8849).
- The top's ECO runs two rounds of hold repair by delay cells after the
  swaps, each routing only the nets whose pins changed
  (``flow/eco_hold.tcl``, commits 20cd878 and 1c35ead). The slice does not
  run it.

The stages and their times are listed below.

===========================  ==========  ===========================
Stage                        Time        Result
===========================  ==========  ===========================
slice ECO                    3.8 min     worst port register 42.5 ps
slice finish and GDS         3.2 min     done
slice views                  6.1 min     done
slice ``signoff run``        50 min      PASS
top floorplan to CTS         49.9 min    done
top global route             20.9 min    no overflow, SS -24.7 ps
top detailed route           57.2 min    0 markers after 15 passes
top ECO                      9.3 min     setup met, FF hold +1.0 ps
top finish and GDS           15.4 min    done
top hand-off views           12.7 min    done
top ``signoff run``          > 90 min    FAIL on clocks (section 4)
===========================  ==========  ===========================

2 Slice
=======

The leaves of the 16 late write FIFO input registers (r30, section 2) and
the buffers above them were tried one at a time. Two swaps were kept,
``clkbuf_far_3`` (BUFx12f, the parent of all seven leaves of the write
FIFO's input registers) and ``clkbuf_leaf_143`` (BUFx8), both LVT to SLVT.
In a trial with the step after the setup repair, the swap of
``clkbuf_leaf_141`` broke setup on the input paths into its registers and
was refused, and the worst register stayed at 46.7 ps. Ahead of the repair,
the repair's own swaps met setup again.

.. code-block:: text

   eco_vt: 795 port registers, worst 47.4 ps from the mean, then 42.5 ps
           after 2 clock buffer swaps (bound 42.9 ps)

The figures of the ECO are listed below against the routed database.

=====================================  ==============  ==============
Figure                                 route           ECO
=====================================  ==============  ==============
SS setup WNS                           -19.5 ps        met (+5.1 ps)
FF hold worst slack                    -3.5 ps         +3.6 ps
worst port register from the mean      47.4 ps         42.5 ps
threshold swaps                                        54
=====================================  ==============  ==============

The slice's ``signoff run`` (version 1.6d, at 4 threads beside the top's
build) first failed only on its pending row for port skew, which no longer
failed. With the row removed (commit 468a5fd) it said SIGNOFF PASS with 30
checks passed: port skew 42.5 ps, clock slew 39.4 ps, setup +4.0 ps at SS,
hold +3.9 ps at FF, IR drop 0.425%, and record within 2% of the figures of
r30. That run's bench had not yet the case of section 4.

The threshold swaps move no wire, so the routed slice is the picture of r30
(img/r30_slice_routed.png).

3 Top
=====

The top was placed, clocked and routed again on the slice's new views, from
the synthesis of r30 (31,314 cells). Global route had no overflow and ended
at -24.7 ps at SS and +7.2 ps of hold at FF (r30: -20.6 ps). The detailed
route left no marker after 15 passes, so the route repair had nothing to
do.

.. code-block:: text

   22172 4910 3492 267 94 11 5 4 4 3 1 1 1 1 0

The threshold-swap ECO met setup and hold, so the hold ECO did not run.

=====================================  ==============  ==============
Figure                                 route           ECO
=====================================  ==============  ==============
SS setup WNS                           -60.3 ps        met (+5.4 ps)
setup TNS, all corners                 -860.0 ps       0
FF hold worst slack                    -18.7 ps        +1.0 ps
hold violating endpoints               1               0
worst port register from the mean      38.4 ps         36.1 ps
clock pins over 55.0 ps                                9
=====================================  ==============  ==============

The ECO made 63 threshold swaps and 4 slice trunk swaps (the slices' gap to
the register mean from -29.2 to +3.6 ps), put 2 clock drivers at SLVT and 4
launch clock buffers at a slower threshold. No port register was beyond the
bound. The top has 42,395 placed cells, 8.8% SLVT, at 55% utilization.

The hold ECO was tried on copies of r30's top after its threshold swaps
(-11.7 ps at FF on 24 endpoints), in three forms. None is proven on a
result that the flow takes.

=======================================  ================================  =========
Form                                     Result                            Taken
=======================================  ================================  =========
6 ps margin, one round                   -2.6 ps, 56 cells, 2 slew pins    yes
10 ps, every single-load cell moved      round 1 -1.5 ps, round 2 no gain  round 1
10 ps, cells over 80% of the slew limit  +0.9 ps, 111 cells, 10 slew       no
moved, repair again (1c35ead)            violations once extracted
=======================================  ================================  =========

The first form had no slew rule yet, so it took its result.

In the second and third trials a fresh session read -0.9 ps of setup at SS
on the threshold-swap database, where the ECO's own session had read setup
met. That difference was not traced.

.. image:: img/r31_top_routed.png

4 Sign-off
==========

The slice's ``signoff run`` is described in section 2. The top's views
were written from its final database and committed (commit 8785757) before
its ``signoff run`` (version 1.6d, ``-j 12 --record``), which ran beside
the project's own scripts.

By the time this record was written, 24 checks had passed (among them
lock, rebuilt, equiv, bench, gatesim, mutants, crossings, power,
electrical, parasitics, slack, corners, sdc and lvs), clocks had failed on
clock slew, ir was open on its pending row, and drc, routing, record and
the checks after them were still running. The run's verdict is therefore
SIGNOFF FAIL at best, on clocks.

.. code-block:: text

   fail slew/func/TT: 83.992 ps (at most 60), u_camera.wr_valid[2]$_SDFF_PN0_/CLK;
        3 of 7521 pins over
   fail drop/VDD: 3.7501 % (at most 2.5), 26.3 mV at u_slice2 [open: tool: ...]
   fail drop/VSS: 3.9767 % (at most 2.5), 27.8 mV at u_slice0 [open: tool: ...]

The flow's own report of the final database named the same pin (87.2 ps at
SS, 82.6 ps at FF). The threshold-swap ECO put two clock drivers at SLVT
and left 9 pins over its 55 ps bound. The miss now stands in
signoff/pending. The IR check gave the figures of r28 again.

The project's own scripts gave the results listed below.

===========================  ==============================================
Script                       Result
===========================  ==============================================
``make flat-timing``         PASS: setup at SS +4.7 ps (top +6.4, crossings
                             +4.7, slices +5.3), hold at FF +1.0 ps, in func
                             and shift
``make scan-shift-slice``    PASS, 0 of 37,832 values wrong
``make scan-shift-top``      PASS, 0 of 59,992 values wrong
``make four-state``          PASS
``make targets``             PASS, 18 targets
``make ir-spread``           PASS, 1.01% on VDD and 0.97% on VSS
``make handoff``             PASS at both levels; the views written again at
                             12 threads equalled the committed ones
===========================  ==============================================


5 Not checked
=============

- The hold ECO (``flow/eco_hold.tcl``) has not made a repair that it
  takes (section 3). r31 did not need it.
- The top's FF hold after the ECO is +1.0 ps by the flow's figure.
- Slice mutant 31 is now caught by a directed case (commit d36138c). The
  slice's sign-off run of this record ran the bench before that case.
  ``make ci`` at d36138c caught 30 of 30 and 20 of 20 at the slice, and 29
  of 30 and 18 of 20 at the top (survivors 24, 94 and 96).
- The random runs of the testbench do not check the way that a miss takes
  (doc/plan.rst, section 13.4).
- After r31, commit 6f6d133 moved the ECO's legalization and reroute into
  shared procedures (``flow/eco_procs.tcl``) and folded the reset-phase
  trials of the testbench into one task. ``make sim`` ran reset_phase and
  directed on it. No layout has run the moved procedures, and the ECO
  stages of a new build will run again, since their inputs changed.
