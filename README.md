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

![Routed slice](runs/img/r08_slice_routed.png)

## Targets and results

The RTL was frozen at commit c11f5f0 (runs/r07_rtl_freeze.rst). One change
has been made since, with its reason from the sign-off timing of r10: the
eviction queue registers each header before writing it to its row (commit
6d5886e). The figures below come from the runs named in the last column,
whose records in runs/ give their commits. The sign-off figures are still
those of r09 (slice, commit c0f8f0e) and r10 (top, database of r08), since
`make signoff` from a clean checkout (r11, commit 377cb17) stopped at the
top's global route. Runs made since then (r12) are partial and are listed
separately. Neither level is signed off: the open items follow the table and
stand in signoff/pending.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Camera beats per kcycle | at least 1,000 | 1,000 | testbench `workload` |
| ISP beats per kcycle | at least 1,000 | 1,000 | testbench `workload` |
| ISP read-hit latency | at most 10 cycles | 8 | testbench `workload` |
| Coverage, all runs | 90% of lines and branches | 100% and 100% at both levels | r07, r09 |
| Mutants caught | 26 of 30, 14 of 20 | slice 30 and 20, top 29 and 18 | r07, r09 |
| Slice cells, first synthesis | estimate 24,000 | 26,146 (RETURN_DEPTH 4) | r01 |
| Top cells, first synthesis | estimate 14,000 | 29,807 | r01 |
| Slice outline at 52% | near square | 139.32 um square | r07 |
| Block outline at 54% | about 1.6:1, long edge north | 505.44 x 317.52 um (1.592:1) | r07 |
| Utilization, final layouts | 52% slice, 54% top | 55.2%, 55.3% (slices at their outline) | `make targets` on r08 |
| Channels between slices | at most 12 um | 11.88 um | `make targets` on r08 |
| SLVT share | at most 28% | slice 6.5%, top 7.7% | `make targets` on r08 |
| `fakeram_256x64` in any netlist | none | none in the synthesized and final netlists | `make targets` on r08 |
| Slice setup, SS, extracted | met | -75.4 ps, 423 endpoints | r09 |
| Slice hold, FF, extracted | met | +6.9 ps | r09 |
| Slice router markers, DRC, LVS | clean | 2,394 markers, 232 DRC markers, 100 shorts | r09 |
| Slice IR drop | at most 0.5% | VDD passes, VSS 0.546% | r09 |
| Slice power, workload | none set | 130.2 mW (118.9 mW in macros) | r09 |
| Top setup, SS, extracted | met | -161.2 ps, 742 endpoints | r08 |
| Top hold, FF, extracted | met | +1.8 ps | r08 |
| Top router markers | 0 | 216 after ten passes | r10 |
| Flat timing, func, SS | met | -243.4 ps, 2,322 endpoints | `make flat-timing` on r08 |
| Flat timing, shift, hold | met | -100.7 ps at SS, -50.4 ps at FF, 6 endpoints | `make flat-timing` on r08 |
| Scan shift, every chain | every bit right | pass at both levels | `make scan-shift-slice`, `make scan-shift-top` on r08 |
| Four-state after reset | no unknown control output | pass | `make four-state` |
| Top IR drop | at most 2.5% | VDD 15.9%, VSS 13.9% | r10 |
| Sign-off, both levels | SIGNOFF PASS | slice FAIL (21 checks pass, 7 fail), top FAIL (17 checks pass, 12 fail) | r09, r10 |
| `make signoff`, clean checkout | reaches GDS and sign-off at both levels | slice to GDS as in r08; stopped at the top's global-route gate (-348.5 ps) | r11 |

The partial runs of r12 gave the figures below. They come from builds at
four and eight threads in folders of their own, and no `signoff run` has
judged them.

| Figure | r08 to r10 | r12 |
|---|---|---|
| Slice routed setup, SS | -75.4 ps | -89.8 ps and -103.9 ps (two rebuilds) |
| Slice router markers | 2,407 | 2,028 and 2,596 |
| Slice `signoff run`, second rebuild | 21 pass, 7 fail (r09) | 21 pass; electrical down to 231 pins at up to 412.6 ps, every port buffered; slack, clocks, routing, drc, lvs, ir still fail |
| Top setup at global route, SS | -187.1 ps | -56.3 ps |
| Top router markers, ten passes | 242 | 5,572, 5,195 of them at the header rows |
| Top IR drop, own estimate on the floorplan | 15.9% (sign-off) | 4.2% VDD, 4.5% VSS |
| Top port registers outside 46.9 ps, tree stage | 206 (sign-off) | 0 on a copy of the r11 tree |
| Top shift removal at the reset synchronizers, FF | -114.2 ps (sign-off, SS) | +32.6 ps on a copy of the r11 tree |
| Top ECO on the r08 routed database | -161.2 ps, 242 markers | -73.6 ps, 76 markers, fast hold -4.6 ps |

## Open items

- `make signoff` has not yet reached GDS at both levels from a clean
  checkout. The run of r11 stopped at the top's global route on an
  unbuffered wire into a slice. The fixes (a design slew limit, setup repair
  that keeps repeaters, gates of -300 ps setup and -50 ps hold at the top's
  global route) were judged on partial runs only (r12).
- The slice misses setup by 75 to 104 ps on paths from the bank-select
  registers to the return and eviction registers, and keeps 2,000 to 2,600
  router markers where the pin channels' nets turn into the street above
  the south bank row (r08, r12). Detailed route adds some 65 ps to those
  paths after global route.
- A top rebuilt with the header register and the new grid left 5,572 router
  markers after ten passes, 5,195 of them around the eviction queue's header
  rows in the north-east spine (r12, r08 had 242).
- The top's IR drop is measured by the check with each slice's current fed
  into its M5 pins at the slice's middle row. With the new grid an own
  estimate gives 4.2%, most of it in the slices' own M5 pins (r12), against
  the 2.5% limit.
- The ECO stage leaves 7 fast-corner hold misses of up to 4.6 ps at the top,
  made by its own clock-pin buffers after hold repair. On the slice its
  reroute left some 9,200 markers against 2,596, so the slice's ECO runs
  only with `SLICE_ECO=1` and `make signoff` fills the routed slice as it
  is.
- The top's clock trunk delivers the four slices' clocks over about 150 ps,
  which moves slack between the slices' inputs and outputs (u_slice3 is
  latest). It was not changed.
- The locked planned sizes (48,000 cells for the slice, 28,000 for the top)
  are twice the requirements' estimates. They are listed in signoff/pending.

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

| Command | Result |
|---|---|
| `make sim` | every testbench run under Verilator, results under build/sim |
| `make model` | both Murphi models (outside CI) |
| `make place-slice`, `make finish-slice` | slice to placement, and to its final database and GDS |
| `make place-top`, `make finish-top` | top to placement, and to its final database and GDS |
| `make signoff` | both levels from a clean checkout to GDS, ECOs included, `signoff run` at each, and the scripts below |
| `make eco-slice`, `make eco-top` | setup, hold and clock-pin slew repair on a level's routed database (the slice's with `SLICE_ECO=1`) |
| `make handoff` | abstract LEF, Liberty at SS, TT and FF, func SDC, GDS, netlist, SPEF and manifest of the finished top in build/bayberry_slc/handoff |
| `make flat-timing` | flat timing of the top with its four slices in sta, func and shift at SS and FF |
| `make scan-shift-slice`, `make scan-shift-top` | a pattern flushed through every scan chain of a level's netlist |
| `make four-state` | four-state simulation in Icarus, no control output unknown after reset |
| `make targets` | utilization, outline, channels, pin sides, SLVT share and withdrawn macros of both final layouts |
| `make early` | early sign-off at both levels |
| `make help` | every target |
