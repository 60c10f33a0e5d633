// ============================================================================
// slice_evict.sv  Eviction requests, staging register and take protocol
// ============================================================================

module slice_evict
  import slc_pkg::*;
(
  input  logic                           clk,
  input  logic                           rst_n,
  input  logic                           scan_en,

  // ---- Fill registers ----
  input  logic [3:0]                     entry_valid,
  input  logic [3:0]                     entry_evict,
  input  logic [3:0][3:0]                entry_waits_longer,
  input  logic [3:0][TAG_W-1:0]          entry_tag,
  input  logic [3:0][SET_W-1:0]          entry_set,
  input  logic [3:0][1:0]                entry_way,
  input  logic [3:0][1:0]                entry_stream,
  input  logic [3:0][GRANULES-1:0]       entry_mask,
  input  logic [3:0]                     entry_pointer_valid,
  input  logic [3:0][1:0]                entry_pointer,

  // ---- Lines that no fill register holds ----
  input  logic                           request_load,
  input  logic [TAG_W-1:0]               request_tag,
  input  logic [SET_W-1:0]               request_set,
  input  logic [1:0]                     request_way,
  input  logic [1:0]                     request_stream,
  input  logic [GRANULES-1:0]            request_mask,
  input  logic                           request_pointer_valid,
  input  logic [1:0]                     request_pointer,
  input  logic                           choice_valid,
  input  logic [SET_W-1:0]               choice_set,
  output logic                           held_valid,
  output logic [TAG_W-1:0]               held_tag,
  output logic [SET_W-1:0]               held_set,
  output logic [1:0]                     held_way,
  output logic [1:0]                     held_stream,
  output logic [GRANULES-1:0]            held_mask,
  output logic                           held_pointer_valid,
  output logic [1:0]                     held_pointer,
  output logic                           lines_waiting,
  output logic                           staging_idle,

  // ---- Bank and write-back slots ----
  input  logic                           bank_free,
  input  logic                           buffer_ok,
  input  logic                           wb_free,
  output logic                           issue,
  output logic [SET_W+1:0]               issue_row,
  input  logic [GRANULES*GRANULE_W-1:0]  read_data,

  output logic                           take_valid,
  output logic [1:0]                     take_entry,
  output logic                           wb_load,
  output logic [TAG_W-1:0]               wb_tag,
  output logic [SET_W-1:0]               wb_set,
  output logic [1:0]                     wb_way,
  output logic [1:0]                     wb_stream,
  output logic [GRANULES-1:0]            wb_mask,
  output logic                           wb_pointer_valid,
  output logic [1:0]                     wb_pointer,
  output logic                           taken_valid,
  output logic [SET_W+1:0]               taken_row,

  // ---- Slice ports ----
  output logic                           evict_valid,
  output logic [LINE_ADDR_W-1:0]         evict_addr,
  output logic [GRANULES-1:0]            evict_mask,
  output logic [1:0]                     evict_stream,
  output logic [1:0]                     evict_way,
  output logic [BEAT_W-1:0]              evict_data,
  input  logic                           evict_take
);

  logic                      take_in;
  logic                      fetch;
  logic                      second_beat;
  logic                      staging_free;
  logic                      request_ready;
  logic [3:0]                entry_waiting;
  logic [3:0]                entry_first;
  logic                      entry_ready;
  logic                      pick_request;

  logic [TAG_W-1:0]          pick_tag;
  logic [SET_W-1:0]          pick_set;
  logic [1:0]                pick_way;
  logic [1:0]                pick_stream;
  logic [GRANULES-1:0]       pick_mask;

  logic                      low_clock;
  logic                      high_clock;
  logic                      header_clock;
  logic [BEAT_W-1:0]         high_beat;

  // ---- Request register ----------------------------------------------------
  // Holds a line forced out by a victim choice or the flush walk until its
  // data has been read into the staging register. Stage 2 sees it as FULL.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      held_valid         <= 1'b0;
      held_pointer_valid <= 1'b0;
    end else if (request_load) begin
      held_valid         <= 1'b1;
      held_pointer_valid <= request_pointer_valid;
    end else begin
      if (issue && pick_request) begin
        held_valid <= 1'b0;
      end
      if (choice_valid && held_set == choice_set) begin
        held_pointer_valid <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (request_load) begin
      held_tag     <= request_tag;
      held_set     <= request_set;
      held_way     <= request_way;
      held_stream  <= request_stream;
      held_mask    <= request_mask;
      held_pointer <= request_pointer;
    end
  end

  // ---- Choice of the next line ---------------------------------------------
  // Lines go to the staging register in the order in which they began to
  // wait. A request is loaded only while no fill register line waits.
  // The staging register can start a read while the top takes the line it
  // holds, because beat 1 has moved down by the time the new data lands.
  assign staging_free  = !fetch && (!evict_valid || take_in);
  assign request_ready = held_valid && wb_free;
  assign entry_waiting = entry_valid & entry_evict;
  assign lines_waiting = held_valid || |entry_waiting;

  always_comb begin
    for (int e = 0; e < 4; e++) begin
      entry_first[e] = entry_waiting[e];
      for (int other = 0; other < 4; other++) begin
        if (other != e && entry_waiting[other] && entry_waits_longer[other][e]) begin
          entry_first[e] = 1'b0;
        end
      end
    end
  end

  always_comb begin
    take_entry = '0;
    for (int e = 3; e >= 0; e--) begin
      if (entry_first[e]) begin
        take_entry = e[1:0];
      end
    end
  end

  assign entry_ready  = |entry_waiting && wb_free;
  assign pick_request = held_valid;
  assign issue        = staging_free && bank_free && buffer_ok && (request_ready || (!held_valid && entry_ready));
  assign take_valid   = issue && !pick_request;

  always_comb begin
    if (pick_request) begin
      pick_tag    = held_tag;
      pick_set    = held_set;
      pick_way    = held_way;
      pick_stream = held_stream;
      pick_mask   = held_mask;
    end else begin
      pick_tag    = entry_tag[take_entry];
      pick_set    = entry_set[take_entry];
      pick_way    = entry_way[take_entry];
      pick_stream = entry_stream[take_entry];
      pick_mask   = entry_mask[take_entry];
    end
  end

  assign issue_row = {pick_set, pick_way};

  // ---- Line state after the read -------------------------------------------
  // The line is written back CLEAN and pending when its read is issued, not
  // at e3. Nothing outside can tell the two apart, because DRAM is written
  // only after e3. The pending bit is set from the header a cycle later and
  // forwarded to stage 2 in that cycle.
  assign wb_load          = issue;
  assign wb_tag           = pick_tag;
  assign wb_set           = pick_set;
  assign wb_way           = pick_way;
  assign wb_stream        = pick_stream;
  assign wb_mask          = pick_mask;
  assign wb_pointer_valid = pick_request ? held_pointer_valid : entry_pointer_valid[take_entry];
  assign wb_pointer       = pick_request ? held_pointer : entry_pointer[take_entry];

  assign taken_valid = fetch;
  assign taken_row   = {evict_addr[SET_W-1:0], evict_way};

  // ---- Take protocol -------------------------------------------------------
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      take_in     <= 1'b0;
      fetch       <= 1'b0;
      evict_valid <= 1'b0;
      second_beat <= 1'b0;
    end else begin
      take_in     <= evict_take;
      fetch       <= issue;
      second_beat <= take_in;
      if (fetch) begin
        evict_valid <= 1'b1;
      end else if (take_in) begin
        evict_valid <= 1'b0;
      end
    end
  end

  assign staging_idle = !fetch && !evict_valid && !second_beat;
  // ---- Staging register ----------------------------------------------------
  slc_clock_gate u_header_gate (
    .clk         (clk),
    .enable      (issue),
    .test_enable (scan_en),
    .gclk        (header_clock)
  );

  always_ff @(posedge header_clock) begin
    evict_addr   <= {pick_tag, pick_set};
    evict_mask   <= pick_mask;
    evict_stream <= pick_stream;
    evict_way    <= pick_way;
  end

  slc_clock_gate u_low_gate (
    .clk         (clk),
    .enable      (fetch || take_in),
    .test_enable (scan_en),
    .gclk        (low_clock)
  );

  slc_clock_gate u_high_gate (
    .clk         (clk),
    .enable      (fetch),
    .test_enable (scan_en),
    .gclk        (high_clock)
  );

  always_ff @(posedge low_clock) begin
    evict_data <= fetch ? read_data[BEAT_W-1:0] : high_beat;
  end

  always_ff @(posedge high_clock) begin
    high_beat <= read_data[2*BEAT_W-1:BEAT_W];
  end

endmodule
