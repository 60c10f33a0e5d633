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

![Routed slice](runs/img/r16_slice_routed.png)

## Targets and results

The RTL was frozen at commit c11f5f0 (runs/r07_rtl_freeze.rst). Two
changes have been made since, each with its reason from sign-off timing:
the eviction queue registers each header before writing it to its row
(commit 6d5886e, from r10), and `walk_done` is registered where it enters
the way-mask unit, with the drain snapshot corrected for that edge (commit
7f85733, from r15). The slice's figures come from r16
(runs/r16_clean_signoff.rst): one call of `make signoff THREADS=8` in a
clean clone, moved from commit 094d9b5 to 8f01f20 before the top's
synthesis (the two differ only in files that no slice stage reads), which
took the slice to GDS and ran its `signoff run`. r17 (runs/r17_slice_rebuild.rst) rebuilt the slice alone in a clean clone of commit b72bf66, with one more VSS strap, and ran its `signoff run`. The top's figures, flat timing and the scripts' results
come from r14 (runs/r14_clean_signoff.rst): one call of `make signoff
THREADS=8` in a clean clone of commit 2460d79, which took both levels to
GDS, ran `signoff run` at both levels and every script, and ended in 3
hours and 18 minutes. r16's top was still in its flow when the work was
landed, and the stages that it reached are in runs/r16. The last column
names the run of each figure. Neither level is signed off: the open items
follow the table and stand in signoff/pending.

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
| Utilization, final layouts | 52% slice, 54% top | 55.8% slice, 55.2% top (slices at their outline) | r14, `make targets` |
| Channels between slices | at most 12 um | 11.88 um | r14, `make targets` |
| SLVT share | at most 28% | slice 5.0%, top 10.0% | r14, `make targets` |
| `fakeram_256x64` in any netlist | none | none in the synthesized and final netlists | r14, `make targets` |
| Slice setup, SS, sign-off | met | -68.4 ps inside (278 endpoints), -41.9 ps on `evict_stream` outputs (6) | r16 |
| Slice hold, FF, sign-off | met | met, +4.9 ps | r16 |
| Slice clocks, sign-off | port skew 46.9 ps, clock slew 60 ps | port skew met, slew up to 65.3 ps on 20 pins | r16 |
| Slice router markers, DRC, LVS | clean | 208 markers, 8 DRC markers, 34 shorts (r17: 304, none, 28) | r16, r17 |
| Slice IR drop | at most 0.5% | 0.425% on both rails (r16: VSS 0.545%) | r17 |
| Slice power, workload | none set | 129.9 mW | r16 |
| Top setup, SS, sign-off | met | -64.9 ps inside (154 endpoints), -27.6 ps on `dram_wdata` outputs (116) | r14 |
| Top hold, FF, sign-off | met | -26.6 ps, slice outputs into the queue SRAM, 22 endpoints | r14 |
| Top port skew, sign-off | at most 46.9 ps | 48.4 ps on 33 camera skid registers | r14 |
| Top router markers, DRC, LVS | clean | 468 markers, 128 DRC markers, 55 shorts | r14 |
| Top IR drop | at most 2.5% | VDD 4.18%, VSS 4.51%, worst at u_slice0 | r14 |
| Top power, workload | none set | 555.7 mW (539.5 mW in macros) | r14 |
| Flat timing, func, SS | met | -74.2 ps, 1,552 endpoints (-59.4 ps in the top, -65.3 ps on crossings, -74.2 ps in each slice) | r14, `make flat-timing` |
| Flat timing, hold | met | -36.6 ps at FF on crossings in func and shift, -14.8 ps at SS in shift | r14, `make flat-timing` |
| Scan shift, every chain | every bit right | pass at both levels, 0 of 97,824 values wrong | r14 |
| Four-state after reset | no unknown control output | pass | r14 |
| Sign-off, both levels | SIGNOFF PASS | slice OPEN in r16 (22 checks pass, every miss listed in signoff/pending), slice FAIL in r17 only on the ir and drc pending rows that it made stale (now removed), top FAIL in r14 (21 checks pass; clocks and record failed, both now listed or updated) | r14, r16, r17 |
| `make signoff`, clean checkout | reaches GDS and sign-off at both levels | r14 reached GDS, `signoff run` at both levels and every script in 3 h 18 min; r16 reached the slice's `signoff run` in 2 h 36 min and was in the top's ECO when the work was landed, after 5 h | r14, r16 |

## Open items

- The slice keeps 208 router markers at the south bank row's top edge,
  near x = 24 um and x = 85 to 89 um (r16). With the banks facing each
  other across their pin channels the count fell from 2,324 (r14), but the
  slice's detailed route took 134 minutes, and the router's own schedule
  raised the count from 374 to 1,322 in its 18th pass (runs/r16).
- The slice misses setup by 68.4 ps from the bank-select registers to the
  return registers (r16). On the worst path an HB4 delay cell from hold
  repair sits at the launching register's output (112.2 ps), put in while
  global route estimated the path with more than the 40 ps of setup margin,
  and a 64-load net took 224.5 ps of wire after detailed route. The routed
  layout meets that cell's hold path without it. From commit 8a76752 hold
  repair at global route times data nets on the route's own parasitics,
  which left no cell there (runs/r16, section 4.7), and is not yet routed.
- 20 slice clock pins have up to 65.3 ps of slew at TT against 60 ps, and
  127 slice pins are over the 320 ps slew limit at SS, worst 394.2 ps, on a
  79-load net (r16). From commit 358d729 the slice's repair splits nets at
  24 loads. A routed probe of that limit left 23 pins over the limit at up
  to 372 ps, against 138 on r16's route by the same report, and setup
  -52.1 ps (runs/r16, section 4.8).
- r17, a rebuild of the slice with the extra VSS strap, passed the IR
  check at 0.425% and had no DRC marker, but missed setup by 93.0 ps on a
  path of the same form as r16's and hold by 5.8 ps at FF between scan
  flops of the return buffer (runs/r17).
- The top's sign-off figures are those of r14, since r16's top was in its
  ECO when the work was landed. r16's top, with the drain path registered
  (R-5) and its tree balanced a second time on a trial route, met hold at
  global route (r15: -27.6 ps) with 918 hold buffers (1,167) and missed
  setup by 47.8 ps (108.0 ps). Its router left 68 markers after 20 passes
  (r14: 468 after ten). On the route's extracted parasitics hold is met and
  setup is -108.8 ps, inside the eviction queue from `u_evict.aw_row[4]`,
  through weak cells with up to 252 ps of slew (runs/r16). A `signoff run`
  of that routed top without its ECO had found 10 LVS shorts (r14: 55)
  when the work was landed, with its other checks still running.
- The top's IR item is a fault of the check, and stands in signoff/pending
  with a reason that starts with 'tool:'. A small case
  (tests/cases/ir_block_feed.tcl) shows that its solver ties a hardened
  block's current to one node per supply pin, at the centre of each pin
  shape, so each slice's full-height M5 straps take all of its current at
  the slice's centre line. With each bump fed over its 16 um pad (commit
  8ba2055) the check gave 3.76% on VDD and 4.01% on VSS against 2.5% (4.18%
  and 4.51% in r14), on an earlier top database with the current grid and
  r14's power. `make ir-spread` (`scripts/ir_spread.tcl`) stands in: it
  solves the top from the flow's own database, bump points and sign-off
  power with each slice's current drawn along its straps, and gave 1.01%
  and 0.97% on that database (runs/r16, section 4). Neither has been run on
  a top of r16.
- Both levels' ECO is made of threshold swaps alone (`flow/eco_vt.tcl`):
  the kit's RVT, LVT and SLVT cells of one size share outline and pins, so
  no wire moves and no route is run, and the stage checks that nothing else
  changed. On r16's routed databases it took the slice's setup from
  -68.4 ps and the top's from -108.8 ps to met, hold unchanged (runs/r18,
  section 2). The full ECO, whose router routes every net again, runs with
  `SLICE_ECO=full` or `TOP_ECO=full`.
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
