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

![Routed slice](runs/img/r21_slice_routed.png)

## Targets and results

The RTL was frozen at commit c11f5f0 (runs/r07_rtl_freeze.rst). Two
changes have been made since, each with its reason from sign-off timing:
the eviction queue registers each header before writing it to its row
(commit 6d5886e, from r10), and `walk_done` is registered where it enters
the way-mask unit, with the drain snapshot corrected for that edge (commit
7f85733, from r15). The figures of both levels come from r21
(runs/r21_pin_channels.rst), one call of `make signoff THREADS=12
TOP_LATE_THREADS=15` in a clean clone of commit e618388, which took the
slice to GDS in 35 minutes and the top in 75 more, and ran the slice's
`signoff run` at both levels, flat timing, scan shift, the four-state run,
`make targets` and `make ir-spread`. Commits after e618388 change
only comments, records and this file. The last column names the run of
each figure. Neither level is signed off: the open items follow the table
and stand in signoff/pending.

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
| Block outline at 54% | about 1.6:1, long edge north | 505.44 x 317.52 um (1.592:1) | r07 |
| Utilization, final layouts | 52% slice, 54% top | 55.2% slice, 55.1% top (slices at their outline) | r21, `make targets` |
| Channels between slices | at most 12 um | 11.88 um | r21, `make targets` |
| SLVT share | at most 28% | slice 6.7%, top 9.5% | r21, `make targets` |
| `fakeram_256x64` in any netlist | none | none in the synthesized and final netlists | r21, `make targets` |
| Slice setup, SS, sign-off | met | met between registers (+5.5 ps); outputs -13.5 ps on 12 of 567 (`evict_way[1]`) (r19: met, +5.0 ps) | r21, r19 |
| Slice hold, sign-off | met | met at SS and TT, -13.1 ps at FF on 46 endpoints from inputs (`evict_done_row[0]`) (r19: -1.3 ps at FF) | r21, r19 |
| Slice clocks, sign-off | port skew 46.9 ps, clock slew 60 ps | port skew met (29.7 ps), slew up to 63.8 ps on 3 pins (r18: 63.1 ps on one) | r21 |
| Slice router markers, DRC, LVS | clean | clean (r18: 208 markers, 2 DRC markers, 15 shorts) | r21 |
| Slice IR drop | at most 0.5% | VDD 0.425%, VSS 0.305% | r21 |
| Slice power, workload | none set | 129.9 mW | r21 |
| Top setup, SS, sign-off | met | -26.8 ps on 19 endpoints, from `u_slice2`'s `evict_valid` into `u_evict.in_flight` (r20: met, +1.8 ps) | r21 |
| Top hold, sign-off | met | -6.3 ps at FF on one endpoint (`u_reset.slice_stage1[2]`), met at SS and TT (r20: -6.0 ps at FF on 6) | r21 |
| Top clocks, sign-off | port skew 46.9 ps, clock slew 60 ps | met: port skew 37.9 ps, slew 58.5 ps (r20: port skew 101.8 ps) | r21 |
| Top router markers, DRC, LVS | clean | clean (r20: 50 violations with 12 shorts, 23 DRC markers, 3 LVS shorts) | r21 |
| Top IR drop | at most 2.5% | VDD 3.75%, VSS 3.97% by the check; 1.01% and 0.97% by `make ir-spread` | r21 |
| Top power, workload | none set | 554.3 mW | r21 |
| Flat timing, func, SS | met | setup met in the top and the slices, -35.1 ps on 36 crossing endpoints into `u_slice3`'s inputs (r20: -44.7 ps in the top, -22.2 ps on crossings) | r21, `make flat-timing` |
| Flat timing, hold | met | crossings met at SS and FF; in the top -23.1 ps at SS on 2 endpoints from `dram_wready` and `dram_awready`, -6.3 ps at FF on one; in shift -21.9 ps (r20: -20.4 ps on 285 crossing endpoints at SS) | r21, `make flat-timing` |
| Scan shift, every chain | every bit right | pass at both levels | r21 |
| Four-state after reset | no unknown control output | pass | r21 |
| Sign-off, both levels | SIGNOFF PASS | slice FAIL on routing, drc, lvs (pending rows that no longer described a miss, removed) and record (updated), open on slack, clocks, electrical; top FAIL on routing, drc, lvs, clocks (the same) and record, open on ir, slack, electrical, levels | r21 |
| `make signoff`, clean checkout | reaches GDS and sign-off at both levels | both levels to GDS, `signoff run` at both, flat timing, scan shift, four-state, targets and `make ir-spread` in one call of 3 h 3 min at 12 and 15 threads | r21 |

## Open items

- Both levels' ECO is made of threshold swaps alone: the kit's RVT, LVT
  and SLVT cells of one size share outline and pins, so no wire moves and
  no route is run. `flow/eco_vt.tcl` chooses the swaps (setup, slew, clock
  slew, and hold by slower thresholds) and `flow/eco_vt_apply.tcl` puts
  them into a fresh read of the routed database and checks that no net
  lost its wire, since the resizer's session had taken the wires off 339
  slice nets in r18's first ECO (runs/r18, section 2). In r18 the ECO met
  the slice's setup (+5.0 ps, from -50.6 ps), and in r19 it took the
  slice's hold from -5.5 ps to met at SS and TT and -1.3 ps at FF on two
  endpoints from `scan_in[2]`, whose input buffer is already RVT. The full
  ECO, whose router routes every net again, runs with `SLICE_ECO=full` or
  `TOP_ECO=full`. The wire check has not been seen failing on a bad input.
- The slice routes clean (r21): its global placer holds each pin channel
  to 25% of its area, so that the channels keep their banks' own logic, and
  its global route holds back 30% of M2 and M3, 20% of M4 and 10% of M5 and
  routes incrementally after each repair. Before, 180 of its 208 markers
  stood at two channel mouths crossed by the nets of the return buffer's,
  the eviction's and the pending table's registers (runs/r21, sections 1
  to 8). The logic that left the channels stands in the west strip, and
  the slice's ports are now where it misses: outputs by 13.5 ps at SS
  (`evict_way[1]`, 12 of 567), inputs by 13.1 ps of hold at FF
  (`evict_done_row[0]` into `u_pending.done_row[0]`, 46 endpoints), and the
  view's `evict_valid` arc costs the top 26.8 ps of setup. 11 slice pins
  are over the 320 ps slew limit (worst 448.4 ps), and 3 register clock
  pins have up to 63.8 ps of slew at TT against 60 ps, clocked across a
  bank whose wire runs through the street. A tree step that moved such
  loads mended the slew and cost setup (runs/r21, section 9).
- The top routes clean and meets its clock checks (r21). Placed at 45% in
  place of 60%, its header FIFO area holds 41% of its area in cells on the
  final layout (r20: 66%), and the router left no marker after ten passes
  (r20: 50 after 21). The
  tree stage moves far loads only where the estimate gains 15 ps or mends
  their clock slew, and the ECO rebalances the slices' trunk on routed
  parasitics. Setup misses by 26.8 ps on paths from the slices' late
  eviction outputs, hold by 6.3 ps at FF on one endpoint, and 11 pins are
  over the slew limit, worst 405.4 ps (runs/r21, section 10).
- The top's IR item is a fault of the check, and stands in signoff/pending
  with a reason that starts with 'tool:'. A small case
  (tests/cases/ir_block_feed.tcl) shows that its solver ties a hardened
  block's current to one node per supply pin, at the centre of each pin
  shape, so each slice's full-height M5 straps take all of its current at
  the slice's centre line. With each bump fed over its 16 um pad (commit
  8ba2055) the check gave 3.76% on VDD and 4.01% on VSS against 2.5%, on
  an earlier top database with the current grid and r14's power; r16's
  top, from before the pads, gave 4.17% and 4.50%. `make ir-spread`
  (`scripts/ir_spread.tcl`) stands in: it solves the top from the flow's
  own database, bump points and sign-off power with each slice's current
  drawn along its straps, and gave 1.01% and 0.97% on that earlier database
  (runs/r16, section 4) and on the tops of r18 and r20, where the check,
  in version 1.6d, gave 3.75% and 3.97% (runs/r18, section 7; runs/r20,
  section 6), and on r21's top, with the same figures from both (runs/r21,
  section 10).
- Flat timing of r21's layouts meets hold on every crossing at SS and FF,
  where r20 missed 285 endpoints by up to 20.4 ps, since the top's SDC
  gives the slice views an early derate of 0.88 (commit 12624c9) and the
  ECO rebalances the slices' trunk against the top's registers on routed
  parasitics (commit 0a95a13). Setup misses by 35.1 ps on 36 crossing
  endpoints into `u_slice3`'s write FIFO and way-mask inputs, and hold by
  23.1 ps at SS on two top inputs (`dram_wready`, `dram_awready`). Flat
  timing counts port budgets from the mean over all registers, the slices'
  included, so the top's ports can miss there and not at its sign-off
  (runs/r21, section 10).
- `make handoff` checks every view, and the shift-mode SDC fails its
  check: OpenSTA passes no rising edge through a clock gate whose scan
  enable case analysis holds at 1, so 5,971 endpoints behind the gates are
  unconstrained there. `signoff run` times those registers itself.
- The `cells` settings of the sign-off limits (48,000 for the slice, 28,000
  for the top) are a ceiling of twice each level's estimate. The planned
  sizes are the first-synthesis counts, 26,146 and 29,807 (doc/plan.rst,
  section 11.1).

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
packages and calls it. Runs of the flow use `THREADS=8`, since results repeat
exactly only at a fixed thread count.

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
