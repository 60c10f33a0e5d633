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

![Routed slice](runs/img/r18_slice_routed.png)

## Targets and results

The RTL was frozen at commit c11f5f0 (runs/r07_rtl_freeze.rst). Two
changes have been made since, each with its reason from sign-off timing:
the eviction queue registers each header before writing it to its row
(commit 6d5886e, from r10), and `walk_done` is registered where it enters
the way-mask unit, with the drain snapshot corrected for that edge (commit
7f85733, from r15). The slice's figures come from r18
(runs/r18_clean_signoff.rst), one call of `make signoff THREADS=12` in a
clean clone of commit 43e1756, moved to the two-session threshold-swap ECO
(commit 4453e40) before the slice's ECO ran, and from r19
(runs/r19_slice_hold_eco.rst), which ran the ECO of commit 7aa698a, with
hold repair, on r18's routed slice and ran the slice's `signoff run` again.
The top's figures come from r20 (runs/r20_top_routability.rst), which
built the top alone on r19's slice with the files of commit 0ac049c
(routability-driven placement and a hold finish at global route), ran its
`signoff run` and `make ir-spread`, and from r18's top, whose `signoff
run` was completed later (runs/r18, section 7). The flat timing figures
come from r20's layouts, the scan and four-state figures from r18's
scripts, and the targets from r14 (runs/r14_clean_signoff.rst). The last column names the run of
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
| Utilization, final layouts | 52% slice, 54% top | 55.8% slice, 55.2% top (slices at their outline) | r14, `make targets` |
| Channels between slices | at most 12 um | 11.88 um | r14, `make targets` |
| SLVT share | at most 28% | slice 5.0%, top 10.0% | r14, `make targets` |
| `fakeram_256x64` in any netlist | none | none in the synthesized and final netlists | r14, `make targets` |
| Slice setup, SS, sign-off | met | met, +5.0 ps (-50.6 ps before the ECO) | r18, r19 |
| Slice hold, sign-off | met | met at SS and TT, -1.3 ps at FF on 2 endpoints from `scan_in[2]` (r18: -5.5 ps at SS) | r19 |
| Slice clocks, sign-off | port skew 46.9 ps, clock slew 60 ps | port skew met, slew 63.1 ps on one pin | r18 |
| Slice router markers, DRC, LVS | clean | 208 markers, 2 DRC markers, 15 shorts | r18 |
| Slice IR drop | at most 0.5% | VDD 0.425%, VSS 0.303% | r18 |
| Slice power, workload | none set | 129.9 mW | r18 |
| Top setup, SS, sign-off | met | met, +1.8 ps (r18: +7.6 ps) | r20, r18 |
| Top hold, sign-off | met | -6.0 ps at FF on 6 endpoints, worst in the camera's AW skid buffer; in shift -13.6 ps from `rst_n` (r18: -17.7 ps on `cam_awburst[1]`) | r20, r18 |
| Top clocks, sign-off | port skew 46.9 ps, clock slew 60 ps | slew met (52.3 ps); port skew 101.8 ps at SS, 84 port registers over (r18: both met, 43.6 ps) | r20, r18 |
| Top router markers, DRC, LVS | clean | 50 violations with 12 shorts, 23 DRC markers, 3 LVS shorts (r18: 50, 6, 7) | r20, r18 |
| Top IR drop | at most 2.5% | VDD 3.75%, VSS 3.97% by the check; 1.01% and 0.97% by `make ir-spread` | r20, r18 |
| Top power, workload | none set | 553.7 mW (537.9 mW in macros) | r20 |
| Flat timing, func, SS | met | setup -44.7 ps in the top (106 endpoints, port budgets), -22.2 ps on crossings (12), slices met (r18: -27.5, -30.1 ps) | r20, `make flat-timing` |
| Flat timing, hold | met | at SS -29.2 ps in the top, -20.4 ps on 285 crossing endpoints; at FF -10.1 and -7.2 ps; in shift -32.9 ps (r18 at FF: -22.0, -7.6 ps) | r20, `make flat-timing` |
| Scan shift, every chain | every bit right | pass at both levels | r16, r18 |
| Four-state after reset | no unknown control output | pass | r16, r18 |
| Sign-off, both levels | SIGNOFF PASS | slice FAIL in r18 and r19 on drc (a stale pending list, now with a DRC row) and record (updated), open on routing, lvs, slack, clocks, electrical; top FAIL in r20 on record (updated), open on routing, ir, drc, lvs, slack, clocks, electrical, levels | r18, r19, r20 |
| `make signoff`, clean checkout | reaches GDS and sign-off at both levels | r14 reached GDS, `signoff run` at both levels and every script in 3 h 18 min; r18 took the slice to its `signoff run` and the top through its ECO, at 12 and 15 threads, and was stopped and taken up three times (runs/r18, section 1) | r14, r18 |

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
- The slice keeps 208 router markers, 15 shorts and 2 DRC markers, 118 of
  the markers at the mouth of the west channel where the pins of
  `u_data_banks.g_group[2].g_macro[0]` leave into the street, among 91 scan
  flops and some 170 gates, and 62 at the next channel's mouth (r18). In
  r16, r17 and r18 the router's own schedule raised the count some
  threefold in its 18th pass. A placement that kept the mouths sparse gave
  worse timing at global route (setup -15.3 ps, hold -14.3 ps) and has not
  been routed (runs/r18, section 4).
- One slice clock pin has 63.1 ps of slew at TT against 60 ps, and 13
  slice pins are over the 320 ps slew limit at SS, worst 338.2 ps (r18).
- The top's router markers, DRC markers and shorts all lie in one area
  among the header FIFO's registers and their gated clock nets (r18: 50
  violations, 6 DRC markers, 7 shorts; r20: 50, 23 and 3). Routability-
  driven placement (commit f8846c6, r20) spread that area but did not
  clear it. In r20 setup is met at sign-off (+1.8 ps); hold misses by
  6.0 ps at FF inside the camera's AW skid buffer and by 13.6 ps in shift
  from `rst_n`; port skew, met in r18 (43.6 ps), is 101.8 ps at the AW
  skid registers, whose leaf the tree stage put behind a far-load copy
  and its repeater (64.9 ps at SS); 15
  pins are over the slew limit, worst 408.5 ps (runs/r20, section 6).
  The global-route hold finish (commit d730239) repairs the hold miss of
  r18's top on `cam_awburst[1]` (-17.7 ps at sign-off).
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
  section 6).
- Flat timing of r20's top on r19's slices misses setup at SS by 44.7 ps
  in the top and 22.2 ps on the crossings, and hold by 20.4 ps on 285
  crossing endpoints at SS and 7.2 ps at FF (runs/r20, section 4). Each
  slice view's clock-to-output arc is the latest path, and the earliest
  is 0.886 to 0.90 of it, so the top's SDC now gives the views an early
  derate of 0.88 (commit 12624c9, judged at global route only); the
  slices' clock pins were also reached 40 ps earlier on the final layout
  than at global route, where the trunk is balanced. Flat timing counts
  port budgets from the mean over all registers, the slices' included,
  which lies earlier than the top's own registers, so the top's ports
  miss there and not at its sign-off.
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
