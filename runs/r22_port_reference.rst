=====================================================================
r22 port budgets from the sign-off reference, slew on the last route
=====================================================================

1 Why r21's slice met its port paths in the flow and missed them at sign-off
=============================================================================

r21's flow gave the slice's final database +5.4 ps on the output
``evict_way[1]`` at slow and +2.7 ps of hold at fast on
``evict_done_row[0]`` into ``u_pending.done_row[0]``. Sign-off gave
-13.5 ps and -13.1 ps on the same database. The port budgets count from
the register that ``at_mean_arrival`` names, and the two sessions named
different registers:

- Sign-off times each corner in a session of its own and names, at each,
  the register nearest that corner's mean clock arrival
  (``u_wr_fifo.entry_addr[38]`` at SS, ``u_return.entry_data[683]`` at FF).
- Each stage read its SDC before its parasitics, so the register was named
  on clock arrivals without the tree's wires, and the stage loads the slow
  and the fast corner at once. The stages named ``u_wr_fifo.entry_data[15]``,
  17.5 ps after the mean at slow and 16.3 ps after it at fast on the
  final parasitics.

Read on r21's final database with its SPEF loaded first, the slow and fast
session named a register 0.1 ps from the mean at slow and 0.7 ps from it at
fast, and gave -11.4 ps on ``evict_way[1]`` and -12.9 ps of hold on
``u_pending.done_row[0]``, as sign-off did. On the top the difference was
0.5 ps.

Changes (commit 11a4bdb):

- Every stage reads the SDC again once its parasitics are in place: the
  tree stage after the far-load moves, global route after its first route
  and after the route's clock SPEF, and the route, ECO and finish stages
  after extraction or the SPEF (``read_constraints_on_parasitics`` in
  ``flow/procs.tcl``).
- In a session of several corners, both SDCs move their budgets by the
  reference register's offset from the mean at the slowest corner (for the
  ``-max`` budgets) and at the fastest (for the ``-min`` ones)
  (``port_reference_offset``). The procedure exists only in the stages'
  sessions, so a session of one corner, as sign-off's, reads the budgets as
  written.

2 Slew left by the routes after the first repair
================================================

Global route repairs slew and load once, after its first route, and then
routes again incrementally after setup and hold repair. r21's saved global
route of the slice, timed on its own route, had 19 pins over the 320 ps
limit, the worst at 559 ps on ``u_evict.evict_data[110]/D``, fed over 59 um
from a bank's read multiplexer at x 65 um to its register by the pins at
x 6 um. 11 pins were over the limit after routing, this one at 448 ps. The
top's saved global route had 3 (352 ps).

Global route now repairs slew and load once more after its last route, and
setup after that, before routing the changed nets (11a4bdb, 4e544ad).

3 First full run, stopped at the slice's gate
=============================================

``make signoff THREADS=12 TOP_LATE_THREADS=15`` in a clean clone of 11a4bdb
stopped at the slice's global-route gate at -181.7 ps. The repair after the
last route had buffered a wide net with an ``HB3xp67`` delay cell (107 ps)
and a chain of ``BUFx2`` repeaters, on the write data of
``u_data_banks.g_group[1].g_macro[0]``. The same repair took ``evict_mask[2]``,
which the incremental route had taken round a bank (-140.7 ps), to
+39.3 ps.

The delay cells are now barred from repair_design, and setup is repaired
after the last slew repair (4e544ad). The run was started again on 4e544ad
in the same folder; the stages before global route kept their databases,
since their inputs had not changed.

4 The slice of the second full run
==================================

``make signoff THREADS=12 TOP_LATE_THREADS=15``, in the clean clone of 11a4bdb
brought to 4e544ad as section 3 says, took the slice from synthesis to GDS;
the stages from global route on ran in 28 minutes. Global route now saw the
port paths as sign-off does: before its repair, the worst hold at FF read
-49.7 ps, on ``evict_done_row[6]`` into ``u_pending.done_row[6]``, where
r21's global route, on its own reference register, read -17.7 ps at worst.
The repair and 192 delay cells of the hold finish met hold.
The detailed route left no marker after 8 passes (13,705, 3,242, 2,473,
103, 11, 1, 1, 0), in 10 minutes of routing.

======================================  ==================  ==================
Slice, slow setup / fast hold (ps)      r21                 r22
======================================  ==================  ==================
global route, after repair              -12.4 / 10.3        -16.3 / 7.7
detailed route                          -8.9 / 2.7          -11.8 / -1.2
ECO (threshold swaps)                   -8.7 / 2.7          met (5.2) / -1.1
sign-off, setup between registers       met (5.5)           met (5.2)
sign-off, output setup at SS            -13.5               met (6.3)
sign-off, hold at FF                    -13.1               -1.1
======================================  ==================  ==================

The flow's own timing of the final database now gives the figures that
sign-off gives: +5.2 ps of setup and -1.1 ps of hold at FF.

Sign-off of the slice (``signoff run``, version 1.6d), 26 checks passed:

- routing, DRC and LVS clean, as in r21; IR drop 0.425% on VDD and 0.322%
  on VSS against 0.5%; power 129.9 mW.
- electrical: no pin over the slew or capacitance limit at any corner (worst
  slew 291.6 ps on ``u_evict.evict_data[96]/D`` at SS; r21: 11 pins, worst
  448.4 ps). The check failed only because the pending row still stood; it
  is removed.
- slack: every setup, output and input check met at every corner. Hold
  missed by 1.1 ps at FF on one of 10,318 endpoints:
  ``u_data_banks.g_slot[0].data[90]`` into ``wd_in[26]`` of
  ``u_data_banks.g_group[2].g_macro[2]``, on a path of RVT cells only.
- clocks: port skew met at every corner (26.8 ps at most against
  46.9 ps). Clock slew at TT reached 66.3 ps on 4 pins against 60 ps
  (r21: 63.8 ps on 3), ``u_data_banks.g_slot[0].data[119]`` and its
  neighbours, clocked across a bank as in r21.

Verdict: SIGNOFF FAIL slc_slice (not signed off): 26 passed; failed:
electrical (the stale pending row); open: slack, clocks.

5 The ECO for the last hold miss
================================

The threshold-swap ECO slows the cells of a path that misses hold; this
path had none left to slow. The ECO now also swaps an SRAM's own clock
buffer one threshold faster where hold still misses at that SRAM's pins,
and undoes the swap if setup fails worse or hold does not gain (2c82d17).
Run as a scratch copy of the ECO stage on r22's routed slice, it swapped
``clkbuf_sram_10`` from LVT to SLVT: hold at FF went from -1.1 to +1.5 ps,
setup stayed at +5.2 ps, and every other figure of the ECO summary stayed
the same. The full run had passed the ECO stage before this change, so
r22's figures do not include it.

6 Trial: clock loads across a bank
==================================

The four clock pins over the slew limit belong to registers of the bank
slot 0 data in the fourth south channel. The gated tree's H-tree put its
level-4 buffer ``clkbuf_4_11_0`` off the bank at x 89.5 um, in the third
channel, and it drives registers at x 122 um across the bank. The bank
blocks M4 and the slice's M5 runs vertically, so the wire goes up to the
street and back, where the tree stage's estimate takes a straight 36 um.
Sign-off counts the register and SRAM clock pins (4,729 of them), not the
buffers' inputs.

The far-load step of the tree stage was run with the detour round the
macros between a buffer and each load added to their distance, such loads
kept apart when grouping, and their move taken unless it left them 15 ps
later. The trial ran the tree stage, global route and detailed route from
r22's placement at 3 threads (r22 ran at 12, so the figures differ by
more than these changes), and then the ECO stage of 2c82d17:

======================================  ==================  ==================
Slice                                   r22                 trial
======================================  ==================  ==================
far-load moves                          not counted         18
global route, slow setup / fast hold    -16.3 / 7.7         -42.3 / -9.1
detailed route, markers after passes    0 after 8           0 after 8
detailed route, setup / hold (ps)       -11.8 / -1.2        -29.2 / -9.0
ECO, setup / hold (ps)                  met / -1.1          met / -1.2
clock pins over 54 ps at TT, routed     4 (sign-off)        none
======================================  ==================  ==================

The clock pins at TT were read on the trial's routed database and its
extracted SPEF (``CORNERS=typical``); the trial had no sign-off run. Its
hold miss after the ECO is again at ``u_data_banks.g_group[2].g_macro[2]``
(``wd_in[23]``), whose clock buffer the ECO had already taken to SLVT.
The change is in 71a0fe0.

7 Hold margin at the SRAM inputs
================================

The bank-slot registers that feed the SRAMs' write data are clocked some
70 ps before the SRAMs at FF, and the SRAMs' hold time is 50 ps, so the
hold margin rests on the data path alone. In r22, ``wd_in[26]`` had 10.7 ps
at global route, just over the hold finish's 10 ps margin, and -1.1 ps
after routing. Global route's hold finish now takes a second pass over the
SRAMs' input pins with 20 ps of margin, keeping 40 ps of setup (a51005e).
On r22's global-route database, with the route's parasitics, this pass put
165 delay cells at 100 SRAM inputs and left setup where it was. No routed
run has used it yet.

8 The top of the second full run
================================

The top was built on r22's slice views at 15 threads and took 85 minutes
from synthesis to GDS; its detailed route left no marker after 9 passes
(22,354, 4,977, 3,688, 336, 125, 94, 23, 23, 0) in 38 minutes.

======================================  ==================  ==================
Top, slow setup / fast hold (ps)        r21                 r22
======================================  ==================  ==================
after the tree and repair               -93.0 / 7.4         -33.4 / 10.1
global route, after repair              -79.2 / -7.5        -46.4 / 0.2
detailed route                          -83.2 / -12.1       -117.4 / -1.1
ECO (threshold swaps)                   -26.8 / -6.3        -20.1 / 3.1
sign-off                                -26.8 / -6.3        -17.7 / 3.3
======================================  ==================  ==================

The routed top's worst setup path ran from ``u_evict.aw_row[3]`` into
``u_evict.aw_line[14]`` (-117.4 ps), which the ECO met with 111 threshold
swaps; its trunk step took the slices' gap to the top's register mean from
+17.9 to -6.1 ps with 3 swaps. The ECO left ``dram_awready`` into the AW
address registers at -20.1 ps. Before repair at global route, the worst
paths were ``dram_awready`` and ``dram_wready`` with their 420 ps input
budget, the latter into the clock gate ``u_evict.u_line_gate``, whose clock
pin comes some 250 ps before the register mean at SS.

Sign-off of the top (``signoff run``, version 1.6d), 25 checks passed:

- routing, DRC and LVS clean, as in r21; power 554.2 mW.
- slack: setup -17.7 ps at SS on 5 endpoints, ``dram_awready`` into
  ``u_evict.dram_awaddr[13]`` (r21: -26.8 ps on 19, from ``u_slice2``'s
  ``evict_valid``); hold met at every corner (+3.3 ps at FF; r21: -6.3 ps).
- clocks: port skew met (38.7 ps at SS against 46.9 ps); clock slew at TT
  62.7 ps on 3 pins against 60 ps, ``u_evict.g_header[23].word[31]`` and
  its neighbours in the header FIFO (r21: 58.5 ps). No pending row stood
  for it, so the check failed; a row now stands.
- electrical: 8 pins over the slew limit at SS, worst 366.3 ps on
  ``wire4087/A`` (r21: 11 at up to 405.4 ps).
- IR: the check gave 3.75% on VDD and 3.97% on VSS, as on r18, r20 and
  r21; the 'tool:' row stands.
- levels: open, since the slice is not signed off.

Verdict: SIGNOFF FAIL bayberry_slc (not signed off): 25 passed; failed:
clocks; open: ir, slack, electrical, levels.

9 Flat timing and the project's scripts
========================================

``make flat-timing`` on r22's layouts (func and shift, SS and FF):

- Hold is met on every crossing at SS and FF (worst +25.8 ps at SS), as in
  r21, and inside the slices.
- Setup in func at SS: the slices meet it (+5.2 ps). 97 crossing endpoints
  miss by up to 46.0 ps, the worst from ``u_camera.wr_data[30]`` into
  ``u_slice3``'s write FIFO input ``u_wr_fifo.in_data[30]`` (r21: 36 at up
  to 35.1 ps, into the same inputs), and 72 top endpoints by up to 26.0 ps
  at ``dram_wdata`` outputs, whose budget the flat run counts from the mean
  over all registers, the slices' included.
- Hold in the top: -35.9 ps at SS on 3 endpoints from ``dram_wready`` and
  ``dram_awready`` (r21: -23.1 ps), -0.5 ps at FF on 4; in shift -36.5 ps
  at SS and -0.5 ps at FF. The top's own sign-off, which counts its budgets
  from its own register mean, met hold on these inputs (+11.4 ps at SS).

Scan shift of both levels, the four-state run and the 18 target checks
passed (slice utilization 55.3%, top 55.1%, SLVT 6.6% and 9.0%, channels
11.88 um, no ``fakeram_256x64``). ``make ir-spread`` gave 1.01% on VDD
and 0.97% on VSS in the top's cells and 0.82% and 0.75% in the slices,
within 2.5%, as on r21's top.

The whole ``make signoff`` call on 4e544ad took 3 h 18 min (the slice to
GDS 28 minutes from global route, its sign-off 9 minutes beside the top's
build, the top to GDS 85 minutes, its sign-off 74 minutes, then
``make ir-spread``). The first call, on 11a4bdb, had stopped after
16 minutes.

10 What stands open after r22
=============================

- Slice slack: hold -1.1 ps at FF at one SRAM input. Sections 5 and 7
  give two changes for it that no full run has used.
- Slice clocks: 4 pins at up to 66.3 ps, clocked across a bank. Section 6
  gives the change for it; its trial cost routed setup that the ECO
  recovered.
- Top slack: setup -17.7 ps from ``dram_awready``; top clocks: 3 header
  FIFO pins at up to 62.7 ps; top electrical: 8 pins.
- Top IR: the 'tool:' row stands; levels follow the slice.
- Flat timing: crossings into ``u_slice3``'s write FIFO (-46.0 ps) and the
  top's DRAM ports as the flat run counts them.
