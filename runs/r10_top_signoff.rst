==================
r10 Top sign-off
==================

``signoff run signoff/bayberry_slc.toml -j 8 --record`` was started on the
r08 top (final database of commit 8f792f5, GDS streamed with the final slice
GDS, final slice views). It took 57 minutes and ended::

  SIGNOFF FAIL bayberry_slc (not signed off): 17 passed; failed: rtl,
  structure, macros, routing, ir, drc, lvs, slack, clocks, electrical, sdc,
  levels

Every failed check stands in signoff/pending. The run's figures are in
runs/signoff.csv: 555.1 mW of power, 121,739 logic cells over both levels,
216 router markers and 200 DRC markers.

1 Results so far
================

The checks that had reported are listed below.

=============  ======  ===========================================================
Check          Result  Figure or first item
=============  ======  ===========================================================
design         PASS    14 of 14
bench          PASS    14 of 14
coverage       PASS    3 of 3
mutants        PASS    2 of 2
gatesim        PASS    20 of 20
equiv, size    PASS    6 of 6, 2 of 2
crossings      PASS    8 of 8
grid           PASS    7 of 7
placement      PASS    4 of 4
power          PASS    4 of 4
parasitics     PASS    3 of 3
corners        PASS    11 of 11
structure      FAIL    32 constant outputs and 18 unread inputs not under [[allow]]
rtl            FAIL    46 registers' next states and 3 slice rst_n inputs differ
lvs            FAIL    gds/cells: the mirrored slices misplaced in the GDS
drc            FAIL    markers in seven rules, in the spine and at the misplaced slices
macros         FAIL    lef/slc_slice differs from the abstract the top was built with
slack          FAIL    setup -161.2 ps at SS, 690 endpoints
electrical     FAIL    47 pins over the slew limit at SS
constrained    PASS    19 of 19
exceptions     PASS    3 of 3
clocks         FAIL    port skew 67.8 ps against 46.9 ps on 206 port registers
sdc            FAIL    scan_out has no outside delay in func (max must be above 0)
ir             FAIL    VDD 15.9% (111 mV), VSS 13.9%, worst at u_slice3, against 2.5%
routing        FAIL    216 router markers, in the spine
goals          PASS    7 of 7, outline 505.44 x 317.52 um
levels         FAIL    the slice's own run (r09) says FAIL
=============  ======  ===========================================================

2 Causes
========

The stream script put each mirrored slice at its origin, because the
slice's abstract has no drawn shape in the stream, so u_slice0 and u_slice2
lay one slice width west of their places. The script now keeps the DEF's
lower-left corner (commit 3514f74). The corrected GDS holds the two copies
at x = 5.616 to 144.936 um. ``signoff run --only lvs,drc`` on it took 51
minutes: lvs then fails only on 26 shorts, and drc on 74 markers in six
rules, both at the router markers in the spine.

The IR drop is fed from the M9 bump points of the integration notes. Each
slice brings its grid up to M5 pins, which the top reaches only through its
M6 straps, so the slices' current crosses a thin M5 to M6 joint. A denser
joint over the slices is the next fix for the top grid.

The rtl miss comes from synthesis merging equal registers: the four reset
pipelines that feed the slices and the APB way-mask snapshot. The macros
miss and most of the slack miss come from building the top with the views of
the global-routed slice (r08).

3 Not run
=========

The following were not run: the top with [[allow]] entries for its constant outputs and unread inputs, and a top
rebuilt on the final slice views.
