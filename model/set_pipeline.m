-- ============================================================================
-- set_pipeline.m  Slice set pipeline, cycle by cycle
-- ============================================================================

-- One set with one way, two line addresses, two granules (one data bank
-- group each) and one fill register, the smallest size at which a second
-- line must take the way and the entry. ISP reads cover one granule. Victim
-- class 3 cannot occur here and is left to the line protocol model, as are
-- way masks and the flush walk. The top's take (e0 to e3), DRAM and
-- evict_done are single steps between clock edges. One granule write may be
-- marked, and a copy holds true only if it holds the marked value, so lost
-- and stale data show without data values.

const
  LINES    : 2;
  GRANULES : 2;
  BUFFER   : 2;
  WRITEBACKS : 2;

  -- Forward paths, 1 in the design. Either set to 0 shows the hazard it closes.
  FORWARD_BEAT   : 1;
  FORWARD_BUFFER : 1;

type
  line_t    : scalarset(LINES);
  granule_t : 0..GRANULES-1;
  entry_t   : 0..BUFFER-1;
  count_t   : 0..BUFFER;
  wb_t      : 0..WRITEBACKS;
  state_t   : enum { INVALID, FILLING, FULL, CLEAN };
  track_t   : enum { NONE, SENT, ACKED, GONE };
  bits_t    : array [granule_t] of boolean;

  -- ---- Records ---------------------------------------------------------------
  line_rec_t : record
    state   : state_t;
    tag     : line_t;
    mask    : bits_t;
    pending : boolean;
    staged  : boolean;
  end;

  beat_rec_t : record
    valid   : boolean;
    tag     : line_t;
    granule : granule_t;
    data    : boolean;
    view    : line_rec_t;
  end;

  write_rec_t : record
    valid   : boolean;
    granule : granule_t;
    data    : boolean;
  end;

  read_rec_t : record
    valid   : boolean;
    tag     : line_t;
    granule : granule_t;
    must    : boolean;
    hit     : boolean;
  end;

  copy_rec_t : record
    valid   : boolean;
    tag     : line_t;
    mask    : bits_t;
    data    : bits_t;
    written : boolean;
  end;

var
  line        : line_rec_t;
  entry_valid : boolean;
  writebacks  : wb_t;
  bank        : bits_t;
  buffer      : array [entry_t] of write_rec_t;
  buffered    : count_t;
  w1          : beat_rec_t;
  w2          : beat_rec_t;
  w3          : write_rec_t;
  r1          : read_rec_t;
  r2          : read_rec_t;
  r3          : read_rec_t;
  staging     : copy_rec_t;
  queue       : copy_rec_t;
  dram        : array [line_t] of bits_t;
  marked_tag  : line_t;
  marked_gran : granule_t;
  marked      : track_t;
  left        : array [line_t] of boolean;
  stopped     : boolean;

-- ---- Helpers -----------------------------------------------------------------
procedure clear_beat(var b: beat_rec_t);
begin
  undefine b;
  b.valid := false;
end;

procedure clear_write(var w: write_rec_t);
begin
  undefine w;
  w.valid := false;
end;

procedure clear_read(var r: read_rec_t);
begin
  undefine r;
  r.valid := false;
end;

procedure clear_copy(var c: copy_rec_t);
begin
  undefine c;
  c.valid   := false;
  c.written := false;
end;

function holds(v: line_rec_t; t: line_t): boolean;
begin
  if v.state = INVALID then
    return false;
  endif;
  return v.tag = t;
end;

function is_marked(t: line_t; g: granule_t): boolean;
begin
  if marked = NONE then
    return false;
  endif;
  return marked_tag = t & marked_gran = g;
end;

-- ---- Bank reads with forwarding ----------------------------------------------
function buffered_value(g: granule_t): boolean;
var value: boolean;
begin
  value := bank[g];
  if FORWARD_BUFFER = 1 then
    for i: entry_t do
      if i < buffered then
        if buffer[i].granule = g then
          value := buffer[i].data;
        endif;
      endif;
    end;
  endif;
  return value;
end;

-- The eviction read also takes a stage-3 write of the same cycle, because the
-- last beat of a line is still in stage 3 when the eviction read can start.
function evict_value(g: granule_t): boolean;
begin
  if w3.valid then
    if w3.granule = g then
      return w3.data;
    endif;
  endif;
  return buffered_value(g);
end;

function buffer_holds(g: granule_t): boolean;
begin
  return exists i: entry_t do i < buffered & buffer[i].granule = g end;
end;

procedure push_buffer(g: granule_t; d: boolean);
begin
  assert buffered < BUFFER "write buffer overflow";
  buffer[buffered].valid   := true;
  buffer[buffered].granule := g;
  buffer[buffered].data    := d;
  buffered := buffered + 1;
end;

procedure pop_buffer();
begin
  for i := 0 to BUFFER-2 do
    buffer[i] := buffer[i + 1];
  end;
  clear_write(buffer[BUFFER-1]);
  buffered := buffered - 1;
end;

-- ---- Ghost updates at wr_done ------------------------------------------------
procedure beat_merged(t: line_t; g: granule_t; d: boolean);
begin
  if d then
    marked := ACKED;
  elsif is_marked(t, g) then
    marked := GONE;
  endif;
  left[t] := false;
end;

-- ============================================================================
-- Start state
-- ============================================================================
startstate "reset"
begin
  undefine line;
  line.state   := INVALID;
  line.pending := false;
  line.staged  := false;
  entry_valid  := false;
  writebacks   := 0;
  for g: granule_t do
    bank[g] := false;
  end;
  for i: entry_t do
    clear_write(buffer[i]);
  end;
  buffered := 0;
  clear_beat(w1);
  clear_beat(w2);
  clear_write(w3);
  clear_read(r1);
  clear_read(r2);
  clear_read(r3);
  clear_copy(staging);
  clear_copy(queue);
  for t: line_t do
    for g: granule_t do
      dram[t][g] := false;
    end;
    left[t] := false;
  end;
  undefine marked_tag;
  undefine marked_gran;
  marked  := NONE;
  stopped := false;
end;

-- ============================================================================
-- Camera, ISP and traffic control (environment)
-- ============================================================================
ruleset t: line_t; g: granule_t; m: 0..1 do
  rule "camera beat into stage 1"
    !stopped & !w1.valid & (m = 0 | marked = NONE)
  ==>
  begin
    w1.valid   := true;
    w1.tag     := t;
    w1.granule := g;
    w1.data    := m = 1;
    if m = 1 then
      marked      := SENT;
      marked_tag  := t;
      marked_gran := g;
    endif;
  end;
end;

-- A read sent after the marked beat's B must return the marked value.
ruleset t: line_t; g: granule_t do
  rule "ISP read into stage 1"
    !stopped & !r1.valid
  ==>
  begin
    r1.valid   := true;
    r1.tag     := t;
    r1.granule := g;
    r1.must    := marked = ACKED & is_marked(t, g);
    r1.hit     := false;
  end;
end;

rule "traffic stops"
  !stopped
==>
begin
  stopped := true;
end;

-- ============================================================================
-- Top: eviction take, DRAM and evict_done
-- ============================================================================
-- e0 to e3 of the take, as one step
rule "top takes the staged line"
  staging.valid & !queue.valid
==>
var t: line_t;
begin
  t := staging.tag;
  assert (holds(line, t) & line.state = FULL & line.staged) "take of a line that is not staged";
  assert !left[t] "line leaves twice without a rewrite";
  left[t] := true;
  if marked = ACKED & marked_tag = t then
    if staging.mask[marked_gran] then
      assert staging.data[marked_gran] "eviction carries a stale granule";
    endif;
  endif;

  queue := staging;
  clear_copy(staging);
  line.state   := CLEAN;
  line.pending := true;
  line.staged  := false;
  entry_valid  := false;
  assert writebacks < WRITEBACKS "write-back count overflow";
  writebacks   := writebacks + 1;
end;

rule "DRAM takes AW and W"
  queue.valid & !queue.written
==>
begin
  for g: granule_t do
    if queue.mask[g] then
      dram[queue.tag][g] := queue.data[g];
    endif;
  end;
  queue.written := true;
end;

rule "dram_b, evict_done"
  queue.valid & queue.written
==>
begin
  assert (holds(line, queue.tag) & line.state = CLEAN & line.pending) "evict_done for a line that is not pending";
  line.pending := false;
  clear_copy(queue);
end;

-- ============================================================================
-- Slice clock edge
-- ============================================================================
function busy(): boolean;
begin
  return w1.valid | w2.valid | w3.valid | r1.valid | r2.valid | r3.valid
       | buffered > 0 | writebacks > 0 | (line.state = FULL & !line.staged);
end;

rule "clock"
  busy()
==>
var before    : line_rec_t;
    was_open  : boolean;
    used      : bits_t;
    evict     : boolean;
    value     : boolean;
    view      : line_rec_t;
    t         : line_t;
    g         : granule_t;
    advance   : boolean;
    next_w3   : write_rec_t;
    port_free : boolean;
begin
  before   := line;
  was_open := entry_valid;

  -- ---- Bank users ------------------------------------------------------------
  -- ISP reads win the banks, and the eviction read needs every group.
  for h: granule_t do
    used[h] := false;
  end;
  if r3.valid & r3.hit then
    used[r3.granule] := true;
  endif;
  evict := line.state = FULL & !line.staged & !staging.valid
         & forall h: granule_t do !used[h] end;

  -- ---- Stage 3 read ----------------------------------------------------------
  if r3.valid then
    if r3.hit then
      value := buffered_value(r3.granule);
    else
      value := dram[r3.tag][r3.granule];
    endif;
    if r3.must & marked = ACKED then
      assert value "ISP read misses the acknowledged write";
    endif;
    clear_read(r3);
  endif;

  -- ---- Eviction read ---------------------------------------------------------
  if evict then
    staging.valid   := true;
    staging.tag     := line.tag;
    staging.mask    := line.mask;
    staging.written := false;
    for h: granule_t do
      if line.mask[h] then
        staging.data[h] := evict_value(h);
      else
        undefine staging.data[h];
      endif;
      used[h] := true;
    end;
    line.staged := true;
  endif;

  -- ---- Write buffer drain, oldest first ---------------------------------------
  while buffered > 0 & !used[buffer[0].granule] do
    bank[buffer[0].granule] := buffer[0].data;
    used[buffer[0].granule] := true;
    pop_buffer();
  end;

  -- ---- Stage 3 write -----------------------------------------------------------
  if w3.valid then
    if used[w3.granule] | buffer_holds(w3.granule) then
      push_buffer(w3.granule, w3.data);
    else
      bank[w3.granule] := w3.data;
    endif;
    clear_write(w3);
  endif;

  -- ---- Stage 2 read ------------------------------------------------------------
  if r2.valid then
    r3 := r2;
    r3.hit := false;
    if holds(before, r2.tag) then
      r3.hit := before.mask[r2.granule];
    endif;
    clear_read(r2);
  endif;

  -- ---- Stage 2 write -----------------------------------------------------------
  -- A beat enters stage 3 only while the write buffer has a free entry. Reads
  -- and the eviction read can take a group in every cycle, so two entries
  -- alone do not bound the lost writes.
  clear_write(next_w3);
  advance := false;
  if w2.valid & buffered < BUFFER then
    t := w2.tag;
    g := w2.granule;
    if FORWARD_BEAT = 1 then
      view := line;
    else
      view := w2.view;
    endif;

    if holds(view, t) then
      switch view.state
        case FILLING:
          line := view;
          line.mask[g] := true;
          advance := true;
        case CLEAN:
          if !view.pending then
            line.state := FILLING;
            line.tag   := t;
            for h: granule_t do
              line.mask[h] := h = g;
            end;
            advance := true;
          endif;
      endswitch;
    else
      switch view.state
        case INVALID:
          advance := true;
        case CLEAN:
          advance := !view.pending;
        case FILLING:
          -- Class 4: the entry closes and the old line leaves with strobes,
          -- and the beat waits for the way.
          line.state  := FULL;
          line.staged := false;
      endswitch;
      if advance then
        line.state   := FILLING;
        line.tag     := t;
        line.pending := false;
        line.staged  := false;
        for h: granule_t do
          line.mask[h] := h = g;
        end;
      endif;
    endif;

    if advance then
      entry_valid := true;
      if forall h: granule_t do line.mask[h] end then
        line.state  := FULL;
        line.staged := false;
      endif;
      beat_merged(t, g, w2.data);
      next_w3.valid   := true;
      next_w3.granule := g;
      next_w3.data    := w2.data;
      clear_beat(w2);
    else
      -- A waiting beat looks again at the next edge.
      w2.view := line;
      if FORWARD_BEAT = 1 then
        undefine w2.view;
      endif;
    endif;
  endif;
  w3 := next_w3;

  -- ---- Stage 1: tag and mask port, then hand-over ------------------------------
  -- Fill register write-backs take the port first, then ISP reads, then the
  -- first beat of a line. Reads have no ready, so they must never lose to a
  -- camera beat.
  port_free := true;
  if writebacks > 0 then
    writebacks := writebacks - 1;
    port_free  := false;
  endif;

  if r1.valid & port_free then
    r2 := r1;
    clear_read(r1);
    port_free := false;
  endif;

  if w1.valid & !w2.valid & (port_free | (was_open & holds(before, w1.tag))) then
    w2 := w1;
    w2.view := before;
    if FORWARD_BEAT = 1 then
      undefine w2.view;
    endif;
    clear_beat(w1);
  endif;
end;

-- ============================================================================
-- Properties
-- ============================================================================
function quiet(): boolean;
begin
  return !busy() & !staging.valid & !queue.valid;
end;

rule "traffic resumes"
  stopped & quiet()
==>
begin
  stopped := false;
end;

invariant "line state is consistent"
  (line.state = FULL | !line.staged)
  & (line.state = CLEAN | !line.pending)
  & (entry_valid -> (line.state = FILLING | line.state = FULL));

-- Once idle, the marked granule is in the bank of its resident line or in DRAM.
invariant "acknowledged granule kept once idle"
  (quiet() & marked = ACKED) ->
    (holds(line, marked_tag) & line.mask[marked_gran] & bank[marked_gran])
    | (!(holds(line, marked_tag) & line.mask[marked_gran]) & dram[marked_tag][marked_gran]);
