// ============================================================================
// slc_slice.sv  Bayberry-SLC slice: 16 KB, four ways, 64 sets
// ============================================================================

module slc_slice
  import slc_pkg::*;
(
  input  logic                      clk,
  input  logic                      rst_n,
  input  logic                      wr_valid,
  input  logic [GRANULE_ADDR_W-1:0] wr_addr,
  input  logic [GRANULE_W-1:0]      wr_data,
  input  logic [1:0]                wr_stream,
  input  logic [BURST_TAG_W-1:0]    wr_tag,
  output logic                      wr_credit,
  output logic                      wr_done,
  output logic [BURST_TAG_W-1:0]    wr_done_tag,
  input  logic                      rd_valid,
  input  logic [LINE_ADDR_W:0]      rd_addr,
  input  logic                      rd_whole,
  input  logic                      ret_credit,
  output logic                      ret_valid,
  output logic [BEAT_W-1:0]         ret_data,
  output logic [1:0]                ret_miss,
  output logic                      evict_valid,
  output logic [LINE_ADDR_W-1:0]    evict_addr,
  output logic [GRANULES-1:0]       evict_mask,
  output logic [1:0]                evict_stream,
  output logic [1:0]                evict_way,
  output logic [BEAT_W-1:0]         evict_data,
  input  logic                      evict_take,
  input  logic                      evict_done,
  input  logic [SET_W+1:0]          evict_done_row,
  input  logic [4*STREAMS-1:0]      waymask,
  input  logic                      waymask_load,
  output logic                      walk_done,
  output logic                      init_done,
  input  logic                      scan_en,
  input  logic [3:0]                scan_in,
  output logic [3:0]                scan_out
);

  localparam int INDEX_W = $clog2(RETURN_DEPTH);
  localparam int SLOT_W  = $clog2(2 * WR_FIFO_DEPTH);

  logic                      reset_n;

  // ---- Camera FIFO ---------------------------------------------------------
  logic                      head_valid;
  logic [SLOT_W-1:0]         head_index;
  logic [GRANULE_ADDR_W-1:0] head_addr;
  logic [1:0]                head_stream;
  logic                      head_forced;
  logic                      issue;
  logic                      rewind;
  logic [SLOT_W-1:0]         rewind_index;
  logic                      commit;
  logic [SLOT_W-1:0]         data_index;
  logic                      beat_force;
  logic [GRANULE_W-1:0]      write_data;

  // ---- Fill registers ------------------------------------------------------
  logic                      alloc_valid;
  logic [1:0]                alloc_entry;
  logic [TAG_W-1:0]          alloc_tag;
  logic [SET_W-1:0]          alloc_set;
  logic [1:0]                alloc_way;
  logic [1:0]                alloc_stream;
  logic [GRANULES-1:0]       alloc_mask;
  logic                      alloc_full;
  logic                      alloc_pointer_valid;
  logic [1:0]                alloc_pointer;
  logic                      merge_valid;
  logic [1:0]                merge_entry;
  logic [GRANULES-1:0]       merge_mask;
  logic                      merge_full;
  logic                      force_valid;
  logic [1:0]                force_entry;
  logic [1:0]                force_pointer;
  logic                      choice_valid;
  logic [SET_W-1:0]          choice_set;
  logic                      take_valid;
  logic [1:0]                take_entry;
  logic [3:0]                walk_force;

  logic [3:0]                entry_valid;
  logic [3:0][TAG_W-1:0]     entry_tag;
  logic [3:0][SET_W-1:0]     entry_set;
  logic [3:0][1:0]           entry_way;
  logic [3:0][1:0]           entry_stream;
  logic [3:0][GRANULES-1:0]  entry_mask;
  logic [3:0]                entry_evict;
  logic [3:0]                entry_pointer_valid;
  logic [3:0][1:0]           entry_pointer;
  logic [3:0][3:0]           entry_older;
  logic [3:0][3:0]           entry_waits_longer;

  // ---- Pending bits --------------------------------------------------------
  logic [SET_W-1:0]          pending_set;
  logic [WAYS-1:0]           pending_bits;

  // ---- Eviction ------------------------------------------------------------
  logic                      request_load;
  logic [TAG_W-1:0]          request_tag;
  logic [SET_W-1:0]          request_set;
  logic [1:0]                request_way;
  logic [1:0]                request_stream;
  logic [GRANULES-1:0]       request_mask;
  logic                      request_pointer_valid;
  logic [1:0]                request_pointer;
  logic                      held_valid;
  logic [TAG_W-1:0]          held_tag;
  logic [SET_W-1:0]          held_set;
  logic [1:0]                held_way;
  logic [1:0]                held_stream;
  logic [GRANULES-1:0]       held_mask;
  logic                      held_pointer_valid;
  logic [1:0]                held_pointer;
  logic                      lines_waiting;
  logic                      staging_idle;
  logic                      evict_issue;
  logic [SET_W+1:0]          evict_row;
  logic                      evict_wb_load;
  logic [TAG_W-1:0]          evict_wb_tag;
  logic [SET_W-1:0]          evict_wb_set;
  logic [1:0]                evict_wb_way;
  logic [1:0]                evict_wb_stream;
  logic [GRANULES-1:0]       evict_wb_mask;
  logic                      evict_wb_pointer_valid;
  logic [1:0]                evict_wb_pointer;
  logic                      taken_valid;
  logic [SET_W+1:0]          taken_row;
  logic                      bank_free;
  logic                      buffer_ok;
  logic                      wb_free;

  // ---- Data banks and return -----------------------------------------------
  logic                      read_valid;
  logic [SET_W+1:0]          read_row;
  logic [GRANULES-1:0]       read_groups;
  logic                      write_valid;
  logic [SET_W+1:0]          write_row;
  logic [1:0]                write_group;
  logic [GRANULES-1:0]       group_pending;
  logic [1:0]                buffer_count;
  logic [GRANULES*GRANULE_W-1:0] read_data;

  logic                      reserve_valid;
  logic                      reserve_whole;
  logic [INDEX_W-1:0]        reserve_index;
  logic                      fill_valid;
  logic                      fill_whole;
  logic                      fill_half;
  logic [INDEX_W-1:0]        fill_index;
  logic [GRANULES-1:0]       fill_hits;

  // Chains are stitched by the flow
  assign scan_out = 4'b0000;

  // ---- Reset register ------------------------------------------------------
  always_ff @(posedge clk) begin
    reset_n <= rst_n;
  end

  slice_wr_fifo u_wr_fifo (
    .clk          (clk),
    .rst_n        (reset_n),
    .wr_valid     (wr_valid),
    .wr_addr      (wr_addr),
    .wr_data      (wr_data),
    .wr_stream    (wr_stream),
    .wr_tag       (wr_tag),
    .wr_credit    (wr_credit),
    .wr_done      (wr_done),
    .wr_done_tag  (wr_done_tag),
    .issue        (issue),
    .rewind       (rewind),
    .rewind_index (rewind_index),
    .head_valid   (head_valid),
    .head_index   (head_index),
    .head_addr    (head_addr),
    .head_stream  (head_stream),
    .head_forced  (head_forced),
    .force_valid  (beat_force),
    .force_index  (data_index),
    .commit       (commit),
    .data_index   (data_index),
    .data         (write_data)
  );

  slice_set_pipe u_set_pipe (
    .clk                    (clk),
    .rst_n                  (reset_n),
    .rd_valid               (rd_valid),
    .rd_addr                (rd_addr),
    .rd_whole               (rd_whole),
    .waymask                (waymask),
    .waymask_load           (waymask_load),
    .walk_done              (walk_done),
    .init_done              (init_done),
    .head_valid             (head_valid),
    .head_index             (head_index),
    .head_addr              (head_addr),
    .head_stream            (head_stream),
    .head_forced            (head_forced),
    .issue                  (issue),
    .rewind                 (rewind),
    .rewind_index           (rewind_index),
    .commit                 (commit),
    .data_index             (data_index),
    .beat_force             (beat_force),
    .entry_valid            (entry_valid),
    .entry_tag              (entry_tag),
    .entry_set              (entry_set),
    .entry_way              (entry_way),
    .entry_stream           (entry_stream),
    .entry_mask             (entry_mask),
    .entry_evict            (entry_evict),
    .entry_pointer_valid    (entry_pointer_valid),
    .entry_pointer          (entry_pointer),
    .entry_older            (entry_older),
    .alloc_valid            (alloc_valid),
    .alloc_entry            (alloc_entry),
    .alloc_tag              (alloc_tag),
    .alloc_set              (alloc_set),
    .alloc_way              (alloc_way),
    .alloc_stream           (alloc_stream),
    .alloc_mask             (alloc_mask),
    .alloc_full             (alloc_full),
    .alloc_pointer_valid    (alloc_pointer_valid),
    .alloc_pointer          (alloc_pointer),
    .merge_valid            (merge_valid),
    .merge_entry            (merge_entry),
    .merge_mask             (merge_mask),
    .merge_full             (merge_full),
    .force_valid            (force_valid),
    .force_entry            (force_entry),
    .force_pointer          (force_pointer),
    .choice_valid           (choice_valid),
    .choice_set             (choice_set),
    .walk_force             (walk_force),
    .pending_set            (pending_set),
    .pending_bits           (pending_bits),
    .request_load           (request_load),
    .request_tag            (request_tag),
    .request_set            (request_set),
    .request_way            (request_way),
    .request_stream         (request_stream),
    .request_mask           (request_mask),
    .request_pointer_valid  (request_pointer_valid),
    .request_pointer        (request_pointer),
    .held_valid             (held_valid),
    .held_tag               (held_tag),
    .held_set               (held_set),
    .held_way               (held_way),
    .held_stream            (held_stream),
    .held_mask              (held_mask),
    .held_pointer_valid     (held_pointer_valid),
    .held_pointer           (held_pointer),
    .lines_waiting          (lines_waiting),
    .staging_idle           (staging_idle),
    .evict_issue            (evict_issue),
    .take_valid             (take_valid),
    .evict_wb_load          (evict_wb_load),
    .evict_wb_tag           (evict_wb_tag),
    .evict_wb_set           (evict_wb_set),
    .evict_wb_way           (evict_wb_way),
    .evict_wb_stream        (evict_wb_stream),
    .evict_wb_mask          (evict_wb_mask),
    .evict_wb_pointer_valid (evict_wb_pointer_valid),
    .evict_wb_pointer       (evict_wb_pointer),
    .bank_free              (bank_free),
    .buffer_ok              (buffer_ok),
    .wb_free                (wb_free),
    .read_valid             (read_valid),
    .read_row               (read_row),
    .read_groups            (read_groups),
    .write_valid            (write_valid),
    .write_row              (write_row),
    .write_group            (write_group),
    .group_pending          (group_pending),
    .buffer_count           (buffer_count),
    .reserve_valid          (reserve_valid),
    .reserve_whole          (reserve_whole),
    .reserve_index          (reserve_index),
    .fill_valid             (fill_valid),
    .fill_whole             (fill_whole),
    .fill_half              (fill_half),
    .fill_index             (fill_index),
    .fill_hits              (fill_hits)
  );

  slice_fill_regs u_fill_regs (
    .clk                 (clk),
    .rst_n               (reset_n),
    .alloc_valid         (alloc_valid),
    .alloc_entry         (alloc_entry),
    .alloc_tag           (alloc_tag),
    .alloc_set           (alloc_set),
    .alloc_way           (alloc_way),
    .alloc_stream        (alloc_stream),
    .alloc_mask          (alloc_mask),
    .alloc_full          (alloc_full),
    .alloc_pointer_valid (alloc_pointer_valid),
    .alloc_pointer       (alloc_pointer),
    .merge_valid         (merge_valid),
    .merge_entry         (merge_entry),
    .merge_mask          (merge_mask),
    .merge_full          (merge_full),
    .force_valid         (force_valid),
    .force_entry         (force_entry),
    .force_pointer       (force_pointer),
    .choice_valid        (choice_valid),
    .choice_set          (choice_set),
    .take_valid          (take_valid),
    .take_entry          (take_entry),
    .walk_force          (walk_force),
    .entry_valid         (entry_valid),
    .entry_tag           (entry_tag),
    .entry_set           (entry_set),
    .entry_way           (entry_way),
    .entry_stream        (entry_stream),
    .entry_mask          (entry_mask),
    .entry_evict         (entry_evict),
    .entry_pointer_valid (entry_pointer_valid),
    .entry_pointer       (entry_pointer),
    .entry_older         (entry_older),
    .entry_waits_longer  (entry_waits_longer)
  );

  slice_pending u_pending (
    .clk            (clk),
    .rst_n          (reset_n),
    .set_valid      (taken_valid),
    .set_row        (taken_row),
    .evict_done     (evict_done),
    .evict_done_row (evict_done_row),
    .lookup_set     (pending_set),
    .lookup_pending (pending_bits)
  );

  slice_evict u_evict (
    .clk                   (clk),
    .rst_n                 (reset_n),
    .scan_en               (scan_en),
    .entry_valid           (entry_valid),
    .entry_evict           (entry_evict),
    .entry_waits_longer    (entry_waits_longer),
    .entry_tag             (entry_tag),
    .entry_set             (entry_set),
    .entry_way             (entry_way),
    .entry_stream          (entry_stream),
    .entry_mask            (entry_mask),
    .entry_pointer_valid   (entry_pointer_valid),
    .entry_pointer         (entry_pointer),
    .request_load          (request_load),
    .request_tag           (request_tag),
    .request_set           (request_set),
    .request_way           (request_way),
    .request_stream        (request_stream),
    .request_mask          (request_mask),
    .request_pointer_valid (request_pointer_valid),
    .request_pointer       (request_pointer),
    .choice_valid          (choice_valid),
    .choice_set            (choice_set),
    .held_valid            (held_valid),
    .held_tag              (held_tag),
    .held_set              (held_set),
    .held_way              (held_way),
    .held_stream           (held_stream),
    .held_mask             (held_mask),
    .held_pointer_valid    (held_pointer_valid),
    .held_pointer          (held_pointer),
    .lines_waiting         (lines_waiting),
    .staging_idle          (staging_idle),
    .bank_free             (bank_free),
    .buffer_ok             (buffer_ok),
    .wb_free               (wb_free),
    .issue                 (evict_issue),
    .issue_row             (evict_row),
    .read_data             (read_data),
    .take_valid            (take_valid),
    .take_entry            (take_entry),
    .wb_load               (evict_wb_load),
    .wb_tag                (evict_wb_tag),
    .wb_set                (evict_wb_set),
    .wb_way                (evict_wb_way),
    .wb_stream             (evict_wb_stream),
    .wb_mask               (evict_wb_mask),
    .wb_pointer_valid      (evict_wb_pointer_valid),
    .wb_pointer            (evict_wb_pointer),
    .taken_valid           (taken_valid),
    .taken_row             (taken_row),
    .evict_valid           (evict_valid),
    .evict_addr            (evict_addr),
    .evict_mask            (evict_mask),
    .evict_stream          (evict_stream),
    .evict_way             (evict_way),
    .evict_data            (evict_data),
    .evict_take            (evict_take)
  );

  slice_data_banks u_data_banks (
    .clk           (clk),
    .rst_n         (reset_n),
    .scan_en       (scan_en),
    .read_valid    (read_valid),
    .read_row      (read_row),
    .read_groups   (read_groups),
    .evict_valid   (evict_issue),
    .evict_row     (evict_row),
    .write_valid   (write_valid),
    .write_row     (write_row),
    .write_group   (write_group),
    .write_data    (write_data),
    .group_pending (group_pending),
    .buffer_count  (buffer_count),
    .read_data     (read_data)
  );

  slice_return u_return (
    .clk           (clk),
    .rst_n         (reset_n),
    .scan_en       (scan_en),
    .reserve_valid (reserve_valid),
    .reserve_whole (reserve_whole),
    .reserve_index (reserve_index),
    .fill_valid    (fill_valid),
    .fill_whole    (fill_whole),
    .fill_half     (fill_half),
    .fill_index    (fill_index),
    .fill_hits     (fill_hits),
    .fill_data     (read_data),
    .ret_credit    (ret_credit),
    .ret_valid     (ret_valid),
    .ret_data      (ret_data),
    .ret_miss      (ret_miss)
  );

endmodule
