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

![Routed slice](runs/img/r14_slice_routed.png)

## Targets and results

The RTL was frozen at commit c11f5f0 (runs/r07_rtl_freeze.rst). One change
has been made since, with its reason from the sign-off timing of r10: the
eviction queue registers each header before writing it to its row (commit
6d5886e). Unless the last column names another run, the figures below come
from r14 (runs/r14_clean_signoff.rst): one call of `make signoff THREADS=8`
in a clean clone of commit 2460d79, which took both levels to GDS, ran
`signoff run` at both levels and every script, and ended in 3 hours and 18
minutes. Neither level is signed off: the open items follow the table and
stand in signoff/pending.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Camera beats per kcycle | at least 1,000 | 1,000 | testbench `workload` |
| ISP beats per kcycle | at least 1,000 | 1,000 | testbench `workload` |
| ISP read-hit latency | at most 10 cycles | 8 | testbench `workload` |
| Coverage, all runs | 90% of lines and branches | 100% and 100% at both levels | r14 |
| Mutants caught | 26 of 30, 14 of 20 | slice 30 and 20, top 29 and 18 | r14 |
| Slice cells, first synthesis | estimate 24,000 | 26,146 (RETURN_DEPTH 4) | r01 |
| Top cells, first synthesis | estimate 14,000 | 29,807 | r01 |
| Slice outline at 52% | near square | 139.32 um square | r07 |
| Block outline at 54% | about 1.6:1, long edge north | 505.44 x 317.52 um (1.592:1) | r07 |
| Utilization, final layouts | 52% slice, 54% top | 55.8% slice, 55.2% top (slices at their outline) | r14, `make targets` |
| Channels between slices | at most 12 um | 11.88 um | r14, `make targets` |
| SLVT share | at most 28% | slice 5.0%, top 10.0% | r14, `make targets` |
| `fakeram_256x64` in any netlist | none | none in the synthesized and final netlists | r14, `make targets` |
| Slice setup, SS, sign-off | met | -74.3 ps inside (319 endpoints), -59.6 ps on `evict_data` outputs (12) | r14 |
| Slice hold, FF, sign-off | met | -15.0 ps on 9 scan paths | r14 |
| Slice clocks, sign-off | port skew 46.9 ps, clock slew 60 ps | port skew 55.4 ps on 5 registers, slew 64.7 ps on 2 pins | r14 |
| Slice router markers, DRC, LVS | clean | 2,324 markers, 173 DRC markers, 102 shorts | r14 |
| Slice IR drop | at most 0.5% | VDD passes, VSS 0.546% | r14 |
| Slice power, workload | none set | 130.3 mW (118.9 mW in macros) | r14 |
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
| Sign-off, both levels | SIGNOFF PASS | slice OPEN (22 checks pass), top FAIL (21 checks pass; clocks and record failed, both now listed or updated) | r14 |
| `make signoff`, clean checkout | reaches GDS and sign-off at both levels | one call reached GDS, `signoff run` at both levels and every script | r14 |

## Open items

- The slice keeps 2,324 router markers, 1,689 of them along the south bank
  row's top edge, where the nets of the west channel and the first inner
  channel turn into the street (r14). Keeping the channels at a quarter of
  the street's cell density during placement made it worse (2,759 markers),
  and a global route with capacity held back on M2 to M5 overflowed 11,379
  edges, nearly all in the bank rows (runs/r14). Each bank row has 219 of
  the slice's ports beside it, whose nets also turn in the west channel.
- The top's router markers (468) lie in front of the pin edge of the queue
  SRAM `u_evict.u_ram_beat1`, among 462 hold buffers (r14). The route's
  count was still halving each pass when it stopped after ten. A partial
  run with more passes reached 139 markers after fifteen (runs/r14).
- The top misses setup by 64.9 ps (`u_slice3/evict_valid` into the queue's
  drain counter) and hold by 26.6 ps at FF (slice outputs into the queue
  SRAM's data pins), since its ECO was not taken again: its incremental
  global route ended with 3 overflows, as in r13 (r14). Flat timing of both
  levels misses setup by 74.2 ps at SS and hold by 36.6 ps at FF. On a
  partial rebuild of the top with the kit's delay cells (`HB1xp67` to
  `HB4xp67`) free for hold repair, hold buffers fell from 4,195 to 2,571
  and routed hold at FF from -26.6 to -9.0 ps (runs/r14). The flow does not
  use them yet.
- The slice misses setup by 74.3 ps on paths from the bank-select registers
  to the return registers. On the worst, the launching clock comes 47.4 ps
  after the capturing one, and three hold buffers add 111.6 ps (r14).
- Port skew misses by 8.5 ps in the slice (`u_wr_fifo.wr_credit`) and by
  1.5 ps at the top (`u_camera.u_aw_skid`, behind a buffer that the
  far-load step placed), and one slice clock pin has 64.7 ps of slew
  against 60 ps (r14).
- The top's IR drop is 4.18% on VDD and 4.51% on VSS against 2.5%, worst
  at each slice's centre (r13, r14). The top's own cells see at most
  1.54%. In the check's current file, most of a slice's current enters its
  M5 pins through the vias of one row on the slice's centre line.
- The slice's VSS drop is 0.546% against 0.5% at the mask macro (r09 to
  r14).
- The ECO stage leaves fast-corner hold misses made by its own clock-pin
  buffers after hold repair (r12). On the slice its reroute left some 9,200
  markers, so the slice's ECO runs only with `SLICE_ECO=1`.
- The top's clock trunk reaches `u_slice3` last, which moves slack between
  the slices' inputs and outputs. It was not changed.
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
| `make eco-slice`, `make eco-top` | setup, hold and clock-pin slew repair on a level's routed database (the slice's with `SLICE_ECO=1`) |
| `make handoff` | abstract LEF, Liberty at SS, TT and FF, func SDC, GDS, netlist, SPEF and manifest of the finished top in build/bayberry_slc/handoff |
| `make flat-timing` | flat timing of the top with its four slices in sta, func and shift at SS and FF |
| `make scan-shift-slice`, `make scan-shift-top` | a pattern flushed through every scan chain of a level's netlist |
| `make four-state` | four-state simulation in Icarus, no control output unknown after reset |
| `make targets` | utilization, outline, channels, pin sides, SLVT share and withdrawn macros of both final layouts |
| `make early` | early sign-off at both levels |
| `make help` | every target |
