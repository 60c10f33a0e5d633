// ============================================================================
// slice_fill_regs.sv  Fill registers of the set pipeline
// ============================================================================

module slice_fill_regs
  import slc_pkg::*;
(
  input  logic                           clk,
  input  logic                           rst_n,

  // ---- New line from stage 3 ----
  input  logic                           alloc_valid,
  input  logic [1:0]                     alloc_entry,
  input  logic [TAG_W-1:0]               alloc_tag,
  input  logic [SET_W-1:0]               alloc_set,
  input  logic [1:0]                     alloc_way,
  input  logic [1:0]                     alloc_stream,
  input  logic [GRANULES-1:0]            alloc_mask,
  input  logic                           alloc_full,
  input  logic                           alloc_pointer_valid,
  input  logic [1:0]                     alloc_pointer,

  // ---- Beat merged in stage 3 ----
  input  logic                           merge_valid,
  input  logic [1:0]                     merge_entry,
  input  logic [GRANULES-1:0]            merge_mask,
  input  logic                           merge_full,

  // ---- Line forced out by a victim choice ----
  input  logic                           force_valid,
  input  logic [1:0]                     force_entry,
  input  logic [1:0]                     force_pointer,

  // ---- Victim choice that owns its set's pointer ----
  input  logic                           choice_valid,
  input  logic [SET_W-1:0]               choice_set,

  // ---- Entries leaving ----
  input  logic                           take_valid,
  input  logic [1:0]                     take_entry,

  input  logic [3:0]                     walk_force,

  output logic [3:0]                     entry_valid,
  output logic [3:0][TAG_W-1:0]          entry_tag,
  output logic [3:0][SET_W-1:0]          entry_set,
  output logic [3:0][1:0]                entry_way,
  output logic [3:0][1:0]                entry_stream,
  output logic [3:0][GRANULES-1:0]       entry_mask,
  output logic [3:0]                     entry_evict,
  output logic [3:0]                     entry_pointer_valid,
  output logic [3:0][1:0]                entry_pointer,
  output logic [3:0][3:0]                entry_older,
  output logic [3:0][3:0]                entry_waits_longer
);

  logic [3:0] evict_rise;

  // ---- Control state -------------------------------------------------------
  // entry_evict marks a line waiting for the staging register: full, or
  // forced out by a victim choice or the flush walk.
  always_comb begin
    for (int e = 0; e < 4; e++) begin
      evict_rise[e] = (alloc_valid && alloc_entry == e[1:0] && alloc_full)
                   || (merge_valid && merge_entry == e[1:0] && merge_full)
                   || (force_valid && force_entry == e[1:0])
                   || walk_force[e];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      entry_valid         <= '0;
      entry_evict         <= '0;
      entry_pointer_valid <= '0;
    end else begin
      for (int e = 0; e < 4; e++) begin
        if (alloc_valid && alloc_entry == e[1:0]) begin
          entry_valid[e]         <= 1'b1;
          entry_evict[e]         <= alloc_full;
          entry_pointer_valid[e] <= alloc_pointer_valid;
        end else if (take_valid && take_entry == e[1:0]) begin
          entry_valid[e] <= 1'b0;
          entry_evict[e] <= 1'b0;
        end else begin
          if (evict_rise[e]) begin
            entry_evict[e] <= 1'b1;
          end

          if (force_valid && force_entry == e[1:0]) begin
            entry_pointer_valid[e] <= 1'b1;
          end else if (choice_valid && entry_set[e] == choice_set) begin
            entry_pointer_valid[e] <= 1'b0;
          end
        end
      end
    end
  end

  // ---- Line fields ---------------------------------------------------------
  always_ff @(posedge clk) begin
    for (int e = 0; e < 4; e++) begin
      if (alloc_valid && alloc_entry == e[1:0]) begin
        entry_tag[e]     <= alloc_tag;
        entry_set[e]     <= alloc_set;
        entry_way[e]     <= alloc_way;
        entry_stream[e]  <= alloc_stream;
        entry_mask[e]    <= alloc_mask;
        entry_pointer[e] <= alloc_pointer;
      end else begin
        if (merge_valid && merge_entry == e[1:0]) begin
          entry_mask[e] <= merge_mask;
        end
        if (force_valid && force_entry == e[1:0]) begin
          entry_pointer[e] <= force_pointer;
        end
      end
    end
  end

  // ---- Allocation order ----------------------------------------------------
  // entry_older[i][j] is set when entry i was allocated before entry j
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      for (int i = 0; i < 4; i++) begin
        for (int j = 0; j < 4; j++) begin
          entry_older[i][j] <= i < j;
        end
      end
    end else if (alloc_valid) begin
      for (int i = 0; i < 4; i++) begin
        for (int j = 0; j < 4; j++) begin
          if (i == j) begin
            entry_older[i][j] <= 1'b0;
          end else if (alloc_entry == i[1:0]) begin
            entry_older[i][j] <= 1'b0;
          end else if (alloc_entry == j[1:0]) begin
            entry_older[i][j] <= 1'b1;
          end
        end
      end
    end
  end

  // ---- Order of lines waiting for the staging register ---------------------
  // entry_waits_longer[i][j] is set when line i began to wait before line j.
  // Lines that begin in one cycle (walk) are ordered by entry number.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      entry_waits_longer <= '0;
    end else begin
      for (int i = 0; i < 4; i++) begin
        for (int j = 0; j < 4; j++) begin
          if (i == j) begin
            entry_waits_longer[i][j] <= 1'b0;
          end else if (evict_rise[j] && !entry_evict[j]) begin
            if (evict_rise[i] && !entry_evict[i]) begin
              entry_waits_longer[i][j] <= i < j;
            end else begin
              entry_waits_longer[i][j] <= entry_evict[i];
            end
          end else if (evict_rise[i] && !entry_evict[i]) begin
            entry_waits_longer[i][j] <= 1'b0;
          end
        end
      end
    end
  end

endmodule
