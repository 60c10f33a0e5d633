# Bayberry-SLC

Bayberry-SLC is the camera write-allocate line buffer of a phone SoC's system
cache, built on ASAP7 at 1,066 MHz (0.938 ns). Camera lines are allocated in
the ways that the writing stream may use, with no DRAM fill, and each 64-byte
line keeps a mask of its four 16-byte granules. A full line is written once to
DRAM through a 64-line eviction queue. The ISP reads lines back in place, and
every granule that a read does not find is flagged in `isp_ruser` so that the
NoC stop fetches it from DRAM.

The block is a top level, `bayberry_slc`, with three AXI4 ports, steering,
the in-order read return, the eviction queue and the APB way-mask registers,
and four copies of the hardened slice `slc_slice` (16 KB as 64 sets of four
ways, tags, fill masks, sixteen `fakeram7_256x32` data banks, fill registers
and read-return buffers). It holds 86 SRAM macros. The specification is
doc/plan.rst, the port and register description doc/interface.rst.

![Routed top](runs/img/r32_top_routed.png)

## Targets and results

The RTL was frozen at commit c11f5f0 (runs/r07_rtl_freeze.rst). Four
changes have been made since for sign-off timing: the eviction queue
registers each header before writing it to its row (commit 6d5886e, from
r10), `walk_done` is registered where it enters the way-mask unit, with the
drain snapshot corrected for that edge (commit 7f85733, from r15), the
outstanding-write table takes each DRAM AW one edge after the AW registers
(commit c7859d7, from r22), and the line clock gate opens whenever a line
may load, with `dram_wready` selecting behind it (commit 82011a2, from
r24). Three faults found at the ports were then mended (commits ccf4735 and
ff5f14c): a burst drops every beat after one that met a zero way mask, the
flush walk sends out every FILLING line on every way-mask load, and the APB
side's way-mask transfer registers are cleared at the assertion of the APB
reset, with the core's `need` held until its acknowledge. The review of
those rules is section 6 of doc/design_review.rst.

Both levels were laid out again on the mended RTL in r30
(runs/r30_mended_rtl.rst), in a clean clone with an empty build folder.
r31 (runs/r31_port_skew_and_hold.rst) ran the stages that two ECO changes
touched in the same clone and build folder: the slice from its ECO, whose
threshold swaps now also move the clock buffers of port registers far from
the clock mean (commit c5a8849), and the top from its floorplan on the
slice's new views. r32 (runs/r32_top_clock_slew.rst) ran the top's ECO
again on r31's routed top, with a clock slew step that buffers register
clock pins left over 55 ps (commit ffabbf8); the slice's ECO wrote r31's
database again. The figures below come from the layout built at commit
ffabbf8, r32's for the top and r31's for the slice, whose layout r32
repeated, unless a row names another run; the top's `signoff run` ran at
commit fc8f7ae and the slice's at 3061033. The ECO of commit 490ca46,
whose steps share their procedures, wrote the same databases byte for byte
from r32's routed ones (runs/r32, section 4). The
slice is signed off (SIGNOFF PASS). The top's `signoff run` says SIGNOFF
OPEN: 29 checks pass, clocks among them, and its IR item stays open as a
fault of the check ('tool:'), so the top is not signed off. Every ECO of
r30 to r32 is a stage of the flow that `make` runs; no ECO script or patch
is kept outside the build.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Camera beats per kcycle | at least 1,000 | 1,000 | testbench `workload` |
| ISP beats per kcycle | at least 1,000 | 1,000 | testbench `workload` |
| ISP read-hit latency | at most 10 cycles | 8 | testbench `workload` |
| Coverage, all runs | 90% of lines and branches | 100% and 100% at both levels | r14, r16 |
| Mutants caught | 26 of 30, 14 of 20 | slice 30 of 30 and 20 of 20, top 29 of 30 and 18 of 20 (survivors 24, 94 and 96, listed in doc/plan.rst, section 13.4, and runs/r31) | `make ci` at commit d36138c |
| Slice cells, first synthesis | estimate 24,000 | 26,146 (RETURN_DEPTH 4) | r01 |
| Top cells, first synthesis | estimate 14,000 | 29,807 | r01 |
| Slice outline at 52% | near square | 139.32 um square | r07 |
| Block outline at 54% | about 1.6:1, long edge north | 505.44 x 317.52 um (1.592:1), the frozen outline (r25's floorplan, sized from the cells, came out 505.87 um wide) | r07, r28 |
| Utilization, final layouts | 52% slice, 54% top | 55.3% slice, 55.3% top (slices at their outline) | r32, `make targets` |
| Channels between slices | at most 12 um | 11.88 um | r32, `make targets` |
| SLVT share | at most 28% | slice 7.1%, top 8.8% | r32, `make targets` |
| `fakeram_256x64` in any netlist | none | none in the synthesized and final netlists | r32, `make targets` |
| Slice setup, SS, sign-off | met | met at every corner, ports included (+4.0 ps) | r31 |
| Slice hold, sign-off | met | met at every corner (+3.9 ps at FF) | r31 |
| Slice clocks, sign-off | port skew 46.9 ps, clock slew 60 ps | port skew 42.5 ps, after the ECO put two clock buffers of the write FIFO's input registers at SLVT (r30: 47.4 ps); slew 39.4 ps | r31 |
| Slice router markers, DRC, LVS | clean | clean after 8 router passes, once the channel mouths were kept sparse (first placement of r30: global route overflow on 53 gcell edges) | r30 route, r31 |
| Slice IR drop | at most 0.5% | 0.425% | r31, r32 |
| Slice power, workload | none set | 130.0 mW | r31, r32 |
| Top setup, SS, sign-off | met | met at every corner in func and shift (+5.4 ps at SS) | r32 |
| Top hold, sign-off | met | met at every corner in func and shift (+1.0 ps at FF, a scan path into `u_evict.g_header[60]`) | r32 |
| Top clocks, sign-off | port skew 46.9 ps, clock slew 60 ps | port skew 36.1 ps at SS; clock slew 49.6 ps at TT on 7,521 pins, after the ECO's two clock buffers (r31: 84.0 ps on `u_camera.wr_valid[2]`) | r32 |
| Top router markers, DRC, LVS | clean | no router marker after 15 passes (r31) and none after the ECO's reroute of 5 nets; DRC (0 judged markers), routing and LVS pass | r32 |
| Top IR drop | at most 2.5% | VDD 3.75%, VSS 3.98% by the check; 1.01% and 0.97% by `make ir-spread` | r32 |
| Top power, workload | none set | 554.8 mW, the slices' 130 mW each included | r32 |
| Flat timing, setup | met | met in func at SS: top +6.4 ps, crossings +4.7 ps, slices +5.3 ps | r32, `make flat-timing` |
| Flat timing, hold | met | met in func and shift at SS and FF (+1.0 ps at FF; slices +4.7 ps) | r32, `make flat-timing` |
| Scan shift, every chain | every bit right | pass at both levels, 0 of 97,824 values wrong | r32 |
| Four-state after reset | no unknown control output | pass | r32 |
| Sign-off, both levels | SIGNOFF PASS | slice: SIGNOFF PASS, 30 checks, its committed views included (at commit 3061033); top: SIGNOFF OPEN, 29 checks passed, open on ir ('tool:') only | r32 |
| `make signoff`, clean checkout | reaches GDS and sign-off at both levels | both levels to GDS from an empty build folder, `signoff run` at both, flat timing, scan shift, four-state, targets and `make ir-spread`: 2 h 47 min at 12 and 15 threads | r28 |

## Open items

- The slice signs off (r31 and r32; before the mends r25 to r28). Both
  levels' ECO starts with threshold swaps: the kit's RVT, LVT and SLVT
  cells of one size share outline and pins, so no wire moves
  (`flow/eco_vt.tcl`, `flow/eco_vt_apply.tcl`). The wire check of the
  apply step has not been seen failing on a bad input. The top's ECO then
  buffers register clock pins still over 55 ps and reroutes the changed
  nets (`flow/eco_clock.tcl`); in r32 two buffers took 9 such pins to 0.
  Its refusals (more router markers, an antenna break, a new miss) have
  not been seen on a bad input. Where hold still misses, the top's ECO
  adds delay cells and reroutes only the changed nets
  (`flow/eco_hold.tcl`). r31 and r32 did not need it, and in three trials
  on r30's top it never made a repair that it takes (runs/r31, section 3).
- The top (r32) passes every check of its `signoff run` but ir: setup,
  hold, clocks, electrical, DRC, routing, LVS and outline, and flat timing
  of both levels passes.
- The top's IR item is a fault of the check, and stands in signoff/pending
  with a reason that starts with 'tool:'. A small case
  (tests/cases/ir_block_feed.tcl) shows that its solver ties a hardened
  block's current to one node per supply pin, at the centre of each pin
  shape, so each slice's full-height M5 straps take all of its current at
  the slice's centre line. `make ir-spread` (`scripts/ir_spread.tcl`)
  stands in: it solves the top from the flow's own database, bump points
  and sign-off power with each slice's current drawn along its straps.
  On r32's top the check (version 1.6d), tried again, gave 3.75% and
  3.98%, and `make ir-spread` gave 1.01% and 0.97%; on the tops of r18,
  r20 to r22, r25 to r28 and r31 the figures were the same within 0.01%.
- Hand-off views: the LEF, Liberty and SDC views of both levels are
  committed under handoff/ (the slice's of r31, commit a79ac3c; the top's
  of r32, commit 6e1ca02) and compared with a fresh build by each level's
  sign-off. The slices' views and the top's
  hand-off model have their setup and hold values timed in the block with
  the SDC's derates at five input slews and written as tables, since
  `write_timing_model` leaves out the derates (`flow/view_checks.tcl`,
  runs/r26, section 2). The SDC names the register at the mean clock
  arrival as its budgets' reference, so any change of the layout writes a
  different SDC, and the committed views hold only for a run that repeats
  r32's layout. `make handoff` on r32 passed every view's check at both
  levels; the top's `signoff run` found the built views equal to the
  committed ones.
- Release 1.0 has not been cut: the top is not signed off.
- The `cells` settings of the sign-off limits (48,000 for the slice, 28,000
  for the top) are a ceiling of twice each level's estimate. The planned
  sizes are the first-synthesis counts, 26,146 and 29,807 (doc/plan.rst,
  section 11.1). Sign-off counted 28,862 cells in r28's top, buffers and
  ties aside, against its bound of 42,000 (r32: 42,397 placed cells by
  the flow's count, fill aside).

## Using the repository

The tools are those of the machine: Yosys with read_slang, OpenROAD and
OpenSTA, Verilator, Icarus Verilog, KLayout, rumur for the Murphi models,
and the installed `signoff` command, which is the project's sign-off. The
ASAP7 platform is read from `$FLOW_HOME/platforms/asap7` by
`scripts/kit_setup.py`, which builds the run-time kit under build/kit and
drops the withdrawn `fakeram_256x64`.

The test command is `make ci`. It runs `signoff run --only
lock,design,bench,mutants,coverage` at both levels, the slice flow through
placement with its floorplan checks, `signoff run --early` at both levels,
the four-state simulation, a scan shift simulation of the placed slice, and
the bad-input cases of the project's own checks. `.ci/run` installs its
packages and calls it with `THREADS=8`. The full runs recorded in runs/ pin
`THREADS=12 TOP_LATE_THREADS=15`, since results repeat exactly only at a
fixed thread count.

`make signoff` runs `signoff run` at both levels and the project's own
scripts below. The constraints set no slew limit on clock paths, so no
clock-slew script is run. The clocks check of `signoff run` judges clock
pin slew against its own bound.

| Command | Result |
|---|---|
| `make sim` | every testbench run under Verilator, results under build/sim |
| `make model` | both Murphi models (outside CI) |
| `make place-slice`, `make finish-slice` | slice to placement, and to its final database and GDS |
| `make place-top`, `make finish-top` | top to placement, and to its final database and GDS |
| `make signoff` | both levels from a clean checkout to GDS, ECOs included, `signoff run` at each, and the scripts below |
| `make eco-slice`, `make eco-top` | setup, slew and clock-pin slew repair by threshold swaps on a level's routed database; at the top then a clock buffer among register clock pins still over 55 ps and hold repair by delay cells, each rerouting only the nets it changed (`SLICE_ECO=full`, `TOP_ECO=full`: the full ECO with sizing, buffers, hold repair and a reroute of the level) |
| `make handoff` | the top's abstract LEF, Liberty at SS, TT and FF, func and shift SDC, GDS, netlist and SPEF, the slice's views, GDS, netlist and SPEF, the pin plan and kit set-up script, a manifest, and the check of every view (`make handoff-cases` shows each check failing on a bad input) |
| `make handoff-update` | copies the built LEF, Liberty and SDC views of both levels to handoff/, which each level's sign-off compares with a fresh build |
| `make flat-timing` | flat timing of the top with its four slices in sta, func and shift at SS and FF |
| `make scan-shift-slice`, `make scan-shift-top` | a pattern flushed through every scan chain of a level's netlist |
| `make four-state` | four-state simulation in Icarus, no control output unknown after reset |
| `make ir-spread` | the top's static IR drop with each slice's current drawn along its straps, from the top's final database and its sign-off power; stands in for the IR check's slice model |
| `make targets` | utilization, outline, channels, pin sides, SLVT share and withdrawn macros of both final layouts |
| `make early` | early sign-off at both levels |
| `make help` | every target |
