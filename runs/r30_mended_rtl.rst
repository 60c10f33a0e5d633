=====================================================================
r30 both levels on the mended RTL
=====================================================================

1 What ran
==========

Three faults found at the ports were mended in the RTL (commits ccf4735
and ff5f14c): a burst whose beat meets a zero way mask drops its remaining
beats even if the mask turns non-zero again (``top_camera``), the flush
walk sends out every FILLING line on every way-mask load (``slice_set_pipe``),
and the APB side's transfer registers are cleared at the assertion of the
APB reset, with ``need`` held until the acknowledge (``top_apb``,
``top_waymask``). Both levels were laid out again from synthesis in a clean
clone with an empty build folder, at ``THREADS=12 TOP_LATE_THREADS=15``.

The slice was built first, from ccf4735, whose slice RTL is that of the
final commit. Its global route overflowed (section 2), and the slice was
placed again at 96426b2 with the gaps at the east channel mouths held to
25%. The top's RTL mends of ff5f14c were pulled into the clone before the
top's synthesis. The slice views were committed (6538b68) before the
slice's sign-off. The stages ran as the make targets of ``make signoff``
(``finish-slice``, ``slice-views``, ``finish-top``), one after another, and
the slice's ``signoff run`` ran beside the top's build at 4 threads. The
top's ``signoff run``, flat timing and the other sign-off scripts were not
run, since the top missed hold after its ECO (section 3).

The stages and their times are listed below.

===========================  ==========  ===========================
Stage                        Time        Result
===========================  ==========  ===========================
slice, first placement       34 min      global route overflow
slice, placed again to GDS   48 min      done
slice views                  7.5 min     done
top synthesis to CTS         43 min      done
top global route             20.9 min    no overflow, SS -20.6 ps
top detailed route           71.3 min    0 markers after 9 passes
top ECO                      13.1 min    FF hold -11.7 ps
top finish                   16.9 min    GDS written
slice ``signoff run``        40 min      FAIL: clocks, record
===========================  ==========  ===========================

2 Slice
=======

Synthesis gave 25,936 cells (r28: 26,117). The first placement, with the
pin channels held to 25% as before, overflowed at global route after 50
congestion iterations on 53 gcell edges, every one between x 112 and 123
um and y 84 and 98 um.

.. code-block:: text

   M2   318232  140401  44.12%   1 / 0 / 12
   M3   406935  228498  56.15%   0 / 2 / 15
   M4   349793  126135  36.06%   1 / 1 / 24
   M5   360719  108907  30.19%   0 / 1 /  7
   Total overflow 58
   global_route: GRT-0116, 53 congested gcell edges, detailed route not started

That is the gap between the north bank row and the column of tag and mask
macros, into which the channel between banks ``g_group[0].g_macro[3]`` and
``g_group[1].g_macro[3]`` opens. The placement held 40% of that gap (516
cells), with the bank's read data, the fill registers' tags and the lookup
tags meeting there, while the channel itself held 11%. The placement now
holds each of the two such gaps, from 4 um west of the channel to the
column, to 25% during global placement (``flow/place.tcl``). Placed again,
the slice routed globally with no overflow, and the detailed route left no
marker after 8 passes.

=====================================  ==============  ==============
Figure                                 first place     second place
=====================================  ==============  ==============
global route overflow                  58 (53 edges)   0
global route, SS setup after repair    not reached     -6.3 ps
detailed route markers                 not reached     0 (8 passes)
route, SS setup                        not reached     -19.5 ps
ECO (47 threshold swaps), SS setup     not reached     met
ECO, FF hold                           not reached     +3.6 ps
=====================================  ==============  ==============

The slice's sign-off, run first beside the top's build, passed every check
but two. Record failed only on the figures recorded from r28, which
runs/signoff.csv now holds from this run. Clocks failed on port skew.

.. code-block:: text

   fail port_skew/func/SS/clk: 0.047436 ns (at most 0.0469),
        u_wr_fifo.in_addr[30]$_DFF_P_/CLK at 0.3133, mean 0.2659;
        16 of 797 port registers over

The 16 late registers are write FIFO input registers on the leaf buffers
``clkbuf_leaf_130``, ``_140`` and ``_142`` (BUFx8, LVT). r25 to r28 gave
45.0 ps. A threshold swap of those leaves in the slice's ECO would move
them earlier without moving a wire, but it changes the slice's timing views
and so the top's build, and it was not run. The miss stands in
signoff/pending.

.. image:: img/r30_slice_routed.png

3 Top
=====

Synthesis gave 31,314 cells. Global route had no overflow and ended at
-20.6 ps at SS and +7.6 ps of hold at FF. The detailed route left no marker
after 9 passes (22,426, 5,248, 3,922, 331, 71, 21, 13, 13, 0), so the
route repair had nothing to do. The threshold-swap ECO met setup and left
hold short at FF.

=====================================  ==============  ==============
Figure                                 route           ECO
=====================================  ==============  ==============
SS setup WNS                           -124.1 ps       met
setup TNS, all corners                 -3,352.7 ps     0
FF hold worst slack                    -30.5 ps        -11.7 ps
hold TNS, all corners                  -3,185.5 ps     -79.3 ps
hold violating endpoints               305             24
clock pins over 55.0 ps                                9
=====================================  ==============  ==============

The ECO made 87 threshold swaps and 6 slice trunk swaps and put 4 launch
clock buffers at a slower threshold. Its swap of the SRAM clock buffers was
undone, since it took FF hold to -19.5 ps. The worst hold paths at FF are
listed below (``eco_hold.rpt``).

.. code-block:: text

   -11.7 ps  u_isp.g_return[2].u_fifo.entry[287] -> u_reset.slice_stage1[2]
    -8.2 ps  u_slice1 -> u_evict.u_ram_beat1.u_macro (and five more, to -3.2 ps)
    -4.1 ps  u_isp.g_return[1].u_fifo.entry[451] -> u_evict.g_header[27].word[21]

The first and third are scan paths through the reset pipeline and header
registers, the second the slice-to-queue SRAM data inputs that r28's ECO
had met with +2.3 ps. The top ECO swaps thresholds only; the full ECO
(``TOP_ECO=full``, hold repair with a reroute) was not run. The new
asynchronously cleared flops of ``top_apb`` meet removal at FF with +44.7
ps. The top has 42,329 placed cells, 8.9% SLVT, at 55% utilization.

.. image:: img/r30_top_routed.png

4 Sign-off
==========

The slice's ``signoff run`` (version 1.6d) said SIGNOFF FAIL slc_slice
with 28 checks passed and clocks and record failed (section 2). Record
failed on the figures of r28 only, which runs/signoff.csv now holds from
this run, and the port skew stands in signoff/pending, so a run of the
same layout is expected to say SIGNOFF OPEN. That has not been run. The
bench and gate-level runs of the testbench passed (14 and 22 items), and
mutants passed with 29 of 30 and 20 of 20.

The top's ``signoff run``, ``make flat-timing``, the scan shift of the top,
``make ir-spread``, ``make handoff`` and the committed top views were not
run or written from r30, since its hold miss comes first. The top's views
under handoff/ are still r28's, from the RTL before the mends.

5 Not checked
=============

- The port-skew swap of section 2 and a hold repair of the top were not
  tried.
- The mutants of ``make ci`` at c015e82 left survivors: slice 31
  (``entry_pointer[5]`` stuck at 0 in the lookup's pointer select), top 24
  (``c3_view_stream`` inverted) and the control mutants 94 (``!rewind``
  stuck at 1 in ``issue``) and 96 (the fill register's stream load always
  enabled). The line's stream reaches no decision since the walk sends out
  every FILLING line, and the top leaves the slice's ``evict_stream`` port
  open, so 24 and 96 cannot be seen at the ports. 31 and 94 have no better
  test yet.
- No run of the RTL before the mends was laid out again for comparison,
  and no gate-level run aims at the power-on cases at the minimum reset
  lengths, which ``make sim`` runs alone (Bayberry-SLC Specification,
  section 13.2).
