==============================
Bayberry-SLC Specification
==============================

1 Design
========

Bayberry-SLC is the camera write-allocate line buffer of the SoC's system
cache. The camera writes frames through it in 16-byte beats. Lines are
allocated in the ways that the writing stream may use, with no fill from DRAM,
and each 64-byte line keeps a mask of its four 16-byte granules. A line whose
mask becomes full is copied at once into the eviction queue and written to
DRAM once. The ISP reads lines back in place. Each granule that a read finds
unwritten is returned as zero and flagged, and the NoC stop fetches it from
DRAM.

The block is built on ASAP7 at 1,066 MHz. It contains a top level
(``bayberry_slc``) and four identical slices (``slc_slice``), which are
hardened once and placed four times as ``u_slice0`` to ``u_slice3``. The top
holds the camera, ISP and DRAM AXI4 ports, the steering of requests to the
slices, the in-order read return, the 64-line eviction queue and the APB
registers. A slice holds 16 KB as 64 sets of four ways, with its tags, fill
masks, data banks, fill registers and read-return buffers.

A camera beat is split from its burst in the top, steered to the slice that
its address names and merged into the line's mask in that slice. The top
returns the burst's B once every beat has been merged. A full line moves from
the slice's eviction staging register into the top's queue in two 32-byte
beats and leaves on the DRAM port as a two-beat write. An ISP read is steered
to its slice, looks up the tags and masks, reads one or two half-lines from
the data banks and returns through a two-beat FIFO per slice in the top, which
sends R beats in request order. The APB registers set a way mask per stream.

2 Lines and their rules
=======================

2.1 Address map
---------------

A 40-bit byte address is divided as follows. Lines are interleaved over the
slices on address bits 7:6, so consecutive lines fall in consecutive slices.

=======  ============================================
Bits     Field
=======  ============================================
[3:0]    byte within a granule
[5:4]    granule (bit 5 is the half-line)
[7:6]    slice
[13:8]   set
[39:14]  tag, 26 bits
=======  ============================================

Inside a slice a camera beat is addressed as {tag, set, granule} (34 bits), a
read as {tag, set, half} (33 bits) and a line as {tag, set} (32 bits). A line
is stored at row {set, way} of its slice.

2.2 Line states and the pending bit
-----------------------------------

Every way of every set is in one of the four states listed below, with what
an ISP read finds in each.

========  =================================================  ==============================
State     Meaning                                            ISP read
========  =================================================  ==============================
INVALID   no line                                            every granule missing
FILLING   allocated, mask not full                           hit on granules in the mask
FULL      full, or forced out, until its eviction read       hit on granules in the mask
CLEAN     read out for eviction, or written to DRAM          hit on granules in the mask
========  =================================================  ==============================

Each slice keeps a pending bit per row {set, way} in 256 flip-flops. It is set
when the line turns CLEAN, which is when the slice issues the line's eviction
read into the staging register, and it is cleared by ``evict_done`` when the
DRAM write response of that line arrives. At the ports this cannot be told
apart from setting the bit when the top writes the line's second beat into the
queue (edge e3 of the take), because DRAM is written only after e3. A CLEAN
line with its pending bit set stays readable, is never chosen as a victim, is
never invalidated and is not reopened. Without this rule an ISP read could
miss on the line, and the NoC stop could read DRAM before the queued eviction
has been written and get the previous frame's data.

A line that is forced out before it is full (by the victim choice or by the
flush walk) is treated as FULL with its partial mask until its eviction read
issues, and then turns CLEAN and pending with that mask. It is never set
INVALID.

2.3 Camera beat outcome
-----------------------

A camera beat looks for its line in every way of the set, whatever its
stream's way mask. The outcome is given below.

===========================  ==========================================================================
Line found                   Outcome
===========================  ==========================================================================
FILLING                      the granule is merged and its mask bit set, and the line turns FULL if the mask is now full
FULL                         the beat waits until the line is CLEAN and its pending bit is clear
CLEAN, pending set           the beat waits until the pending bit clears
CLEAN, pending clear         the line is reopened as FILLING with only this granule in its mask
not found                    a victim is chosen (section 2.4)
===========================  ==========================================================================

Writing a granule that is already in the mask replaces its data. A reopened
line takes the stream of the beat that reopened it, and so does a newly
allocated line. The stream is kept with the tag.

2.4 Victim choice
-----------------

A miss chooses among the ways that the beat's stream may use. Candidates are
sorted into four classes, in this order:

1. INVALID ways;
2. CLEAN ways whose pending bit is clear;
3. FILLING ways whose line is not held in a fill register;
4. FILLING ways whose line is held in a fill register.

The victim is taken from the first class that is not empty. Within that
class it is the first way at or after the set's 2-bit round-robin pointer p,
in the order p, p+1, p+2, p+3 (mod 4). The pointer then becomes victim+1
(mod 4), for every class. A victim of class 1 or 2 takes the new line at
once, with only the beat's granule in its mask.

A victim of class 3 or 4 is forced out instead. Its line goes to the eviction
staging register with its mask as byte strobes, and its fill register, if it
has one, is closed even when other fill registers are free. The beat does not
write. It is retried and from then on considers classes 1 and 2 only, so that
one beat forces out at most one line. The forced line is treated as FULL and
later as CLEAN and pending, so the beat normally takes its way after that
line's DRAM write has been answered, unless another allowed way becomes
INVALID or CLEAN with its pending bit clear first. A line can be forced out
only while the staging register, the eviction request register and every
fill register are free of lines waiting for eviction, and the beat is
replayed until they are.

If every allowed way is FULL or CLEAN and pending, the beat waits. That wait
depends only on the eviction queue and DRAM. The classes read the pending
bits at the moment of the choice, so when a set is reused while its evictions
are still in flight the outcome depends on DRAM timing. The reference model
takes every earlier eviction as answered.

2.5 Fill registers
------------------

A slice has four fill registers, each holding one open line with its tag, set,
way, stream, mask and state. Every beat is merged in a fill register. The
first beat of a line, or of a line that has left its register, takes one and
needs a tag and mask lookup, and the later beats of the line merge in the
register and need no macro cycle.

A line that needs a register takes a free one. Otherwise it takes the
register allocated longest ago whose line can be written back, which is any
line except a FULL or forced line whose eviction read has not yet issued.
The old line is written back to the tag and mask macros. A beat that needs a
register waits while all four hold such lines. A register holding a FULL or
forced line is written back as CLEAN when the line's eviction read issues,
and is then free.

2.6 ISP read result
-------------------

A read returns one 32-byte beat (a half-line, granules 2h and 2h+1) or two
beats (the whole line, half 0 then half 1). Each granule is returned with its
data when the line is FILLING, FULL or CLEAN and the granule's mask bit is
set. Otherwise its 16 bytes are zero and its ``isp_ruser`` bit is 1 (bit 0
for the low granule, bytes 15:0, and bit 1 for the high granule). The
response is OKAY in both cases. A read that covers a written and an unwritten
granule of a FILLING line therefore keeps the acknowledged write, and the
NoC stop replaces only the flagged granule with DRAM data. The two
``isp_ruser`` bits replace the single miss bit of the Bayberry-SLC
Architecture, section 4 (finding R-3 of the Bayberry-SLC Design Review).

2.7 Eviction
------------

A FULL or forced line is read from all four data bank groups at once into
the slice's 512-bit staging register and taken by the top into the queue in
two beats, after which it is CLEAN and pending. The top writes it to DRAM as
one two-beat write with ``dram_awid`` = {slice, 2'b00} and strobes from the
granule mask, and its response clears the pending bit through ``evict_done``
(Bayberry-SLC Interface Specification, sections 4 and 8.2).

2.8 Way-mask change and flush walk
----------------------------------

``WAYMASK`` holds a 4-bit way mask per stream, bit w of stream s allowing way
w. When the core takes a new value, it first stops sending camera beats to the
slices and waits until every beat already sent has been reported merged
(``wr_done``). It then sends the masks to the slices with a one-cycle
``waymask_load`` pulse and lets camera beats flow again. The new masks take
effect at that pulse, in the top and in every slice. Beats still in the
camera port's W skid register are checked against the mask in force when
they leave for a slice, so such a beat of a stream whose mask has just turned
zero is dropped. Because no beat is in flight at the pulse, a beat never
reaches a slice with no allowed way for its stream.

On the pulse each slice starts its flush walk. It holds camera beats in its
input FIFO for the whole walk, while ISP reads continue and keep their
priority on the macros. The walk sends out every FILLING line of the slice,
whatever stream opened it and whatever the new masks allow, one at a time
through the staging register. It first marks the lines of the four fill
registers, whose registers are released as the lines leave, and then reads the
64 sets in order, one pass of three cycles per set when no ISP read
intervenes. After each line that it sends out, it reads the same set again.
A walk that sends no line therefore takes about 192 cycles, and every line
sent adds at least one pass. The top takes at most one line every second
cycle for the whole block, so walks that send N lines in all take at least
2N cycles, and they also wait while the queue is full. Every FILLING line is
sent because hits ignore the stream, so any stream may have merged granules
into a line that another stream opened, and the new masks may allow the way
again (ping-pong buffers). The stream kept with the tag therefore does not
tell whose granules a line holds. When the last set has been read, the walk
waits until no line of the slice waits for eviction, no eviction read is
issuing or in flight, and the top has taken both beats of the staging
register's line, whose take has then been counted for DRAIN (section 5.4).
No beat enters during the walk, so this covers every line that the walk sent
out and every line that it found FULL. The slice then
pulses ``walk_done``. The FULL lines are included so that a line that filled
just before the mask change cannot reach the queue after ``walk_done`` and
escape the DRAIN bit (finding M-1 of the Bayberry-SLC Design Review). The core
acknowledges the transfer once every slice has pulsed ``walk_done``.

Hits ignore the way mask, so a beat that reaches a line in a way its stream
may no longer use still merges into it. A line opened or reopened after the
walk stays FILLING until the next way-mask change or until it fills. Lines of
streams still running are written out partly by the walk and reopened by their
next beats once their DRAM B has arrived (section 2.3), which costs one extra
masked DRAM write per open line per ``WAYMASK`` write. At the end of a frame
software flushes the frame's partial lines by writing ``WAYMASK`` without the
ways of the finished stream and polling ``STATUS`` until bits 1:0 read zero.
Every granule of every burst, of any stream, whose B came before the write is
then in DRAM, unless STATUS DRAM_ERROR reads 1, since a DRAM B other than OKAY
also ends a line's pending state.

2.9 Line state storage
----------------------

Each slice has one tag macro per way and one mask macro, all addressed by
set. Their words are laid out as follows. Init writes every mask row as zero,
which is every way INVALID with the pointer at way 0.

=============  =======  ===================================================
Macro          Bits     Field
=============  =======  ===================================================
tag, way w     [25:0]   tag of the line in way w
tag, way w     [27:26]  stream of that line
mask           [15:0]   granule mask, bit 4w+g for granule g of way w
mask           [23:16]  state of way w at bits 17+2w:16+2w
mask           [25:24]  round-robin pointer
mask           [27:26]  zero
=============  =======  ===================================================

States are encoded as INVALID 0, FILLING 1, FULL 2 and CLEAN 3. The pending
bits are flip-flops, not macro bits. A write-back is a read-modify-write of
the mask row and takes three mask-macro cycles per line together with the
line's lookup: the lookup, the read of the row, and the write of the row with
the line's mask, state and, if the line made the set's latest victim choice,
the pointer. The tag macro of the line's way is written in the read cycle.
Only the write-back stage writes the macros after init, so the row cannot
change between its read and its write.

3 Requests that meet
====================

Requests can meet on one line, one granule or one resource. The outcome of
every such case is given below. Where the order is free, either order is a
correct result and the testbench must accept both.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Case
     - Outcome
   * - Camera beat and ISP read of one line reach the slice in the same cycle
     - The read is ordered first. It sees the mask and data as they were
       before the beat, and the beat's granule is hit only by a later read.
       At the ports the order between a read and a write is free until the
       write's B has been sent.
   * - Read accepted after the B of a burst
     - Every granule of the burst is returned with its data. It is flagged
       missing only if its line has since been replaced or reopened, and DRAM
       then holds the data.
   * - Two beats to one line, back to back
     - The second beat sees the first beat's mask bit through its fill
       register. The full test runs once per beat, so a line turns FULL once
       and leaves once.
   * - Beat to a line that is FULL or in the staging register
     - The beat waits until the line is CLEAN with its pending bit clear, and
       then reopens it. The eviction carries every granule merged before the
       line turned FULL or was forced out.
   * - Beat to a CLEAN line whose pending bit is set
     - The beat waits for ``evict_done`` of the line, then reopens it.
   * - Last beat of a line and the line's eviction read
     - The eviction read is issued no earlier than the cycle after the last
       write of the line has entered stage 3, and takes write-buffer data on
       a match, so the staging register holds every merged granule.
   * - ISP read and a buffered camera write of one granule
     - The read takes the buffered granule of its row and group. The buffer
       holds at most one granule per group. A granule buffered in the read's
       own cycle is newer than the read and is not taken.
   * - ISP read of a CLEAN line whose way a camera beat takes in the same cycle
     - The read saw the CLEAN line in stage 2 while stage 3 gave its way to
       the new line. Its granules are returned flagged missing, and DRAM holds
       them because the line's pending bit was clear.
   * - Partial eviction (forced line)
     - The line leaves with strobes for its set granules only, turns CLEAN
       and pending with the same mask, and stays readable. Its unwritten
       granules are flagged missing.
   * - Two evictions of one line
     - The line takes no new beat until the first eviction's DRAM response
       has cleared its pending bit, and both writes carry the same
       ``dram_awid``. DRAM therefore sees them in order.
   * - Way-mask change and open lines
     - Beats pause until every sent beat is merged. The walk sends out every
       FILLING line, in allowed ways too, and a later beat to such a line
       reopens it once its DRAM B has arrived. Beats that hit a line keep
       using its way.
       Camera beats wait in the slices' input FIFOs during the walk. A burst
       whose stream's mask becomes zero has its remaining beats dropped by the
       top and gets SLVERR.
   * - Flush walk and a line forced out by the victim choice
     - A line is forced out only once. The walk treats a forced line as FULL
       and waits for it.
   * - ISP reads against camera lookups and camera writes
     - ISP reads always win the tag and mask macros and the data bank groups
       (section 4.3). A camera lookup waits, and a camera write that loses its
       group goes to the write buffer, which always has room for it because
       of the admission rule of section 4.3.
   * - Eviction takes of several slices
     - The top serves them round-robin. Lines of different slices may reach
       DRAM in any order. Lines of one slice leave in the order taken.

4 Slice
=======

4.1 Units
---------

A slice contains port registers on every port and on ``rst_n``, the
eight-slot camera input FIFO, the set pipeline with its tag and mask macros,
the four fill registers, the 256 pending bits, the data banks with their
two-entry write buffer, the read-return buffer of ``RETURN_DEPTH`` half-line
entries, the eviction request register, the 512-bit eviction staging
register, the way-mask register with the flush walk, and the init sequencer.

4.2 Set pipeline
----------------

The pipeline has a read lane and a write lane. They share the tag and mask
macros in stage 1 and the data banks in stage 3, and an ISP read and a beat
whose line is already in a fill register can pass side by side. The table
follows a read and a camera beat through the slice, with edges numbered as
in the latency table of section 5.2.

=======  ==============================================  ==========================================================
Stage    ISP read                                        Camera beat
=======  ==============================================  ==========================================================
input    edge 1, ``rd_*`` registered                     ``wr_*`` registered, then a FIFO slot
1        set to the four tag macros and the mask macro   fill register match, taken a cycle ahead for the beat at
                                                         the FIFO head, lookup only on no match, write buffer
                                                         admission
2        tag compare, per-way select of macro or         tag compare, forwarded mask, merge and full test, victim
         forwarded tag, state and mask, hit register     classes and hit check registered
3        data macros addressed at {set, way}, two        outcome of section 2.3, round-robin victim, fill register
         groups for a half, four for a whole line        choice, data bank write or write buffer, merge committed
4        data, write-buffer forward, zero fill,          ``wr_done`` at the next edge
         return register or buffer at edge 5
=======  ==============================================  ==========================================================

The later beats of a line match its fill register in stage 1. Stage 2 takes
the mask from the macro or, through a select registered in stage 1, from a
fill register, merges the granule and tests for full. Stage 2 also sorts the
ways into the victim classes of section 2.4 and tests whether a line that
the beat hits may be written (FILLING, or CLEAN with its pending bit clear),
and registers both results. The decision of stage 3 therefore starts from
flip-flops and leaves stage 2 with the mask read, the tag compare and the
full test of the Bayberry-SLC Design Review, finding DR-2.

A beat that cannot complete in stage 3 is replayed. It stays in its FIFO
slot until it merges, and a rewind reissues it from that slot. Stage 3
replays a beat that waits (section 2.3), that has forced a line out, that
needs a fill register while none is free or can be written back, or whose
write would lose its group to a read while the write buffer may hold a
granule of that group. Younger beats are
replayed with it, and also when stage 3 replaces the fill register that one
of them matched or changes the set that a younger lookup read. The rewind is
registered and drops every beat in stages 1 to 3 one cycle later.

In stage 1 a beat waits behind a lookup of its own line until that lookup
has placed the line in a fill register, and the fill register match is not
used in the cycle after a fill register has changed its line.

A slice accepts one read per cycle and never drops one. It reserves the
read's return entries when the read enters stage 1, and its data reaches
the return register at edge 5 when the return path is free. A whole-line read
reads all four groups in one stage-3 cycle, so a read never holds stage 3 for
a second cycle. A read reads the data macros only if one of its granules
hits. If stage 3 gives the read's way to a new line in the read's stage-2
cycle, the read's hits are dropped (section 3).

4.3 Macro cycles and priorities
-------------------------------

The tag and mask macros are single-port. Each cycle they serve one
operation, in this priority order:

1. init writes, after reset only;
2. ISP read lookups, so that the read latency is fixed;
3. write-back reads and write-back writes;
4. camera lookups, or flush walk lookups while the walk holds the camera
   beats.

Write-backs come ahead of camera lookups so that a waiting beat that retries
its lookup cannot starve the write-back that it waits for. A line costs three
mask-macro cycles (its lookup and the read and write of its write-back). At
the full camera rate a slice receives one line every 16 cycles, so camera
traffic uses 3 of every 16 macro cycles.

Each data bank group has its own address, enable and write enable. Each
cycle a group serves, in priority order, an ISP read, an eviction read (all
four groups, only in a cycle with no ISP read in stage 3), the camera write of
stage 3 and then a buffered write. A new camera write therefore goes to its
group when the group is free, and the write buffer drains in cycles in which
its group has neither a read nor a new write. A camera write that loses its
group enters the two-entry write buffer.

The buffer cannot overflow, because of two rules. A beat enters stage 2
only when the buffer, with the entries that it holds, can take every camera
write in flight (in stages 2 and 3 and the beat itself) that may lose its
group to a read already in the pipeline or to an eviction read that may
start. An eviction read issues only when the buffer can take the camera
write of stage 3 and a stage-2 write that may be blocked. A write that may
lose its group while the buffer holds a granule of that group is replayed,
so the buffer never holds two granules of one group. A read never stalls.

4.4 Forward paths
-----------------

Stage 2 sees the line state through the forward paths listed below. Each
path exists because a macro write or an eviction would otherwise be visible
too late.

==================================  ==============================================================
Source                              Used by
==================================  ==============================================================
Fill registers                      stage 2 of reads, beats and the walk, per way, for tag, state and mask
Write-back stage                    stage 2, until the macro write has been done
Eviction request register           stage 2, which then treats the line as FULL
Beat merging in stage 3             stage 2 merge and full test of the next beat in the same fill register
Pending bits                        stage 2, with a bit being set in that cycle forwarded
Write buffer                        ISP and eviction read data, buffered granule of the row and group
==================================  ==============================================================

4.5 Return and eviction
-----------------------

Beats leave on ``ret_*`` in request order, a whole read's beats in half
order, one per credit. The slice frees a return entry when its beat leaves.

A FULL line waits in its fill register for the staging register. A line
forced out by the victim choice or the walk waits in its fill register, if
one holds it, and otherwise in the eviction request register. The request
register goes first, and among the fill registers the line that has waited
longest. The eviction read issues when the staging register is free or is
being taken by the top, no ISP read is in stage 3, the write buffer has room
(section 4.3) and the write-back stage is free, because the line is written
back as CLEAN and its pending bit is set as the read issues. The staging
register holds the line until the top has taken its second beat. The
eviction read takes write-buffer data on a match.

4.6 Init
--------

The slice registers ``rst_n`` once more before it uses it. Its fill
registers, request and staging registers, pending bits, write buffer and
every valid output are reset synchronously while that register is low, so
they hold their reset values from the fourth edge after the assertion
whatever the start state (section 9.2). After the reset ends, the slice
writes rows 0 to 63 of the mask macro with zero, one per cycle. It then
raises ``init_done``, which stays high until the next reset. A
``waymask_load`` that arrives during init is kept and its walk runs after
init.

5 Top
=====

5.1 Camera port
---------------

The AW and W channels enter skid registers under their pins, which take
exactly the transfers that handshake at the port. The burst splitter gives
each beat its address (awaddr + 16 per beat), its stream from ``cam_awuser``
and a 3-bit burst tag, and checks it against the way mask in force as it
leaves the W skid register. Once a beat has met a zero mask for its stream,
every later beat of the burst is dropped, even if the mask turns non-zero
again, and the burst gets SLVERR. A burst whose first beat meets a zero mask
writes no beat. The first beat of a burst is taken straight from the AW skid
register, so that a W beat that arrives with its AW does not wait a cycle. One
write register drives the ``wr_*`` buses of all four slices, and ``wr_valid``
selects the slice, as for the read requests. Beats stay in order, and the port
stalls when the next beat's slice has no credit or while the core holds beats
back for a way-mask change.

The top starts with four credits per slice and counts a returned credit in
the cycle that ``wr_credit`` arrives. Up to eight bursts can be open
(accepted and not yet answered). B leaves in burst order once every beat of
the burst sent to a slice has been reported merged, so a read accepted after
B sees the burst. Errors are listed in the Bayberry-SLC Interface
Specification, section 2.

5.2 ISP port, latency and acceptance
------------------------------------

A read hit takes eight cycles from the AR handshake to the first R handshake
with ``isp_rready`` high. The edges are listed below.

====  ==========================================  ==================
Edge  Register                                    Place
====  ==========================================  ==================
0     AR handshake, AR register                   top, north band
1     slice request register (``rd_*`` inputs)    slice pin edge
2     tag and mask macros read                    slice
3     hit, way and state register                 slice
4     data macros read                            slice
5     slice return register (``ret_*`` outputs)   slice
6     return FIFO                                 top spine
7     R output register, ``isp_rvalid`` high      top, north band
8     R handshake                                 port
====  ==========================================  ==================

The limit is 10 cycles for every read that the slices answer. The two spare
cycles cover a read that waits behind beats already owed. The top therefore
keeps ``isp_arready`` low unless a two-beat read accepted in that cycle, to
any slice, could reach its first R handshake within 10 cycles with
``isp_rready`` high from then on. The rule is derived from flip-flops alone,
without the AR address, so ``isp_arready`` needs no input-to-output path. The
top predicts, for every beat owed, the edge at which it will leave, taking the
later of three bounds:

* edge 7 after its own handshake, from the table above;
* one edge after the beat ahead of it on the R port;
* three edges after the beat two places ahead of it in the same slice has
  left the slice's return FIFO, which is the credit loop of that FIFO.

A cycle in which R stalls holds every prediction, so the bound counts only
cycles in which the R port could move. The top also requires room for a
two-beat read in every slice's return buffer. Reads with a format error are
not sent to a slice, and their beats are booked behind the last beat owed.

5.3 Eviction queue
------------------

The queue holds 64 lines in two ``fakeram7_64x256`` macros, beat 0 of a line
in one and beat 1 in the other at the same row, with the address, mask, slice
and way of each line in a 64-entry flip-flop FIFO. The top takes lines from
the slices round-robin, at most one take every second cycle and never from one
slice in the two cycles after a take. Queue writes occur at fixed edges (e1
and e3 of a take) and win the macros. The DRAM side reads in the other cycles.
The line's header is registered beside the slices' eviction pins at e1 and
written into its FIFO row at e2, because the path from the slice pins through
the 64-row fanout does not fit one cycle. The top keeps, per slice, a FIFO of
the {set, way} rows whose write is waiting for its response, eight deep, stops
issuing AW for a slice whose FIFO is full, and pulses that slice's
``evict_done`` on each response. A row enters that FIFO one edge after its AW
has been loaded into the port's AW registers, so that ``dram_awready`` ends at
those registers. A full queue stops the takes, the staging registers then
wait, and camera beats that need a fill register wait behind them.

A full line's ``dram_awvalid`` rises at most 19 cycles after the W handshake
of its last beat. The bound holds while the queue is empty, every DRAM ready
is high, the line's slice has fewer than eight writes waiting for their B,
no other line waits to leave the block, no ISP read or way-mask transfer is
in progress, and no beat of the line forces a line out or waits for one. The
worst case is a line of four back-to-back beats, whose last beat waits in
the input FIFO behind the first beat's lookup. Its edges, counted from the W
handshake of the last beat, are listed below.

=======  ===============================================================================
Edge     Step
=======  ===============================================================================
0        W handshake of the last beat, which enters the W skid register
1        slice write register (``wr_*``)
2        slice input register
3        input FIFO slot
4        the first beat's lookup places the line in a fill register
5        match of the second beat registered, after one stale cycle
7        last beat in stage 1, behind the second and third beats merging one per cycle
8        stage 2, merge and full test
9        stage 3, merge committed
10       line marked waiting in its fill register
11       eviction read of the data banks
12       staging register loaded, ``evict_valid`` high
13, 14   ``evict_take`` registered (e0), one edge later if the take meets a queue write cycle
16, 17   e3, beat 1 written, line counted for its AW
17, 18   next header register loaded
18, 19   AW registers loaded, ``dram_awvalid`` high
=======  ===============================================================================

A line completed from the macros by a lookup reaches edge 10 no later,
because its lookup commits at edge 7 and a fill register write-back that it
starts ends by edge 10, before the eviction read may issue.

5.4 APB registers and the way-mask transfer
-------------------------------------------

The APB side holds ``WAYMASK``, ``ID`` and ``STATUS`` (Bayberry-SLC Interface
Specification, section 5) in the ``pclk`` domain. The way masks cross to
``clk`` by a four-phase handshake in which the data is held stable. The steps
of one transfer are listed below.

====  ========  ========================================================================================================
Step  Side      Action
====  ========  ========================================================================================================
1     APB       raises ``req`` with a snapshot of ``WAYMASK``, sets BUSY and DRAIN
2     core      sees ``req`` through ``slc_sync``, holds camera beats back, raises its drain flag
3     core      waits for every sent beat to merge, captures the snapshot, pulses ``waymask_load``
4     core      waits until the registered ``walk_done`` of every slice has been seen, raises ``ack``
5     APB       sees ``ack`` through ``slc_sync``, drops ``req``
6     core      sees ``req`` low, drops ``ack``
7     APB       sees ``ack`` low, and starts again if ``WAYMASK`` was written during the transfer, or else clears BUSY
====  ========  ========================================================================================================

A transfer is started by every ``WAYMASK`` write, once after ``presetn``
ends, and whenever the APB side is idle and sees the core's ``need`` level
high. ``need`` is high from ``rst_n`` until the core raises ``ack``, so after
``rst_n`` alone the current value is sent again, and a transfer that the core
serves without an acknowledge is followed by another. The ports open once a
value has been captured since ``rst_n``, without waiting for the walk.

The core registers each slice's ``walk_done`` where it enters the way-mask
unit, so it sees the last walk end one edge after that slice's pulse. At the
next edge, together with ``ack``, it records per slice how many evictions
taken into the queue before the walk was seen to end have not yet been
answered, and counts them down on that slice's DRAM responses, which arrive in
order. The drain flag falls when all four counts are zero. STATUS DRAIN reads
BUSY or the synchronized drain flag. The flag rises before ``ack``, so DRAIN
never drops between BUSY and the flag.

The core captures the snapshot only in a cycle in which it sees ``req``
high. If ``req`` falls before the core has raised ``ack`` (after ``presetn``
alone, or after ``rst_n`` alone when the APB side had already seen the
acknowledge), a core still waiting for its sent beats to merge returns to
idle without a capture. A core that has captured completes the walk that it
started, raises no ``ack`` and returns to idle. After ``presetn`` the APB
side starts its first transfer only once its ``ack`` synchronizer has been
out of reset for two ``pclk`` edges and shows ``ack`` low. The count of those
edges is cleared at the assertion of the APB reset, with ``req`` and the
transfer state, so the snapshot cannot reload in the reset while the core may
still capture it. Together these
rules keep an acknowledge of a transfer started before the reset from being
taken for a new one.

5.5 Reset distribution
----------------------

Each domain has its own ``slc_reset_sync``, which asserts at once and
releases on the second clock edge, and which ``scan_mode`` bypasses. The
synchronized core reset reaches each slice through a two-stage register
pipeline in the spine beside the slice, and the slice registers it once
more. Valid and ready outputs are gated by a synchronized reset, so they fall
as soon as the reset is asserted. In the ``clk`` domain these gates take a
second synchronizer of their own (``u_reset.u_port_sync``), so that the port
output paths do not run through the reset tree.

6 Throughput
============

The camera port takes one 16-byte beat per cycle (17.1 GB/s) when
sequential traffic spreads over the four slices. A line's four beats go to
one slice and the next line to the next slice, so a slice receives four
beats in four cycles and then none for twelve. The credit loop is four
cycles (``wr_valid`` out, the slice's input register, ``wr_credit`` out, the
top's credit count), so four credits carry one beat per cycle to one slice.
The slice has eight FIFO slots and returns a credit as soon as a beat
arrives while fewer than four beats are held on returned credits, and
otherwise when a held beat merges. A slice alone does not take one beat per
cycle, because the later beats of a line wait in stage 1 until the first
beat's lookup has placed the line in a fill register. Full lines leave at
one per four cycles, which uses half of the eviction port and half of the
queue macros' cycles.

The ISP port returns one 32-byte beat per cycle (34.1 GB/s) when reads spread
over the slices, with one whole-line read every two cycles and two beats from
each slice in every eight cycles. With both ports at full rate, each data
bank group is busy about 4 cycles in 16 (one camera write, two whole-line
reads, one eviction read), and the mask macro about 5 cycles in 16 (one
camera lookup, the read and write of one write-back, two read lookups).

The figures are measured by the testbench workload run, in which camera and
ISP traffic run at the same time. For 6,000 cycles the camera writes
consecutive lines of stream 0 in 16-beat bursts (256 bytes, one line per
slice) without gaps, and then bursts of 65 to 256 beats of all four streams,
with all ways allowed. From cycle 400 the ISP reads whole lines already
acknowledged, taking the slices in turn. ``cam_bready``, ``isp_rready`` and
the DRAM model's AW and W readies are held high, and the DRAM model returns
each B within 8 cycles, reordered between IDs. The figures printed are defined
below.

============================  ==================================================================================
Figure                        Definition
============================  ==================================================================================
``camera_beats_per_kcycle``   W handshakes times 1,000 over the cycles from the first to the last W handshake, rounded down
``isp_beats_per_kcycle``      R handshakes times 1,000 over the cycles from the first to the last R handshake, rounded down
``isp_hit_latency_max``       largest number of cycles from an AR handshake to that read's first R handshake, over every OKAY read of the run
============================  ==================================================================================

The targets and the results of the workload run at ``RETURN_DEPTH`` 4 are
listed below.

============================  ==========  ======================================
Figure                        Target      Testbench run workload
============================  ==========  ======================================
``camera_beats_per_kcycle``   >= 1,000    1,000 (12,656 beats in 12,656 cycles)
``isp_beats_per_kcycle``      >= 1,000    1,000 (11,604 beats in 11,604 cycles)
``isp_hit_latency_max``       <= 10       8 (over 5,802 reads)
============================  ==========  ======================================

These figures come from the behavioural SRAM models and the RTL, with no
gate or wire delay.

7 Memories
==========

The block contains 86 SRAM macros, each reached through a wrapper of its own
(``slc_ram_256x32``, ``slc_ram_64x28``, ``slc_ram_64x256``). They are listed
below.

====================  ===================  ============  =========  =====  =================================
Use                   Macro                Size (um)     Per slice  Block  Word
====================  ===================  ============  =========  =====  =================================
Data banks            ``fakeram7_256x32``  8.36 x 42.0   16         64     4 bytes of one granule, row {set, way}
Tags                  ``fakeram7_64x28``   14.63 x 6.0   4          16     tag and stream of one way
Fill mask and state   ``fakeram7_64x28``   14.63 x 6.0   1          4      masks, states and pointer of a set
Eviction queue        ``fakeram7_64x256``  33.25 x 46.8               2      one beat of one line
====================  ===================  ============  =========  =====  =================================

The data banks were drawn around eight 256x64 macros per slice, a shape that
the new memory release withdraws. The kit set-up script drops
``fakeram_256x64`` from the macro list at build time, and a check shows that
no netlist at either level contains it. Each slice is rebanked onto sixteen
256x32 macros in four groups of four, group g holding granule g. The
comparison with the 128x64 alternative is given below.

=============================  ====================  ====================
Per slice                      16 x 256x32           16 x 128x64
=============================  ====================  ====================
Macro area                     5,618 um2             5,780 um2
Signal pins                    1,200                 2,208
Pin edge length                672 um                346 um
One line per row               yes, row {set, way}   no, two banks of 128 rows
Granule write                  four whole macros     two whole macros and a bank select
=============================  ====================  ====================

The 256x32 shape is used. A row across all sixteen macros is exactly one
line, a granule maps to whole macros so no write mask or bank select is
needed, and it has about half the data pins spread over twice the edge
length, which the slice's M5 routing limit favours.

8 Clocks and test
=================

8.1 Clocks
----------

The block has two clocks. ``clk`` is the LPDDR5X-8533 controller clock, so the
DRAM port needs no crossing. ``pclk`` is asynchronous to it. The modes are
listed below.

=======  =========  ==========  =============================================
Mode     ``clk``    ``pclk``    Settings
=======  =========  ==========  =============================================
func     0.938 ns   10 ns       ``scan_en`` 0, ``scan_mode`` 0
shift    10 ns      10 ns       ``scan_en`` 1, ``scan_mode`` 1
=======  =========  ==========  =============================================

Only the way-mask transfer and the STATUS bits cross between the clocks. From
``pclk`` to ``clk`` they are ``req`` and the held 16-bit snapshot. From ``clk``
to ``pclk`` they are ``ack``, ``need``, the drain flag and DRAM_ERROR. Every
control bit passes through an ``slc_sync``. The snapshot is captured only
after ``req`` has passed two stages, so it needs no synchronizer.

8.2 Clock gating and scan
-------------------------

Wide registers with an enable (write register, return buffers and FIFOs,
staging register, write buffer, eviction header FIFO, W line register) are
clocked through ``slc_clock_gate``, whose test enable is ``scan_en``, so every
gate is open during shift. The gate of the W line register opens whenever
a line may be loaded, and ``dram_wready`` chooses between the held and the
new line behind it, so that the port input does not reach the gate's
enable, which is checked against the gate's early clock.

The flow swaps every flip-flop for a scan flip-flop, except the flops of
the three reset synchronizers, which have an asynchronous reset and no scan
cell, and both stages of every ``slc_sync``, so that no chain passes through
a synchronizer. ``scan_mode`` bypasses every reset synchronizer, so the
tester drives the resets directly.

There are twenty chains, listed below. The flow stitches them, and in the RTL
``scan_out`` is tied low.

==========================  ==================  =======
Ports                       Chains              Clock
==========================  ==================  =======
``scan_in[4s+3:4s]``        four of slice s     ``clk``
``scan_in[18:16]``          three of the top    ``clk``
``scan_in[19]``             one of the top      ``pclk``
==========================  ==================  =======

9 Resets
========

9.1 What each reset does
------------------------

``rst_n`` resets the whole ``clk`` domain. Camera bursts, reads and evictions
in flight and every line held in the slices and the queue are lost. The
NoC stop's and the memory controller's ends of the three AXI ports are reset
by the same ``rst_n``. DRAM_ERROR is cleared. The APB registers keep their
values, and the current ``WAYMASK`` is sent again once the core asks for it.

``presetn`` resets the ``pclk`` domain. ``WAYMASK`` returns to 0xFFFF, and
that value, or one written since, is sent to the core, which applies it as
any other way-mask change, flush walk and camera stall included. The camera
and ISP ports keep running meanwhile, and no line or transfer is lost. The
transfer registers of the APB side (``xfer_state``, ``mask_req`` and ``owed``)
are cleared asynchronously by the synchronized APB reset, which asserts at
once. A request withdrawn by ``presetn``, or raised by the power-on state, is
therefore gone before the core can leave its own reset and sample it. A
request in flight when ``rst_n`` alone is asserted is still served. The
core's ``req`` synchronizer is reset by ``rst_n``, and the core takes no
request before the fourth edge after its reset ends, so its first
``waymask_load`` reaches every slice with two edges to spare after the slice
has left reset.

Both resets together do both. The core then loads only 0xFFFF or a value
written after the reset. No port accepts a transfer while the logic behind
it is in reset, and every valid and ready output is low from the assertion
of its domain's reset.

9.2 Minimum lengths
-------------------

The minimum lengths are listed below, with their reasons.

============  ==========  ==========================================================================
Reset         Minimum     What it must clear
============  ==========  ==========================================================================
``rst_n``     4 ``clk``   the 2-stage synchronizer, the 2-stage slice pipeline and the slice outputs
``presetn``   4 ``pclk``  the 2-stage synchronizer and the ``req`` line seen by the core
============  ==========  ==========================================================================

The slices' outputs, such as ``evict_valid`` and ``init_done``, must be back
at their reset values before the top leaves reset, or the top could take a
line that was lost. With ``rst_n`` low across L edges, the top leaves reset
L + 2 edges after the assertion (the synchronizer), and a slice's outputs are
reset 4 edges after it (two pipeline stages, the slice's own register and the
output register), so L must be at least 2. Four edges keep two of margin.

The ``pclk`` domain has no pipeline. ``req`` falls at the assertion and stays
low for the whole reset, and the core must see it low for three ``clk``
cycles to drop a transfer (section 5.4), which four ``pclk`` cycles exceed by
far. One edge would do, and four keep the count of ``rst_n``.

9.3 Time to the first ready
---------------------------

After ``rst_n`` ends, ``cam_awready``, ``cam_wready`` and ``isp_arready`` stay
low until all four ``init_done`` are high and the core has pulsed
``waymask_load`` with a value captured after this reset, which can be a
request in flight at ``rst_n`` alone (section 9.1). The core does not wait
for that walk to end, since every line is INVALID. The bounds below are
counted in rising edges after the reset input rises, and the testbench checks
them.

=================  =================  ===================================================================
Reset              First ready        Bound
=================  =================  ===================================================================
``rst_n`` alone    AXI readies        80 ``clk`` edges
``presetn`` alone  ``apb_pready``     4 ``pclk`` edges
both               AXI readies        the later of 80 ``clk`` edges after ``rst_n`` and 6 ``pclk`` plus 8 ``clk`` edges after ``presetn``
=================  =================  ===================================================================

For ``rst_n`` the synchronizer releases on edge 2, the slice pipeline on
edge 4 and the slice's own register on edge 5. Init writes rows 0 to 63 on
edges 6 to 69, ``init_done`` rises on edge 70 and the top's ready register on
edge 71. One edge for a missed release edge gives 72, and 8 are kept as
margin. The way mask comes sooner, since ``need`` rises in the reset and the
APB side raises ``req`` within four ``pclk`` edges.

For ``presetn`` alone the bound is 2 synchronizer edges, 1 output register and
1 missed edge. With both resets asserted together at their minimum lengths, no
AXI ready rises while ``presetn`` is low, because the core needs a value
captured after ``rst_n`` and ``req`` stays low until ``presetn`` ends. With
both resets the APB side raises ``req`` within 6 ``pclk`` edges (3 to leave
reset, 2 to refill its ``ack`` synchronizer, 1 register), and the core needs
3 edges to see it, 1 to capture it, 1 for ``waymask_load`` and 1 for the
ready register, with 2 edges of margin.

10 Constraints and budgets
==========================

Every mode is timed at SS (0.63 V, 100 C) for setup and at SS and FF for hold,
with parasitics extracted and 5% OCV (derates 0.95 and 1.05). The SRAM
macros have typical views only, so their own delays take derates of 0.90 and
1.10. At the top, the slices' timing views take an early derate of 0.88,
because a view gives each output its latest path and the top's hold checks
on the slice outputs are read from it. The clock and port constraints are
listed below.

==========================================  ==================================================
Item                                        Value
==========================================  ==================================================
Setup uncertainty                           28 ps
Hold uncertainty                            8 ps
``cam_*`` and ``isp_*`` in and out          375 ps from the mean clock arrival
``dram_*`` in and out                       420 ps
``apb_*`` in and out                        4.0 ns against ``pclk``
``clk`` and ``pclk`` crossings              max delay 0.938 ns, no hold check
``rst_n`` and ``presetn`` to synchronizers  max delay one period of their clock, no hold check
Slice ports (``slc_slice`` level)           610 ps in and out, 65% of the period
SLVT share                                  at most 28% of cells at each level
==========================================  ==================================================

The crossing bound is one ``clk`` period because the held snapshot must settle
before the core's synchronized ``req`` selects it two edges later. Each slice
crossing gives the top 65% of the period (610 ps) and the slice 35% (328 ps),
in which it drives a port from a flip-flop or takes it into one.

The longest request crossing is the ISP read, which goes from the AR register
in the north band straight to the slice's ``rd_*`` registers with no register
between (edges 0 and 1 of the latency table). The worst case runs from the
west end of the AR pins to ``u_slice3``, the south-east slice. It is derived
below from the floorplan of section 11.

=====================================================  ===========================
Step                                                   Value
=====================================================  ===========================
AR pins, positions 216 to 274 of 900 at 0.48 um        x from 141 to 168 um
``u_slice3`` pin edge                                  x about 361 um
``rd_*`` pins, after 173 ``wr_*`` pins from the north  about 98 to 103 um above the slice's base, y about 107 um
AR register row in the north band                      y about 308 um
Wire, (361 - 141) + (308 - 107)                        about 420 um
Delay at about 0.62 ps per buffered um on M6/M7        about 260 ps
Top share less uncertainty, 610 - 28                   582 ps
Path allowed after the 1.05 late derate                554 ps
Left for the AR register and the slice decode          about 290 ps
=====================================================  ===========================

The positions follow the outlines of section 11.2, and the wire delay per
micrometre is an estimate. The path is timed by the top's sign-off and by the
flat timing of both levels. The camera crossing starts from the write register
in the spine and the eviction crossing ends at the queue macros in the spine,
both shorter.

11 Floorplan
============

11.1 Cell counts and RETURN_DEPTH
---------------------------------

The specification estimates 24,000 cells per slice and 14,000 in the top, and
accepts a ``RETURN_DEPTH`` of 2 to 6 after trial synthesis. The first
synthesis (run r01, slow corner, every flavour) counted the slice at each
accepted depth, and the testbench workload run was repeated at the two depths
below the planned one. The results are listed below. The slice counts include
its 21 macros and 10 clock gates.

=====  ============  ============  =============================
Depth  Slice cells   Slice area    ISP beats per kcycle (workload)
=====  ============  ============  =============================
2      24,277        3,082 um2     222
3      24,977        3,217 um2     250
4      26,146        3,376 um2     1,000
5      27,308        3,543 um2     not run
6      28,470        3,702 um2     not run
=====  ============  ============  =============================

``RETURN_DEPTH`` stays at 4. Depth 2 comes nearest the estimate, but at
depths 2 and 3 the workload run misses the specification's 1,000 ISP beats
per kcycle by far more than the expected half. The AR acceptance rule
(section 5.2) books two return entries in every slice before it accepts a
read, because the AR address is not decoded in the accepting cycle, so below
four entries a slice can hold only one whole-line read. The slice is
measured at 26,146 cells, and the estimate of 24,000 is exceeded by 9%.

The top was synthesized with the slices as black boxes and measured at 29,807
cells in run r01 (4,160 um2), so the estimate of 14,000 is exceeded about
twice over. The excess is storage held in flip-flops: the 64-entry eviction
header FIFO with its 64-way read multiplexer, the two-beat return FIFO of each
slice and the 512-bit W line register of the DRAM port.

The planned size of each level is its first-synthesis count, given in the
table below beside the specification's estimate and the ``cells`` setting of
the locked sign-off limits. That setting is a ceiling of twice each level's
estimate, because synthesis settings alone can move a count by half, and the
sign-off command holds a synthesized count to 1.5 times it. The top's planned
size is its first-synthesis count of 29,807 cells, which holds the header
FIFO, the return FIFOs and the W register in flip-flops as section 5 places
them.

============  ===========  ============  ===========================
Level         Estimate     Planned size  ``cells`` setting (ceiling)
============  ===========  ============  ===========================
slc_slice     24,000       26,146        48,000
bayberry_slc  14,000       29,807        28,000
============  ===========  ============  ===========================

11.2 Outlines
-------------

Utilization is cell and macro area over core area, with a slice counted at its
outline in the top. It fixed the outlines at RTL freeze (commit c11f5f0, run
r07), at 52% for the slices and 54% for the top, and the locked sign-off
limits hold each level's die area to its outline. A slice core is square and
counts its cells after the scan flops have been swapped in. It is rounded up
to 0.54 um and has a 1.08 um margin on each side. The block core is 1.6 to 1,
and the die is rounded up to 0.432 um in width and 2.16 um in height. The
derivation at the freeze is listed below.

==========================================================  ============================
Quantity                                                    Value
==========================================================  ============================
Slice macros, 16 x 351.1 + 5 x 87.8                         6,057 um2
Slice cells at first synthesis, ``RETURN_DEPTH`` 4          3,376 um2
Slice cells and macros with scan flops, floorplan (r07)     9,777 um2
Slice core, 9,777 / 0.52                                    18,802 um2, 137.16 um square
Slice outline with margins                                  139.32 um square
Top macros, 2 x 1,556.1                                     3,112 um2
Top cells with scan flops, floorplan (r07)                  4,705 um2
Block core, (4 x 139.32 x 139.32 + 3,112 + 4,705) / 0.54    158,254 um2
Block core at 1.6 to 1, rounded                             503.28 x 315.36 um
Block outline with margins                                  505.44 x 317.52 um, 1.592 to 1
==========================================================  ============================

The first slice placement, on this outline, reached 53% utilization (run r02).
The top's floorplan takes the frozen outline and prints beside it the size
that its cells would give. After commit 82011a2, whose W line register gained
a load multiplexer, that size came out one site column wider (505.87 um, run
r25).

11.3 Block
----------

The block's long edge is north. The slices stand in two columns of two, with a
plain channel of 11.88 um between the north and south slice of each column,
within the specification's 12 um. ``u_slice0`` is north-west, ``u_slice1``
north-east, ``u_slice2`` south-west and ``u_slice3`` south-east. The west
slices are mirrored about the y axis, so every slice's pin edge faces the
spine. The top occupies the spine between the columns (about 215 um wide with
the outlines of section 11.2) and a band along the north edge (about 19 um),
which are what the outline leaves.

All 900 pins of the three AXI ports lie on the north edge in the NoC stop's
order, west to east: camera AW, W, B, ISP AR, R, DRAM AW, W, B, each bus in
bit order. At 0.48 um they take 432 um of the north edge, on M5 and M7. The
APB, clock, reset and scan pins lie on the west edge. The port registers stand
in the north band under their pins. The eviction queue macros stand in the
spine below the DRAM port. The write register stands in the spine, and each
slice's reset pipeline and return FIFO stand beside its pin edge. No region or
guide places these cells. The global placer runs at a target density of 45%,
which keeps each unit near the pins and slices that it serves. The top routes
over the slices on M6 and M7, and M8 and M9 carry power only.

11.4 Slice
----------

A slice is near square with its pin edge west in its own orientation. All of
its 805 pins lie on that edge on M4, three tracks (0.144 um) apart over about
117 um centred on the edge, in the order ``wr_*``, ``rd_*``, ``ret_*``,
``evict_*`` and then the rest from north to south, with one empty place
between groups. The data macros stand in a north row (groups 0 and 1) and a
south row (groups 2 and 3) of eight. The two banks of a pair face each other
across their pin channel (MY then R0 in the south row), and pairs stand back
to back, so that no bank pin faces the west channel or the core's east edge.
The north row is mirrored top to bottom (R180 then MX), so that the clock,
enable and address pins at the macro's top end face the street in both rows.
Byte lane m of every group stands in pair column m, so that a lane's write
data, read data and eviction data stay in one column. Four pairs of 30.72 um
(two banks of 8.36 um and a pin channel of 14 um) leave a west channel of
about 14 um in the 137.16 um core, which holds the port registers beside the
rows. With the pairs back to back and pins facing outwards, the west channel
also carried lane 0's bank pins, and the router left 2,414 markers after ten
passes (run r13) against 1,981 after five with the pairs facing (run r15). A
pin channel takes the 150 pins of two banks out through its mouth, and at 12
um that mouth overflowed at global route (run r06). The slice routes only to
M5 and the macros block M1 to M4, so a street of about 53 um (137.16 - 2 x
42.0) runs east from the pin edge between the two rows. It holds the set
pipeline, fill registers, return buffer and staging register. The five small
macros are stacked at the street's east end, pins west, with the mask macro in
the middle, so that they do not close the street where the port nets enter it.
Rows stop 1 um short of every macro's pin edge and 3 um short of its top and
bottom edges. The banks' clock, enable and address pins leave their channels
into the street at the bank's street end, and with rows 1 um from the south
row the router left 2,200 markers in that band (run r08).

12 Power
========

The static IR-drop limit of 3% per rail is shared between the levels, since
their drops add, as 0.5% in a slice and 2.5% at the top. It is computed with the
macro powers listed below, every macro taken as active.

=====================  ========  =========  ==========
Macro                  Power     Per slice  Block
=====================  ========  =========  ==========
``fakeram7_256x32``    3 mW      48 mW      192 mW
``fakeram7_64x28``     1.5 mW    7.5 mW     30 mW
``fakeram7_64x256``    6 mW                 12 mW
Total                            55.5 mW    234 mW
=====================  ========  =========  ==========

A slice draws 55.5 mW from its macros over 0.0194 mm2, about 2.9 W/mm2, and
130 mW in all on the workload (run r09), about 6.7 W/mm2. The slices carry
their grid on M1, M2 and M5 with their power pins on M5, and the macros' M4
rails are strapped by M5. The top carries its grid to M9 and joins the
slices from above. Its grid is listed below, each pitch being that of one
rail's straps.

=======  =========  ==========  =========================================
Layer    Width      Pitch       Extent
=======  =========  ==========  =========================================
M5       0.12 um    5.4 um      core
M6       0.288 um   5.4 um      core, and 2.7 um over the slices
M7       0.544 um   10.8 um     core, and 5.4 um over the slices
M8       1.6 um     10 um       core, power only
M9       1.6 um     10 um       core, power only
=======  =========  ==========  =========================================

Each rail is fed from bump points 40 um apart, each on a crossing of that
rail's M9 and M8 straps, so that a bump lands on a via stack. With bumps
between the M8 straps and the core grid alone over the slices, the top's
drop was 15.9% (run r10). The IR drop of each level is measured by its
sign-off run, with the bumps as the sources at the top. Each bump is taken
to land on a pad at least 16 um square, which joins the rail's M9 straps
over its footprint, so the check feeds it at points 2 um apart along the
straps under the pad.

In the slice, one more VSS strap runs over the centre line of the tag and
mask column. The check feeds each macro rail's current at the rail's
middle, which lay 0.38 um of M4 from the nearest VSS via, and the extra
strap took the slice's VSS drop from 0.545% to 0.362% on a copy of r15's
layout.

13 Verification
===============

13.1 Models
-----------

The line protocol and the set pipeline are model-checked in Murphi outside
CI (``make model``). Each model stops on an unexpected message or state,
checks ownership, data and order through the invariants and assertions
listed below, and checks deadlock by letting traffic resume only from the
idle state.

The line protocol model holds one set of one slice with two ways, two
granules, three line addresses and two streams, the staging register, a
one-line queue whose line stays until its DRAM response, one ISP read with
the NoC stop's DRAM read, and a way-mask change with its walk. It checks
that a line address holds one way at most, that no acknowledged granule is
lost, that a pending bit is set exactly while its eviction is outstanding,
that DRAM holds the newest data once the block is idle, and that STATUS
DRAIN never clears while a granule that software expects in DRAM is missing
there. It leaves out the fill registers (a beat that forces out a FILLING
line may pick either allowed FILLING way, which covers classes 3 and 4 in
either order), the round-robin pointer, data values (each copy records only
whether it holds the newest write) and all pipeline timing. A line turns
CLEAN and pending in the model when the queue takes it, which is equivalent
at the ports to the slice's earlier change (section 2.2).

The set pipeline model runs the slice cycle by cycle for one set with one
way, two line addresses, two granules (one data bank group each), one fill
register, the two-entry write buffer and ISP reads of one granule, with the
macros' read latency and the forward paths of section 4.4. The top's take,
DRAM and ``evict_done`` are single steps between clock edges. One granule
write is marked, and a copy holds the marked value or not. The model checks
that the line state stays consistent, that the write buffer and the
write-back stage never overflow, that a line never leaves twice without a
rewrite, that an eviction never carries a stale granule, that a read sent
after the marked beat's B returns the marked value and that the marked
granule is kept once the slice is idle. It leaves out victim class 3, the
way masks and the flush walk, which the line protocol model covers.

Four rules of this specification were decided while the models were
written. A beat that has forced out a line considers only classes 1 and 2
afterwards (section 2.4). The walk waits for the FULL lines that it finds
(section 2.8). The core holds camera beats until every sent beat has merged
before it loads a new way mask (section 2.8). A beat enters stage 2 only
when the write buffer can take every write that may lose its group
(section 4.3). The faults behind the last three are findings M-1 to M-3 of
the Bayberry-SLC Design Review. Both models pass on the current rules, as
listed below.

================  ================  ===========  ============
Model             States            Run time     Result
================  ================  ===========  ============
line protocol     6,523,332         66 s         no error
set pipeline      7,272,966         15 s         no error
================  ================  ===========  ============

13.2 Testbench
--------------

The top-level testbench is written from this specification and the
Bayberry-SLC Interface Specification. It checks every port handshake, the
data of every R beat and every DRAM write against its own image of the
acknowledged writes, the read latency bound on every OKAY read, and after
each run the contents of DRAM once every way mask has been cleared. It also
fails any AXI ready that is high while ``presetn`` is still low after both
resets were asserted together. The slices are tested where they stand in the
top. The runs are listed below.

===============  ==================================================================================
Run              Content
===============  ==================================================================================
workload         sustained camera and ISP traffic, figures of section 6
traffic          six rounds of random traffic with random readies, DRAM delays, way-mask changes
                 and ``dram_awready`` held low for 300 cycles
hotspot          one slice, two to four sets, one and then two ways per stream
directed         review cases DR-3, DR-5, DR-9 and DR-10 (DRAM compared once the walk has ended),
                 cases a to e (R-1 to R-5), the model findings M-1 (a flush while 65 or 66 full
                 lines wait behind a held queue, four variants), M-2 (a way mask that turns zero
                 mid-burst, four variants) and M-3 (camera writes against reads in every cycle),
                 a rewrite of every row, lines completed from the macros while open lines stay out
                 of DRAM with no ``WAYMASK`` write, a flush walk and four waiting lines behind a
                 full queue (DRAM order checked), a merge rate of at least 800 beats per kcycle
                 into open lines, a beat that reaches stage 1 as its fill register is replaced,
                 a miss between the CLEAN ways 0 and 2 of a set whose pointer (2) is held in
                 fill register 2, which must take way 2,
                 and the flush sequence of the Bayberry-SLC Integration Notes, section 6.2, on a
                 line that two streams share (four variants) and on one stream's 32-line buffer
                 whose ways alternate between 0 and 1 and 2 and 3 over two frames (two streams)
errors           malformed bursts and reads, bad strobes and ``cam_wlast``, a stream with no ways,
                 register errors, two ``WAYMASK`` writes in a row, DRAM_ERROR until ``rst_n``,
                 then a 256-beat burst of a stream without ways, whose mask is given back after
                 beat 0 or 63 by a ``WAYMASK`` write or by ``presetn``, and a 256-beat burst whose
                 mask turns zero after beat 63 and back while its last 96 beats are held
reset_core       ``rst_n`` in traffic, at random and minimum length, from a random start state,
                 with an access in the first cycle after the reset
reset_apb        ``presetn`` in traffic, with an APB access in the first cycle after it
reset_min        each reset alone and both together at the minimum length of section 9.2, and
                 both in scan mode
reset_sweep      ``rst_n`` in each ``clk`` cycle and ``presetn`` in each ``pclk`` cycle of a
                 way-mask transfer
reset_phase      both resets during a way-mask transfer at 40 phases of ``pclk`` and at four with
                 ``presetn`` held 100 cycles, and ``rst_n`` alone at eight phases
power_on_min     power-on with both resets at the minimum lengths from a random start state in
                 which the APB side holds a way-mask request
power_on_2       as power_on_min, with ``presetn`` held 100 cycles
power_on_5       as power_on_2, from another start state
power_on_9       as power_on_2, from another start state
vectors          the reference-model vectors of section 13.3
===============  ==================================================================================

The zero-mask bursts of the errors run expect no write at all from a burst whose first beat met
a zero mask, no DRAM write of its lines and a miss on every granule, while the
one-line burst behind it on AW is written whole. For the burst whose mask
turns zero, the beats found by whole-line reads and in DRAM after the flush
must be a prefix of the burst, which ends before the first beat taken after
STATUS read zero for the zero mask, and the burst gets SLVERR. The flush
cases of the directed run compare DRAM with the image as soon as STATUS bits 1:0 read
zero, once after each frame, and the second frame reopens every line of the
first in its old way. Each reset trial presents a 4-beat burst of each stream
as ``rst_n`` rises and expects the bound of section 9.3, B OKAY and read hits
for every stream whose mask allows a way, and ``WAYMASK`` at the value that
the reset leaves, so that only a mask sent after the reset can have been
applied. Case d of the
directed run lets the held DRAM responses through one at a time, 100 cycles
apart, and judges DRAIN at the access phase of every STATUS read, so that a
DRAIN that falls before the last response is read as zero.

All fifteen runs pass on the current RTL with ``RETURN_DEPTH`` 4 and take
about 11 s together. The sign-off command takes twelve runs at most and runs
each on netlists from start states of its own, so the four power-on runs are
run by ``make sim`` alone and the other eleven by sign-off too. The merge rate bound of the directed run is the
testbench's own figure, since the requirements state a rate only for traffic
spread over the slices. Cases of the directed run that fill the eviction
queue rely on its depth of 64 lines and would pass without testing their
path if it changed. The DRAM model also fails on an AW to a line whose
previous write has had no B.

The power-on cases rely on the start state. A standing way-mask request is
caught only where the output of the APB reset synchronizer also starts high,
because the simulator gives no event on a reset that starts low and then
leaves the transfer registers at their start values until the first ``pclk``
edge, which a flop with an asserted clear cannot do. The seeds of the
power-on runs were chosen for such a start state. On other start states the
runs fail on that behaviour of the simulator, which is why sign-off, which
chooses its own, does not run them. A stale mask that allows a way for every stream is not seen at the
ports when ``presetn`` is as short as ``rst_n`` (power_on_min), because
``presetn`` has then ended before the first ready and no earliest time is
given for that ready. The 100-cycle ``presetn`` of the power-on runs covers
that case.

13.3 Reference vectors
----------------------

The Python reference model follows sections 2 and 3 and writes the vectors
(about 2,900 words) that the vectors run plays. Its transactions are
sequential, each complete before the next starts, so the vectors check
outcomes and DRAM contents but not the requests that meet in section 3. A
vector file with a deliberate error is kept beside the good one, and the
vectors run fails on it.

13.4 Mutants
------------

The mutant check of ``signoff run`` changes one bit of the RTL at a time and
runs every testbench run against it. A mutant that no run catches is answered
with a directed case. The mutants that still survive are listed below with
their reason, and stand as known weaknesses of the testbench.

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - Mutant
     - Reason
   * - ``rtl/slice_set_pipe.sv``, ``issue``: the ``!rewind`` term stuck at 1
       (top level, ``u_slice0``)
     - Equivalent at the ports. The mutant changes ``issue`` only in a cycle
       in which ``rewind`` is high and stage 1 is empty. The camera FIFO then
       takes the rewind index and ignores ``issue``, and ``c1_valid`` stays
       low, so only the fields of an empty stage 1 are loaded. Every reader of
       those fields is qualified by ``c1_valid`` or by a later valid bit, and
       the issue that sets ``c1_valid`` loads them all again. A simulation of
       the mutant beside the RTL, comparing every output at every edge, met
       that cycle 518 times over 254 runs (the named runs and traffic and
       hotspot seeds 20 to 139) with no output differing. The same comparison
       showed 1,299 differences on the directed run with the slice's pointer
       mutant applied. The check's own proof gives up at its time limit, and
       a bounded proof reached 16 frames without a difference, which may not
       reach the triggering cycle. The comparison bench is not kept in the
       tree.

The random runs do not check the victim choice. They take any hit, and any
miss that DRAM backs, so a wrong victim looks legal. Only the directed case
of the pointer held in a fill register checks the way that a miss takes, and
it reaches fill register 2 through the allocation order of today's RTL
(lowest free register first).

One weakness was found by reasoning and has no case. A line that turns FULL
in the cycle of its allocation (a line completed from the macros) begins to
wait for the staging register in that cycle, and its order behind other
waiting lines is not checked. The wait-order case makes its lines FULL by
merges only.
