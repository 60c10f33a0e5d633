==============================
Bayberry-SLC Design Review
==============================

1 Architecture findings
=======================

The first architecture was checked against the requirements alone by
working concrete cases through it, and every fault found was fixed in the
architecture before design work began. The findings are those of the
Bayberry-SLC Architecture Review, section 2. Each is listed below with the
section of the Bayberry-SLC Specification that holds the fix and the run
that covers it. Testbench runs and their directed cases are named as in the
Bayberry-SLC Specification, section 13.2.

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 28 28

   * - Id
     - Failing case
     - Severity
     - Fix
     - Test or run
   * - DR-1
     - Fill registers held no tag, so every beat needed a lookup, and beat 0's tag write met beat 2's lookup on the single-port macros. Four beats took five macro cycles, 800 beats per kcycle.
     - high
     - Fill registers hold tag, set, way, stream, mask and state, and later beats need no macro cycle (sections 2.5, 4.3).
     - Testbench run workload, ``camera_beats_per_kcycle`` 1,000 against at least 1,000. Set pipeline model.
   * - DR-2
     - Stage 2 needed 660 to 810 ps for the tag macro, tag match, fill match, mask select, merge and full test, against 590 ps.
     - high
     - The fill register match moves to stage 1, stage 2 merges through a registered select, and the camera decision moves to stage 3 behind registered victim classes and hit check (section 4.2).
     - ``make report-slice``, slice placement at SS with an ideal clock, mask read path to ``u_set_pipe.c3_hit_ok`` with slack +226.0 ps.
   * - DR-3
     - A camera write waiting in the write buffer was overtaken by the line's eviction read or an ISP read, which took the old granule. DRAM got stale data.
     - high
     - ISP and eviction reads take the buffered granule of their row and group, and the eviction read follows the line's last write (sections 3, 4.3).
     - Testbench run directed, case DR-3 (half-line reads against line completion in one slice at full rate, DRAM checked). Set pipeline model.
   * - DR-4
     - In-order R behind 14 owed beats gave a first beat after about 15 cycles, and four reads on consecutive edges reached 11.
     - high
     - AR acceptance rule, and no repeater register (sections 5.2, 10).
     - Testbench run workload, ``isp_hit_latency_max`` 8 against at most 10, and the latency check on every OKAY read of every run.
   * - DR-5
     - With the queue full, a slice wrote a completed line back as FULL and lost its eviction request. The line never left, and the camera port later stopped on it.
     - high
     - A fill register keeps a FULL line until its eviction read issues, and beats that need a register wait (section 2.5).
     - Testbench runs directed, case DR-5, and traffic, both with ``dram_awready`` low for 300 cycles mid-stream. Line protocol model.
   * - DR-6
     - An access in the first cycle after ``rst_n`` met a slice still in reset and random mask rows.
     - high
     - Slices initialize the mask rows, and the AXI readies wait for ``init_done`` and a fresh way mask, within a stated bound (sections 4.6, 9).
     - Testbench runs reset_core and reset_min, from a random start state with an access in the first cycle after each reset. r28: sign-off's gate-level runs of every testbench run on the synthesized and final netlists of both levels pass from three random start states and from all ones.
   * - DR-7
     - ``rst_n`` alone cut bursts on both sides while the far ends stayed mid-burst, so later beats were taken out of step.
     - high
     - ``rst_n`` resets the whole ``clk`` domain and the AXI partners' ends, and transfers in flight are lost (section 9.1).
     - Testbench runs reset_core (``rst_n`` alone in traffic, agents reset with it, then full traffic) and reset_sweep.
   * - DR-8
     - Registered slice ports made each return handshake take two cycles, 667 beats per kcycle on line reads.
     - medium
     - Read return on credits into a two-beat FIFO per slice (section 5.2).
     - Testbench run workload, ``isp_beats_per_kcycle`` 1,000 against at least 1,000.
   * - DR-9
     - After an unaligned burst's B, a read of the written half of a FILLING line missed, and DRAM held none of it.
     - medium
     - Reads hit on written granules of FILLING, FULL and CLEAN lines (section 2.6).
     - Testbench run directed, case DR-9 (unaligned burst, B, reads of written and unwritten halves).
   * - DR-10
     - A stream stopped mid-line and lost its ways, so its partial lines could never leave and acknowledged data never reached DRAM.
     - medium
     - Every way-mask change runs the flush walk, and STATUS shows the transfer until it ends (section 2.8).
     - Testbench run directed, case DR-10 (way-mask change with open lines, DRAM strobes checked). Line protocol model.
   * - DR-11
     - With 55.5 mW of macros per slice the top's drop over the slices was about 2.7% against its 2%.
     - medium
     - IR split 0.5% in a slice and 2.5% at the top, with M9 bump points at most 40 um apart (section 12).
     - Sign-off IR check of both levels. r28: the slice 0.425% (VDD) and 0.303% (VSS); the top's check 3.75% and 3.98%, a fault of the check that feeds each slice's current on its centre line (R-6), and ``make ir-spread`` 1.01% and 0.97%.
   * - DR-12
     - Small macros near the pin edge covered 30 of the street's 45 um where the 800 port nets enter.
     - medium
     - The small macros stand at the street's east end (section 11.4).
     - ``make report-slice``, slice placement, global-route overflow 0 of 59,536 gcells.

2 Specification findings
========================

The specification changes the architecture in five places, found by working
cases through it in the same way. Each case is listed below with its fix and
the directed case of the testbench run directed that holds it.

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 28 28

   * - Id
     - Failing case
     - Severity
     - Fix
     - Test or run
   * - R-1
     - An ISP read missed on a line whose eviction was still queued, and the NoC stop read the previous frame's data from DRAM.
     - high
     - Pending bit per line, from CLEAN until the DRAM response, and partial evictions leave a CLEAN line (section 2.2).
     - Case a: one allowed way, DRAM AW held while a new line needs the way of a pending line, which must stay readable.
   * - R-2
     - The camera port stopped when the only allowed way held a partial line in a fill register.
     - high
     - Victim class 4 forces that line out (section 2.4).
     - Case b: one allowed way, a new line while the previous one is open.
   * - R-3
     - A read covering a written and an unwritten granule was flagged missing as a whole, and the NoC stop returned old DRAM data for an acknowledged write.
     - high
     - Two ``isp_ruser`` bits, one per granule (section 2.6).
     - Case c: one granule of a half written, B, read of the half.
   * - R-4
     - The end-of-frame flush reported completion while its lines were still in the queue.
     - high
     - STATUS DRAIN, and the walk also waits for the FULL lines that it finds (sections 2.8, 5.4).
     - Case d: flush with DRAM responses held, STATUS checked against DRAM.
   * - R-5
     - Two evictions of one line carried different AXI IDs and reached DRAM out of order.
     - high
     - ``dram_awid`` depends on the slice alone (section 2.7).
     - Case e: a line written again by a second stream while its first eviction waits on DRAM AW, one ID and the later data in DRAM checked.

3 Model findings
================

The Murphi models of the line protocol and the set pipeline (Bayberry-SLC
Specification, section 13.1) found three faults in the first rules. Each
counterexample is listed below with its fix and its cover.

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 28 28

   * - Id
     - Failing case
     - Severity
     - Fix
     - Test or run
   * - M-1
     - A line filled between a ``WAYMASK`` write and the mask load and reached the queue after ``walk_done``, so STATUS DRAIN cleared while that FULL line had not reached DRAM.
     - high
     - The walk ends only when no line of the slice waits for eviction, which includes the FULL lines that it finds (section 2.8).
     - Line protocol model. Directed case d holds DRAM responses across a flush but starts it with no line filling, so the counterexample itself has no testbench case yet.
   * - M-2
     - A beat waited on FULL or pending ways when its stream's way mask went to zero. It could never take a way, and the camera port stopped.
     - high
     - The core holds camera beats and waits for every sent beat's ``wr_done`` before it loads a new mask, and each beat is checked against the mask in force when it leaves for a slice (sections 2.8, 5.1).
     - Line protocol model, deadlock check. No testbench run turns a mask to zero while a beat of that stream waits, because the testbench waits for the camera to go idle before such a change.
   * - M-3
     - Camera writes kept losing their groups to reads while the two-entry write buffer held earlier writes, and a third write found the buffer full, so a granule was lost.
     - high
     - A beat enters stage 2 only when the buffer can take every camera write in flight that may lose its group, an eviction read waits for buffer room, and a write that may lose a group already buffered is replayed (section 4.3).
     - Set pipeline model, write buffer overflow assertion. Testbench runs directed (case DR-3) and workload.

4 Implementation findings
=========================

The first full run to GDS and sign-off at both levels (run r14) was read
against the requirements' targets, and each fault found in the layouts and
their flow is listed below with the fix taken, or the reason for none, and
the run that covers it.

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 28 28

   * - Id
     - Failing case
     - Severity
     - Fix
     - Test or run
   * - R-1
     - Detailed route stopped after ten passes while the top's marker count still halved each pass (1,284, 998, 504), and five more passes took it to 139.
     - medium
     - The router runs up to 20 passes and stops early at zero. Each pass's count is in the stage log. The top's route stage ends with a repair that takes the wires off the nets of the remaining markers, and from commit c6c6b20 off the small nets of the cells round them, and routes again, up to three rounds.
     - r15 slice: 249 markers after 20 passes against 2,324 after ten in r14, but the route took 119 minutes and the router's schedule raised the count in pass 17. r16 slice: 208 markers, 134 minutes, the count raised from 374 to 1,322 in the 18th pass. r18 slice: 208 markers after 119 minutes at 12 threads, from 248 to 912 in the 18th pass. The pass limit stays open for run time. r20 top: 50 markers after 20 passes in 105 minutes at 15 threads (r18: 56 in 121). A detailed route run again on r19's routed slice keeps the existing wires (once the nets of pins without access lose theirs), but went from 208 to 329 and 308 markers in five passes, so the route is not continued that way. r21 (runs/r21): with the pin channels kept for their banks and the held-back capacity at global route, the slice's route left no marker after 11 passes in 17 minutes and the top's after 10 passes in 30 minutes, both at full run threads. r26 (runs/r26): the top's route left 2 markers after 20 passes (a header clock gate's clock net against VDD, and a net against an SRAM's obstruction), and a repair stage that takes the wires off the nets that markers name and routes again (flow/top/route_repair.tcl, commit 718394a) left both in two rounds. On r25's routed top the same stage cleared its 5 shorts in one round. From commit c6c6b20 each round also takes the wires off the small nets of the cells round each marker. Open. r27 (runs/r27): with the small nets of the cells within 0.75 um of each marker rerouted as well (commit c6c6b20, run on e47e55a), the first round cleared r26's short of a header clock gate's clock net to VDD; one spacing marker at u_ram_beat0's edge stayed through three rounds, since no cell stands within 2.25 um of it, and the stage kept the last round's count. DRC and LVS of the top pass. From commit dd7389e each round runs in a session of its own and is kept only if it lowers the count, and the cells of a marker that names a macro move 3 um off its edge; on a copy of r26's routed top that cleared both markers in one round. r28 (runs/r28, section 3), the first full run with it, from an empty build folder: the router repeated r26's 20 passes to 2 markers, and the repair's first round moved the buffer that drives the net across ``u_ram_beat0`` 3 um off the SRAM's edge and left no marker. Sign-off found no routing violation, DRC marker or LVS short. Closed.
   * - R-2
     - 1,689 of the slice's 2,324 router markers lay along the south bank row's top edge, where lane 0's bank pins in the west channel and the first inner channel met the nets turning into the street.
     - high
     - The two banks of a pair face each other across their pin channel and pairs stand back to back, so that no bank pin faces the west channel. A pin band beside the street alone, and with the facing pairs, was tried and dropped, since it cost setup before repair and routing. The global placer holds each pin channel to 25% of its area, so that the channels keep their banks' own logic, and the slice's global route holds back 30% of M2 and M3, 20% of M4 and 10% of M5 and routes incrementally after each repair (commits 8d084cd and e618388).
     - r15 section 4.1 (partial runs S1 to S3), and the slice of r15: 249 markers, 6 DRC markers and 29 shorts against 2,324, 173 and 102. r21 (runs/r21): 180 of r19's 208 markers stood at the mouths of the south row's first two channels, which held the return buffer's, the eviction's and the pending table's logic, so that 299 M3 and 222 M5 wires crossed the first one's row edge. The global route, counting every track, saw no overflow there, and with the held-back capacity it found 343 overflowing edges. r21's full run: no router marker after 11 passes and 17 minutes (r18: 208 after 21 passes and 119 minutes), and the slice's sign-off found no routing violation, DRC marker or short.
   * - R-3
     - The slice's worst setup path carried three hold buffers (111.6 ps) at a launching register whose clock came 47.4 ps late behind a clock gate, and the kit's delay cells were barred from hold repair.
     - medium
     - HB1xp67 to HB4xp67 are free for hold repair at both levels, and hold repair at global route keeps 40 ps of setup slack (commit 7407002). The gated branches lie within 13 ps of the register mean, so the 55 ps of the worst path lies between leaves of one branch and is not yet changed.
     - r15 slice: hold met, 894 hold buffers at global route against 2,358, setup -76.7 ps with an HB4 cell on the worst path (before the setup margin). r15 section 4.4. r16 slice, with the margin: setup -68.4 ps, and the HB4 cell is still on the worst path. On the routed layout its SRAM hold path keeps 25 ps without it. From commit 8a76752 global route's hold repair times data nets on the route's parasitics, which at global route left no cell there and 464 hold buffers against 697 (r16 section 4.7). r18 slice, with that repair: setup -0.7 ps and hold -1.0 ps at global route with 453 hold buffers, -50.6 ps after detailed route, met (+5.0 ps) after the threshold-swap ECO (runs/r18, section 5). From commit d730239 global route puts an HB1 delay cell on each path still under the hold margin after repair, at the input pin nearest the endpoint that keeps 40 ps of setup slack: on r18's tree databases the top's fast hold went from -16.3 to +5.0 ps (7 cells) and the slice's from -1.0 to +6.0 ps (126 cells); on r20's top no endpoint was left for it. r22 (runs/r22 sections 1 to 5): with the stages timing the ports from sign-off's reference register, the slice's input hold met at sign-off (r21: -13.1 ps at FF on 46 inputs) and the top met hold at every corner (+3.3 ps at FF); the slice kept one miss, -1.1 ps at FF at an SRAM input on a path of RVT cells only. The ECO's SRAM clock-buffer step (commit 2c82d17) met it on r22's routed slice (+1.5 ps), and global route keeps 20 ps at the SRAM inputs (commit a51005e); neither has been through a full run. Open. r23: the slice's hold missed by 2.7 ps at FF on one input of the same SRAM, on a path with an HB4 delay cell, after 199 delay cells at SRAM inputs at global route and two SRAM clock buffers at SLVT. Open. r25 (runs/r25): the slice's last hold miss, -2.7 ps at FF at an SRAM input fed from a bank-slot register clocked 73 ps before it, closed by the ECO's launch-side clock swaps (two buffers of that register's gated tree to RVT, commit ba1ccdc); the slice signs off, hold +2.0 ps at FF.
   * - R-4
     - 462 hold buffers and 7,156 cells stood in front of the queue SRAM ``u_ram_beat1``'s pin edge, where the top's hold misses and 459 of its 468 markers were, because the SRAMs' inputs from the slices needed 50 ps of hold through another clock branch.
     - high
     - The queue SRAMs are clocked from two tree levels above the register leaves beside them.
     - r15 section 4.2 (T0 and T1), and the top of r15: 746 hold buffers after the tree against 3,063, and 1,167 at global route against 4,195. Its routed figures were not in when the work was landed. r18 top (runs/r18 section 7): hold met in front of the queue SRAMs; the 50 routing violations, 6 DRC markers and 7 shorts all lie at x = 249 to 267 um, y = 231 to 245 um among the header FIFO's registers and gated clock nets. r20 (runs/r20): routability-driven placement (commit f8846c6), 50 markers after 20 passes against 56, spread over x = 234 to 302 um among the same registers. Open. r21: the top placed at 45% in place of 60% (the header FIFO area had ended at 66% of its area in cells in r20), no router marker, DRC marker or short at sign-off.
   * - R-5
     - The top missed setup by 64.9 ps from ``u_slice3`` into the drain counter, and the trunk reached ``u_slice3`` last, since each slice's buffer was driven from the port.
     - high
     - The trunk runs from the port to one buffer at the centre of the four clock pins. ``walk_done`` is registered where it enters ``u_waymask``, and the drain snapshot takes the registered in-flight count less the edge's B response, so the slices' ``walk_done`` wires and the take arbiter are off the drain counters' path. DRAIN and the acknowledge come one edge later. The tree stage delays the reset ports' bypass branch, through which rst_n reaches synchronously reset registers in shift, until hold in shift has 35 ps on the estimate.
     - r15 top: setup -34.1 ps after the tree against -114.6 ps, -108.0 ps at global route against -145.2 ps, on the path from ``walk_done``. With the RTL change (partial run on r15's slice views), none of the five worst setup paths at global route ends at the drain counters, and the worst is -98.9 ps from a return FIFO's count into the slices' ``ret_credit``. All ten testbench runs pass. r22 (runs/r22 section 8): top setup -17.7 ps at sign-off on 5 endpoints from ``dram_awready`` into the AW address registers (r21: -26.8 ps from ``u_slice2``'s ``evict_valid``, whose slice output now meets its budget). ``dram_wready`` reaches the line clock gate's enable, whose clock comes some 250 ps before the register mean, within the same 420 ps input budget. Open. r25: the outstanding-write table takes each AW one edge after the AW registers (commit c7859d7), and the line clock gate opens whenever a line may load, with dram_wready selecting behind it (commit 82011a2). The top's setup at global route went from -50.3 ps (r24, same slice) to -6.8 ps, and sign-off meets setup and hold in func at every corner. Hold in shift misses by 13.4 ps at FF on two endpoints from rst_n into the AW skid buffer's synchronously reset registers. Open. r26: the tree stage delays the reset ports' bypass branch until hold in shift has 35 ps on the estimate (commit 718394a); the top meets setup and hold in func and shift at every corner, hold +2.5 ps at FF, removal +23.0 ps.
   * - R-6
     - The top's IR check gave 4.18% and 4.51% against 2.5%, worst at each slice's centre, where the check feeds each slice's current, while the top's own cells saw 1.54%.
     - high
     - Each bump is fed over its 16 um pad. A small case shows that the check's solver feeds a hardened block's current at one node per supply pin, tied to the centre of each of the pin's shapes, so the item stands as a fault of the check, and ``make ir-spread`` (``scripts/ir_spread.tcl``), which draws each slice's current along its straps from the project's own inputs, stands in.
     - ``tests/cases/ir_block_feed.tcl``. r16 section 4.4 and 4.5, on an earlier top database with the current grid: the check gave 3.76% and 4.01% with pads (4.18% and 4.51% with one point a bump), the stand-in 1.01% and 0.97%. r18's full top (runs/r18 section 7, version 1.6d of the command): the check 3.75% and 3.97%, worst at each slice's centre; ``make ir-spread`` 1.01% and 0.97%. r28, from an empty build folder with the same check version: 3.75% and 3.98% by the check, 1.01% and 0.97% by ``make ir-spread``. r32, the check tried again: 3.75% and 3.98%, and ``make ir-spread`` 1.01% and 0.97%. Open as a 'tool:' row.
   * - R-7
     - The ECO was never taken: the top's incremental global route ended with three overflows, and the slice's reroute left more markers than the route.
     - medium
     - Both levels' ECO is made of threshold swaps alone (``flow/eco_vt.tcl``, commits 11c18ad, 317bf17 and fb76852): the kit's RVT, LVT and SLVT cells of one size share outline, pins and obstructions, so no wire moves and no route is run. Setup is repaired by the resizer's threshold move, a cell that it gives another footprint takes its own footprint at the new threshold, and drivers of pins over the slew limit and of register clock pins over 55 ps take their SLVT cell unless fast hold turns worse and fails. The swaps are chosen in one session and put into a fresh read of the routed database in another (``flow/eco_vt_apply.tcl``), since the resizer's session takes the wires off the nets that it marks (339 slice nets in r18's first build), and the stage checks that instances, footprints, pins, nets, places and wires are unchanged. The full ECO stays for ``SLICE_ECO=full`` and ``TOP_ECO=full``, its router at the route stage's 20 passes.
     - r15 section 4.3: the full ECO's reroute of a slice left 3,518 markers after seven passes against the route's 2,407; r16's top ECO left 143 against 68 after ten passes, with setup -22.9 ps and hold -10.4 ps, and was dropped. Threshold swaps on r16's routed databases (run r18, section 2): slice setup from -68.4 ps to met with 100 swaps, top from -108.8 ps to met with 50, hold unchanged at both. The first trial stopped on its own check, where six HB4xp67 delay cells had become BUFx4 cells.
   * - R-8
     - 161 slice pins and 72 top pins were over the 320 ps slew limit at SS after extraction.
     - medium
     - repair_design at global route keeps 20% of slew and load in hand.
     - r15 slice: 62 pins at up to 353.2 ps. r16 slice: 127 pins at up to 394.2 ps, on nets of 64 to 112 loads. From commit 358d729 the slice's repair splits nets at 24 loads, and a routed probe had 23 pins at up to 372 ps by the route's own count, against 138 on r16's route (r16 section 4.8). r18 slice: 27 pins after routing, 13 at up to 338.2 ps after the ECO, whose drivers of pins over the limit take their SLVT cell. Open. r20 top: 15 pins at up to 408.5 ps (r18's top: 44 at up to 393.4 ps, worst at ``u_slice3/waymask[10]``, whose last wire is driven from some 150 um away). r21: 11 slice pins at up to 448.4 ps (``u_evict.evict_data[110]/D``) and 11 top pins at up to 405.4 ps. Open. r22: the slice has no pin over the limit at any corner (worst 291.6 ps), since global route repairs slew once more after its last route (commits 11a4bdb, 4e544ad); the top has 8 at up to 366.3 ps (``wire4087/A``). Open at the top. r25: the top's global route repairs slew with a 40% margin and cuts wires at 150 um (commit 55b4727), since r22's eight pins over the limit lay on long channel wires with 40% more capacitance extracted than estimated. The top's electrical check passes, no pin over the limit at SS; the slice's passes too.
   * - R-9
     - Port skew of 55.4 ps in the slice and 48.4 ps at the top against 46.9 ps, and 64.7 ps of clock slew on two slice pins against 60 ps.
     - medium
     - A far-load copy stands no further than the far distance from its feed. The slice's tree also moves loads whose clock wire must go round a macro (commit 71a0fe0); the top's splits register leaves wider than 30 um and sizes up clock gates with a slow output (commit 5f7f094). A register left on an inner tree net moves to the nearest leaf of that net (commit 718394a). The top's ECO buffers register clock pins left over 55 ps after its threshold swaps (commit ffabbf8).
     - r15 slice: port skew met, 13 clock pins at up to 65.3 ps. r16 slice: 20 pins at up to 65.3 ps. The top's far-load copy held at the far distance left 148.9 ps of slew at a return FIFO's registers, and from commit b72bf66 copies are fed through repeaters (46.9 ps at global route, r16 section 4.1). r16's routed top (before b72bf66): port skew met, one pin at 89.4 ps, on that return FIFO. r18 slice: port skew met, one pin at 63.1 ps (runs/r18). r18's top (runs/r18 section 7): clock slew met (51.9 ps) and port skew met (43.6 ps). r20's top, with routability-driven placement: slew met, port skew 101.8 ps at the camera's AW skid registers, 84 of 1,906 over, whose leaf the far-load step put behind a copy and a repeater that add 64.9 ps at SS (runs/r20 section 6). The slice's one pin at 63.1 ps is ``u_pending.done_valid``, a port register in the first pin channel clocked from a leaf in the west strip 22 um away, nearer than the far-load distance of 40 um. Open. r21: the tree stage takes a far-load move only where the estimate gains 15 ps or mends clock slew over 45 ps (commits 0a95a13, e618388). The top met port skew (37.9 ps) and clock slew (58.5 ps); the slice met port skew (29.7 ps) and has 3 pins at up to 63.8 ps, clocked across a bank whose wire runs through the street. A step that reckons that detour mended them in a trial and cost 48 ps of routed setup (runs/r21 section 9). Open. r22: the slice met port skew (26.8 ps) and has 4 pins at up to 66.3 ps, clocked from the bank-slot gated tree's buffer across a bank; a trial of the far-load step that counts the detour round macros left no clock pin over 54 ps at TT after routing, with routed setup -29.2 ps that the ECO met (runs/r22 section 6, commit 71a0fe0, no full run yet). The top met port skew (38.7 ps) and has 3 header FIFO pins at up to 62.7 ps (r21: met). Open. r23 (runs/r23, the slice alone on be2808b with commit 71a0fe0): the slice met its clock checks, slew 32.0 ps at TT and port skew 45.1 ps; the top's header FIFO pins stay open. r25: the slice meets port skew (45.0 ps) and clock slew (32.0 ps). The top's tree splits every register leaf wider than 30 um (78 in r25) and sizes up a slow clock gate (commit 5f7f094); its clock slew passes, but the line gate, sized from ICGx1 to ICGx2 after the tree, clocks the DRAM write-data registers early, and port skew misses at 54.6 ps at SS (u_evict.line_beat0[90]). Open. r26: a register that the tree leaves on an inner net moves to a leaf of that net (commit 718394a; r25's miss was such a register). The top meets port skew (43.7 ps at SS) and clock slew (56.9 ps at TT); both levels meet their clock checks. r30: the slice's port skew missed at 47.4 ps at SS; r31's ECO put two clock buffers of its port registers at SLVT (42.5 ps). r31's top missed clock slew at 84.0 ps at TT on ``u_camera.wr_valid[2]``, which the far-load step had left on an inner net 100 um from its repeater; r32's ECO buffered it and eight registers of one header leaf (runs/r32, section 2), and the top's clock slew is 49.6 ps at TT. Both levels meet their clock checks in r32.
   * - R-10
     - Flat timing missed setup by 65.3 ps on the crossings and hold by 36.6 ps from ``u_slice0``'s ``evict_data`` into the queue SRAM.
     - high
     - Follows R-4 and R-5. The slice views' check arcs are timed with the SDC's derates and tabled over the input slew (flow/view_checks.tcl), with a 160 ps slew limit on the slices' inputs.
     - r16 (its final databases, runs/r18 section 3): hold passes at FF in func and shift, setup -108.8 ps at SS in the top, -103.9 ps on crossings and -68.4 ps in each slice. r18, both levels with the threshold-swap ECO (runs/r18 section 6): setup -27.5 ps in the top and -30.1 ps on crossings, slices met; hold -22.0 ps in the top and -7.6 ps on 45 crossing endpoints at FF, since each level's ECO works on its own model of the other. Open. r20 (runs/r20 section 4), r20's top on r19's slices: setup -44.7 ps in the top and -22.2 ps on crossings at SS; hold -29.2 ps in the top and -20.4 ps on 285 crossing endpoints at SS, -10.1 and -7.2 ps at FF. Two causes were read from the paths: each slice view's clock-to-output arc is the latest path, and the earliest is 0.886 (SS) to 0.90 (FF) of it after the 0.95 derate, so the top's SDC gives the views an early derate of 0.88 (commit 12624c9, judged at global route only: 224 more hold buffers); and the slices' clock pins were reached 40 ps earlier on the final layout than at global route, where the trunk was balanced. Flat timing also counts port budgets from the mean over all registers, slices' included, which lies earlier than the top's own registers. Open. r21 (runs/r21 section 10), with the views' early derate and the ECO's trunk step (commit 0a95a13, slice gap -12.1 to +3.9 ps): hold met on every crossing at SS and FF; setup -35.1 ps on 36 crossing endpoints into u_slice3's inputs; hold -23.1 ps at SS on two top inputs. Open. r22 (runs/r22 section 9): hold met on every crossing at SS and FF; setup -46.0 ps on 97 crossing endpoints into u_slice3's write FIFO inputs and -26.0 ps at the top's ``dram_wdata`` outputs as the flat run counts their budget; slices met. Open. r25: flat timing chooses the reference of the top's ports among the top's own registers (commit 8cad807), so the top meets setup and hold there as at its sign-off. Setup at SS misses by 50.6 ps on 9 crossing endpoints into u_slice3 (scan_in and waymask); the slice's views hold scalar setup arcs written at the driving cell's slew, and the top's slice input pins see 40 to 120 ps (runs/r24, section 6). Hold in shift at FF misses by 8.7 ps on the two rst_n endpoints of the top's own sign-off. Open. r26 (runs/r26, sections 2 and 5): ``write_timing_model`` writes the slice's views without the SDC's derates and at one input slew, so their check arcs were some 20 ps (derates) and up to 12 ps (slew) too early; on ``u_slice3/waymask[4]`` the old view gave +5.5 ps where flat timing gave -33.7 ps. The views stage now times each input's checks with the derates at five input slews and writes them as tables, with a 160 ps slew limit on the slices' inputs (commit 718394a); read with r25's layout, the new view gives -32.2 ps there. Flat timing of r26's layouts passes in func and shift at SS and FF: setup +4.6 ps on the crossings, hold +2.5 ps at FF. Closed.

5 Status
========

All ten testbench runs pass on the current RTL with ``RETURN_DEPTH`` 4, and
both models report no error. The figures of DR-2 and DR-12 come from a
placement with an ideal clock. Routed timing, gate-level runs and the IR
check have been run at both levels in every full run from r14 on. The slice
signs off in r25 to r28 and, on the mended RTL of section 6, in r31 and
r32. In r28, built from an empty build folder, the top passed every check
but the IR check, whose 'tool:' row stands, and two checks that failed only
on stale records since put right. In r32 the top passes every check but the
IR check. Flat timing of both levels passes in r26 to r28, r31 and r32.

6 Way-mask, flush and reset review
==================================

The changed rules of the way mask, the flush walk and the APB reset were
checked by working cases through the specification and the interface
specification in the same way. Each case is listed below with the RTL
behaviour, RTL change or document section that answers it.

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 28 28

   * - Id
     - Failing case
     - Severity
     - Fix
     - Test or run
   * - V-1
     - A FILLING line is the last that the walk sends, through the request register, with ``dram_awready`` low for 300 cycles. Read as written, the end test of the walk held in the cycle after the line's eviction read issued, before the staging register was loaded, so ``walk_done`` and the drain snapshot could come before the take and DRAIN could fall with the line not in DRAM.
     - high
     - None needed in the RTL. The end test is ``!lines_waiting && staging_idle && !evict_issue``, and ``staging_idle`` is low from the cycle after the eviction read issues (``fetch``) until beat 1 has left (``second_beat``). The take is counted in ``in_flight`` at e0, so ``walk_done`` comes at e4 at the earliest and the snapshot holds the line. Specification section 2.8 now states the end test in these terms.
     - Testbench run directed, the case of a flush walk and four waiting lines behind a full queue (open lines sent from the macros through the request register while DRAM AW is held, STATUS read before each AW is released), and case M-1 (DRAM checked when STATUS clears).
   * - V-2
     - ``rst_n`` alone at 4 ``clk`` while the APB side waits for a transfer's acknowledge that its synchronizer has already sampled. The core leaves reset with ``req`` still high, captures the value and drops ``need`` at the 11th ``clk`` edge after the assertion, so the ``need`` set by the reset lasts only 10 cycles (9.4 ns). When no ``pclk`` edge falls in that time (about 0.6 ns of phase per period at 100 MHz, more at a slower ``pclk``), the APB side drops ``req`` on the old acknowledge, owes nothing and clears BUSY, and the core completes the walk without an acknowledge. BUSY reads 0 while the slices walk, against Interface Specification section 6.
     - medium
     - ``top_waymask`` holds ``need`` until it raises ``ack``, and the ports wait for a separate flag set by the capture. The APB side then sees ``need`` when it returns to idle from the old acknowledge and sends the value again, so BUSY reads 0 for at most one ``pclk`` cycle within the first six edges (specification section 5.4). DRAIN was already held by ``transfer_active``.
     - None aims at this window, since it needs the ``need`` pulse to fall between two ``pclk`` edges. Testbench run reset_sweep asserts ``rst_n`` in each ``clk`` cycle of a transfer and waits for STATUS to clear.
   * - V-3
     - ``presetn`` alone while the core waits for sent beats to merge. The APB side reloads its snapshot with 0xFFFF and raises ``req`` about 6 ``pclk`` edges after the release, and a core that captured when the merges ended could sample the snapshot as it changes.
     - medium
     - None needed for this case. The core captures only in a cycle in which ``req_sync`` is high and leaves the wait without a capture when it falls, two ``clk`` edges after the assertion, long before the snapshot is reloaded (specification section 5.4 now says so). A related case is open. Between the assertion of ``presetn`` and the first ``pclk`` edge of the reset, ``xfer_start`` is still true (``xfer_state`` returns to idle and ``owed`` is set at once, while ``ack_settle`` is cleared only at that edge), so ``mask_data`` loads ``WAYMASK`` at that edge. If ``WAYMASK`` was written during the transfer and the core captures in the two ``clk`` edges in which it still sees ``req``, it could load a mix of the two values until the next transfer, which may give a stream a zero mask. ``ack_settle`` is now cleared at the assertion of the APB reset with the other transfer registers, so ``xfer_start`` is low throughout the reset and the snapshot holds (specification section 5.4).
     - Testbench runs reset_apb (``presetn`` in camera traffic) and reset_sweep (``presetn`` in each ``pclk`` cycle of a transfer). Neither aims at the wait for merges. The related case has none, since a simulation captures one whole value or the other, and only a mix fails.
   * - V-4
     - Power-on from a random state with both resets at their minimum lengths. If the slice cleared its valid bits only after its reset ended, a staging valid at 1 could reach the top as a take of a random line, and ``wr_credit``, ``ret_valid`` and ``walk_done`` could pulse too.
     - medium
     - None needed in the RTL. Every valid flop of the slice, its output flops included, has a synchronous reset from the slice's registered ``rst_n`` and is cleared at the fourth edge after the assertion, while the top's own flops are held in reset until two edges after ``rst_n`` rises (specification section 9.2). Specification section 4.6 now says that these bits are cleared during the reset.
     - Testbench runs reset_core and reset_min start from a random state in every flop, with a power-on ``rst_n`` longer than the minimum, as do sign-off's gate-level runs of r28 (DR-6). No run starts from a random state with ``rst_n`` at its minimum length.
   * - V-5
     - After ``rst_n`` the walk runs once init has ended (about edges 70 to 262) while the readies rise at about edge 71, so a burst started at the first ready stalls when the input FIFOs are full. The interface specification stated the stall only after ``WAYMASK`` writes, and ``presetn`` alone also runs a full walk with its stall and partial DRAM writes.
     - low
     - Documents only. Every transfer loads the mask and starts the walk, and a slice keeps a load that arrives during init. The stall loses no transfer. Interface Specification sections 2 and 6 and specification section 9.1 now state the walk after each reset.
     - Testbench runs reset_core, reset_apb and reset_min, whose traffic runs through the walk that follows each reset, with DRAM checked at the end. No run counts the stall.
   * - V-6
     - The walk was said to take about 200 cycles with no condition, but a walk that finds 1,024 FILLING lines needs at least 2,048 cycles at one take every second cycle.
     - low
     - Documents only. Specification section 2.8 now gives the length: about 192 cycles with no line to send, at least one more pass of three cycles per line sent, at least two cycles per line over the whole block, and waits while the queue is full. Interface Specification section 2 refers to it.
     - None. No run measures the length of a walk against this bound.
   * - V-7
     - A DRAM B other than OKAY clears the pending bit and counts DRAIN down, so STATUS bits 1:0 read 0 while the line is not in DRAM.
     - low
     - Documents only. Such a B counts as the line's answer and sets DRAM_ERROR no later than DRAIN reads 0 for that write. Interface Specification section 7 and specification section 2.8 now make the flush result hold only while DRAM_ERROR reads 0.
     - Testbench run errors (a DRAM B with an error response, DRAM_ERROR read until ``rst_n``). The order of DRAM_ERROR and DRAIN is not checked.
   * - V-8
     - Rows of the camera error table overlap with no precedence, for example bad strobes on beat 2 with a zero mask met at beat 5, or a ``cam_wlast`` error with a zero mask at the first beat.
     - low
     - Documents only. ``top_camera`` drops a beat when its burst's format is wrong, when it or an earlier beat of its burst met a zero mask, or when its strobes are not all ones, and a ``cam_wlast`` error only gives SLVERR. The table of Interface Specification section 2 now lists the beats that each row excludes, and a beat is written only if no row excludes it.
     - Testbench run errors covers each row alone (bad strobes on beat 2, ``cam_wlast`` early and missing, a stream with no ways) and directed case M-2 a mask that turns zero mid-burst. No case combines two rows.
   * - V-9
     - Specification section 9.3 required ``waymask_load`` with a value sent after the reset, while a request in flight at ``rst_n`` alone is served, so read literally the readies could not rise after such a reset. The value 0xFFFF given for both resets is wrong when ``WAYMASK`` is written in the first access after ``presetn``.
     - low
     - Documents only. ``ports_open`` waits for a flag that ``rst_n`` clears and the capture sets, and the first transfer after ``presetn`` carries ``WAYMASK`` as it stands when the transfer starts. Specification sections 9.1 and 9.3 and Interface Specification section 6 now say "captured after this reset" and "0xFFFF or a value written after the reset".
     - Testbench run reset_sweep (``rst_n`` in each ``clk`` cycle of a transfer, first ready checked against its bound). No run writes ``WAYMASK`` in the first access after ``presetn``, since each such access reads ID.
   * - V-10
     - ``rst_n`` alone with a request in flight. A ``req`` synchronizer not reset by ``rst_n`` could send ``waymask_load`` into a slice still in reset, and the walk, its ``walk_done`` and the acknowledge would be lost.
     - low
     - None needed in the RTL. The core's ``req`` synchronizer is reset by ``rst_n``, and the core takes no request before the fourth edge after its reset ends, so its first ``waymask_load`` reaches each slice two edges after the slice has left reset. A slice in init keeps the load and walks after init. Specification section 9.1 now states this.
     - Testbench runs reset_sweep (``rst_n`` in each ``clk`` cycle of a transfer, STATUS then clears) and reset_min.
