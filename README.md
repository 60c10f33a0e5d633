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

![Routed slice](runs/img/r22_slice_routed.png)

## Targets and results

The RTL was frozen at commit c11f5f0 (runs/r07_rtl_freeze.rst). Two
changes have been made since, each with its reason from sign-off timing:
the eviction queue registers each header before writing it to its row
(commit 6d5886e, from r10), and `walk_done` is registered where it enters
the way-mask unit, with the drain snapshot corrected for that edge (commit
7f85733, from r15). The figures of both levels come from r22
(runs/r22_port_reference.rst), one call of `make signoff THREADS=12
TOP_LATE_THREADS=15` in a clean clone of commit 11a4bdb that stopped at
the slice's global-route gate, brought to commit 4e544ad, whose only
change is to global route, and called again in the same folder: the
stages before global route kept their databases, since their inputs had
not changed, and the slice went to GDS in 28 more minutes and the top in
85 more. The call ran the `signoff run` of both levels, flat timing, scan
shift, the four-state run, `make targets` and `make ir-spread`. Commits
after 4e544ad change the ECO, global route's SRAM hold margin and the tree
stage's far-load moves (no full run yet), comments, records and this
file. The slice alone was then run on commit be2808b, which holds those
changes (r23, runs/r23_slice_head.rst, `make signoff-slice-run
THREADS=12` in a clean clone, 54 minutes); the slice's sign-off rows give
its figures, and the top was not built on it. The last column names the
run of each figure. Neither level is signed off: the open items follow
the table and stand in signoff/pending.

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
| Utilization, final layouts | 52% slice, 54% top | 55.3% slice, 55.1% top (slices at their outline) | r22, `make targets` |
| Channels between slices | at most 12 um | 11.88 um | r22, `make targets` |
| SLVT share | at most 28% | slice 6.6%, top 9.0% | r22, `make targets` |
| `fakeram_256x64` in any netlist | none | none in the synthesized and final netlists | r22, `make targets` |
| Slice setup, SS, sign-off | met | met at every corner, ports included (+5.2 ps; outputs +8.9 ps) (r21: outputs -13.5 ps on 12) | r23, r22 |
| Slice hold, sign-off | met | met at SS and TT, -2.7 ps at FF on one SRAM input (r22: -1.1 ps at the same SRAM; r21: -13.1 ps at FF on 46 inputs) | r23 |
| Slice clocks, sign-off | port skew 46.9 ps, clock slew 60 ps | met: port skew 45.1 ps, slew 32.0 ps (r22: 66.3 ps on 4 pins) | r23 |
| Slice router markers, DRC, LVS | clean | clean (r18: 208 markers, 2 DRC markers, 15 shorts) | r21, r22, r23 |
| Slice IR drop | at most 0.5% | VDD 0.425%, VSS 0.303% | r23 |
| Slice power, workload | none set | 130.0 mW | r23 |
| Top setup, SS, sign-off | met | -17.7 ps on 5 endpoints, from `dram_awready` into the AW address registers (r21: -26.8 ps on 19) | r22 |
| Top hold, sign-off | met | met at every corner (+3.3 ps at FF) (r21: -6.3 ps at FF on one) | r22 |
| Top clocks, sign-off | port skew 46.9 ps, clock slew 60 ps | port skew met (38.7 ps), slew up to 62.7 ps on 3 header FIFO pins (r21: met, 58.5 ps) | r22 |
| Top router markers, DRC, LVS | clean | clean (r20: 50 violations with 12 shorts, 23 DRC markers, 3 LVS shorts) | r21, r22 |
| Top IR drop | at most 2.5% | VDD 3.75%, VSS 3.97% by the check; 1.01% and 0.97% by `make ir-spread` | r22 |
| Top power, workload | none set | 554.2 mW | r22 |
| Flat timing, func, SS | met | slices met; -46.0 ps on 97 crossing endpoints and -26.0 ps on 72 top endpoints (r21: -35.1 ps on 36 crossings) | r22, `make flat-timing` |
| Flat timing, hold | met | crossings met at SS and FF; in the top -35.9 ps at SS on 3 endpoints, -0.5 ps at FF on 4; in shift -36.5 ps (SS) and -0.5 ps (FF) (r21: -23.1 ps at SS, -6.3 ps at FF) | r22, `make flat-timing` |
| Scan shift, every chain | every bit right | pass at both levels | r22 |
| Four-state after reset | no unknown control output | pass | r22 |
| Sign-off, both levels | SIGNOFF PASS | slice (r23) FAIL on clocks (a pending row that no longer described a miss, removed), open on slack, 27 checks passed; top (r22) FAIL on clocks (no pending row stood; one now does), open on ir, slack, electrical, levels | r23, r22 |
| `make signoff`, clean checkout | reaches GDS and sign-off at both levels | both levels to GDS, `signoff run` at both, flat timing, scan shift, four-state, targets and `make ir-spread` in one call of 3 h 18 min at 12 and 15 threads, after a first call of 16 minutes that stopped at the slice's global-route gate | r22 |

## Open items

- Both levels' ECO is made of threshold swaps alone: the kit's RVT, LVT
  and SLVT cells of one size share outline and pins, so no wire moves and
  no route is run. `flow/eco_vt.tcl` chooses the swaps (setup, slew, clock
  slew, hold by slower thresholds, and from commit 2c82d17 hold at an SRAM
  by its own clock buffer at a faster one) and `flow/eco_vt_apply.tcl` puts
  them into a fresh read of the routed database and checks that no net
  lost its wire, since the resizer's session had taken the wires off 339
  slice nets in r18's first ECO (runs/r18, section 2). In r18 the ECO met
  the slice's setup (+5.0 ps, from -50.6 ps), and in r19 it took the
  slice's hold from -5.5 ps to met at SS and TT and -1.3 ps at FF on two
  endpoints from `scan_in[2]`, whose input buffer is already RVT. The full
  ECO, whose router routes every net again, runs with `SLICE_ECO=full` or
  `TOP_ECO=full`. The wire check has not been seen failing on a bad input.
- The slice routes clean (r21, r22): its global placer holds each pin
  channel to 25% of its area, so that the channels keep their banks' own
  logic, and its global route holds back 30% of M2 and M3, 20% of M4 and
  10% of M5 and routes incrementally after each repair. Before, 180 of its
  208 markers stood at two channel mouths crossed by the nets of the return
  buffer's, the eviction's and the pending table's registers (runs/r21,
  sections 1 to 8).
- The stages time the slice's ports as sign-off does (r22). Each stage had
  read its SDC before its parasitics, so its port budgets counted from
  another register than sign-off's; r21's flow met the ports where sign-off
  missed them by 13.5 ps of setup and 13.1 ps of hold. The stages now read
  the SDC on their parasitics, and move the budgets by the reference
  register's offset from each corner's mean (commit 11a4bdb). Global route
  also repairs slew once more after its last route. r22's slice meets
  setup at every corner, its ports included, and has no pin over the slew
  limit (r21: 11). Hold misses by 1.1 ps at FF at one SRAM input, on a path
  of RVT cells only, and 4 register clock pins have up to 66.3 ps of slew
  at TT against 60 ps, clocked across a bank whose wire runs through the
  street (runs/r22, sections 1 to 4).
- Three changes after r22 address those two items: the ECO swaps an
  SRAM's own clock buffer faster where hold misses at that SRAM (commit
  2c82d17; on r22's routed slice, hold -1.1 to +1.5 ps), global route keeps
  20 ps of hold at the SRAM inputs (commit a51005e), and the tree stage
  moves clock loads whose wire must go round a macro (commit 71a0fe0)
  (runs/r22, sections 5 to 7). The slice alone on them (r23) meets its
  clock checks (slew 32.0 ps, port skew 45.1 ps) with 27 sign-off checks
  passed, and misses only hold, by 2.7 ps at FF on one input of the same
  SRAM, whose bank-slot registers are clocked some 73 ps before it
  (runs/r23). No full run has used these changes.
- The top routes clean (r21, r22). Placed at 45% in place of 60%, its
  header FIFO area holds 41% of its area in cells on r21's final layout
  (r20: 66%), and the router left no marker after ten passes in r21 and
  nine in r22 (r20: 50 after 21). The tree stage moves far loads only
  where the estimate gains 15 ps or mends their clock slew, and the ECO
  rebalances the slices' trunk on routed parasitics. On r22's slice views,
  whose eviction outputs now meet their budget, the top meets hold at every
  corner; setup misses by 17.7 ps on 5 endpoints from `dram_awready` into
  the AW address registers, 8 pins are over the slew limit (worst
  366.3 ps), and 3 header FIFO clock pins have up to 62.7 ps of slew at TT
  against 60 ps (runs/r22, section 8). `dram_wready` gates the line clock
  gate, whose clock pin comes some 250 ps before the register mean, within
  the same 420 ps input budget.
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
  section 6), and on the tops of r21 and r22, with the same figures from
  both (runs/r21, section 10; runs/r22, section 9).
- Flat timing of r22's layouts meets hold on every crossing at SS and FF,
  as r21's did, where r20 missed 285 endpoints by up to 20.4 ps, since the
  top's SDC gives the slice views an early derate of 0.88 (commit 12624c9)
  and the ECO rebalances the slices' trunk against the top's registers on
  routed parasitics (commit 0a95a13). The slices meet setup and hold.
  Setup misses by 46.0 ps on 97 crossing endpoints and by 26.0 ps on 72 top
  endpoints, and hold by 35.9 ps at SS on 3 top endpoints. Flat timing
  counts port budgets from the mean over all registers, the slices'
  included, so the top's ports can miss there and not at its sign-off
  (runs/r22, section 9).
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
