-- ============================================================================
-- line_protocol.m  Line protocol of one slice set
-- ============================================================================

-- One set of one slice with two ways, two granules per line, two streams and
-- three line addresses. Data is tracked as "holds the newest acknowledged
-- value" per copy, because the protocol never looks at data. A granule set
-- in a resident line's mask always holds the newest value, since camera
-- beats write only there, so ways carry no data bits. Fill registers are
-- not modelled: a beat that forces out a FILLING line may pick either
-- allowed FILLING way, which covers classes 3 and 4 in either order. The
-- round-robin pointer is left out in the same way, and a victim is any way
-- of the first class that is not empty. Lines carry no stream, because the
-- walk sends out every FILLING line whatever stream opened it. The flush
-- check covers a granule only while its value from before the WAYMASK write
-- is the newest, since a copy records nothing older.

const
  WAYS     : 2;
  GRANULES : 2;
  LINES    : 3;
  STREAMS  : 2;

type
  way_t      : 0..WAYS-1;
  way_opt_t  : 0..WAYS;
  granule_t  : 0..GRANULES-1;
  line_t     : scalarset(LINES);
  stream_t   : scalarset(STREAMS);
  class_t    : 0..5;
  state_t    : enum { INVALID, FILLING, FULL, CLEAN };
  granule_bits_t : array [granule_t] of boolean;
  way_bits_t     : array [way_t] of boolean;
  mask_t         : array [stream_t] of way_bits_t;

  -- ---- Records ---------------------------------------------------------------
  way_rec_t : record
    state   : state_t;
    tag     : line_t;
    mask    : granule_bits_t;
    pending : boolean;
    staged  : boolean;
    walked  : boolean;
  end;

  copy_rec_t : record
    valid   : boolean;
    way     : way_t;
    tag     : line_t;
    mask    : granule_bits_t;
    data    : granule_bits_t;
    drain   : boolean;
    written : boolean;
  end;

  beat_rec_t : record
    valid   : boolean;
    tag     : line_t;
    granule : granule_t;
    stream  : stream_t;
    forced  : boolean;
  end;

var
  ways        : array [way_t] of way_rec_t;
  core_mask   : mask_t;
  beat        : beat_rec_t;
  staging     : copy_rec_t;
  queue       : copy_rec_t;
  dram        : array [line_t] of granule_bits_t;
  apb_mask    : mask_t;
  load_due    : boolean;
  busy        : boolean;
  drain       : boolean;
  walk_active : boolean;
  walk_pos    : way_opt_t;
  drain_need  : array [line_t] of granule_bits_t;
  stopped     : boolean;

-- ---- Helpers -----------------------------------------------------------------
function valid_line(w: way_t): boolean;
begin
  return ways[w].state != INVALID;
end;

function find_way(t: line_t): way_opt_t;
begin
  for w: way_t do
    if valid_line(w) then
      if ways[w].tag = t then
        return w;
      endif;
    endif;
  end;
  return WAYS;
end;

function mask_full(w: way_t): boolean;
begin
  return forall g: granule_t do ways[w].mask[g] end;
end;

function stream_has_ways(s: stream_t): boolean;
begin
  return exists w: way_t do core_mask[s][w] end;
end;

procedure clear_way(w: way_t);
begin
  ways[w].state   := INVALID;
  undefine ways[w].tag;
  undefine ways[w].mask;
  ways[w].pending := false;
  ways[w].staged  := false;
  ways[w].walked  := false;
end;

procedure clear_copy(var c: copy_rec_t);
begin
  undefine c;
  c.valid   := false;
  c.drain   := false;
  c.written := false;
end;

-- ---- Victim choice -----------------------------------------------------------
-- Classes 1 and 2 only: INVALID, then CLEAN with pending clear
function victim_class(w: way_t): class_t;
begin
  switch ways[w].state
    case INVALID:
      return 1;
    case CLEAN:
      if !ways[w].pending then
        return 2;
      endif;
  endswitch;
  return 5;
end;

function best_class(s: stream_t): class_t;
var c: class_t;
begin
  c := 5;
  for w: way_t do
    if core_mask[s][w] & victim_class(w) < c then
      c := victim_class(w);
    endif;
  end;
  return c;
end;

-- ---- Ghost data --------------------------------------------------------------
-- A camera write makes every other copy of the granule stale.
procedure write_granule(t: line_t; g: granule_t);
begin
  dram[t][g] := false;
  if staging.valid then
    if staging.tag = t & staging.mask[g] then staging.data[g] := false; endif;
  endif;
  if queue.valid then
    if queue.tag = t & queue.mask[g] then queue.data[g] := false; endif;
  endif;
  drain_need[t][g] := false;
end;

procedure open_line(w: way_t; t: line_t; g: granule_t);
begin
  ways[w].state  := FILLING;
  ways[w].tag    := t;
  for h: granule_t do
    ways[w].mask[h] := false;
  end;
  ways[w].mask[g] := true;
  ways[w].pending := false;
  ways[w].staged  := false;
  ways[w].walked  := false;
end;

procedure stage_line(w: way_t);
begin
  assert !ways[w].staged "line leaves twice without a rewrite";
  staging.valid   := true;
  staging.way     := w;
  staging.tag     := ways[w].tag;
  staging.mask    := ways[w].mask;
  for g: granule_t do
    staging.data[g] := ways[w].mask[g];
    if !ways[w].mask[g] then
      undefine staging.data[g];
    endif;
  end;
  staging.drain   := false;
  staging.written := false;
  ways[w].state  := FULL;
  ways[w].staged := true;
end;

-- ---- Beat decision -----------------------------------------------------------
function beat_hit_can_move(): boolean;
var w: way_opt_t;
begin
  w := find_way(beat.tag);
  if w = WAYS then
    return false;
  endif;
  switch ways[w].state
    case FILLING:
      return true;
    case CLEAN:
      return !ways[w].pending;
  endswitch;
  return false;
end;

function beat_misses(): boolean;
begin
  return find_way(beat.tag) = WAYS;
end;

-- ---- DRAIN rule --------------------------------------------------------------
procedure clear_drain_need();
begin
  for t: line_t do
    for g: granule_t do
      drain_need[t][g] := false;
    end;
  end;
end;

-- The end of a flush keeps only the granules that are still missing from
-- DRAM. The flush invariant then fails on the end state if any is missing,
-- and the idle states do not multiply when none is.
procedure end_flush();
begin
  drain := false;
  for t: line_t do
    for g: granule_t do
      if dram[t][g] then
        drain_need[t][g] := false;
      endif;
    end;
  end;
end;

-- ============================================================================
-- Start state
-- ============================================================================
startstate "reset"
begin
  for w: way_t do
    clear_way(w);
  end;
  for s: stream_t do
    for w: way_t do
      core_mask[s][w] := true;
    end;
  end;
  undefine beat;
  beat.valid := false;
  clear_copy(staging);
  clear_copy(queue);
  for t: line_t do
    for g: granule_t do
      dram[t][g] := true;
    end;
  end;
  undefine apb_mask;
  load_due    := false;
  busy        := false;
  drain       := false;
  walk_active := false;
  walk_pos    := 0;
  clear_drain_need();
  stopped     := false;
end;

-- ============================================================================
-- Camera and ISP (environment)
-- ============================================================================
ruleset t: line_t; g: granule_t; s: stream_t do
  rule "camera sends beat"
    !stopped & !beat.valid & !load_due & stream_has_ways(s)
  ==>
  begin
    beat.valid   := true;
    beat.tag     := t;
    beat.granule := g;
    beat.stream  := s;
    beat.forced  := false;
  end;
end;

rule "traffic stops"
  !stopped
==>
begin
  stopped := true;
end;

-- ============================================================================
-- Slice: camera beat at stage 1
-- ============================================================================
rule "beat merges or reopens"
  beat.valid & beat_hit_can_move()
==>
var w: way_t;
    t: line_t;
    g: granule_t;
begin
  t := beat.tag;
  g := beat.granule;
  w := find_way(t);
  if ways[w].state = CLEAN then
    open_line(w, t, g);
  else
    ways[w].mask[g] := true;
  endif;
  write_granule(t, g);
  if mask_full(w) then
    ways[w].state := FULL;
  endif;
  undefine beat;
  beat.valid := false;
end;

ruleset w: way_t do
  rule "beat allocates a free way"
    beat.valid & beat_misses() & core_mask[beat.stream][w]
    & victim_class(w) = best_class(beat.stream) & victim_class(w) <= 2
  ==>
  begin
    open_line(w, beat.tag, beat.granule);
    write_granule(beat.tag, beat.granule);
    undefine beat;
    beat.valid := false;
  end;
end;

-- The old line leaves with strobes and turns CLEAN and pending, so the beat
-- waits and takes a way only once one is INVALID or drained. A beat forces
-- out one line at most.
ruleset w: way_t do
  rule "beat forces out a FILLING line"
    beat.valid & beat_misses() & best_class(beat.stream) = 5 & !beat.forced
    & core_mask[beat.stream][w] & ways[w].state = FILLING & !staging.valid
  ==>
  begin
    stage_line(w);
    beat.forced := true;
  end;
end;

-- ============================================================================
-- Slice and top: eviction path
-- ============================================================================
ruleset w: way_t do
  rule "staging register takes a full line"
    !staging.valid & ways[w].state = FULL & !ways[w].staged
  ==>
  begin
    stage_line(w);
  end;
end;

-- e0 to e3 of the take, as one step
rule "queue takes the staged line"
  staging.valid & !queue.valid
==>
var w: way_t;
    t: line_t;
begin
  w := staging.way;
  t := staging.tag;
  assert (ways[w].state = FULL & ways[w].staged) "queue takes a line that is not staged";
  assert ways[w].tag = t "queue takes a line that its way no longer holds";

  queue := staging;
  clear_copy(staging);
  ways[w].state   := CLEAN;
  ways[w].pending := true;
  ways[w].staged  := false;
  ways[w].walked  := false;
end;

rule "DRAM takes AW and W"
  queue.valid & !queue.written
==>
var t: line_t;
begin
  t := queue.tag;
  for g: granule_t do
    if queue.mask[g] then
      dram[t][g] := queue.data[g];
    endif;
  end;
  queue.written := true;
end;

-- dram_b, then evict_done to the slice
rule "DRAM B and evict_done"
  queue.valid & queue.written
==>
var w: way_t;
    last: boolean;
begin
  w := queue.way;
  assert (ways[w].state = CLEAN & ways[w].pending) "evict_done for a line that is not pending";
  ways[w].pending := false;
  last := queue.drain;
  clear_copy(queue);

  if last then
    end_flush();
  endif;
end;

-- ============================================================================
-- ISP read and NoC stop
-- ============================================================================
-- The NoC stop's DRAM read is taken at once. A missing granule has no copy in
-- flight (a pending line stays resident), so a later DRAM read could only see
-- newer data.
ruleset t: line_t do
  rule "ISP read, NoC stop reads DRAM for missing granules"
    !stopped
  ==>
  var w: way_opt_t;
      hit: boolean;
  begin
    w := find_way(t);
    for g: granule_t do
      hit := false;
      if w != WAYS then
        hit := ways[w].mask[g];
      endif;
      assert (hit | dram[t][g]) "ISP read returned data older than the acknowledged write";
    end;
  end;
end;

-- ============================================================================
-- Way-mask change and flush walk
-- ============================================================================
ruleset r: stream_t; m: 0..3 do
  rule "APB writes WAYMASK"
    !stopped & !busy & !drain & !load_due
  ==>
  begin
    apb_mask := core_mask;
    for v: way_t do
      apb_mask[r][v] := ((m / (1 << v)) % 2) = 1;
    end;
    busy     := true;
    drain    := true;
    load_due := true;

    -- every acknowledged granule is due in DRAM
    for t: line_t do
      for g: granule_t do
        drain_need[t][g] := true;
      end;
    end;
  end;
end;

-- The core holds the camera port from the request until every accepted beat
-- has merged, then loads. A beat still waiting when its stream's mask turns
-- zero would otherwise wait for ever and stop the camera port.
rule "core loads way mask"
  load_due & !beat.valid
==>
begin
  core_mask := apb_mask;
  undefine apb_mask;
  load_due    := false;
  walk_active := true;
  walk_pos    := 0;
end;

-- A FULL line met by the walk is waited for like a forced one. Otherwise a
-- line that filled between the WAYMASK write and the load could reach the
-- queue after walk_done and miss the DRAIN window.
rule "walk visits a way"
  walk_active & walk_pos < WAYS
  & !(ways[walk_pos].state = FILLING & staging.valid)
==>
var w: way_t;
begin
  w := walk_pos;
  switch ways[w].state
    case FILLING:
      stage_line(w);
      ways[w].walked := true;
    case FULL:
      ways[w].walked := true;
  endswitch;
  walk_pos := walk_pos + 1;
end;

rule "walk ends, walk_done"
  walk_active & walk_pos = WAYS & forall w: way_t do !ways[w].walked end
==>
begin
  walk_active := false;
  walk_pos    := 0;
  busy        := false;

  if queue.valid then
    queue.drain := true;
  else
    end_flush();
  endif;
end;

-- ============================================================================
-- Properties
-- ============================================================================
function newest_held(t: line_t; g: granule_t): boolean;
var w: way_opt_t;
begin
  w := find_way(t);
  if w != WAYS then
    if ways[w].mask[g] then
      return true;
    endif;
  endif;
  if dram[t][g] then
    return true;
  endif;
  if staging.valid then
    if staging.tag = t & staging.mask[g] then
      if staging.data[g] then return true; endif;
    endif;
  endif;
  if queue.valid then
    if queue.tag = t & queue.mask[g] & !queue.written then
      if queue.data[g] then return true; endif;
    endif;
  endif;
  return false;
end;

function quiet(): boolean;
begin
  return !beat.valid & !staging.valid & !queue.valid
       & !walk_active & !load_due & !busy & !drain
       & forall w: way_t do ways[w].state != FULL end;
end;

function pending_tracked(w: way_t): boolean;
begin
  if queue.valid then
    return queue.way = w;
  endif;
  return false;
end;

invariant "one way per line address"
  forall v: way_t do
    forall w: way_t do
      (v != w & valid_line(v) & valid_line(w)) -> ways[v].tag != ways[w].tag
    end
  end;

invariant "no acknowledged granule is lost"
  forall t: line_t do
    forall g: granule_t do
      newest_held(t, g)
    end
  end;

invariant "pending bit set exactly while the eviction is outstanding"
  forall w: way_t do
    ways[w].pending = pending_tracked(w)
  end;

-- BUSY and DRAIN both clear stands for STATUS bits 1:0 reading zero.
invariant "granules acknowledged before a WAYMASK write are in DRAM after its flush"
  (!busy & !drain) ->
    forall t: line_t do
      forall g: granule_t do
        !drain_need[t][g] | dram[t][g]
      end
    end;

-- Once idle, every granule that is not open in the slice is in DRAM with its
-- newest value, and so is every granule of a CLEAN line.
invariant "DRAM holds the newest data once idle"
  quiet() ->
    forall t: line_t do
      forall g: granule_t do
        dram[t][g] |
          exists w: way_t do
            valid_line(w) & ways[w].tag = t & ways[w].state = FILLING & ways[w].mask[g]
          end
      end
    end;

-- Deadlock check: with traffic stopped, a state that is not idle must have
-- a move, and only the idle state lets traffic resume.
rule "traffic resumes"
  stopped & quiet()
==>
begin
  stopped := false;
end;
