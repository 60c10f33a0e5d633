// ============================================================================
// slice_lookup.sv  Stage 2 view of a set and tag compare
// ============================================================================

module slice_lookup
  import slc_pkg::*;
(
  input  logic [WAYS-1:0][27:0]          tag_row,
  input  logic [27:0]                    mask_row,
  input  logic [TAG_W-1:0]               lookup_tag,
  input  logic [SET_W-1:0]               lookup_set,
  input  logic [1:0]                     lookup_granule,

  input  logic [3:0]                     entry_valid,
  input  logic [3:0][TAG_W-1:0]          entry_tag,
  input  logic [3:0][SET_W-1:0]          entry_set,
  input  logic [3:0][1:0]                entry_way,
  input  logic [3:0][1:0]                entry_stream,
  input  logic [3:0][GRANULES-1:0]       entry_mask,
  input  logic [3:0]                     entry_evict,
  input  logic [3:0]                     entry_pointer_valid,
  input  logic [3:0][1:0]                entry_pointer,

  input  logic                           request_valid,
  input  logic [TAG_W-1:0]               request_tag,
  input  logic [SET_W-1:0]               request_set,
  input  logic [1:0]                     request_way,
  input  logic [1:0]                     request_stream,
  input  logic [GRANULES-1:0]            request_mask,
  input  logic                           request_pointer_valid,
  input  logic [1:0]                     request_pointer,

  input  logic                           wb_valid,
  input  logic [TAG_W-1:0]               wb_tag,
  input  logic [SET_W-1:0]               wb_set,
  input  logic [1:0]                     wb_way,
  input  logic [1:0]                     wb_stream,
  input  logic [GRANULES-1:0]            wb_mask,
  input  logic [1:0]                     wb_state,
  input  logic                           wb_pointer_valid,
  input  logic [1:0]                     wb_pointer,

  output logic [3:0]                     entry_hit,
  output logic [WAYS-1:0][TAG_W-1:0]     view_tag,
  output logic [WAYS-1:0][1:0]           view_stream,
  output logic [WAYS-1:0][GRANULES-1:0]  view_mask,
  output logic [WAYS-1:0][1:0]           view_state,
  output logic [WAYS-1:0]                view_held,
  output logic [WAYS-1:0][1:0]           view_entry,
  output logic [WAYS-1:0]                way_hit,
  output logic [WAYS-1:0]                way_full,
  output logic [1:0]                     view_pointer
);

  localparam logic [1:0] STATE_INVALID = 2'd0;
  localparam logic [1:0] STATE_FILLING = 2'd1;
  localparam logic [1:0] STATE_FULL    = 2'd2;

  logic [3:0]                    entry_same_set;
  logic [3:0]                    entry_same_tag;
  logic [WAYS-1:0][3:0]          entry_select;
  logic                          request_same_set;
  logic                          request_same_tag;
  logic [WAYS-1:0]               request_select;
  logic                          wb_same_set;
  logic                          wb_same_tag;
  logic [WAYS-1:0]               wb_select;
  logic [GRANULES-1:0]           granule_bit;

  logic [WAYS-1:0][TAG_W-1:0]    held_tag;
  logic [WAYS-1:0][1:0]          held_stream;
  logic [WAYS-1:0][GRANULES-1:0] held_mask;
  logic [WAYS-1:0]               held_evict;
  logic [WAYS-1:0]               held_hit;
  logic [WAYS-1:0]               macro_hit;
  logic [WAYS-1:0][GRANULES-1:0] macro_mask;
  logic [WAYS-1:0][1:0]          macro_state;

  // ---- Matches against held lines ------------------------------------------
  // Only registers feed this group, so it settles while the macros are read.
  always_comb begin
    for (int e = 0; e < 4; e++) begin
      entry_same_set[e] = entry_valid[e] && entry_set[e] == lookup_set;
      entry_same_tag[e] = entry_tag[e] == lookup_tag;
      entry_hit[e]      = entry_same_set[e] && entry_same_tag[e];
    end
    request_same_set = request_valid && request_set == lookup_set;
    request_same_tag = request_tag == lookup_tag;
    wb_same_set      = wb_valid && wb_set == lookup_set;
    wb_same_tag      = wb_tag == lookup_tag;
    for (int w = 0; w < WAYS; w++) begin
      for (int e = 0; e < 4; e++) begin
        entry_select[w][e] = entry_same_set[e] && entry_way[e] == w[1:0];
      end
      request_select[w] = request_same_set && request_way == w[1:0];
      wb_select[w]      = wb_same_set && wb_way == w[1:0];
    end
  end

  // ---- Fields of ways held in fill registers -------------------------------
  // A row is held by one fill register at most, so the fields are OR-ed.
  always_comb begin
    for (int w = 0; w < WAYS; w++) begin
      view_held[w]   = |entry_select[w];
      view_entry[w]  = {entry_select[w][3] | entry_select[w][2], entry_select[w][3] | entry_select[w][1]};
      held_tag[w]    = '0;
      held_stream[w] = '0;
      held_mask[w]   = '0;
      held_evict[w]  = 1'b0;
      held_hit[w]    = 1'b0;
      for (int e = 0; e < 4; e++) begin
        held_tag[w]    = held_tag[w]    | (entry_select[w][e] ? entry_tag[e]    : '0);
        held_stream[w] = held_stream[w] | (entry_select[w][e] ? entry_stream[e] : '0);
        held_mask[w]   = held_mask[w]   | (entry_select[w][e] ? entry_mask[e]   : '0);
        held_evict[w]  = held_evict[w]  | (entry_select[w][e] && entry_evict[e]);
        held_hit[w]    = held_hit[w]    | (entry_select[w][e] && entry_same_tag[e]);
      end
    end
  end

  // ---- Macro fields --------------------------------------------------------
  assign granule_bit = GRANULES'(1) << lookup_granule;

  always_comb begin
    for (int w = 0; w < WAYS; w++) begin
      macro_mask[w]  = mask_row[4*w +: 4];
      macro_state[w] = mask_row[16 + 2*w +: 2];
      macro_hit[w]   = tag_row[w][TAG_W-1:0] == lookup_tag && macro_state[w] != STATE_INVALID;
    end
  end

  // ---- Stage 2 view --------------------------------------------------------
  // A line waiting in the eviction request register is shown as FULL, then
  // a fill register, then the write-back stage, then the macros.
  always_comb begin
    for (int w = 0; w < WAYS; w++) begin
      if (request_select[w]) begin
        view_tag[w]    = request_tag;
        view_stream[w] = request_stream;
        view_mask[w]   = request_mask;
        view_state[w]  = STATE_FULL;
        way_hit[w]     = request_same_tag;
      end else if (view_held[w]) begin
        view_tag[w]    = held_tag[w];
        view_stream[w] = held_stream[w];
        view_mask[w]   = held_mask[w];
        view_state[w]  = held_evict[w] ? STATE_FULL : STATE_FILLING;
        way_hit[w]     = held_hit[w];
      end else if (wb_select[w]) begin
        view_tag[w]    = wb_tag;
        view_stream[w] = wb_stream;
        view_mask[w]   = wb_mask;
        view_state[w]  = wb_state;
        way_hit[w]     = wb_same_tag;
      end else begin
        view_tag[w]    = tag_row[w][TAG_W-1:0];
        view_stream[w] = tag_row[w][27:26];
        view_mask[w]   = macro_mask[w];
        view_state[w]  = macro_state[w];
        way_hit[w]     = macro_hit[w];
      end
      way_full[w] = &(view_mask[w] | granule_bit);
    end
  end

  // ---- Victim pointer ------------------------------------------------------
  // At most one held copy of a set owns its pointer
  always_comb begin
    view_pointer = mask_row[25:24];
    if (wb_same_set && wb_pointer_valid) begin
      view_pointer = wb_pointer;
    end
    for (int e = 0; e < 4; e++) begin
      if (entry_same_set[e] && entry_pointer_valid[e]) begin
        view_pointer = entry_pointer[e];
      end
    end
    if (request_same_set && request_pointer_valid) begin
      view_pointer = request_pointer;
    end
  end

endmodule
