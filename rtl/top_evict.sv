// ============================================================================
// top_evict.sv  Eviction queue and DRAM write port
// ============================================================================

module top_evict
  import slc_pkg::*;
(
  input  logic                                clk,
  input  logic                                rst_n,
  input  logic                                port_rst_n,
  input  logic                                scan_en,

  input  logic [SLICES-1:0]                   evict_valid,
  input  logic [SLICES-1:0][LINE_ADDR_W-1:0]  evict_addr,
  input  logic [SLICES-1:0][GRANULES-1:0]     evict_mask,
  input  logic [SLICES-1:0][1:0]              evict_way,
  input  logic [SLICES-1:0][BEAT_W-1:0]       evict_data,
  output logic [SLICES-1:0]                   evict_take,
  output logic [SLICES-1:0]                   evict_done,
  output logic [SLICES-1:0][SET_W+1:0]        evict_done_row,

  output logic                                dram_awvalid,
  input  logic                                dram_awready,
  output logic [3:0]                          dram_awid,
  output logic [ADDR_W-1:0]                   dram_awaddr,
  output logic [7:0]                          dram_awlen,
  output logic [2:0]                          dram_awsize,
  output logic [1:0]                          dram_awburst,
  output logic                                dram_wvalid,
  input  logic                                dram_wready,
  output logic [BEAT_W-1:0]                   dram_wdata,
  output logic [BEAT_W/8-1:0]                 dram_wstrb,
  output logic                                dram_wlast,
  input  logic                                dram_bvalid,
  output logic                                dram_bready,
  input  logic [1:0]                          dram_bslice,
  input  logic [1:0]                          dram_bresp,

  input  logic                                transfer_active,
  input  logic                                drain_snapshot,
  output logic                                drain_pending,
  output logic                                dram_error
);

  localparam int QUEUE_DEPTH = 64;
  localparam int ROW_W       = 6;
  localparam int HEADER_W    = LINE_ADDR_W + GRANULES + 2 + 2;
  localparam int OUT_DEPTH   = 8;
  localparam int COUNT_W     = 7;

  logic                                  write_phase;
  logic [SLICES-1:0]                     take_allowed;
  logic [SLICES-1:0]                     take_grant;
  logic                                  take_any;
  logic [1:0]                            take_winner;
  logic [1:0]                            take_pointer;
  logic [ROW_W-1:0]                      take_row;
  logic [COUNT_W-1:0]                    queue_used;
  logic                                  stage1_valid;
  logic [1:0]                            stage1_slice;
  logic [ROW_W-1:0]                      stage1_row;
  logic                                  stage2_valid;
  logic [1:0]                            stage2_slice;
  logic [ROW_W-1:0]                      stage2_row;
  logic                                  stage3_valid;
  logic [1:0]                            stage3_slice;
  logic [ROW_W-1:0]                      stage3_row;
  logic [HEADER_W-1:0]                   header_in;
  logic [HEADER_W-1:0]                   header_stage;
  logic [QUEUE_DEPTH-1:0][HEADER_W-1:0]  header;
  logic [COUNT_W-1:0]                    aw_pending;
  logic [ROW_W-1:0]                      aw_row;
  logic                                  next_load;
  logic                                  next_valid;
  logic [LINE_ADDR_W-1:0]                aw_line;
  logic [1:0]                            aw_slice;
  logic [1:0]                            aw_way;
  logic                                  aw_load;
  logic                                  aw_taken;
  logic                                  aw_valid;
  logic                                  aw_accepted;
  logic                                  line_freed;
  logic [COUNT_W-1:0]                    w_pending_hold;
  logic [3:0]                            aw_id;
  logic [ADDR_W-1:0]                     aw_addr;
  logic [COUNT_W-1:0]                    w_pending;
  logic [ROW_W-1:0]                      read_row;
  logic                                  read_issue;
  logic                                  read_data_valid;
  logic [BEAT_W-1:0]                     ram0_rdata;
  logic [BEAT_W-1:0]                     ram1_rdata;
  logic                                  line_load;
  logic                                  line_may_load;
  logic                                  line_valid;
  logic                                  line_beat;
  logic                                  line_gclk;
  logic [BEAT_W-1:0]                     line_beat0;
  logic [BEAT_W-1:0]                     line_beat1;
  logic [GRANULES-1:0]                   line_mask;
  logic                                  w_handshake;
  logic [SLICES-1:0][OUT_DEPTH-1:0][SET_W+1:0] out_row;
  logic [SLICES-1:0][2:0]                out_write_ptr;
  logic [SLICES-1:0][2:0]                out_read_ptr;
  logic [SLICES-1:0][3:0]                out_count;
  logic                                  b_valid;
  logic [1:0]                            b_slice;
  logic [1:0]                            b_resp;
  logic [SLICES-1:0]                     b_slice_hit;
  logic [SLICES-1:0][COUNT_W-1:0]        in_flight;
  logic [SLICES-1:0][COUNT_W-1:0]        in_flight_next;
  logic [SLICES-1:0][COUNT_W-1:0]        drain_count;

  // ---- Macro schedule --------------------------------------------------------
  // Takes start only on edges that make both queue writes (beat 0 at e1 and
  // beat 1 at e3) fall in write-phase cycles. Line reads for the W port use
  // the other cycles and read both macros at once, so neither macro ever sees
  // a write and a read in one cycle. This allows a take every second cycle
  // and a line out every second cycle.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_phase <= 1'b0;
    end else begin
      write_phase <= !write_phase;
    end
  end

  // ---- Take arbitration ------------------------------------------------------
  // The slice taken two edges ago still shows its old evict_valid, because it
  // sampled evict_take only one edge ago.
  always_comb begin
    for (int s = 0; s < SLICES; s++) begin
      take_allowed[s] = evict_valid[s] && !(stage2_valid && (stage2_slice == 2'(s)));
    end
  end

  always_comb begin
    take_grant  = '0;
    take_winner = take_pointer;
    for (int step = SLICES - 1; step >= 0; step--) begin
      if (take_allowed[2'(take_pointer + 2'(step))]) begin
        take_winner = 2'(take_pointer + 2'(step));
      end
    end
    take_any = !write_phase && (queue_used < COUNT_W'(QUEUE_DEPTH)) && (take_allowed != '0);
    if (take_any) begin
      take_grant[take_winner] = 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      evict_take   <= '0;
      take_pointer <= '0;
      take_row     <= '0;
      stage1_valid <= 1'b0;
      stage2_valid <= 1'b0;
      stage3_valid <= 1'b0;
    end else begin
      evict_take   <= take_grant;
      take_pointer <= take_any ? take_winner + 1'b1 : take_pointer;
      take_row     <= take_row + ROW_W'(take_any);
      stage1_valid <= take_any;
      stage2_valid <= stage1_valid;
      stage3_valid <= stage2_valid;
    end
  end

  always_ff @(posedge clk) begin
    stage1_slice <= take_winner;
    stage1_row   <= take_row;
    stage2_slice <= stage1_slice;
    stage2_row   <= stage1_row;
    stage3_slice <= stage2_slice;
    stage3_row   <= stage2_row;
  end

  // ---- Queue occupancy -------------------------------------------------------
  // A row is held from its take until the cycle after the line register has
  // copied it. The W data of a line follows its AW handshake.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      aw_accepted <= 1'b0;
      line_freed  <= 1'b0;
    end else begin
      aw_accepted <= aw_valid && dram_awready;
      line_freed  <= line_load;
    end
  end

  // dram_wready reaches the W count only through the last multiplexer
  assign w_pending_hold = w_pending + COUNT_W'(aw_accepted);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      queue_used <= '0;
      aw_pending <= '0;
      w_pending  <= '0;
    end else begin
      queue_used <= queue_used + COUNT_W'(take_any) - COUNT_W'(line_freed);
      aw_pending <= aw_pending + COUNT_W'(stage3_valid) - COUNT_W'(next_load);
      w_pending  <= line_load ? w_pending_hold - 1'b1 : w_pending_hold;
    end
  end

  // ---- Header FIFO -----------------------------------------------------------
  // The header is registered beside the slices' eviction pins and written to
  // its row one cycle later, because the slice-to-row path with its 64-row
  // fanout missed setup by 161 ps. A row is first read after stage3_valid.
  assign header_in = {evict_addr[stage1_slice], evict_mask[stage1_slice], stage1_slice, evict_way[stage1_slice]};

  always_ff @(posedge clk) begin
    header_stage <= header_in;
  end

  for (genvar r = 0; r < QUEUE_DEPTH; r++) begin : g_header
    logic                gclk;
    logic [HEADER_W-1:0] word;

    slc_clock_gate u_gate (
      .clk         (clk),
      .enable      (stage2_valid && (stage2_row == ROW_W'(r))),
      .test_enable (scan_en),
      .gclk        (gclk)
    );

    always_ff @(posedge gclk) begin
      word <= header_stage;
    end

    assign header[r] = word;
  end

  // ---- Line macros -----------------------------------------------------------
  // Beat 0 of row r is in u_ram_beat0, beat 1 in u_ram_beat1
  assign read_issue = !write_phase && (w_pending != '0);

  slc_ram_64x256 u_ram_beat0 (
    .clk   (clk),
    .ce    (stage1_valid || read_issue),
    .we    (stage1_valid),
    .addr  (write_phase ? stage1_row : read_row),
    .wdata (evict_data[stage1_slice]),
    .rdata (ram0_rdata)
  );

  slc_ram_64x256 u_ram_beat1 (
    .clk   (clk),
    .ce    (stage3_valid || read_issue),
    .we    (stage3_valid),
    .addr  (write_phase ? stage3_row : read_row),
    .wdata (evict_data[stage3_slice]),
    .rdata (ram1_rdata)
  );

  // ---- DRAM AW ---------------------------------------------------------------
  // The next header is copied to a register first, so that the 64-way read
  // and the outstanding-write check fall in different cycles. It is refilled
  // only once empty, which keeps dram_awready off the row pointer and still
  // allows one AW every two cycles, the rate of the W port.
  assign next_load = (aw_pending != '0) && !next_valid;
  assign aw_load   = next_valid && (out_count[aw_slice] != 4'(OUT_DEPTH)) && (!aw_valid || dram_awready);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      next_valid <= 1'b0;
      aw_row     <= '0;
      aw_valid   <= 1'b0;
    end else begin
      aw_row <= aw_row + ROW_W'(next_load);
      if (next_load) begin
        next_valid <= 1'b1;
      end else if (aw_load) begin
        next_valid <= 1'b0;
      end
      if (aw_load) begin
        aw_valid <= 1'b1;
      end else if (dram_awready) begin
        aw_valid <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (next_load) begin
      aw_line  <= header[aw_row][HEADER_W-1 -: LINE_ADDR_W];
      aw_slice <= header[aw_row][3:2];
      aw_way   <= header[aw_row][1:0];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      aw_id <= '0;
    end else if (aw_load) begin
      aw_id <= {aw_slice, 2'b00};
    end
  end

  always_ff @(posedge clk) begin
    if (aw_load) begin
      aw_addr <= {aw_line, aw_slice, 6'd0};
    end
  end

  assign dram_awvalid = aw_valid && port_rst_n;
  assign dram_awid    = aw_id;
  assign dram_awaddr  = aw_addr;
  assign dram_awlen   = 8'd1;
  assign dram_awsize  = 3'd5;
  assign dram_awburst = 2'b01;

  // ---- DRAM W ----------------------------------------------------------------
  // The macro outputs are valid for one cycle only. A line that finds the
  // line register still busy is dropped and read again two cycles later,
  // since its row stays held until it is copied.
  assign w_handshake = line_valid && dram_wready;
  assign line_load   = read_data_valid && (!line_valid || (line_beat && dram_wready));

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_data_valid <= 1'b0;
      read_row        <= '0;
      line_valid      <= 1'b0;
      line_beat       <= 1'b0;
    end else begin
      read_data_valid <= read_issue;
      read_row        <= read_row + ROW_W'(line_load);
      if (line_load) begin
        line_valid <= 1'b1;
        line_beat  <= 1'b0;
      end else if (w_handshake && line_beat) begin
        line_valid <= 1'b0;
      end else if (w_handshake) begin
        line_beat  <= 1'b1;
      end
    end
  end

  // The line gate opens whenever a line may be loaded, and line_load, which
  // waits for dram_wready, chooses between the new and the held line behind
  // it. The gate's enable is checked against the gate's own clock, which
  // comes some 250 ps before the register mean, and with dram_wready in it
  // the enable missed setup by 50 ps at global route (r24). dram_wready now
  // ends at the line registers' data inputs.
  assign line_may_load = read_data_valid && (!line_valid || line_beat);

  slc_clock_gate u_line_gate (
    .clk         (clk),
    .enable      (line_may_load),
    .test_enable (scan_en),
    .gclk        (line_gclk)
  );

  always_ff @(posedge line_gclk) begin
    if (line_load) begin
      line_beat0 <= ram0_rdata;
      line_beat1 <= ram1_rdata;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      line_mask <= '0;
    end else if (line_load) begin
      line_mask <= header[read_row][HEADER_W-LINE_ADDR_W-1 -: GRANULES];
    end
  end

  assign dram_wvalid = line_valid && port_rst_n;
  assign dram_wdata  = line_beat ? line_beat1 : line_beat0;
  assign dram_wstrb  = line_beat ? {{16{line_mask[3]}}, {16{line_mask[2]}}} : {{16{line_mask[1]}}, {16{line_mask[0]}}};
  assign dram_wlast  = line_beat;

  // ---- Outstanding writes per slice ------------------------------------------
  // B responses of one ID arrive in order, so each slice keeps a FIFO of the
  // rows whose write is still open.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      b_valid <= 1'b0;
    end else begin
      b_valid <= dram_bvalid;
    end
  end

  always_ff @(posedge clk) begin
    b_slice <= dram_bslice;
    b_resp  <= dram_bresp;
  end

  assign dram_bready = port_rst_n;

  always_comb begin
    for (int s = 0; s < SLICES; s++) begin
      b_slice_hit[s] = b_valid && (b_slice == 2'(s));
    end
  end

  // The outstanding-write table takes each AW one edge after the AW
  // registers do, from aw_taken, so that dram_awready's path ends at the AW
  // registers beside the port. aw_slice, aw_line and aw_way still hold that
  // AW's header in the next cycle, since next_load cannot refill them in the
  // cycle of aw_load, when next_valid is set. No aw_load falls in that next
  // cycle either, since it clears next_valid, so out_count is up to date
  // whenever aw_load reads it. The B response of an AW comes at least two
  // edges after the AW handshake, by which time its row is written.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      aw_taken <= 1'b0;
    end else begin
      aw_taken <= aw_load;
    end
  end

  always_ff @(posedge clk) begin
    for (int s = 0; s < SLICES; s++) begin
      if (!rst_n) begin
        out_write_ptr[s] <= '0;
        out_read_ptr[s]  <= '0;
        out_count[s]     <= '0;
      end else begin
        out_write_ptr[s] <= out_write_ptr[s] + 3'(aw_taken && (aw_slice == 2'(s)));
        out_read_ptr[s]  <= out_read_ptr[s] + 3'(b_slice_hit[s]);
        out_count[s]     <= out_count[s] + 4'(aw_taken && (aw_slice == 2'(s))) - 4'(b_slice_hit[s]);
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int s = 0; s < SLICES; s++) begin
      if (aw_taken && (aw_slice == 2'(s))) begin
        out_row[s][out_write_ptr[s]] <= {aw_line[SET_W-1:0], aw_way};
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      evict_done <= '0;
    end else begin
      evict_done <= b_slice_hit;
    end
  end

  always_ff @(posedge clk) begin
    for (int s = 0; s < SLICES; s++) begin
      evict_done_row[s] <= out_row[s][out_read_ptr[s]];
    end
  end

  // ---- Drain and error status ------------------------------------------------
  // A snapshot of the lines still open per slice is taken when the last walk
  // ends. B responses of one slice keep take order, so the first ones after
  // the snapshot are exactly the lines counted in it. The flag is raised from
  // the capture of a new mask, ahead of the acknowledge.
  // drain_snapshot comes one edge after the last walk_done (top_waymask), so
  // the snapshot is the count registered at that edge, less this edge's B
  // response: the lines open when the walk ended that are still unanswered.
  // Lines taken in the later edge are not counted, as before, and the count
  // stays off the take arbiter's path.
  always_comb begin
    for (int s = 0; s < SLICES; s++) begin
      in_flight_next[s] = in_flight[s] + COUNT_W'(take_grant[s]) - COUNT_W'(b_slice_hit[s]);
    end
  end

  always_ff @(posedge clk) begin
    for (int s = 0; s < SLICES; s++) begin
      if (!rst_n) begin
        in_flight[s]   <= '0;
        drain_count[s] <= '0;
      end else begin
        in_flight[s] <= in_flight_next[s];
        if (drain_snapshot) begin
          drain_count[s] <= in_flight[s] - COUNT_W'(b_slice_hit[s]);
        end else if (b_slice_hit[s] && (drain_count[s] != '0)) begin
          drain_count[s] <= drain_count[s] - 1'b1;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      drain_pending <= 1'b0;
      dram_error    <= 1'b0;
    end else begin
      drain_pending <= (drain_count[0] != '0) || (drain_count[1] != '0) || (drain_count[2] != '0) || (drain_count[3] != '0) || transfer_active;
      dram_error    <= dram_error || (b_valid && (b_resp != 2'b00));
    end
  end

endmodule
