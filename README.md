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

The RTL is frozen at commit c11f5f0 (runs/r07_rtl_freeze.rst). The figures
below come from the runs named in the last column, whose records in runs/
give their commits. The slice's layout figures are from its `signoff run`
of r09 on the database of commit c0f8f0e, the top's from its final database
of r08 (commit 8f792f5, routed by hand with the stage scripts of 3182af0).
Neither level is signed off: the open items follow the table and stand in
signoff/pending.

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

## Open items

- The slice misses setup by 75.4 ps on the data-bank address and return
  multiplexer paths, and keeps 2,394 router markers just above the south
  bank row (r08, r09). Its `scan_en` and 16 other input ports drive their
  loads unbuffered, since the slice flow runs no `buffer_ports`.
- The top was placed and routed against the slice views written from the
  slice's global-routed database. The final slice's registers are clocked
  some 45 ps later than those views gave, and the top misses setup by
  161.2 ps at its own level and by 243.4 ps in flat timing.
- The top's `signoff run` (r10) fails 12 checks, among them IR drop (15.9%
  against 2.5% at the slices) and rtl (synthesis merged equal registers).
  Its first GDS held the two mirrored slices in the wrong place. On the
  corrected GDS, lvs fails on 26 shorts and drc on 74 markers.
- `make signoff` has not been run from a clean checkout. Its stages were run
  one by one in the working tree (r08, r09).
- The Makefile has no target that gathers the top's own LEF and Liberty for
  hand-off yet.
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
| `make signoff` | both levels from a clean checkout to GDS, `signoff run` at each, and the scripts below |
| `make flat-timing` | flat timing of the top with its four slices in sta, func and shift at SS and FF |
| `make scan-shift-slice`, `make scan-shift-top` | a pattern flushed through every scan chain of a level's netlist |
| `make four-state` | four-state simulation in Icarus, no control output unknown after reset |
| `make targets` | utilization, outline, channels, pin sides, SLVT share and withdrawn macros of both final layouts |
| `make early` | early sign-off at both levels |
| `make help` | every target |
