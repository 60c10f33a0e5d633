=====================================================================
r32 clock slew of the top
=====================================================================

1 What ran
==========

r31's top missed the clock slew limit on three register clock pins (84.0
ps at TT against 60 ps, the worst ``u_camera.wr_valid[2]``). r32 ran the
top's ECO again on r31's routed top with a clock slew step added
(``flow/eco_clock.tcl``, commit ffabbf8), in the clean clone and build
folder of r31, at ``THREADS=12 TOP_LATE_THREADS=15``. The stage stamps
compare input contents, so every stage up to the top's detailed route kept
its database.

The slice's content is that of r31. Its ECO ran again, since the shared
ECO procedures of commit 6f6d133 changed its inputs, and wrote the same
database byte for byte, so its finish, GDS and views kept theirs. The
slice's ``signoff run`` at commit 3061033 said SIGNOFF PASS (section 3).

The stages and their times are listed below.

===========================  ==========  ===========================
Stage                        Time        Result
===========================  ==========  ===========================
slice ECO                    4.3 min     the database of r31 again
slice ``signoff run``        23 min      PASS, 30 checks
top ECO                      33.3 min    no clock pin over 55 ps
top finish and GDS           15.2 min    done
top hand-off views           11.2 min    done
top ``signoff run``          98 min      OPEN on ir ('tool:')
===========================  ==========  ===========================

2 Cause and repair
==================

The flow's clock report of r31's final top gave 87.2 ps at SS on
``u_camera.wr_valid[2]``, and 9 register clock pins over the ECO's bound
of 55 ps. Their trees were read in the routed database.

- ``u_camera.wr_valid[2]`` hangs on the inner tree net ``net7141``, driven
  by the repeater ``wire7161`` at (150.2, 210.9) um, 100 um from the
  register at (148.2, 111.0) um. The top's CTS log says that the far-load step
  left it in place: "1 far loads of wire7161 left in place, 504.3 to 530.6
  ps, slew 81.6 to 8.2 ps", since the move would have made the register
  more than 15 ps later.
- Eight registers stand at the far side of the leaf
  ``clknet_2_0__leaf_u_evict.g_header[13].gclk`` (fanout 13, a box of 31
  by 18 um, routed on M2 and M3), at 58 to 68 ps at SS.

A threshold swap mends neither, since the wire is the cause. The new step
runs after the threshold swaps and before the hold ECO. For each net with
register clock pins over 55 ps it places a buffer of the driver's cell at
the pins' centroid: a copy of the driver on its own feed where that feed's
driver is within 60 um, so that the registers keep their depth in the
tree, and otherwise a buffer in series on the net. The new cells are
legalized with every other cell locked, the changed nets are routed again
by global and detailed route, and the result is taken only if fewer pins
are over the bound on extracted parasitics, the router leaves no more
markers than the route stage, no antenna rule breaks, and setup and hold
stay met.

.. code-block:: text

   clkbuf_slew_0: BUFx12f_ASAP7_75t_SL, a copy of
       clkbuf_2_0__f_u_evict.g_header[13].gclk on
       clknet_0_u_evict.g_header[13].gclk, 8 registers
   clkbuf_slew_1: BUFx12f_ASAP7_75t_SL, in series on net7141, 1 register
   detailed route of the 5 changed nets: 94, 8, 3, 0 markers

The figures of the step are listed below, from the ECO summary on
extracted parasitics.

=====================================  ==============  ==============
Figure                                 before          after
=====================================  ==============  ==============
register clock pins over 55 ps, SS     9               0
worst register clock pin slew, SS      87.2 ps         54.8 ps
SS setup WNS                           met (+5.4 ps)   met (+5.4 ps)
FF hold worst slack                    +1.0 ps         +1.0 ps
max slew and cap violations            0               0
router DRC markers                     0               0
=====================================  ==============  ==============

The 87.2 ps is the flow's figure of r31's final top, and 54.8 ps that of
r32's final top (``u_evict.g_header[44].word[27]``), which also gives 68.6
ps at SS on the clock pin of the clock gate ``u_camera.u_slice_gate.u_icg``
and 58.3 ps on an SRAM clock pin. Hold stayed met, so the hold ECO did not
run. The top has 42,397 placed cells by the flow's count, fill aside, 8.8%
SLVT, at 55% utilization.

The layout picture of the routed top is below. The step routed 5 nets
again; at this scale the picture differs from r31's in 6,430 of its
416,000 pixels (ImageMagick ``compare -metric AE``).

.. image:: img/r32_top_routed.png

3 Sign-off
==========

The slice's ``signoff run`` (version 1.6d, ``-j 8``, without
``--record``) ran at commit 3061033, whose slice is that of ffabbf8. It
said SIGNOFF PASS with 30 checks passed: setup +4.0 ps at SS, hold +3.9
ps at FF, 130.0 mW, the figures of r31.

The top's views were written from its final database and committed
(commit 6e1ca02); the Liberty of each corner and the shift SDC changed,
the LEF did not. The clock slew rows were removed from signoff/pending
(commit fc8f7ae) before the top's ``signoff run`` (version 1.6d, ``-j 12
--record``).

It said SIGNOFF OPEN with 29 checks passed and ir open on its 'tool:'
row; it made no other miss. The top's clocks check passed on every item:
clock slew 49.6 ps at TT against 60 ps on 7,521 pins (r31: 84.0 ps on
``u_camera.wr_valid[2]``), and port skew 36.1 ps at SS against 46.9 ps
over 1,624 port registers. drc and routing, which had not finished in
r31, passed; record, with ``--record``, wrote its figures and compared
none. Excerpts of the run's report are below.

.. code-block:: text

   pass slew/func/TT: 49.623 ps (at most 60),
        u_evict.g_header[44].word[27]$_DFF_P_/CLK; 0 of 7521 pins over
   pass port_skew/func/SS/clk: 0.036071 ns (at most 0.0469),
        u_camera.u_aw_skid.out_data[28]$_DFFE_PP_/CLK; 0 of 1624 over
   pass setup/func/SS: 0.005375 ns, u_camera.wr_addr[23]$_DFF_P_/QN to
        u_slice3/wr_addr[23]
   pass hold/func/FF: 0.001007 ns, u_isp.g_return[1].u_fifo.entry[7]$_DFF_P_/QN
        to u_evict.g_header[60].word[15]$_DFF_P_/SI (the same in shift)
   pass deck: ran 258 rules on 327 of the die's 1632 windows, 0 judged
        markers (267247 markers in 18 rules that stock blocks break too,
        not judged)
   pass routing: 0 of 44794 signal nets open, 0 shorts, 0 violations
   pass power total: 554.8 mW on the run test=workload, mode func, TT
   open drop/VDD: 3.7501 % (at most 2.5), 26.3 mV at u_slice2
   open drop/VSS: 3.9767 % (at most 2.5), 27.8 mV at u_slice0

The IR check, tried again, gave the figures of r28 and r31, so its row
stands; ``make ir-spread`` stands in (below). The run wrote its figures to
runs/signoff.csv (``--record``): setup +5.4 ps, hold +1.0 ps, 554.8 mW
(r28: 555.1 mW), 31,308 synthesized cells.

The project's own scripts ran beside the hand-off views and the top's
``signoff run``, ``make ir-spread`` once the run had written its power,
and gave the results listed below.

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
``make ir-spread``           PASS, 1.01% on VDD and 0.97% on VSS (over the
                             slices 0.82% and 0.75%)
``make handoff``             PASS at both levels (``HANDOFF_STAGE=``)
===========================  ==============================================

4 After the run
===============

Commit 490ca46 moved the reroute and checks that the clock slew step and
the hold ECO shared into ``flow/eco_procs.tcl``. Both levels' ECO were run
again with it from r32's routed databases, in a scratch copy of the build
folder at the same thread counts. The top's ``eco.odb`` came out equal to
r32's byte for byte, its ``eco_clock.spef`` equal but for the date line,
and the slice's ``eco.odb`` equal too, so the finish, views and sign-off of
this record hold for the flow at 490ca46.

5 Not checked
=============

- The top is not signed off: its IR item stays open on its 'tool:' row,
  with ``make ir-spread`` standing in.
- The hold ECO (``flow/eco_hold.tcl``) has still not made a repair that it
  takes. r32 did not need it.
- The clock slew step has run on one database, r32's. Its refusals (more
  router markers, an antenna break, a new slew or timing miss) have not
  been seen on a bad input.
- A first ``make handoff`` of this record was started without
  ``TOP_LATE_THREADS=15``, so the thread count of the top's late stages
  differed from the stamps and the top's clock tree stage ran again at 12
  threads. It was stopped during global route. The build folder's CTS
  database is that run's; the routed, ECO and final databases are r32's
  and were not written again. The views were then written with
  ``HANDOFF_STAGE=``, from the final files as they stood.
