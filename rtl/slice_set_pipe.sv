// ============================================================================
// slice_set_pipe.sv  Set pipeline: lookup, merge, victim, write-back
// ============================================================================

module slice_set_pipe
  import slc_pkg::*;
#(
  localparam int INDEX_W = $clog2(RETURN_DEPTH),
  localparam int SLOT_W  = $clog2(2 * WR_FIFO_DEPTH)
)
(
  input  logic                           clk,
  input  logic                           rst_n,

  // ---- Read requests and way masks ----
  input  logic                           rd_valid,
  input  logic [LINE_ADDR_W:0]           rd_addr,
  input  logic                           rd_whole,
  input  logic [4*STREAMS-1:0]           waymask,
  input  logic                           waymask_load,
  output logic                           walk_done,
  output logic                           init_done,

  // ---- Camera FIFO ----
  input  logic                           head_valid,
  input  logic [SLOT_W-1:0]              head_index,
  input  logic [GRANULE_ADDR_W-1:0]      head_addr,
  input  logic [1:0]                     head_stream,
  input  logic                           head_forced,
  output logic                           issue,
  output logic                           rewind,
  output logic [SLOT_W-1:0]              rewind_index,
  output logic                           commit,
  output logic [SLOT_W-1:0]              data_index,
  output logic                           beat_force,

  // ---- Fill registers ----
  input  logic [3:0]                     entry_valid,
  input  logic [3:0][TAG_W-1:0]          entry_tag,
  input  logic [3:0][SET_W-1:0]          entry_set,
  input  logic [3:0][1:0]                entry_way,
  input  logic [3:0][1:0]                entry_stream,
  input  logic [3:0][GRANULES-1:0]       entry_mask,
  input  logic [3:0]                     entry_evict,
  input  logic [3:0]                     entry_pointer_valid,
  input  logic [3:0][1:0]                entry_pointer,
  input  logic [3:0][3:0]                entry_older,
  output logic                           alloc_valid,
  output logic [1:0]                     alloc_entry,
  output logic [TAG_W-1:0]               alloc_tag,
  output logic [SET_W-1:0]               alloc_set,
  output logic [1:0]                     alloc_way,
  output logic [1:0]                     alloc_stream,
  output logic [GRANULES-1:0]            alloc_mask,
  output logic                           alloc_full,
  output logic                           alloc_pointer_valid,
  output logic [1:0]                     alloc_pointer,
  output logic                           merge_valid,
  output logic [1:0]                     merge_entry,
  output logic [GRANULES-1:0]            merge_mask,
  output logic                           merge_full,
  output logic                           force_valid,
  output logic [1:0]                     force_entry,
  output logic [1:0]                     force_pointer,
  output logic                           choice_valid,
  output logic [SET_W-1:0]               choice_set,
  output logic [3:0]                     walk_force,

  // ---- Pending bits ----
  output logic [SET_W-1:0]               pending_set,
  input  logic [WAYS-1:0]                pending_bits,

  // ---- Eviction unit ----
  output logic                           request_load,
  output logic [TAG_W-1:0]               request_tag,
  output logic [SET_W-1:0]               request_set,
  output logic [1:0]                     request_way,
  output logic [1:0]                     request_stream,
  output logic [GRANULES-1:0]            request_mask,
  output logic                           request_pointer_valid,
  output logic [1:0]                     request_pointer,
  input  logic                           held_valid,
  input  logic [TAG_W-1:0]               held_tag,
  input  logic [SET_W-1:0]               held_set,
  input  logic [1:0]                     held_way,
  input  logic [1:0]                     held_stream,
  input  logic [GRANULES-1:0]            held_mask,
  input  logic                           held_pointer_valid,
  input  logic [1:0]                     held_pointer,
  input  logic                           lines_waiting,
  input  logic                           staging_idle,
  input  logic                           evict_issue,
  input  logic                           take_valid,
  input  logic                           evict_wb_load,
  input  logic [TAG_W-1:0]               evict_wb_tag,
  input  logic [SET_W-1:0]               evict_wb_set,
  input  logic [1:0]                     evict_wb_way,
  input  logic [1:0]                     evict_wb_stream,
  input  logic [GRANULES-1:0]            evict_wb_mask,
  input  logic                           evict_wb_pointer_valid,
  input  logic [1:0]                     evict_wb_pointer,
  output logic                           bank_free,
  output logic                           buffer_ok,
  output logic                           wb_free,

  // ---- Data banks ----
  output logic                           read_valid,
  output logic [SET_W+1:0]               read_row,
  output logic [GRANULES-1:0]            read_groups,
  output logic                           write_valid,
  output logic [SET_W+1:0]               write_row,
  output logic [1:0]                     write_group,
  input  logic [GRANULES-1:0]            group_pending,
  input  logic [1:0]                     buffer_count,

  // ---- Read return ----
  output logic                           reserve_valid,
  output logic                           reserve_whole,
  input  logic [INDEX_W-1:0]             reserve_index,
  output logic                           fill_valid,
  output logic                           fill_whole,
  output logic                           fill_half,
  output logic [INDEX_W-1:0]             fill_index,
  output logic [GRANULES-1:0]            fill_hits
);

  // ---- Encodings -----------------------------------------------------------
  localparam logic [1:0] STATE_FILLING = 2'd1;
  localparam logic [1:0] STATE_CLEAN   = 2'd3;

  localparam logic [1:0] KIND_MERGE    = 2'd0;
  localparam logic [1:0] KIND_LOOKUP   = 2'd1;
  localparam logic [1:0] KIND_WALK     = 2'd2;

  localparam logic [1:0] WB_READ       = 2'd0;
  localparam logic [1:0] WB_DATA       = 2'd1;
  localparam logic [1:0] WB_WRITE      = 2'd2;

  localparam logic [1:0] WALK_IDLE     = 2'd0;
  localparam logic [1:0] WALK_DRAIN    = 2'd1;
  localparam logic [1:0] WALK_SCAN     = 2'd2;
  localparam logic [1:0] WALK_FINISH   = 2'd3;

  function automatic logic [1:0] first_one(input logic [3:0] vector);
    logic [1:0] index;
    index = 2'd0;
    for (int i = 3; i >= 0; i--) begin
      if (vector[i]) begin
        index = i[1:0];
      end
    end
    return index;
  endfunction

  function automatic logic read_uses_group(input logic whole, input logic half, input logic upper);
    return whole || half == upper;
  endfunction

  // ==========================================================================
  // Declarations
  // ==========================================================================
  logic                        waymask_new;
  logic [4*STREAMS-1:0]        waymask_q;

  logic                        init_active;
  logic [SET_W-1:0]            init_set;

  logic                        r1_valid;
  logic [TAG_W-1:0]            r1_tag;
  logic [SET_W-1:0]            r1_set;
  logic                        r1_half;
  logic                        r1_whole;
  logic                        r2_valid;
  logic                        r2_half;
  logic                        r2_whole;
  logic [INDEX_W-1:0]          r2_index;
  logic                        r3_valid;
  logic [SET_W-1:0]            r3_set;
  logic [WAYS-1:0]             r3_way_hit;
  logic [WAYS-1:0][GRANULES-1:0] r3_way_mask;
  logic [1:0]                  r3_way;
  logic [GRANULES-1:0]         r3_hits;
  logic [GRANULES-1:0]         r3_live_hits;
  logic                        r3_half;
  logic                        r3_whole;
  logic [INDEX_W-1:0]          r3_index;
  logic                        r4_valid;
  logic [GRANULES-1:0]         r4_hits;
  logic                        r4_half;
  logic                        r4_whole;
  logic [INDEX_W-1:0]          r4_index;

  logic                        wb_valid;
  logic [1:0]                  wb_phase;
  logic [TAG_W-1:0]            wb_tag;
  logic [SET_W-1:0]            wb_set;
  logic [1:0]                  wb_way;
  logic [1:0]                  wb_stream;
  logic [GRANULES-1:0]         wb_mask;
  logic [1:0]                  wb_state;
  logic                        wb_pointer_valid;
  logic [1:0]                  wb_pointer;
  logic [25:0]                 wb_row;
  logic [25:0]                 wb_row_next;
  logic                        wb_read_go;
  logic                        wb_write_go;
  logic                        wb_replace;
  logic                        lookup_free;

  logic [WAYS-1:0]             tag_ce;
  logic [WAYS-1:0]             tag_we;
  logic [SET_W-1:0]            tag_addr;
  logic [WAYS-1:0][27:0]       tag_rdata;
  logic                        mask_ce;
  logic                        mask_we;
  logic [SET_W-1:0]            mask_addr;
  logic [27:0]                 mask_wdata;
  logic [27:0]                 mask_rdata;

  logic                        c1_valid;
  logic [SLOT_W-1:0]           c1_index;
  logic [TAG_W-1:0]            c1_tag;
  logic [SET_W-1:0]            c1_set;
  logic [1:0]                  c1_granule;
  logic [1:0]                  c1_stream;
  logic                        c1_forced;
  logic [3:0]                  c1_match;
  logic                        c1_match_stale;
  logic [3:0]                  head_match;
  logic [3:0]                  stay_match;
  logic                        c1_matched;
  logic [1:0]                  c1_entry;
  logic                        c1_mergeable;
  logic                        c1_line_busy;
  logic                        c1_admit;
  logic                        c1_go_merge;
  logic                        c1_go_lookup;
  logic                        c1_advance;
  logic                        camera_enable;
  logic                        entry_room;

  logic                        c2_valid;
  logic [1:0]                  c2_kind;
  logic [SLOT_W-1:0]           c2_index;
  logic [TAG_W-1:0]            c2_tag;
  logic [SET_W-1:0]            c2_set;
  logic [1:0]                  c2_granule;
  logic [1:0]                  c2_stream;
  logic                        c2_forced;
  logic [1:0]                  c2_entry;
  logic                        c2_camera;
  logic                        c2_entry_path;
  logic [1:0]                  c2_entry_select;
  logic                        c2_forward;
  logic [GRANULES-1:0]         c2_new_mask;

  logic [TAG_W-1:0]            l2_tag;
  logic [SET_W-1:0]            l2_set;
  logic [1:0]                  l2_granule;
  logic [3:0]                  lookup_entry_hit;
  logic [WAYS-1:0][TAG_W-1:0]  view_tag;
  logic [WAYS-1:0][1:0]        view_stream;
  logic [WAYS-1:0][GRANULES-1:0] view_mask;
  logic [WAYS-1:0][1:0]        view_state;
  logic [WAYS-1:0]             view_held;
  logic [WAYS-1:0][1:0]        view_entry;
  logic [WAYS-1:0]             way_hit;
  logic [WAYS-1:0]             way_full;
  logic [1:0]                  view_pointer;
  logic [WAYS-1:0]             c2_allowed;
  logic [WAYS-1:0]             c2_candidates;
  logic                        c2_evict;
  logic [WAYS-1:0]             c2_hit_ok;
  logic [GRANULES-1:0]         granule_hit;
  logic [GRANULES-1:0]         half_hit;

  logic                        c3_valid;
  logic [1:0]                  c3_kind;
  logic [SLOT_W-1:0]           c3_index;
  logic [TAG_W-1:0]            c3_tag;
  logic [SET_W-1:0]            c3_set;
  logic [1:0]                  c3_granule;
  logic [1:0]                  c3_stream;
  logic                        c3_entry_seen;
  logic [WAYS-1:0]             c3_candidates;
  logic                        c3_evict;
  logic                        c3_hit_any;
  logic                        c3_hit_ok;
  logic [1:0]                  c3_hit_way;
  logic [GRANULES-1:0]         group_busy;
  logic                        c3_entry_path;
  logic [1:0]                  c3_entry;
  logic [GRANULES-1:0]         c3_new_mask;
  logic                        c3_new_full;
  logic [WAYS-1:0][TAG_W-1:0]  c3_view_tag;
  logic [WAYS-1:0][1:0]        c3_view_stream;
  logic [WAYS-1:0][GRANULES-1:0] c3_view_mask;
  logic [WAYS-1:0][1:0]        c3_view_state;
  logic [WAYS-1:0]             c3_view_held;
  logic [WAYS-1:0][1:0]        c3_view_entry;
  logic [WAYS-1:0]             c3_way_full;
  logic [1:0]                  c3_pointer;
  logic                        c3_camera;
  logic                        c3_active;
  logic                        c3_walk;

  logic [GRANULES-1:0]         c3_granule_bit;
  logic                        hit_any;
  logic [1:0]                  hit_way;
  logic                        victim_found;
  logic [1:0]                  victim_way;
  logic                        write_conflict;
  logic                        force_ok;
  logic [3:0]                  replaceable;
  logic [3:0]                  oldest;
  logic [3:0]                  free_entries;
  logic                        wb_open;
  logic                        entry_available;

  logic                        need_entry;
  logic                        need_write;
  logic                        do_merge;
  logic                        do_force;
  logic                        replay;
  logic                        replace;
  logic [1:0]                  chosen;
  logic [1:0]                  new_way;
  logic [1:0]                  new_stream;
  logic [GRANULES-1:0]         new_mask;
  logic                        new_full;
  logic                        new_pointer_valid;
  logic                        victim_fresh;
  logic                        commit_any;
  logic                        force_any;
  logic                        rewind_self;
  logic [3:0]                  changed_entries;
  logic                        kill_c2_lookup;
  logic                        kill_target;
  logic                        rewind_now;
  logic [SLOT_W-1:0]           rewind_point;
  logic                        replaced_valid;
  logic [SET_W+1:0]            replaced_row;

  logic [1:0]                  walk_state;
  logic [SET_W-1:0]            walk_set;
  logic                        walk_busy;
  logic                        walk_issue;
  logic [WAYS-1:0]             walk_forced;
  logic [1:0]                  walk_way;
  logic                        walk_request;

  // ==========================================================================
  // Way masks and initialization
  // ==========================================================================
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      waymask_new <= 1'b0;
      waymask_q   <= '1;
    end else begin
      waymask_new <= waymask_load;
      if (waymask_load) begin
        waymask_q <= waymask;
      end
    end
  end

  // Every mask row is written INVALID once after reset
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      init_active <= 1'b1;
      init_set    <= '0;
      init_done   <= 1'b0;
    end else if (init_active) begin
      init_set <= init_set + 1'b1;
      if (&init_set) begin
        init_active <= 1'b0;
        init_done   <= 1'b1;
      end
    end
  end

  // ==========================================================================
  // Stage 1: read request registers and macro port
  // ==========================================================================
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      r1_valid <= 1'b0;
    end else begin
      r1_valid <= rd_valid;
    end
  end

  always_ff @(posedge clk) begin
    r1_tag   <= rd_addr[LINE_ADDR_W:SET_W+1];
    r1_set   <= rd_addr[SET_W:1];
    r1_half  <= rd_addr[0];
    r1_whole <= rd_whole;
  end

  assign reserve_valid = r1_valid;
  assign reserve_whole = r1_whole;

  // ---- Macro port priority -------------------------------------------------
  // Reads first, since their latency is fixed, then the write-back stage,
  // then camera and walk lookups.
  assign wb_read_go  = !init_active && !r1_valid && wb_valid && wb_phase == WB_READ;
  assign wb_write_go = !init_active && !r1_valid && wb_valid && wb_phase == WB_WRITE;
  assign lookup_free = !init_active && !r1_valid && !wb_read_go && !wb_write_go;

  always_comb begin
    for (int w = 0; w < WAYS; w++) begin
      tag_ce[w] = r1_valid || c1_go_lookup || walk_issue || (wb_read_go && wb_way == w[1:0]);
      tag_we[w] = wb_read_go && wb_way == w[1:0];
    end

    if (r1_valid) begin
      tag_addr = r1_set;
    end else if (wb_read_go) begin
      tag_addr = wb_set;
    end else if (walk_issue) begin
      tag_addr = walk_set;
    end else begin
      tag_addr = c1_set;
    end

    mask_ce = init_active || r1_valid || wb_read_go || wb_write_go || c1_go_lookup || walk_issue;
    mask_we = init_active || wb_write_go;
    if (init_active) begin
      mask_addr = init_set;
    end else if (wb_read_go || wb_write_go) begin
      mask_addr = wb_set;
    end else begin
      mask_addr = tag_addr;
    end
    mask_wdata = init_active ? '0 : {2'b00, wb_row};
  end

  for (genvar w = 0; w < WAYS; w++) begin : g_tag
    slc_ram_64x28 u_tag (
      .clk   (clk),
      .ce    (tag_ce[w]),
      .we    (tag_we[w]),
      .addr  (tag_addr),
      .wdata ({wb_stream, wb_tag}),
      .rdata (tag_rdata[w])
    );
  end

  slc_ram_64x28 u_mask (
    .clk   (clk),
    .ce    (mask_ce),
    .we    (mask_we),
    .addr  (mask_addr),
    .wdata (mask_wdata),
    .rdata (mask_rdata)
  );

  // ==========================================================================
  // Stage 1: camera beat
  // ==========================================================================
  assign camera_enable = init_done && walk_state == WALK_IDLE && !waymask_new;

  // ---- Fill register match -------------------------------------------------
  // Taken one cycle ahead for the beat that will be in stage 1, and held
  // stale for a cycle after a fill register changed its line.
  always_comb begin
    for (int e = 0; e < 4; e++) begin
      head_match[e] = entry_valid[e] && entry_tag[e] == head_addr[GRANULE_ADDR_W-1:SET_W+2]
                   && entry_set[e] == head_addr[SET_W+1:2];
      stay_match[e] = entry_valid[e] && entry_tag[e] == c1_tag && entry_set[e] == c1_set;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      c1_match_stale <= 1'b1;
    end else begin
      c1_match_stale <= alloc_valid || take_valid;
    end
  end

  always_ff @(posedge clk) begin
    c1_match <= issue ? head_match : stay_match;
  end

  assign c1_matched   = |c1_match;
  assign c1_entry     = first_one(c1_match);
  assign c1_mergeable = |(c1_match & ~entry_evict);
  assign entry_room   = !(&entry_valid) || |(entry_valid & ~entry_evict);

  // A beat waits behind a lookup of its own line until that lookup has
  // placed the line in a fill register.
  assign c1_line_busy = (c2_valid && c2_kind == KIND_LOOKUP && c2_tag == c1_tag && c2_set == c1_set)
                     || (c3_valid && c3_kind == KIND_LOOKUP && c3_tag == c1_tag && c3_set == c1_set);

  // ---- Write buffer admission ----------------------------------------------
  // The read that will meet this beat in stage 3 is already in stage 1. A
  // beat enters only if the buffer can hold every camera write in flight
  // that may lose its group. An eviction read that may start now is counted
  // against the write in stage 3.
  logic [2:0] buffer_need;
  logic       c3_may_write;
  logic       c3_may_block;
  logic       c2_may_block;
  logic       c1_may_block;
  logic       evict_possible;

  assign evict_possible = !r3_valid && lines_waiting;
  assign c3_may_write   = c3_valid && c3_kind != KIND_WALK;
  assign c3_may_block   = c3_may_write && ((r3_valid && read_uses_group(r3_whole, r3_half, c3_granule[1])) || evict_possible);
  assign c2_may_block   = c2_valid && c2_kind != KIND_WALK && r2_valid && read_uses_group(r2_whole, r2_half, c2_granule[1]);
  assign c1_may_block   = r1_valid && read_uses_group(r1_whole, r1_half, c1_granule[1]);
  assign buffer_need    = {1'b0, buffer_count} + {2'b00, c3_may_block} + {2'b00, c2_may_block} + {2'b00, c1_may_block};
  assign c1_admit       = buffer_need <= 3'd2;
  assign buffer_ok      = ({1'b0, buffer_count} + {2'b00, c3_may_write} + {2'b00, c2_may_block}) <= 3'd2;

  assign c1_go_merge  = c1_valid && camera_enable && !c1_match_stale && c1_matched && c1_mergeable && !c1_line_busy && c1_admit;
  assign c1_go_lookup = c1_valid && camera_enable && !c1_match_stale && !c1_matched && !c1_line_busy && entry_room && c1_admit && lookup_free;
  assign c1_advance   = (c1_go_merge || c1_go_lookup) && !rewind;

  assign issue = head_valid && (!c1_valid || c1_advance) && !rewind;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      c1_valid <= 1'b0;
    end else if (rewind) begin
      c1_valid <= 1'b0;
    end else if (issue) begin
      c1_valid <= 1'b1;
    end else if (c1_advance) begin
      c1_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (issue) begin
      c1_index   <= head_index;
      c1_tag     <= head_addr[GRANULE_ADDR_W-1:SET_W+2];
      c1_set     <= head_addr[SET_W+1:2];
      c1_granule <= head_addr[1:0];
      c1_stream  <= head_stream;
      c1_forced  <= head_forced;
    end
  end

  // ==========================================================================
  // Stage 2: tag compare, forwarded mask, merge and full test
  // ==========================================================================
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      c2_valid <= 1'b0;
    end else begin
      c2_valid <= c1_advance || walk_issue;
    end
  end

  always_ff @(posedge clk) begin
    if (walk_issue) begin
      c2_kind <= KIND_WALK;
      c2_set  <= walk_set;
    end else begin
      c2_kind <= c1_matched ? KIND_MERGE : KIND_LOOKUP;
      c2_set  <= c1_set;
    end
    c2_index   <= c1_index;
    c2_tag     <= c1_tag;
    c2_granule <= c1_granule;
    c2_stream  <= c1_stream;
    c2_forced  <= c1_forced;
    c2_entry   <= c1_entry;
  end

  always_ff @(posedge clk) begin
    l2_tag     <= r1_valid ? r1_tag : c1_tag;
    l2_set     <= tag_addr;
    l2_granule <= c1_granule;
  end

  slice_lookup u_lookup (
    .tag_row               (tag_rdata),
    .mask_row              (mask_rdata),
    .lookup_tag            (l2_tag),
    .lookup_set            (l2_set),
    .lookup_granule        (l2_granule),
    .entry_valid           (entry_valid),
    .entry_tag             (entry_tag),
    .entry_set             (entry_set),
    .entry_way             (entry_way),
    .entry_stream          (entry_stream),
    .entry_mask            (entry_mask),
    .entry_evict           (entry_evict),
    .entry_pointer_valid   (entry_pointer_valid),
    .entry_pointer         (entry_pointer),
    .request_valid         (held_valid),
    .request_tag           (held_tag),
    .request_set           (held_set),
    .request_way           (held_way),
    .request_stream        (held_stream),
    .request_mask          (held_mask),
    .request_pointer_valid (held_pointer_valid),
    .request_pointer       (held_pointer),
    .wb_valid              (wb_valid),
    .wb_tag                (wb_tag),
    .wb_set                (wb_set),
    .wb_way                (wb_way),
    .wb_stream             (wb_stream),
    .wb_mask               (wb_mask),
    .wb_state              (wb_state),
    .wb_pointer_valid      (wb_pointer_valid),
    .wb_pointer            (wb_pointer),
    .entry_hit             (lookup_entry_hit),
    .view_tag              (view_tag),
    .view_stream           (view_stream),
    .view_mask             (view_mask),
    .view_state            (view_state),
    .view_held             (view_held),
    .view_entry            (view_entry),
    .way_hit               (way_hit),
    .way_full              (way_full),
    .view_pointer          (view_pointer)
  );

  // Pending bits are read here and registered, so stage 3 decides from flops
  assign pending_set = l2_set;

  // ---- Merge in a fill register --------------------------------------------
  // Back-to-back beats of one line: the beat ahead merges at the end of this
  // cycle, so its granule is forwarded into this beat's full test.
  assign c2_camera       = c2_valid && c2_kind != KIND_WALK;
  assign c2_entry_path   = c2_kind == KIND_MERGE;
  assign c2_entry_select = c2_entry;
  assign c2_forward      = c3_valid && c3_kind != KIND_WALK && c3_entry_path && c3_entry == c2_entry_select;
  assign c2_new_mask     = entry_mask[c2_entry_select] | (c2_forward ? c3_granule_bit : '0) | (GRANULES'(1) << c2_granule);

  // ---- Victim classes and hit outcome ---------------------------------------
  // Taken here from the view and the pending bits so that stage 3 only has
  // the round robin left. A beat may write a line it hits when the line is
  // FILLING, or CLEAN with its pending bit clear.
  assign c2_allowed = waymask_q[4*c2_stream +: 4];

  slice_victim u_victim (
    .state      (view_state),
    .held       (view_held),
    .pending    (pending_bits),
    .allowed    (c2_allowed),
    .forced     (c2_forced),
    .candidates (c2_candidates),
    .evict      (c2_evict)
  );

  always_comb begin
    for (int w = 0; w < WAYS; w++) begin
      c2_hit_ok[w] = view_state[w] == STATE_FILLING || (view_state[w] == STATE_CLEAN && !pending_bits[w]);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      r2_valid <= 1'b0;
      r3_valid <= 1'b0;
      r4_valid <= 1'b0;
    end else begin
      r2_valid <= r1_valid;
      r3_valid <= r2_valid;
      r4_valid <= r3_valid;
    end
  end

  always_ff @(posedge clk) begin
    r2_half  <= r1_half;
    r2_whole <= r1_whole;
    r2_index <= reserve_index;

    r3_set      <= l2_set;
    r3_way_hit  <= way_hit;
    r3_way_mask <= view_mask;
    r3_half     <= r2_half;
    r3_whole    <= r2_whole;
    r3_index    <= r2_index;

    r4_hits  <= r3_live_hits;
    r4_half  <= r3_half;
    r4_whole <= r3_whole;
    r4_index <= r3_index;
  end

  // ==========================================================================
  // Stage 3: read data bank operation
  // ==========================================================================
  // A read that saw a CLEAN line in stage 2 while stage 3 gave the way to a
  // new line would read the new line's data, so its hits are dropped and the
  // NoC reads DRAM, which holds the clean copy.
  always_comb begin
    for (int g = 0; g < GRANULES; g++) begin
      granule_hit[g] = |(r3_way_hit & {r3_way_mask[3][g], r3_way_mask[2][g], r3_way_mask[1][g], r3_way_mask[0][g]});
    end
  end

  assign half_hit     = r3_half ? {granule_hit[3:2], 2'b00} : {2'b00, granule_hit[1:0]};
  assign r3_hits      = r3_whole ? granule_hit : half_hit;
  assign r3_way       = first_one(r3_way_hit);
  assign r3_live_hits = r3_hits & ~{GRANULES{replaced_valid && replaced_row == {r3_set, r3_way}}};
  assign read_valid   = r3_valid && |r3_live_hits;
  assign read_row     = {r3_set, r3_way};
  assign read_groups  = r3_whole ? 4'b1111 : (r3_half ? 4'b1100 : 4'b0011);

  assign fill_valid = r4_valid;
  assign fill_whole = r4_whole;
  assign fill_half  = r4_half;
  assign fill_index = r4_index;
  assign fill_hits  = r4_hits;

  // ==========================================================================
  // Stage 3: camera beat outcome
  // ==========================================================================
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      c3_valid <= 1'b0;
    end else begin
      c3_valid <= c2_valid && !(rewind && c2_kind != KIND_WALK);
    end
  end

  always_ff @(posedge clk) begin
    c3_kind        <= c2_kind;
    c3_index       <= c2_index;
    c3_tag         <= c2_tag;
    c3_set         <= c2_set;
    c3_granule     <= c2_granule;
    c3_stream      <= c2_stream;
    c3_entry_seen  <= c2_kind == KIND_LOOKUP && |lookup_entry_hit;
    c3_candidates  <= c2_candidates;
    c3_evict       <= c2_evict;
    c3_hit_any     <= |way_hit;
    c3_hit_ok      <= |(way_hit & c2_hit_ok);
    c3_hit_way     <= first_one(way_hit);
    c3_entry_path  <= c2_entry_path;
    c3_entry       <= c2_entry_select;
    c3_new_mask    <= c2_new_mask;
    c3_new_full    <= &c2_new_mask;
    c3_view_tag    <= view_tag;
    c3_view_stream <= view_stream;
    c3_view_mask   <= view_mask;
    c3_view_state  <= view_state;
    c3_view_held   <= view_held;
    c3_view_entry  <= view_entry;
    c3_way_full    <= way_full;
    c3_pointer     <= view_pointer;
  end

  // A beat in stage 3 during a rewind is younger than the beat replayed
  assign c3_camera      = c3_valid && c3_kind != KIND_WALK;
  assign c3_active      = c3_camera && !rewind;
  assign c3_walk        = c3_valid && c3_kind == KIND_WALK;
  assign c3_granule_bit = GRANULES'(1) << c3_granule;
  assign hit_any        = c3_hit_any;
  assign hit_way        = c3_hit_way;

  // ---- Round robin from the set pointer ------------------------------------
  always_comb begin
    victim_found = |c3_candidates;
    victim_way   = c3_pointer;
    for (int step = WAYS - 1; step >= 0; step--) begin
      if (c3_candidates[c3_pointer + step[1:0]]) begin
        victim_way = c3_pointer + step[1:0];
      end
    end
  end

  // ---- Resources -----------------------------------------------------------
  // A write that may lose its group to the read in stage 3 while the buffer
  // may hold that group is replayed, so that the buffer never holds two
  // granules of one group. group_busy is a registered superset of the
  // buffered groups, taken a cycle early to keep the decision short. An
  // eviction read waits in that case instead, and also while stage 3 may
  // move a fill register to the write-back stage.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      group_busy <= '0;
    end else begin
      group_busy <= group_pending | (c3_camera ? c3_granule_bit : '0);
    end
  end

  assign write_conflict = r3_valid && read_uses_group(r3_whole, r3_half, c3_granule[1]) && group_busy[c3_granule];
  assign bank_free      = !r3_valid && !(c3_camera && (group_busy[c3_granule] || (!c3_entry_path && &entry_valid)));
  assign wb_open        = !wb_valid;
  assign replaceable    = entry_valid & ~entry_evict;
  assign free_entries   = ~entry_valid;

  // A line is forced out only while no other line waits for the staging
  // register and the staging register is empty.
  assign force_ok = !lines_waiting && staging_idle;

  always_comb begin
    for (int i = 0; i < 4; i++) begin
      oldest[i] = replaceable[i];
      for (int j = 0; j < 4; j++) begin
        if (j != i && replaceable[j] && entry_older[j][i]) begin
          oldest[i] = 1'b0;
        end
      end
    end
  end

  assign entry_available = |free_entries || (|oldest && wb_open);
  assign replace         = !(|free_entries);
  assign chosen          = |free_entries ? first_one(free_entries) : first_one(oldest);

  // ---- Outcome of a camera beat --------------------------------------------
  always_comb begin
    need_entry        = 1'b0;
    need_write        = 1'b0;
    do_merge          = 1'b0;
    do_force          = 1'b0;
    replay            = 1'b0;
    new_way           = hit_way;
    new_stream        = c3_stream;
    new_mask          = c3_granule_bit;
    new_full          = 1'b0;
    new_pointer_valid = 1'b0;
    victim_fresh      = 1'b0;

    if (c3_entry_seen) begin
      replay = 1'b1;
    end else if (c3_entry_path) begin
      // Line held in a fill register
      if (entry_valid[c3_entry] && !entry_evict[c3_entry]) begin
        do_merge   = 1'b1;
        need_write = 1'b1;
      end else begin
        replay = 1'b1;
      end
    end else if (hit_any) begin
      // Line in the macros, the write-back stage or the request register
      need_entry = 1'b1;
      need_write = 1'b1;
      replay     = !c3_hit_ok;
      if (c3_view_state[hit_way] == STATE_FILLING) begin
        new_stream = c3_view_stream[hit_way];
        new_mask   = c3_view_mask[hit_way] | c3_granule_bit;
        new_full   = c3_way_full[hit_way];
      end
    end else if (victim_found) begin
      new_way           = victim_way;
      new_pointer_valid = 1'b1;
      if (c3_evict) begin
        // The old line leaves with its mask and the beat retries
        do_force = force_ok;
        replay   = !force_ok;
      end else begin
        need_entry   = 1'b1;
        need_write   = 1'b1;
        victim_fresh = 1'b1;
      end
    end else begin
      replay = 1'b1;
    end

    if (need_entry && !entry_available) begin
      replay = 1'b1;
    end

    if (need_write && write_conflict) begin
      replay = 1'b1;
    end
  end

  assign commit_any  = c3_active && !replay && !do_force;
  assign force_any   = c3_active && do_force;
  assign rewind_self = c3_active && (replay || do_force);

  // ---- Commit --------------------------------------------------------------
  assign commit      = commit_any;
  assign data_index  = c3_index;
  assign write_valid = commit_any;
  assign write_row   = {c3_set, do_merge ? entry_way[c3_entry] : new_way};
  assign write_group = c3_granule;

  assign alloc_valid         = commit_any && need_entry;
  assign alloc_entry         = chosen;
  assign alloc_tag           = c3_tag;
  assign alloc_set           = c3_set;
  assign alloc_way           = new_way;
  assign alloc_stream        = new_stream;
  assign alloc_mask          = new_mask;
  assign alloc_full          = new_full;
  assign alloc_pointer_valid = new_pointer_valid;
  assign alloc_pointer       = victim_way + 2'd1;

  assign merge_valid = commit_any && do_merge;
  assign merge_entry = c3_entry;
  assign merge_mask  = c3_new_mask;
  assign merge_full  = c3_new_full;

  assign wb_replace  = alloc_valid && replace;

  // ---- Forced line ---------------------------------------------------------
  // A line held in a fill register is marked there, any other line goes to
  // the request register. Either one now owns the set's pointer.
  assign beat_force    = force_any;
  assign force_valid   = force_any && c3_view_held[victim_way];
  assign force_entry   = c3_view_entry[victim_way];
  assign force_pointer = victim_way + 2'd1;

  assign choice_valid  = (alloc_valid && new_pointer_valid) || force_any;
  assign choice_set    = c3_set;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      replaced_valid <= 1'b0;
    end else begin
      replaced_valid <= commit_any && victim_fresh;
    end
  end

  always_ff @(posedge clk) begin
    replaced_row <= {c3_set, victim_way};
  end

  // ---- Younger beats -------------------------------------------------------
  // Younger beats are replayed from the FIFO when stage 3 replays or forces a
  // line out, replaces the fill register one of them matched, or changes the
  // set that a younger lookup read in stage 2. They are judged as if stage 3
  // commits, since they are dropped anyway when it does not. The rewind is
  // registered for timing and drops every beat in stages 1 to 3 a cycle later.
  assign changed_entries = (!c3_entry_path && replace) ? oldest : '0;

  assign kill_target    = (c2_camera && c2_entry_path && changed_entries[c2_entry_select])
                       || (c1_valid && c1_matched && changed_entries[c1_entry]);
  assign kill_c2_lookup = c2_camera && c2_kind == KIND_LOOKUP
                       && (c2_set == c3_set || (replace && c2_set == entry_set[chosen]));
  assign rewind_now     = c3_active && (replay || do_force || kill_target || kill_c2_lookup);
  assign rewind_point   = rewind_self ? c3_index : (c2_camera ? c2_index : c1_index);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rewind <= 1'b0;
    end else begin
      rewind <= rewind_now;
    end
  end

  always_ff @(posedge clk) begin
    rewind_index <= rewind_point;
  end

  // ==========================================================================
  // Write-back stage
  // ==========================================================================
  // A line leaving a fill register is written to its tag macro and merged
  // into its mask row by a read and a write of the mask macro. Only this
  // stage writes the macros after reset, so the row cannot change between.
  assign wb_free = !wb_valid;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      wb_valid <= 1'b0;
      wb_phase <= WB_READ;
    end else if (evict_wb_load || wb_replace) begin
      wb_valid <= 1'b1;
      wb_phase <= WB_READ;
    end else if (wb_read_go) begin
      wb_phase <= WB_DATA;
    end else if (wb_valid && wb_phase == WB_DATA) begin
      wb_phase <= WB_WRITE;
    end else if (wb_write_go) begin
      wb_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (evict_wb_load) begin
      wb_tag           <= evict_wb_tag;
      wb_set           <= evict_wb_set;
      wb_way           <= evict_wb_way;
      wb_stream        <= evict_wb_stream;
      wb_mask          <= evict_wb_mask;
      wb_state         <= STATE_CLEAN;
      wb_pointer_valid <= evict_wb_pointer_valid && !(choice_valid && evict_wb_set == choice_set);
      wb_pointer       <= evict_wb_pointer;
    end else if (wb_replace) begin
      wb_tag           <= entry_tag[chosen];
      wb_set           <= entry_set[chosen];
      wb_way           <= entry_way[chosen];
      wb_stream        <= entry_stream[chosen];
      wb_mask          <= entry_mask[chosen];
      wb_state         <= STATE_FILLING;
      wb_pointer_valid <= entry_pointer_valid[chosen] && !(new_pointer_valid && entry_set[chosen] == c3_set);
      wb_pointer       <= entry_pointer[chosen];
    end else if (choice_valid && wb_set == choice_set) begin
      wb_pointer_valid <= 1'b0;
    end

    if (wb_valid && wb_phase == WB_DATA) begin
      wb_row <= wb_row_next;
    end
  end

  // ---- Merged mask row -----------------------------------------------------
  // The way is selected by comparison over constant fields. Yosys turns a
  // part-select write at a variable offset into a part-select with a negative
  // base, which Verilator reads wrongly in the elaborated netlist.
  always_comb begin
    wb_row_next = mask_rdata[25:0];
    for (int w = 0; w < WAYS; w++) begin
      if (wb_way == w[1:0]) begin
        wb_row_next[4*w +: 4]    = wb_mask;
        wb_row_next[16+2*w +: 2] = wb_state;
      end
    end
    if (wb_pointer_valid) begin
      wb_row_next[25:24] = wb_pointer;
    end
  end

  // ==========================================================================
  // Flush walk
  // ==========================================================================
  // Camera beats stop while the walk runs. Every FILLING line is sent out,
  // whatever the new masks allow: any stream may have merged into a line it
  // hit, and the stream kept with the tag is only the one that opened it.
  // Fill registers are marked at once, then each set is looked up and one
  // line is sent out per pass until the set has none left.
  assign walk_issue = walk_state == WALK_SCAN && !walk_busy && lookup_free;

  always_comb begin
    for (int w = 0; w < WAYS; w++) begin
      walk_forced[w] = c3_view_state[w] == STATE_FILLING && !c3_view_held[w];
    end
    for (int e = 0; e < 4; e++) begin
      walk_force[e] = walk_state == WALK_DRAIN && init_done && !c2_valid && !c3_valid
                   && entry_valid[e] && !entry_evict[e];
    end
  end

  assign walk_way     = first_one(walk_forced);
  assign walk_request = c3_walk && |walk_forced && !lines_waiting;

  // The walk ends once every line that it forced out or found FULL has left
  // the staging register, which covers every waiting line since no beat
  // enters while it runs.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      walk_state <= WALK_IDLE;
      walk_set   <= '0;
      walk_busy  <= 1'b0;
      walk_done  <= 1'b0;
    end else begin
      walk_done <= 1'b0;
      if (walk_issue) begin
        walk_busy <= 1'b1;
      end else if (c3_walk) begin
        walk_busy <= 1'b0;
      end

      if (waymask_new) begin
        walk_state <= WALK_DRAIN;
      end else if (walk_state == WALK_DRAIN) begin
        if (init_done && !c2_valid && !c3_valid) begin
          walk_state <= WALK_SCAN;
          walk_set   <= '0;
        end
      end else if (walk_state == WALK_SCAN) begin
        if (c3_walk && !(|walk_forced)) begin
          walk_set <= walk_set + 1'b1;
          if (&walk_set) begin
            walk_state <= WALK_FINISH;
          end
        end
      end else if (walk_state == WALK_FINISH) begin
        if (!lines_waiting && staging_idle && !evict_issue) begin
          walk_state <= WALK_IDLE;
          walk_done  <= 1'b1;
        end
      end
    end
  end

  // ---- Eviction requests ---------------------------------------------------
  always_comb begin
    request_load          = walk_request || (force_any && !c3_view_held[victim_way]);
    request_set           = c3_set;
    request_pointer_valid = !c3_walk;
    request_pointer       = victim_way + 2'd1;
    if (c3_walk) begin
      request_tag    = c3_view_tag[walk_way];
      request_way    = walk_way;
      request_stream = c3_view_stream[walk_way];
      request_mask   = c3_view_mask[walk_way];
    end else begin
      request_tag    = c3_view_tag[victim_way];
      request_way    = victim_way;
      request_stream = c3_view_stream[victim_way];
      request_mask   = c3_view_mask[victim_way];
    end
  end

endmodule
