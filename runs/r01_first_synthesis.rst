=====================================
r01 First synthesis and RETURN_DEPTH
=====================================

Both levels were synthesized at full size from commit a190ab8 with
``flow/synth.tcl`` (Yosys, SS Liberty, RVT, LVT and SLVT, ABC with a 938 ps
delay target). The slice was then synthesized again at every accepted value
of ``RETURN_DEPTH`` to choose the depth, and the testbench workload run was
repeated at the two depths below the planned one.

Results
=======

The slice counts include its 21 macros and 10 clock gates. The top was
synthesized with the four slices as black boxes.

=============  =====  =======  ========================  =================
Level          Depth  Cells    ISP beats per kcycle      Camera beats
=============  =====  =======  ========================  =================
slc_slice      2      24,277   222 (workload run)        999
slc_slice      3      24,977   250 (workload run)        1,000
slc_slice      4      26,146   1,000 (workload run)      1,000
slc_slice      5      27,308   not run                   not run
slc_slice      6      28,470   not run                   not run
bayberry_slc   4      29,807
=============  =====  =======  ========================  =================

Decision
========

Depth 2 comes nearest the estimate of 24,000 cells, but its read throughput
is far below half: the AR acceptance rule books two return entries in every
slice before it accepts a read, because the AR address is not decoded in the
cycle that accepts it. At depths 2 and 3 the workload run misses the
specification's 1,000 ISP beats per kcycle, so ``RETURN_DEPTH`` stays at 4,
the smallest depth that meets it. The slice is 9% over the estimate and the
top about twice its estimate of 14,000. The top's excess is storage that the
architecture places in flip-flops: the 64-entry eviction header FIFO
(2,560 flops and its 64:1 read multiplexer), the two-beat return FIFO of each
slice and the 512-bit W line register.

Not run
=======

The workload run was not repeated at depths 5 and 6, and no depth other than
4 was placed.
