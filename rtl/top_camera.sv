// ============================================================================
// top_camera.sv  Camera write port, beat steering and burst responses
// ============================================================================

module top_camera
  import slc_pkg::*;
(
  input  logic                                     clk,
  input  logic                                     rst_n,
  input  logic                                     port_rst_n,
  input  logic                                     scan_en,
  input  logic                                     ports_open,
  input  logic                                     mask_hold,
  output logic                                     beats_merged,
  input  logic [4*STREAMS-1:0]                     waymask,

  input  logic                                     cam_awvalid,
  output logic                                     cam_awready,
  input  logic [3:0]                               cam_awid,
  input  logic [ADDR_W-1:0]                        cam_awaddr,
  input  logic [7:0]                               cam_awlen,
  input  logic [2:0]                               cam_awsize,
  input  logic [1:0]                               cam_awburst,
  input  logic [1:0]                               cam_awuser,
  input  logic                                     cam_wvalid,
  output logic                                     cam_wready,
  input  logic [GRANULE_W-1:0]                     cam_wdata,
  input  logic [GRANULE_W/8-1:0]                   cam_wstrb,
  input  logic                                     cam_wlast,
  output logic                                     cam_bvalid,
  input  logic                                     cam_bready,
  output logic [3:0]                               cam_bid,
  output logic [1:0]                               cam_bresp,

  output logic [SLICES-1:0]                        wr_valid,
  output logic [GRANULE_ADDR_W-1:0]                wr_addr,
  output logic [GRANULE_W-1:0]                     wr_data,
  output logic [1:0]                               wr_stream,
  output logic [BURST_TAG_W-1:0]                   wr_tag,
  input  logic [SLICES-1:0]                        wr_credit,
  input  logic [SLICES-1:0]                        wr_done,
  input  logic [SLICES-1:0][BURST_TAG_W-1:0]       wr_done_tag
);

  localparam int TAGS      = 1 << BURST_TAG_W;
  localparam int AW_W      = 4 + (ADDR_W - 4) + 8 + 2 + 2;
  localparam int W_W       = GRANULE_W + 2;
  localparam int SLICE_W   = GRANULE_ADDR_W + GRANULE_W + 2 + BURST_TAG_W;
  localparam int PENDING_W = 9;

  logic                               aw_in_ready;
  logic                               aw_valid;
  logic                               aw_load;
  logic [AW_W-1:0]                    aw_in_data;
  logic [AW_W-1:0]                    aw_data;
  logic [3:0]                         aw_id;
  logic [ADDR_W-5:0]                  aw_addr;
  logic [7:0]                         aw_len;
  logic [1:0]                         aw_stream;
  logic                               aw_single;
  logic                               aw_format_ok;
  logic                               aw_format_in;
  logic                               w_in_ready;
  logic                               w_valid;
  logic [W_W-1:0]                     w_in_data;
  logic [W_W-1:0]                     w_data;
  logic [GRANULE_W-1:0]               w_beat;
  logic                               w_strobe_full;
  logic                               w_last;
  logic                               burst_active;
  logic [ADDR_W-5:0]                  burst_addr;
  logic [7:0]                         burst_left;
  logic                               burst_last;
  logic [1:0]                         burst_stream;
  logic [BURST_TAG_W-1:0]             burst_tag;
  logic                               burst_drop;
  logic                               burst_start;
  logic [ADDR_W-5:0]                  beat_addr;
  logic [1:0]                         beat_stream;
  logic [BURST_TAG_W-1:0]             beat_tag;
  logic                               aw_error;
  logic                               mask_zero;
  logic [1:0]                         beat_slice;
  logic                               beat_last;
  logic                               beat_drop;
  logic                               beat_go;
  logic                               beat_send;
  logic                               beat_error;
  logic [SLICES-1:0]                  credit_ok;
  logic [3:0]                         bursts_open;
  logic [SLICES-1:0][2:0]             credit;
  logic [SLICES-1:0][2:0]             credit_next;
  logic [SLICE_W-1:0]                 slice_word;
  logic                               slice_gclk;
  logic [BURST_TAG_W-1:0]             alloc_ptr;
  logic [BURST_TAG_W-1:0]             head_ptr;
  logic [TAGS-1:0][3:0]               tag_id;
  logic [TAGS-1:0]                    tag_error;
  logic [TAGS-1:0]                    tag_closed;
  logic [TAGS-1:0][PENDING_W-1:0]     tag_pending;
  logic [SLICES-1:0]                  done;
  logic [SLICES-1:0][BURST_TAG_W-1:0] done_tag;
  logic [TAGS-1:0][2:0]               merged;
  logic                               head_ready;
  logic                               b_load;
  logic                               b_valid;
  logic [3:0]                         b_id;
  logic [1:0]                         b_resp;

  // ---- AW and W skid registers -----------------------------------------------
  // Size, burst type, alignment, single-beat length and strobes are checked at
  // the input, so the skid registers keep only the results. Each skid takes
  // exactly the transfers that handshake at the port, so an AW refused while
  // eight bursts are open cannot start a burst under a tag still in use.
  assign aw_format_in = (cam_awsize == 3'd4) && (cam_awburst == 2'b01) && (cam_awaddr[3:0] == 4'd0);
  assign aw_in_data   = {cam_awid, cam_awaddr[ADDR_W-1:4], cam_awlen, cam_awuser, cam_awlen == 8'd0, aw_format_in};
  assign w_in_data    = {cam_wdata, &cam_wstrb, cam_wlast};

  top_skid #(.WIDTH(AW_W)) u_aw_skid (
    .clk       (clk),
    .rst_n     (rst_n),
    .in_valid  (cam_awvalid && cam_awready),
    .in_ready  (aw_in_ready),
    .in_data   (aw_in_data),
    .out_valid (aw_valid),
    .out_ready (aw_load),
    .out_data  (aw_data)
  );

  top_skid #(.WIDTH(W_W)) u_w_skid (
    .clk       (clk),
    .rst_n     (rst_n),
    .in_valid  (cam_wvalid && cam_wready),
    .in_ready  (w_in_ready),
    .in_data   (w_in_data),
    .out_valid (w_valid),
    .out_ready (beat_go),
    .out_data  (w_data)
  );

  assign {aw_id, aw_addr, aw_len, aw_stream, aw_single, aw_format_ok} = aw_data;
  assign {w_beat, w_strobe_full, w_last} = w_data;

  assign cam_awready = aw_in_ready && ports_open && (bursts_open != 4'(TAGS)) && port_rst_n;
  assign cam_wready  = w_in_ready && ports_open && port_rst_n;

  // ---- Burst splitter --------------------------------------------------------
  // The way mask is checked on every beat. Once a beat has met a zero mask,
  // burst_drop drops the rest of its burst, so a mask that turns non-zero
  // again cannot let later beats through. No beat leaves while a new mask is
  // held back, so every beat in a slice was checked against the mask that
  // the slice has.
  // The first beat of a burst is taken straight from the AW skid register,
  // so that a W beat that arrives with its AW does not wait a cycle.
  assign aw_error    = !aw_format_ok;
  assign burst_start = !burst_active && aw_valid;
  assign beat_addr   = burst_active ? burst_addr : aw_addr;
  assign beat_stream = burst_active ? burst_stream : aw_stream;
  assign beat_tag    = burst_active ? burst_tag : alloc_ptr;
  assign beat_last   = burst_active ? burst_last : aw_single;
  assign beat_drop   = (burst_active ? burst_drop : aw_error) || mask_zero || !w_strobe_full;
  assign mask_zero   = (waymask[4*beat_stream +: 4] == 4'd0);
  assign beat_slice  = beat_addr[3:2];
  assign beat_go     = (burst_active || aw_valid) && w_valid && !mask_hold && (beat_drop || credit_ok[beat_slice]);
  assign beat_send   = beat_go && !beat_drop;
  assign beat_error  = mask_zero || !w_strobe_full || (w_last != beat_last);
  assign aw_load     = burst_start || (aw_valid && beat_go && beat_last);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      burst_active <= 1'b0;
    end else if (burst_start) begin
      burst_active <= !(beat_go && beat_last);
    end else if (aw_load) begin
      burst_active <= 1'b1;
    end else if (beat_go && beat_last) begin
      burst_active <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (aw_load) begin
      burst_stream <= aw_stream;
      burst_tag    <= alloc_ptr;
    end

    if (burst_start) begin
      burst_drop <= aw_error || (beat_go && mask_zero);
    end else if (aw_load) begin
      burst_drop <= aw_error;
    end else if (beat_go && mask_zero) begin
      burst_drop <= 1'b1;
    end

    if (burst_start && beat_go) begin
      burst_addr   <= aw_addr + 1'b1;
      burst_left   <= aw_len - 1'b1;
      burst_last   <= (aw_len == 8'd1);
    end else if (aw_load) begin
      burst_addr   <= aw_addr;
      burst_left   <= aw_len;
      burst_last   <= aw_single;
    end else if (beat_go) begin
      burst_addr   <= burst_addr + 1'b1;
      burst_left   <= burst_left - 1'b1;
      burst_last   <= (burst_left == 8'd1);
    end
  end

  // ---- Write credits ---------------------------------------------------------
  // A returned credit is counted at once, since wr_credit leaves a slice
  // flop. The four-cycle loop lets four credits carry a beat every cycle.
  // The nonzero test is registered to keep the splitter's select short.
  always_comb begin
    for (int s = 0; s < SLICES; s++) begin
      credit_next[s] = credit[s] + 3'(wr_credit[s]) - 3'(beat_send && (beat_slice == 2'(s)));
    end
  end

  always_ff @(posedge clk) begin
    for (int s = 0; s < SLICES; s++) begin
      if (!rst_n) begin
        credit[s]    <= 3'(WR_FIFO_DEPTH);
        credit_ok[s] <= 1'b1;
      end else begin
        credit[s]    <= credit_next[s];
        credit_ok[s] <= (credit_next[s] != 3'd0);
      end
    end
  end

  // ---- Slice write register --------------------------------------------------
  // One register drives all four slices, and wr_valid picks the slice, as for
  // the read requests. At most one beat leaves per cycle.
  assign slice_word = {beat_addr[ADDR_W-5:10], beat_addr[9:4], beat_addr[1:0], w_beat, beat_stream, beat_tag};

  slc_clock_gate u_slice_gate (
    .clk         (clk),
    .enable      (beat_send),
    .test_enable (scan_en),
    .gclk        (slice_gclk)
  );

  always_ff @(posedge slice_gclk) begin
    {wr_addr, wr_data, wr_stream, wr_tag} <= slice_word;
  end

  always_ff @(posedge clk) begin
    for (int s = 0; s < SLICES; s++) begin
      if (!rst_n) begin
        wr_valid[s] <= 1'b0;
      end else begin
        wr_valid[s] <= beat_send && (beat_slice == 2'(s));
      end
    end
  end

  // ---- Burst tags ------------------------------------------------------------
  // AW stops at eight bursts open at the port. A burst in the AW skid
  // register is one of them, so it always finds a free tag.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      bursts_open <= '0;
    end else begin
      bursts_open <= bursts_open + 4'(cam_awvalid && cam_awready) - 4'(cam_bvalid && cam_bready);
    end
  end

  // Merge reports are registered first; B waits a cycle longer, which costs
  // nothing on throughput.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      done <= '0;
    end else begin
      done <= wr_done;
    end
    done_tag <= wr_done_tag;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      alloc_ptr <= '0;
      head_ptr  <= '0;
    end else begin
      alloc_ptr <= alloc_ptr + BURST_TAG_W'(aw_load);
      head_ptr  <= head_ptr + BURST_TAG_W'(b_load);
    end
  end

  always_ff @(posedge clk) begin
    for (int t = 0; t < TAGS; t++) begin
      if (!rst_n) begin
        tag_closed[t] <= 1'b0;
        tag_error[t]  <= 1'b0;
      end else if (burst_start && (alloc_ptr == BURST_TAG_W'(t))) begin
        tag_closed[t] <= beat_go && beat_last;
        tag_error[t]  <= aw_error || (beat_go && beat_error);
      end else if (aw_load && (alloc_ptr == BURST_TAG_W'(t))) begin
        tag_closed[t] <= 1'b0;
        tag_error[t]  <= aw_error;
      end else if (b_load && (head_ptr == BURST_TAG_W'(t))) begin
        tag_closed[t] <= 1'b0;
      end else if (beat_go && burst_active && (burst_tag == BURST_TAG_W'(t))) begin
        tag_closed[t] <= beat_last;
        tag_error[t]  <= tag_error[t] || beat_error;
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int t = 0; t < TAGS; t++) begin
      if (aw_load && (alloc_ptr == BURST_TAG_W'(t))) begin
        tag_id[t] <= aw_id;
      end
    end
  end

  // Up to four slices report merges in one cycle, each for any tag
  always_comb begin
    for (int t = 0; t < TAGS; t++) begin
      merged[t] = '0;
      for (int s = 0; s < SLICES; s++) begin
        merged[t] = merged[t] + 3'(done[s] && (done_tag[s] == BURST_TAG_W'(t)));
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int t = 0; t < TAGS; t++) begin
      if (!rst_n) begin
        tag_pending[t] <= '0;
      end else begin
        tag_pending[t] <= tag_pending[t] + PENDING_W'(beat_send && (beat_tag == BURST_TAG_W'(t))) - PENDING_W'(merged[t]);
      end
    end
  end

  always_comb begin
    beats_merged = 1'b1;
    for (int t = 0; t < TAGS; t++) begin
      if (tag_pending[t] != '0) begin
        beats_merged = 1'b0;
      end
    end
  end

  // ---- Write response --------------------------------------------------------
  assign head_ready = tag_closed[head_ptr] && (tag_pending[head_ptr] == '0);
  assign b_load     = head_ready && (!b_valid || cam_bready);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      b_valid <= 1'b0;
    end else if (b_load) begin
      b_valid <= 1'b1;
    end else if (cam_bready) begin
      b_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      b_id   <= '0;
      b_resp <= '0;
    end else if (b_load) begin
      b_id   <= tag_id[head_ptr];
      b_resp <= tag_error[head_ptr] ? 2'b10 : 2'b00;
    end
  end

  assign cam_bvalid = b_valid && port_rst_n;
  assign cam_bid    = b_id;
  assign cam_bresp  = b_resp;

endmodule
