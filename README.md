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

![Routed top](runs/img/r27_top_routed.png)

## Targets and results

The RTL was frozen at commit c11f5f0 (runs/r07_rtl_freeze.rst). Four
changes have been made since, each with its reason from sign-off timing:
the eviction queue registers each header before writing it to its row
(commit 6d5886e, from r10), `walk_done` is registered where it enters the
way-mask unit, with the drain snapshot corrected for that edge (commit
7f85733, from r15), the outstanding-write table takes each DRAM AW one edge
after the AW registers (commit c7859d7, from r22), and the line clock gate
opens whenever a line may load, with `dram_wready` selecting behind it
(commit 82011a2, from r24).

The figures of both levels come from r27 (runs/r27_route_repair.rst), one
call of `make signoff THREADS=12 TOP_LATE_THREADS=15` in a clean clone of
commit e47e55a, with a copy of r26's build folder in its build folder. r26
(runs/r26_derated_views.rst) was the same call on 718394a with a copy of
r25's build folder: the kit, every slice stage and the top's synthesis had
unchanged inputs and kept their databases (the slice's are r25's,
runs/r25_slice_signed_off.rst), and the top was built anew from its slice
views in 2 h 57 min. e47e55a is 718394a with a wider route repair, so r27
kept every stage up to the top's global route and ran the top's route,
ECO and finish, the `signoff run` of both levels, flat timing, scan shift,
the four-state run, `make targets` and `make ir-spread`, in 2 h 19 min.
Where r26's figure differs, the table gives both. Commits after e47e55a
move the check-table procedures of the slice views into
`flow/view_checks.tcl` and use them for the top's hand-off model (b2d5e78;
the slice's slow view that it writes is the same byte for byte), run each
route repair round in a session of its own, kept only if it lowers the
count, with cells moved off a macro's edge (dd7389e, tried on a copy of
r26's routed top only), put the route stage's closing reports into one
procedure (08415dd), write the slice views' and the hand-off models' three
corners side by side (404404a, 1321262; byte for byte the same views as
before on r26's databases), and change records, the integration notes and
this file. The last column
names the run of each figure. The slice is signed off; the top is not, and
its open items follow the table and stand in signoff/pending.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Camera beats per kcycle | at least 1,000 | 1,000 | testbench `workload` |
| ISP beats per kcycle | at least 1,000 | 1,000 | testbench `workload` |
| ISP read-hit latency | at most 10 cycles | 8 | testbench `workload` |
| Coverage, all runs | 90% of lines and branches | 100% and 100% at both levels | r14, r16 |
| Mutants caught | 26 of 30, 14 of 20 | slice 30 and 20, top 30 and 19 (one listed as equivalent, doc/plan.rst section 13.4) | `signoff run --only bench,mutants` at commit 570c94c |
| Slice cells, first synthesis | estimate 24,000 | 26,146 (RETURN_DEPTH 4) | r01 |
| Top cells, first synthesis | estimate 14,000 | 29,807 | r01 |
| Slice outline at 52% | near square | 139.32 um square | r07 |
| Block outline at 54% | about 1.6:1, long edge north | 505.44 x 317.52 um (1.592:1), the frozen outline (r25's floorplan, sized from the cells, came out 505.87 um wide) | r07, r26, r27 |
| Utilization, final layouts | 52% slice, 54% top | 55.5% slice, 55.3% top (slices at their outline) | r27, `make targets` |
| Channels between slices | at most 12 um | 11.88 um | r27, `make targets` |
| SLVT share | at most 28% | slice 6.9%, top 8.0% | r27, `make targets` |
| `fakeram_256x64` in any netlist | none | none in the synthesized and final netlists | r27, `make targets` |
| Slice setup, SS, sign-off | met | met at every corner, ports included (+5.2 ps; outputs +9.0 ps) | r25 to r27 |
| Slice hold, sign-off | met | met at every corner (+2.0 ps at FF) | r25 to r27 |
| Slice clocks, sign-off | port skew 46.9 ps, clock slew 60 ps | met: port skew 45.0 ps, slew 32.0 ps | r25 to r27 |
| Slice router markers, DRC, LVS | clean | clean (r18: 208 markers, 2 DRC markers, 15 shorts) | r21 to r27 |
| Slice IR drop | at most 0.5% | VDD 0.425%, VSS 0.303% | r25 to r27 |
| Slice power, workload | none set | 130.0 mW | r25 to r27 |
| Top setup, SS, sign-off | met | met at every corner in func (+4.1 ps at the outputs, r26 +4.8 ps; +5.3 ps on the crossings into the slices) | r27 |
| Top hold, sign-off | met | met at every corner in func and shift (+2.5 ps at FF); removal in shift +22.8 ps at FF (r25: shift hold -13.4 ps at FF) | r27 |
| Top clocks, sign-off | port skew 46.9 ps, clock slew 60 ps | met: port skew 43.7 ps (r25: 54.6 ps), slew 57.0 ps | r27 |
| Top router markers, DRC, LVS | clean | 1 router marker, an M2 spacing marker at an SRAM's edge; DRC and LVS clean (r26: that marker and a clock net shorted to VDD among the header FIFO's clock gates; r25: 5 shorts) | r27 |
| Top IR drop | at most 2.5% | VDD 3.75%, VSS 3.98% by the check; 1.01% and 0.97% by `make ir-spread` | r27 |
| Top power, workload | none set | 555.1 mW | r27 |
| Flat timing, setup | met | met in func at SS: top +4.1 ps (r26: +4.8 ps), crossings +4.6 ps, slices +5.2 ps (r25: -50.6 ps on 9 crossings) | r26, r27, `make flat-timing` |
| Flat timing, hold | met | met in func and shift at SS and FF (+2.5 ps at FF) (r25: -8.7 ps in shift at FF) | r26, r27, `make flat-timing` |
| Scan shift, every chain | every bit right | pass at both levels | r27 |
| Four-state after reset | no unknown control output | pass | r27 |
| Sign-off, both levels | SIGNOFF PASS | slice: SIGNOFF PASS, 29 checks; top: 23 checks passed, open on routing (1 marker) and ir ('tool:'); drc, lvs, slack, clocks and goals failed only on their stale pending rows, now removed | r27 |
| `make signoff`, clean checkout | reaches GDS and sign-off at both levels | both levels to GDS, `signoff run` at both, flat timing, scan shift, four-state, targets and `make ir-spread`: 2 h 57 min in r26 with r25's build folder copied in, and 2 h 19 min in r27 from the top's route on, with r26's copied in, at 12 and 15 threads | r26, r27 |

## Open items

- The slice signs off (r25, and again in r26 and r27 on the same databases). Both
  levels' ECO is made of threshold swaps alone: the kit's RVT, LVT and
  SLVT cells of one size share outline and pins, so no wire moves
  (`flow/eco_vt.tcl`, `flow/eco_vt_apply.tcl`). The wire check of the
  apply step has not been seen failing on a bad input.
- The top (r27) meets every timing, clock, slew and outline check, DRC
  and LVS, and flat timing of both levels passes. Open:
  - 1 router marker (routing): M2 spacing of `net1953` against
    `u_ram_beat0`'s obstruction, where the wire buffer that drives the net
    across that SRAM stands 2.3 um from its edge. r27's repair rounds,
    which also take the wires off the small nets of the cells round each
    marker, cleared r26's other marker, a short of a header clock gate's
    clock net to VDD, but no cell stands near this one. A round that moves
    such cells 3 um off the macro's edge (commit dd7389e) cleared both of
    r26's markers on a copy of its routed top; no full run has used it
    (runs/r27, section 4).
- The slices' timing views: `write_timing_model` writes them without the
  SDC's derates and at one input slew, which left flat timing 39.2 ps
  worse than the top's own timing on one crossing in r25. The views stage
  therefore times each data input's setup and hold checks in the slice
  with its derates at five input slews and writes them as tables, with a
  160 ps slew limit on the slices' inputs (`flow/view_checks.tcl`,
  runs/r26, section 2). The top's hand-off model uses the same procedures;
  `make handoff` on r26's final databases passed every view's check but
  the shift SDC's, whose row follows (runs/r26, section 8). The hand-off
  views are not committed, and no [[rebuilt]] entry names them yet, so
  release 1.0 has not been cut.
- The top's IR item is a fault of the check, and stands in signoff/pending
  with a reason that starts with 'tool:'. A small case
  (tests/cases/ir_block_feed.tcl) shows that its solver ties a hardened
  block's current to one node per supply pin, at the centre of each pin
  shape, so each slice's full-height M5 straps take all of its current at
  the slice's centre line. `make ir-spread` (`scripts/ir_spread.tcl`)
  stands in: it solves the top from the flow's own database, bump points
  and sign-off power with each slice's current drawn along its straps.
  On r27's top the check gave 3.75% and 3.98%, and `make ir-spread`
  gave 1.01% and 0.97%; on the tops of r18 to r26 the figures were the same
  within 0.01%.
- `make handoff` checks every view, and the shift-mode SDC fails its
  check: OpenSTA passes no rising edge through a clock gate whose scan
  enable case analysis holds at 1, so 5,971 endpoints behind the gates are
  unconstrained there. `signoff run` times those registers itself.
- The `cells` settings of the sign-off limits (48,000 for the slice, 28,000
  for the top) are a ceiling of twice each level's estimate. The planned
  sizes are the first-synthesis counts, 26,146 and 29,807 (doc/plan.rst,
  section 11.1). Sign-off counted 28,862 cells in r27's top, buffers and
  ties aside, against its bound of 42,000.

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
| `make eco-slice`, `make eco-top` | setup, slew and clock-pin slew repair by threshold swaps on a level's routed database (`SLICE_ECO=full`, `TOP_ECO=full`: the full ECO with sizing, buffers, hold repair and a reroute) |
| `make handoff` | the top's abstract LEF, Liberty at SS, TT and FF, func and shift SDC, GDS, netlist and SPEF, the slice's views, GDS, netlist and SPEF, the pin plan and kit set-up script, a manifest, and the check of every view (`make handoff-cases` shows each check failing on a bad input) |
| `make flat-timing` | flat timing of the top with its four slices in sta, func and shift at SS and FF |
| `make scan-shift-slice`, `make scan-shift-top` | a pattern flushed through every scan chain of a level's netlist |
| `make four-state` | four-state simulation in Icarus, no control output unknown after reset |
| `make ir-spread` | the top's static IR drop with each slice's current drawn along its straps, from the top's final database and its sign-off power; stands in for the IR check's slice model |
| `make targets` | utilization, outline, channels, pin sides, SLVT share and withdrawn macros of both final layouts |
| `make early` | early sign-off at both levels |
| `make help` | every target |
