=====================================================================
r29 r28 repeated from an empty build folder, views compared
=====================================================================

1 What ran
==========

``make signoff THREADS=12 TOP_LATE_THREADS=15`` and then ``make handoff``
at the same thread counts, in a clean clone of bb7f2a7 with an empty build
folder, from 21:19 to 00:12 (2 h 52 min and 40 s). bb7f2a7 is f520e97,
r28's commit, with r28's hand-off views committed under ``handoff/``. It
still held the routing pending row and the former check of the shift SDC,
both of which later commits put right (runs/r28, sections 4 and 5).

2 Results
=========

The final databases of both levels are the same byte for byte as r28's,
and so are the ten views that sign-off compares (the GDS files differ only
in their header's date). The steps and their last lines are listed below.

===========================  ==========  ========
Step                         Time        Result
===========================  ==========  ========
build-slice-to-gds           1,772 s     PASS
slice-views                  198 s       PASS
signoff-slc_slice            327 s       PASS
build-top-to-gds             4,647 s     PASS
handoff-views                394 s       PASS
flat-timing                  408 s       PASS
scan-shift-slice             19 s        PASS
scan-shift-top               71 s        PASS
four-state                   29 s        PASS
targets                      23 s        PASS
signoff-bayberry_slc         2,856 s     FAIL
ir-spread                    437 s       PASS
===========================  ==========  ========

.. code-block:: text

   SIGNOFF PASS slc_slice: 30 passed; not applicable: frozen, antenna, levels, faults
   SIGNOFF FAIL bayberry_slc (not signed off): 29 passed; failed: routing; open: ir; not applicable: frozen, antenna, faults
   fail pending/*: nothing fails under the pending row bayberry_slc:routing: remove the row
   FAIL sdc build/bayberry_slc/handoff/bayberry_slc_shift.sdc unconstrained endpoints: Warning: There are 5971 unconstrained endpoints.

rebuilt passed at both levels: the slice's LEF and three models, and the
top's LEF, three models and two SDC files, equal the committed ones. The
top's routing check failed only on the stale pending row, as expected, and
ir stays open on its 'tool:' row with r28's figures. ``make handoff`` passed
every view's check but that of the shift SDC, which the former check
counted as r28's had; the corrected check passes r28's identical views.

3 Not done
==========

No run has yet been made of a commit that holds both the corrected records
and check. The release run is that run.
