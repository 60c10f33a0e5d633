=====================
r09 Slice sign-off
=====================

``signoff run signoff/slc_slice.toml -j 8 --record`` was run on the r08
slice (final database, GDS and extracted parasitics of commit c0f8f0e). It
took about 11 minutes and ended::

  SIGNOFF FAIL slc_slice (not signed off): 21 passed; failed: routing, ir,
  drc, lvs, slack, clocks, electrical

Every failed check stands in signoff/pending with its figure. The run's
figures are in runs/signoff.csv.

1 Results
=========

The checks and their outcome are listed below.

=============  ======  ===========================================================
Check          Result  Figure or first item
=============  ======  ===========================================================
design         PASS    14 of 14
bench          PASS    camera 1,000, ISP 1,000 beats per kcycle, latency 8
coverage       PASS    100% of lines, 100% of branches
mutants        PASS    100% of 30, 100% of 20 in control logic
gatesim        PASS    20 of 20
equiv          PASS    6 of 6
crossings      PASS    2 of 2
placement      PASS    utilization 55.2%, 30,234 placed cells
macros, grid   PASS    11 of 11, 7 of 7
power          PASS    130.2 mW, 118.9 mW of it in the macros
ir             FAIL    VSS 0.546% (3.82 mV) against 0.5%
routing        FAIL    2,394 router markers, 752 shorts
drc            FAIL    232 markers in seven rules, 19,834 stock markers not counted
lvs            FAIL    100 shorts
slack          FAIL    setup -75.4 ps at SS, hold +6.9 ps at FF
clocks         FAIL    one register clock pin at 77.2 ps of slew at TT (limit 60)
electrical     FAIL    4,880 pins over the slew limit, 17 ports without a buffer
sdc, corners   PASS    20 of 20, 11 of 11
goals          PASS    outline 139.32 um square
=============  ======  ===========================================================

2 Causes
========

The routing, drc and lvs misses are the same places: the band just above
the south bank row where its clock, enable and address pins meet the
street (r08). The electrical miss has one cause. The slice flow runs no
``buffer_ports``, so ``repair_design`` never sees the nets of input ports,
and ``scan_en`` reaches its 4,739 scan-enable pins on one unbuffered net
(179 ns of slew at SS). The setup misses are the data-bank address and the
return multiplexer (r08), and output setup misses by 26.3 ps on
``evict_stream``.

3 Next fixes
============

The next slice run needs ``buffer_ports`` in the placement stage, a wider
keep-out on the street side of both bank rows, and setup repair with a
margin on the address and return paths. None of them has been run.
