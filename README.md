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

![Routed slice](runs/img/r25_slice_routed.png)

## Targets and results

The RTL was frozen at commit c11f5f0 (runs/r07_rtl_freeze.rst). Four
changes have been made since, each with its reason from sign-off timing:
the eviction queue registers each header before writing it to its row
(commit 6d5886e, from r10), `walk_done` is registered where it enters the
way-mask unit, with the drain snapshot corrected for that edge (commit
7f85733, from r15), the outstanding-write table takes each DRAM AW one edge
after the AW registers (commit c7859d7, from r22), and the line clock gate
opens whenever a line may load, with `dram_wready` selecting behind it
(commit 82011a2, from r24). The figures of both levels come from r25
(runs/r25_slice_signed_off.rst), one call of `make signoff THREADS=12
TOP_LATE_THREADS=15` in a clean clone of commit 775a4e2, with the kit and
the slice's stage databases of r24 in its build folder: the slice's stages
whose inputs had not changed kept their databases (its global route ran
again and wrote the same database byte for byte), and its ECO and the whole
top were built anew. The call ran the `signoff run` of both levels, flat
timing, scan shift, the four-state run, `make targets` and `make
ir-spread`, in 3 h 29 min. Commits after 775a4e2 change the top's
floorplan, which now takes the frozen outline (a95e919, no run yet),
records and this file. The last column names the run of each figure. The
slice is signed off; the top is not, and its open items follow the table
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
| Block outline at 54% | about 1.6:1, long edge north | 505.44 x 317.52 um (1.592:1); r25's floorplan came out 505.87 um wide and missed the outline goal, and now takes the frozen outline (a95e919) | r07, r25 |
| Utilization, final layouts | 52% slice, 54% top | 55.5% slice, 55.2% top (slices at their outline) | r25, `make targets` |
| Channels between slices | at most 12 um | 11.88 um | r25, `make targets` |
| SLVT share | at most 28% | slice 6.9%, top 8.2% | r25, `make targets` |
| `fakeram_256x64` in any netlist | none | none in the synthesized and final netlists | r25, `make targets` |
| Slice setup, SS, sign-off | met | met at every corner, ports included (+5.2 ps; outputs +9.0 ps) | r25 |
| Slice hold, sign-off | met | met at every corner (+2.0 ps at FF) (r23: -2.7 ps at FF on one SRAM input) | r25 |
| Slice clocks, sign-off | port skew 46.9 ps, clock slew 60 ps | met: port skew 45.0 ps, slew 32.0 ps | r25 |
| Slice router markers, DRC, LVS | clean | clean (r18: 208 markers, 2 DRC markers, 15 shorts) | r21 to r25 |
| Slice IR drop | at most 0.5% | VDD 0.425%, VSS 0.303% | r25 |
| Slice power, workload | none set | 130.0 mW | r25 |
| Top setup, SS, sign-off | met | met at every corner in func (+5.5 ps; outputs +4.6 ps) (r22: -17.7 ps from `dram_awready`) | r25 |
| Top hold, sign-off | met | met in func (+1.9 ps at FF); in shift -13.4 ps at FF and -6.3 ps at TT on 2 endpoints from `rst_n` | r25 |
| Top clocks, sign-off | port skew 46.9 ps, clock slew 60 ps | slew met (58.4 ps) (r22: 62.7 ps on 3 pins); port skew 54.6 ps on one register behind the line clock gate (r22: 38.7 ps) | r25 |
| Top router markers, DRC, LVS | clean | 5 shorts at one spot in the header FIFO after 20 passes, 2 DRC markers there (r21, r22: clean) | r25 |
| Top IR drop | at most 2.5% | VDD 3.75%, VSS 3.98% by the check; 1.00% and 0.96% by `make ir-spread` | r25 |
| Top power, workload | none set | 555.1 mW | r25 |
| Flat timing, func, SS | met | top and slices met; -50.6 ps on 9 crossing endpoints into `u_slice3` (r22: -46.0 ps on 97 crossings) | r25, `make flat-timing` |
| Flat timing, hold | met | met in func at SS and FF and in shift at SS; in shift at FF -8.7 ps on the top's 2 `rst_n` endpoints | r25, `make flat-timing` |
| Scan shift, every chain | every bit right | pass at both levels | r25 |
| Four-state after reset | no unknown control output | pass | r25 |
| Sign-off, both levels | SIGNOFF PASS | slice: SIGNOFF PASS, 29 checks; top: FAIL on routing, drc, lvs (5 shorts), goals (outline), electrical and record (a stale row and figures, both renewed), open on ir ('tool:'), slack (shift hold) and clocks (port skew), 21 checks passed | r25 |
| `make signoff`, clean checkout | reaches GDS and sign-off at both levels | both levels to GDS, `signoff run` at both, flat timing, scan shift, four-state, targets and `make ir-spread` in one call of 3 h 29 min at 12 and 15 threads, with r24's slice stage databases in the build folder | r25 |

## Open items

- The slice signs off (r25). Its last miss, hold at an SRAM input fed from
  a bank-slot register clocked 73 ps before the SRAM, closed in the ECO,
  which now gives the launching register's own clock buffers a slower
  threshold where hold still misses (commit ba1ccdc; runs/r24, section 2).
  Both levels' ECO is made of threshold swaps alone: the kit's RVT, LVT
  and SLVT cells of one size share outline and pins, so no wire moves
  (`flow/eco_vt.tcl`, `flow/eco_vt_apply.tcl`). The wire check of the
  apply step has not been seen failing on a bad input.
- The top (r25) meets setup and hold in func at every corner, clock slew,
  the slew limit and levels. Open or failing:
  - 5 shorts at one spot in the header FIFO, where the gates and root
    buffers of several header trees, balance and leaf buffers stand within
    3 um (routing, drc, lvs). Taking the wires off their 8 nets and
    running the detailed router again on the ECO database cleared them in
    a trial outside the flow (runs/r25, section 4).
  - Port skew 54.6 ps at SS on `u_evict.line_beat0[90]`, behind the line
    clock gate, which the tree stage sizes up after building the tree.
  - Hold in shift from `rst_n` into two synchronously reset registers of
    the camera's AW skid buffer, which the flow's SDC leaves untimed.
  - The outline: r25's floorplan sized the die from the cells, one site
    column wider than the frozen outline; it now takes the frozen outline
    (commit a95e919, no run yet).
- The top's IR item is a fault of the check, and stands in signoff/pending
  with a reason that starts with 'tool:'. A small case
  (tests/cases/ir_block_feed.tcl) shows that its solver ties a hardened
  block's current to one node per supply pin, at the centre of each pin
  shape, so each slice's full-height M5 straps take all of its current at
  the slice's centre line. `make ir-spread` (`scripts/ir_spread.tcl`)
  stands in: it solves the top from the flow's own database, bump points
  and sign-off power with each slice's current drawn along its straps.
  On r25's top the check gave 3.75% and 3.98%, and `make ir-spread`
  gave 1.00% and 0.96%; on the tops of r18 to r22 the figures were the same.
- Flat timing (r25) counts the top's port budgets from the top's own
  registers, as its sign-off does (commit 8cad807). Setup misses by
  50.6 ps on 9 crossing endpoints into `u_slice3`. The slice's timing
  views hold scalar setup arcs, written at the slice's driving-cell slew,
  while the top's slice input pins see 40 to 120 ps; where the slice's
  first cell is slow to such a slew, flat timing finds up to 52.7 ps more
  than the view allows (runs/r24, section 6).
- `make handoff` checks every view, and the shift-mode SDC fails its
  check: OpenSTA passes no rising edge through a clock gate whose scan
  enable case analysis holds at 1, so 5,971 endpoints behind the gates are
  unconstrained there. `signoff run` times those registers itself.
- The `cells` settings of the sign-off limits (48,000 for the slice, 28,000
  for the top) are a ceiling of twice each level's estimate. The planned
  sizes are the first-synthesis counts, 26,146 and 29,807 (doc/plan.rst,
  section 11.1). Sign-off counted 28,862 cells in r25's top, buffers and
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
