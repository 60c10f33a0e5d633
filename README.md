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

![Top placement, slices in two columns with the spine between](runs/img/r03_top_place.png)

## Targets and results

The figures below come from commits a190ab8, 19e405d and 99e9ff8 (run records in
runs/). The
testbench figures are from the `workload` run of the top-level testbench. No
level is routed yet, so neither level is signed off.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Camera beats per kcycle | at least 1,000 | 1,000 | testbench `workload` |
| ISP beats per kcycle | at least 1,000 | 1,000 | testbench `workload` |
| ISP read-hit latency | at most 10 cycles | 8 | testbench `workload` |
| Slice cells, first synthesis | estimate 24,000 | 26,146 (RETURN_DEPTH 4) | r01 |
| Top cells, first synthesis | estimate 14,000 | 29,807 | r01 |
| Slice setup WNS, placed, SS, ideal clock | about -47 ps or better | -0.5 ps | r02 |
| Slice mask-path slack (DR-2) | positive | +226.0 ps | r02 |
| Slice global-route overflow (DR-12) | 0 | 0 | r02 |
| Top setup WNS, placed, SS, ideal clocks | about -47 ps or better | +8.4 ps with scan | r04 |
| Slice utilization | 52% | 53% (trial outline 139.32 um square) | r02 |
| Top utilization, slice at its outline | 54% | 54.9% | r03 |
| Block outline | about 1.6:1, long edge north | 505.4 x 317.5 um (1.59:1) | r03 |
| Channels between slices | at most 12 um | 11.88 um | r03 |
| SLVT share | at most 28% | slice 5.8%, top 6.1% | r02, r03 |
| `fakeram_256x64` in any netlist | none | none | r01 |
| Slice clock tree, SS and FF, placement parasitics | setup and hold met | +6.2 ps setup, +6.0 ps hold (FF) | r05 |
| Slice global route overflow | 0 | 76 | r05 |
| Routing, DRC, LVS, IR drop | pass | not run | |

## Open items

- The slice's clock tree is built and meets setup and hold at both corners
  with placement parasitics (r05), but its global route overflows 76 times at
  one pin-channel mouth, so detailed routing has not started. The top has no
  clock tree yet. Routing, GDS, IR drop and the full `signoff run` have not
  been run at either level.
- No scan shift simulation has been run on the stitched chains.
- The slice's mutant score is 25 of 30 against 26 (signoff/pending lists the
  survivors); the top's is 27 of 30.
- The locked planned sizes (48,000 cells for the slice, 28,000 for the top)
  are twice the requirements' estimates. They are listed in signoff/pending.
- RTL freeze is not declared, so the outlines are trial outlines.

## Using the repository

The tools are those of the machine: Yosys with read_slang, OpenROAD and
OpenSTA, Verilator, KLayout, rumur for the Murphi models, and the installed
`signoff` command, which is the project's sign-off. The ASAP7 platform is
read from `$FLOW_HOME/platforms/asap7` by `scripts/kit_setup.py`, which builds
the run-time kit under build/kit and drops the withdrawn `fakeram_256x64`.

The test command is `make ci`. It runs `signoff run --only lock,design,bench`
and the mutant check at both levels, the slice flow through placement with
its floorplan checks, the checks' own bad-input cases, and `signoff run
--early` at both levels. `.ci/run` installs its packages and calls it.

| Command | Result |
|---|---|
| `make sim` | every testbench run under Verilator, results under build/sim |
| `make model` | both Murphi models (outside CI) |
| `make place-slice`, `make report-slice` | slice to placement, timing and congestion reports |
| `make place-top`, `make report-top` | top to placement with the slice views |
| `make early` | early sign-off at both levels |
| `make help` | every target |
