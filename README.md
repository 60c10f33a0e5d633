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

![Routed slice](runs/img/r13_slice_routed.png)

## Targets and results

The RTL was frozen at commit c11f5f0 (runs/r07_rtl_freeze.rst). One change
has been made since, with its reason from the sign-off timing of r10: the
eviction queue registers each header before writing it to its row (commit
6d5886e). Unless the last column names another run, the figures below come
from r13 (runs/r13_clean_signoff.rst), a `make signoff` in a clean clone of
commit e5465c0. Its first call stopped in the top's ECO, and a second call
in the same clone, with only the ECO script of commit d4c3e1e added, kept
every finished stage and took both levels to GDS, `signoff run` and the
scripts. Neither level is signed off: the open items follow the table and
stand in signoff/pending.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Camera beats per kcycle | at least 1,000 | 1,000 | testbench `workload` |
| ISP beats per kcycle | at least 1,000 | 1,000 | testbench `workload` |
| ISP read-hit latency | at most 10 cycles | 8 | testbench `workload` |
| Coverage, all runs | 90% of lines and branches | 100% and 100% at both levels | r13 |
| Mutants caught | 26 of 30, 14 of 20 | slice 30 and 20, top 29 and 18 | r13 |
| Slice cells, first synthesis | estimate 24,000 | 26,146 (RETURN_DEPTH 4) | r01 |
| Top cells, first synthesis | estimate 14,000 | 29,807 | r01 |
| Slice outline at 52% | near square | 139.32 um square | r07 |
| Block outline at 54% | about 1.6:1, long edge north | 505.44 x 317.52 um (1.592:1) | r07 |
| Utilization, final layouts | 52% slice, 54% top | 56.0% slice, 55.4% top (slices at their outline) | r13, `make targets` |
| Channels between slices | at most 12 um | 11.88 um | r13, `make targets` |
| SLVT share | at most 28% | slice 6.9%, top 9.9% | r13, `make targets` |
| `fakeram_256x64` in any netlist | none | none in the synthesized and final netlists | r13, `make targets` |
| Slice setup, SS, sign-off | met | -74.1 ps (output `evict_mask`), -59.8 ps inside, 402 endpoints | r13 |
| Slice hold, FF, sign-off | met | -13.4 ps on 3 scan paths | r13 |
| Slice router markers, DRC, LVS | clean | 2,428 markers, 132 DRC markers, 115 shorts | r13 |
| Slice IR drop | at most 0.5% | VDD passes, VSS 0.546% | r13 |
| Slice power, workload | none set | 130.3 mW (118.9 mW in macros) | r13 |
| Top setup, SS, sign-off | met | -40.6 ps inside, -38.3 ps on `dram_wdata` outputs, 179 endpoints | r13 |
| Top hold, FF, sign-off | met | -16.2 ps, slice outputs into the queue SRAMs, 24 endpoints | r13 |
| Top router markers, DRC, LVS | clean | 3,013 markers, 334 DRC markers, 104 shorts | r13 |
| Top IR drop | at most 2.5% | VDD 4.18%, VSS 4.51%, worst at u_slice0 | r13 |
| Flat timing, func, SS | met | -116.0 ps, 1,844 endpoints (-84.0 ps on crossings, -59.8 ps in each slice) | r13, `make flat-timing` |
| Flat timing, hold | met | -48.9 ps at SS and -27.1 ps at FF in func, -54.7 ps at SS in shift | r13, `make flat-timing` |
| Scan shift, every chain | every bit right | pass at both levels, 0 of 97,824 values wrong | r13 |
| Four-state after reset | no unknown control output | pass | r13 |
| Sign-off, both levels | SIGNOFF PASS | slice FAIL (20 checks pass), top FAIL (17 checks pass; rtl, macros, clocks and sdc pass but still had pending rows, removed since) | r13 |
| `make signoff`, clean checkout | reaches GDS and sign-off at both levels | first call stopped in the top's ECO (GRT-0116); a second call after the ECO fix reached GDS, `signoff run` at both levels and every script | r13 |

## Open items

- No single `make signoff` from a clean checkout has yet run to the end.
  r13 stopped in the top's ECO on a congested incremental global route
  (GRT-0116). After the ECO stage was changed to keep the routed database
  in that case (commit d4c3e1e), a second call in the same clone kept every
  unchanged stage and ran the rest, including `signoff run` at both levels
  and every script. The flow has changed since e5465c0 (far clock loads in
  the slice, the ECO fix), so the next clean run starts from the current
  commit.
- The top's hold repair adds some 8,400 buffers, and 2,921 of its 3,032
  router markers lie in front of the pin edge of the queue SRAM
  `u_evict.u_ram_beat1` (r13). The top balances its registers against the
  slice view's latest clock pin (342.7 ps at SS, against a register median
  near 250 ps), which long leaf wires in the slice made late. Moving far
  clock loads in the slice (commit 18e437f) lowers that pin to 295.9 ps. On
  partial runs at four threads the top's hold buffers at global route then
  fell from 8,420 to 4,195 and its router markers from 3,032 to 321, while
  routed setup went from -40.6 to -77.9 ps and hold from -16.2 to -30.3 ps
  before any ECO (runs/r13).
- The top misses setup by 40.6 ps (queue AW path and `dram_wdata`
  outputs) and hold by 16.2 ps at FF (slice outputs into the queue SRAMs'
  data pins), since its ECO was not taken (r13). Flat timing of both levels
  misses setup by 116.0 ps in the top and 84.0 ps on the crossings at SS.
- The slice misses setup by 60 to 104 ps on paths from the bank-select
  registers to the eviction and return registers, and keeps 2,000 to 2,600
  router markers where the pin channels' nets turn into the street above
  the south bank row (r08, r12, r13).
- The slice's port skew is 65.2 ps on the pending rows' port registers, and
  `u_evict.take_in` has 128.7 ps of clock slew (r13). Both hang on the long
  leaf wire that the far-load step now shortens.
- The top's IR drop is 4.18% on VDD and 4.51% on VSS against 2.5%,
  worst at u_slice0 (r13). An own estimate of r12 put most of it in the
  slices' own M5 pins, where the check feeds each slice's current at its
  middle row.
- The ECO stage leaves fast-corner hold misses made by its own clock-pin
  buffers after hold repair (r12). On the slice its reroute left some 9,200
  markers, so the slice's ECO runs only with `SLICE_ECO=1`. At the top the
  ECO was not taken in r13 nor on the partial rebuild, since its
  incremental global route ended with 3 overflows each time, so the top's
  setup and hold misses after routing stay as they are. Allowing the
  congestion let the reroute go on, but it kept 5,855 markers after nine
  passes against the route stage's 321 (runs/r13).
- The top's clock trunk reaches `u_slice3` last, which moves slack between
  the slices' inputs and outputs. It was not changed.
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
| `make eco-slice`, `make eco-top` | setup, hold and clock-pin slew repair on a level's routed database (the slice's with `SLICE_ECO=1`) |
| `make handoff` | abstract LEF, Liberty at SS, TT and FF, func SDC, GDS, netlist, SPEF and manifest of the finished top in build/bayberry_slc/handoff |
| `make flat-timing` | flat timing of the top with its four slices in sta, func and shift at SS and FF |
| `make scan-shift-slice`, `make scan-shift-top` | a pattern flushed through every scan chain of a level's netlist |
| `make four-state` | four-state simulation in Icarus, no control output unknown after reset |
| `make targets` | utilization, outline, channels, pin sides, SLVT share and withdrawn macros of both final layouts |
| `make early` | early sign-off at both levels |
| `make help` | every target |
