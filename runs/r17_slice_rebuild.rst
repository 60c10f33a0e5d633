==========================================
r17 slice rebuild with the extra VSS strap
==========================================

``make finish-slice THREADS=4`` and the slice's ``signoff run -j 4`` were run
once in a fresh clone of commit b72bf66 with an empty build folder, beside
r16's top. Against r16's slice it brings the extra VSS strap over the tag
and mask column (commit d246ab7) and the far-load repeaters (commit
b72bf66). It took 199 minutes, 170 of them in detailed route at four
threads. The router's markers after each pass were::

  20014 7284 6016 2287 1714 1356 1141 1087 1044 1010
    768  675  548  546  530  511  469 1728  625  378
    305

The ``signoff run`` ended::

  SIGNOFF FAIL slc_slice (not signed off): 22 passed; failed: ir, drc;
  open: routing, lvs, slack, clocks, electrical; not applicable: frozen,
  antenna, rebuilt, levels, faults

The ir and drc checks failed only because their pending rows no longer
described a miss: the slice's drop is 0.425% on both rails, and no DRC
marker was found. Both rows were removed. The checks are listed below
against r16.

=============  ===============================================================
Check          r17 (r16)
=============  ===============================================================
ir             VDD and VSS 0.425% (VSS 0.545%)
drc            0 markers (8)
routing        304 markers (208)
lvs            28 shorts (34)
slack          setup -93.0 ps (147 endpoints; -68.4 ps, 278), output setup
               -61.9 ps on ``evict_stream`` (9; -41.9 ps, 6), hold -5.8 ps at
               FF on 10 endpoints (met)
clocks         10 register clock pins at up to 64.4 ps of slew at TT (20 at
               65.3 ps)
electrical     34 pins over 320 ps at SS, worst 353.9 ps (127, 394.2 ps)
=============  ===============================================================

The worst setup path has the same form as r16's: an HB4 delay cell
(118.8 ps) at the output of a bank-select register
(``u_data_banks.g_slot[1].group[1]``) and a 44-load net. Commits 8a76752
and 358d729, which act on both, came after this run. The hold misses run
between scan flops of the return buffer (``entry_data[129]`` to
``entry_data[131]/SI``), which the slice's flow does not repair after
routing.

.. image:: img/r17_slice_routed.png
   :width: 400
