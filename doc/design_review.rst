==============================
Bayberry-SLC Design Review
==============================

1 Architecture findings
=======================

The first architecture was checked against the requirements alone by
working concrete cases through it, and every fault found was fixed in the
architecture before design work began. The findings are those of the
Bayberry-SLC Architecture Review, section 2. Each is listed below with the
section of the Bayberry-SLC Specification that holds the fix and the test or
run that is to show it.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - Id
     - Failing case
     - Severity
     - Fix
     - Test or run
   * - DR-1
     - Fill registers held no tag, so every beat needed a lookup, and beat 0's tag write met beat 2's lookup on the single-port macros. Four beats took five macro cycles, 800 beats per kcycle.
     - high
     - Fill registers hold tag, set, way, stream, mask and state, and later beats need no macro cycle (sections 2.5, 4.3).
     - Testbench workload run, ``camera_beats_per_kcycle`` at least 1,000
   * - DR-2
     - Stage 2 needed 660 to 810 ps for the tag macro, tag match, fill match, mask select, merge and full test, against 590 ps.
     - high
     - The fill register match moves to stage 1, and stage 2 merges through a registered select in about six levels (section 4.2).
     - ``slc_slice`` placed timing at SS, path through the mask macro
   * - DR-3
     - A camera write waiting in the write buffer was overtaken by the line's eviction read or an ISP read, which took the old granule. DRAM got stale data.
     - high
     - ISP and eviction reads take the newest write-buffer match, and the eviction read follows the line's last write (sections 3, 4.3).
     - Testbench directed run, ISP read and line completion in one slice in one cycle, eviction data checked
   * - DR-4
     - In-order R behind 14 owed beats gave a first beat after about 15 cycles, and four reads on consecutive edges reached 11.
     - high
     - AR acceptance rule, and no repeater register (sections 5.2, 10).
     - Testbench workload run, ``isp_hit_latency_max`` at most 10, and the latency assertion in every run
   * - DR-5
     - With the queue full, a slice wrote a completed line back as FULL and lost its eviction request. The line never left, and the camera port later stopped on it.
     - high
     - A fill register keeps a FULL line until the staging register takes it, and beats that need a register wait (section 2.5).
     - Testbench directed run, ``dram_awready`` low for 300 cycles mid-stream, and the line protocol model
   * - DR-6
     - An access in the first cycle after ``rst_n`` met a slice still in reset and random mask rows.
     - high
     - Slices initialize the mask rows, and the AXI readies wait for ``init_done`` and a fresh way mask, within a stated bound (sections 4.6, 9).
     - Testbench reset run, access in the first cycle after each reset from a random start, and gate-level runs
   * - DR-7
     - ``rst_n`` alone cut bursts on both sides while the far ends stayed mid-burst, so later beats were taken out of step.
     - high
     - ``rst_n`` resets the whole ``clk`` domain and the AXI partners' ends, and transfers in flight are lost (section 9.1).
     - Testbench reset run, ``rst_n`` alone in mid-traffic with the agents reset, then full traffic
   * - DR-8
     - Registered slice ports made each return handshake take two cycles, 667 beats per kcycle on line reads.
     - medium
     - Read return on credits into a two-beat FIFO per slice (section 5.2).
     - Testbench workload run, ``isp_beats_per_kcycle`` at least 1,000
   * - DR-9
     - After an unaligned burst's B, a read of the written half of a FILLING line missed, and DRAM held none of it.
     - medium
     - Reads hit on written granules of FILLING, FULL and CLEAN lines (section 2.6).
     - Testbench directed run, unaligned burst, B, reads of written and unwritten halves
   * - DR-10
     - A stream stopped mid-line and lost its ways, so its partial lines could never leave and acknowledged data never reached DRAM.
     - medium
     - Every way-mask change runs the flush walk, and STATUS shows the transfer until it ends (section 2.8).
     - Testbench directed run, way-mask change with open lines, DRAM strobes checked, and the line protocol model
   * - DR-11
     - With 55.5 mW of macros per slice the top's drop over the slices was about 2.7% against its 2%.
     - medium
     - IR split 0.5% in a slice and 2.5% at the top, with M9 bump points at most 40 um apart (section 12).
     - Sign-off IR check of both levels
   * - DR-12
     - Small macros near the pin edge covered 30 of the street's 45 um where the 800 port nets enter.
     - medium
     - The small macros stand at the street's east end (section 11.3).
     - Global-route congestion of ``slc_slice`` at its first placement

2 Specification findings
========================

The specification changes the architecture in five places, found by working
cases through it in the same way. Each case is listed below with its fix and
the testbench run that holds the directed case.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - Id
     - Failing case
     - Severity
     - Fix
     - Test or run
   * - R-1
     - An ISP read missed on a line whose eviction was still queued, and the NoC stop read the previous frame's data from DRAM.
     - high
     - Pending bit per line, from CLEAN until the DRAM response, and partial evictions leave a CLEAN line (section 2.2).
     - Testbench directed run, DRAM responses held back while the line's set is refilled and the line read
   * - R-2
     - The camera port stopped when the only allowed way held a partial line in a fill register.
     - high
     - Victim class 4 forces that line out (section 2.4).
     - Testbench directed run, one allowed way, a new line while the previous one is open
   * - R-3
     - A read covering a written and an unwritten granule was flagged missing as a whole, and the NoC stop returned old DRAM data for an acknowledged write.
     - high
     - Two ``isp_ruser`` bits, one per granule (section 2.6).
     - Testbench directed run, one granule of a half written, B, read of the half
   * - R-4
     - The end-of-frame flush reported completion while its lines were still in the queue.
     - high
     - STATUS DRAIN, and the walk also waits for the FULL lines that it finds (sections 2.8, 5.4).
     - Testbench directed run, flush with DRAM responses delayed, STATUS checked against DRAM
   * - R-5
     - Two evictions of one line carried different AXI IDs and reached DRAM out of order.
     - high
     - ``dram_awid`` depends on the slice alone (section 2.7).
     - Testbench directed run, a line evicted twice by two streams, DRAM responses reordered between IDs

None of these runs has been made yet.
