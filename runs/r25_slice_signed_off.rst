=====================================================================
r25 both levels on 775a4e2: the slice signs off
=====================================================================

1 What ran
==========

``make signoff THREADS=12 TOP_LATE_THREADS=15`` in a clean clone of
775a4e2, started at 09:39 with r24's kit and slice stage databases in its
build folder (runs/r24). The slice's stages up to detailed route had
unchanged inputs except global route, whose script had changed for the top
only: the slice's global route ran again and wrote a database equal byte
for byte to r23's, so the detailed route was kept. The slice's ECO ran
with the launch-side clock swaps (ba1ccdc). The top was built from
synthesis, on the new eviction RTL (c7859d7, 82011a2), the tree stage's
gate sizing and leaf splits (5f7f094) and global route's wider slew repair
(55b4727). The call then ran both levels' ``signoff run``, flat timing,
scan shift, the four-state run, ``make targets`` and ``make ir-spread``.
It took 3 h 29 min, to 13:08.

2 Slice
=======

The ECO took the same 34 threshold swaps as in r24's trial (runs/r24,
section 2), among them the two launch-side clock buffers and the two SRAM
clock buffers; its estimate gave hold +0.6 ps at FF and setup met.

``signoff run`` (version 1.6d): **SIGNOFF PASS slc_slice**, 29 checks
passed, none pending; frozen, antenna, rebuilt, levels and faults do not
apply to it.

=====================================  =========================================
Check                                  r25 figure
=====================================  =========================================
setup, SS                              +5.2 ps; outputs +9.0 ps
hold, FF                               +2.0 ps (``wr_data[9]`` into the write FIFO)
hold, SS and TT                        +12.7 ps and +4.1 ps
port skew, SS                          45.0 ps (limit 46.9 ps)
clock slew, TT                         32.0 ps (limit 60 ps)
slew, SS                               no pin over 320 ps; worst 292.9 ps
IR drop                                VDD 0.425%, VSS 0.303% (limit 0.5%)
routing, DRC, LVS                      clean
power, workload at TT                  130.0 mW
=====================================  =========================================

3 Top through the flow
======================

=====================================  ==================  ==================
Top, slow setup / fast hold (ps)       r22                 r25
=====================================  ==================  ==================
after the tree and repair              -33.4 / n.r.        -20.5 / -2.4
global route, after repair             -46.4 / +0.2        -6.8 / -1.3
detailed route                         -117.4 / -1.1       -84.4 / -5.6
ECO (threshold swaps)                  -20.1 / +3.1        met (+5.2) / +1.7
=====================================  ==================  ==================

- Tree: ``u_evict.u_line_gate`` took ICGx2 (62.1 to 33.9 ps of output slew
  on the estimate); the camera's slice gate, 111.7 ps on r24's tree, stood
  under 50 ps on this placement and kept ICGx1. 78 register leaves wider
  than 30 um were split. Eight balance buffers brought the slices' and the
  top's register means together (670.2 ps).
- Global route: the slew repair found 367 violations with its 40% margin
  and put in 633 buffers on 341 nets. Setup at global route was -6.8 ps on
  2 endpoints (TNS -11.4 ps), against -50.3 ps on 81 in r24, since neither
  DRAM ready input leads the list any more. The widest register clock pin
  stood at 53.4 ps at SS on the route's parasitics (r24: 70.0 ps).
- Detailed route: 20 passes (24,195, 5,724, 4,202, 756, 484, 310, 254,
  232, 193, 108, 45, 37, 37, 7, 7, 7, 5, 5, 5, 5, 5) left **5 shorts**, all
  within 0.4 x 1.4 um at x = 244.3 um, y = 236.7 to 238.0 um, on M2, M3
  and M4, two of them to VDD and VSS. That spot in the header FIFO holds
  header registers, seven ICGs, five root buffers of header trees, three of
  the tree's balance buffers, three leaf buffers and a BUFx24 wire buffer
  within 3 um. r22's top routed clean in nine passes.
- ECO: 98 threshold swaps, 2 trunk swaps (slice gap -13.2 to +3.5 ps);
  setup met (+5.2 ps), hold +1.7 ps at FF.

4 Top sign-off
==============

``signoff run`` (version 1.6d): SIGNOFF FAIL bayberry_slc, 21 checks
passed (lock, size, equiv, structure, design, bench, coverage, rtl, gatesim,
mutants, placement, grid, crossings, macros, power, parasitics, corners,
constrained, exceptions, sdc, levels); failed routing, drc, lvs, electrical,
goals and record; open ir, slack and clocks.

- levels passes, since the slice's own run says SIGNOFF PASS.
- func timing is met at every corner: setup +5.5 ps at SS
  (``u_waymask.waymask[4]`` into ``u_slice3/waymask[4]``), outputs +4.6 ps
  (``dram_wdata``), hold +1.9 ps at FF. r22 missed setup by 17.7 ps from
  ``dram_awready``.
- slack (open): hold in shift misses by 13.4 ps at FF and 6.3 ps at TT on 2
  endpoints, from ``rst_n`` into ``u_camera.u_aw_skid``'s synchronously
  reset ``skid_valid`` and ``out_valid``, which ``rst_n`` reaches through
  the reset synchronizer's bypass in shift. The flow's SDC drops the
  resets' hold checks, and the tree stage's removal step delays only the
  paths to RESETN pins.
- electrical fails only on its pending row: no pin is over the slew limit
  at any corner (r22: 8 at up to 366.3 ps). The row is removed.
- clocks (open): clock slew passes at 58.4 ps at TT
  (``u_evict.g_header[27].word[3]``; r22: 62.7 ps on 3 pins). Port skew
  misses at SS, 54.6 ps against 46.9 ps, on one of 1,624 port registers,
  ``u_evict.line_beat0[90]``, clocked before the mean through the line
  clock gate, which the tree stage sized from ICGx1 to ICGx2 after the tree
  was built (r22: 38.7 ps).
- routing, drc and lvs fail on the 5 shorts of section 3 (drc: 2 markers of
  M4.AUX.3 at the same spot).
- goals fails on the outline: the floorplan sized the die from the cells,
  and the netlist, 1,373 cells larger than r22's with the line registers'
  load multiplexer, made it one site column wider, 505.87 um against the
  frozen 505.44 um. The floorplan now takes the frozen outline (commit
  a95e919), which no full run has used yet.
- record fails on the figures that the RTL changes moved (cell area,
  synthesized cells, setup slack); runs/signoff.csv now holds r25's.
- ir (open, 'tool:' row): 3.751% on VDD and 3.978% on VSS by the check,
  worst at the slices' centres. ``make ir-spread``, with each slice's current drawn along its
  straps, gave 1.00% and 0.96% (r22: 1.01% and 0.97%).
- power: 555.1 mW for the workload at TT.

After the run the 5 shorts' 8 signal nets had their wires taken off the
ECO database and the detailed router was run on it again (4 threads,
outside the flow): 208 markers after the first pass, none after 12 passes,
in 44 minutes. Timing and sign-off were not run on that database.

5 Flat timing
=============

``make flat-timing`` on r25's layouts, with the top's port budgets counted
from its own registers (commit 8cad807):

====================  ==========================  =======================
Run                   setup (ps)                  hold (ps)
====================  ==========================  =======================
func, SS              crossings -50.6 on 9        met (top +24.6)
func, FF              met                         met
shift, SS             met                         met
shift, FF             met                         top -8.7 on 2
====================  ==========================  =======================

In func at SS the top meets setup (+4.6 ps) and each slice +5.2 ps. The 9
crossing endpoints all enter ``u_slice3``: ``scan_in[13]`` and
``scan_in[14]`` into its scan chain (-50.6 and -28.5 ps) and
``u_waymask.waymask`` into ``u_set_pipe.waymask_q`` (-33.7 ps and less).
On ``waymask[4]`` the top's own timing with the view meets setup by 5.5 ps
at a pin slew of 96.9 ps; flat, the slice's input buffer and wire take
47.8 ps and the path misses by 33.7 ps, 39.2 ps more than the view's
scalar arc allows (runs/r24, section 6). The camera's write data into
``u_slice3``, r22's worst crossing, now meets. The shift hold misses are
the top's own two ``rst_n`` endpoints of section 4.

Scan shift at both levels, the four-state run and the 18 target checks
passed. The targets: slice 55.5% utilization and 6.9% SLVT, top 55.2% and
8.2%, channels 11.88 um, no ``fakeram_256x64``; the top's outline is given
as 505.9 x 317.5 um (section 4).

6 Next
======

- The 5 shorts: a scripted route-repair stage, which takes the wires off
  the nets of the router's markers and routes again, cleared them in the
  trial above; and room at the spot where the header trees' gates and
  root buffers stand together.
- The line gate's port registers: size clock gates before the tree, or
  let the ECO's threshold swaps bring early port-register branches to the
  mean.
- Shift hold from ``rst_n`` into synchronously reset registers: extend the
  tree stage's removal step, or time those paths in the flow's shift
  session.
- The slices' views: time the slice's inputs at the slew that the top
  keeps under a limit on its view pins (runs/r24, section 6).
- A full run on a95e919 or later, from an empty build folder.
