// ============================================================================
// top_isp.sv  ISP read port, read steering and in-order return
// ============================================================================

module top_isp
  import slc_pkg::*;
(
  input  logic                           clk,
  input  logic                           rst_n,
  input  logic                           port_rst_n,
  input  logic                           scan_en,
  input  logic                           ports_open,

  input  logic                           isp_arvalid,
  output logic                           isp_arready,
  input  logic [3:0]                     isp_arid,
  input  logic [ADDR_W-1:0]              isp_araddr,
  input  logic [7:0]                     isp_arlen,
  input  logic [2:0]                     isp_arsize,
  input  logic [1:0]                     isp_arburst,
  output logic                           isp_rvalid,
  input  logic                           isp_rready,
  output logic [3:0]                     isp_rid,
  output logic [BEAT_W-1:0]              isp_rdata,
  output logic [1:0]                     isp_rresp,
  output logic                           isp_rlast,
  output logic [1:0]                     isp_ruser,

  output logic [SLICES-1:0]              rd_valid,
  output logic [LINE_ADDR_W:0]           rd_addr,
  output logic                           rd_whole,
  output logic [SLICES-1:0]              ret_credit,
  input  logic [SLICES-1:0]              ret_valid,
  input  logic [SLICES-1:0][BEAT_W-1:0]  ret_data,
  input  logic [SLICES-1:0][1:0]         ret_miss
);

  localparam int ORDER_DEPTH = 16;
  localparam int ORDER_W     = 2 + 4 + 8 + 1;
  localparam int R_W         = 4 + BEAT_W + 2 + 1 + 2;
  localparam int SLOT_W      = 4;
  localparam int GLOBAL_W    = 9;
  localparam int BOOKED_W    = 4;

  logic                                  ar_ready;
  logic                                  ar_handshake;
  logic                                  ar_format_error;
  logic                                  ar_accept_read;
  logic [1:0]                            ar_slice_in;
  logic                                  ar_two_in;
  logic                                  ar_valid;
  logic                                  ar_error;
  logic [1:0]                            ar_slice;
  logic                                  ar_half;
  logic                                  ar_two;
  logic [LINE_ADDR_W-1:0]                ar_line;
  logic [3:0]                            ar_id;
  logic [7:0]                            ar_len;
  logic                                  latency_ok;
  logic                                  booked_ok;
  logic                                  order_ok;
  logic [GLOBAL_W-1:0]                   slot_global;
  logic [SLICES-1:0][SLOT_W-1:0]         slot_last;
  logic [SLICES-1:0][SLOT_W-1:0]         slot_prev;
  logic [1:0][GLOBAL_W-1:0]              global_aged;
  logic [1:0][SLICES-1:0][SLOT_W-1:0]    last_aged;
  logic [1:0][SLICES-1:0][SLOT_W-1:0]    prev_aged;
  logic [1:0][SLICES-1:0]                first_nine;
  logic [1:0][SLICES-1:0]                first_eight;
  logic [1:0][SLICES-1:0]                second_eleven;
  logic [1:0][SLICES-1:0]                second_ten;
  logic [1:0][SLICES-1:0]                second_nine;
  logic [1:0][SLICES-1:0][SLOT_W-1:0]    first_slot;
  logic [1:0][SLICES-1:0][SLOT_W-1:0]    second_slot;
  logic [1:0][GLOBAL_W-1:0]              global_next;
  logic [1:0][SLICES-1:0][SLOT_W-1:0]    last_next;
  logic [1:0][SLICES-1:0][SLOT_W-1:0]    prev_next;
  logic                                  r_moves;
  logic [SLICES-1:0][BOOKED_W-1:0]       booked;
  logic [SLICES-1:0]                     ret_seen;
  logic [ORDER_DEPTH-1:0][ORDER_W-1:0]   order_mem;
  logic [3:0]                            order_write_ptr;
  logic [3:0]                            order_read_ptr;
  logic [4:0]                            order_count;
  logic                                  order_push;
  logic [ORDER_W-1:0]                    order_push_data;
  logic                                  order_bypass;
  logic                                  head_valid;
  logic                                  head_load;
  logic [1:0]                            head_slice;
  logic [3:0]                            head_id;
  logic [7:0]                            head_len;
  logic                                  head_error;
  logic [7:0]                            head_beat;
  logic                                  head_last;
  logic [SLICES-1:0]                     fifo_not_empty;
  logic [SLICES-1:0][BEAT_W-1:0]         fifo_data;
  logic [SLICES-1:0][1:0]                fifo_miss;
  logic                                  r_stage_ready;
  logic                                  r_push;
  logic [R_W-1:0]                        r_push_data;
  logic [R_W-1:0]                        r_data;
  logic                                  r_valid;

  // ---- AR acceptance ---------------------------------------------------------
  // Each booked beat keeps a slot, the number of edges until it enters the R
  // output register if RREADY stays high. A read handshaked now gets slot 7
  // at the earliest, one after the last booked beat (slot_global + 1), and
  // three after the beat two ahead of it in its own slice (slot_prev + 3),
  // because that beat's pop is the credit for the return FIFO entry it needs.
  // A cycle with an R stall delays every booked beat by at most one edge, so
  // the slots are held instead of counted down in it. The AR is accepted only
  // while its first slot is at most 9 for any slice and length and for a
  // stall in this cycle, which is slot_global <= 8 and every slot_prev <= 6,
  // so its first R handshake comes by edge 10. This relies on the slice
  // returning a hit on edge 5 and a credited beat two edges after the credit.
  assign latency_ok = (slot_global <= GLOBAL_W'(8)) && (slot_prev[0] <= SLOT_W'(6)) && (slot_prev[1] <= SLOT_W'(6)) && (slot_prev[2] <= SLOT_W'(6)) && (slot_prev[3] <= SLOT_W'(6));

  // Room for a two-beat read in every slice, counting the read held in the AR
  // register, since the slice of the next AR is not known.
  always_comb begin
    booked_ok = 1'b1;
    for (int s = 0; s < SLICES; s++) begin
      if (booked[s] + BOOKED_W'(2) > BOOKED_W'(RETURN_DEPTH)) begin
        booked_ok = 1'b0;
      end
    end
  end

  assign order_ok = (order_count <= 5'(ORDER_DEPTH - 3));

  // An error AR held in the AR register updates the slots in this cycle, so
  // no AR is taken beside it.
  assign ar_ready    = ports_open && latency_ok && booked_ok && order_ok && !(ar_valid && ar_error);
  assign isp_arready = ar_ready && port_rst_n;

  // ---- AR register -----------------------------------------------------------
  assign ar_handshake    = isp_arvalid && ar_ready;
  assign ar_format_error = (isp_arsize != 3'd5) || (isp_arburst != 2'b01) || (isp_araddr[4:0] != 5'd0) || (isp_arlen[7:1] != 7'd0) || (isp_arlen[0] && isp_araddr[5]);
  assign ar_accept_read  = ar_handshake && !ar_format_error;
  assign ar_slice_in     = isp_araddr[7:6];
  assign ar_two_in       = isp_arlen[0];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ar_valid <= 1'b0;
    end else begin
      ar_valid <= ar_handshake;
    end
  end

  always_ff @(posedge clk) begin
    if (ar_handshake) begin
      ar_error <= ar_format_error;
      ar_slice <= ar_slice_in;
      ar_half  <= isp_araddr[5];
      ar_two   <= ar_two_in;
      ar_line  <= {isp_araddr[ADDR_W-1:14], isp_araddr[13:8]};
      ar_id    <= isp_arid;
      ar_len   <= isp_arlen;
    end
  end

  // The read leaves for the slice in the cycle after its handshake
  always_comb begin
    for (int s = 0; s < SLICES; s++) begin
      rd_valid[s] = ar_valid && !ar_error && (ar_slice == 2'(s));
    end
  end

  assign rd_addr  = {ar_line, ar_half};
  assign rd_whole = ar_two;

  // ---- Beat slots ------------------------------------------------------------
  // Both outcomes of the R handshake are prepared, so that RREADY and the AR
  // pins only steer the last multiplexers. An accepted read has
  // slot_global <= 8, slot_prev <= 6 and slot_last <= 8, so its first slot is
  // 7 to 9 and its second 8 to 11, and both are decoded from equalities on
  // the registers instead of added and compared.
  assign r_moves = !(r_valid && !isp_rready);

  always_comb begin
    for (int d = 0; d < 2; d++) begin
      global_aged[d] = slot_global;
      if ((d == 1) && (slot_global != '0)) begin
        global_aged[d] = slot_global - 1'b1;
      end
      for (int s = 0; s < SLICES; s++) begin
        last_aged[d][s] = slot_last[s];
        prev_aged[d][s] = slot_prev[s];
        if ((d == 1) && (slot_last[s] != '0)) begin
          last_aged[d][s] = slot_last[s] - 1'b1;
        end
        if ((d == 1) && (slot_prev[s] != '0)) begin
          prev_aged[d][s] = slot_prev[s] - 1'b1;
        end
      end
    end
  end

  always_comb begin
    for (int d = 0; d < 2; d++) begin
      for (int s = 0; s < SLICES; s++) begin
        first_nine[d][s]   = (slot_global == GLOBAL_W'(8 + d)) || (slot_prev[s] == SLOT_W'(6 + d));
        first_eight[d][s]  = (slot_global == GLOBAL_W'(7 + d)) || (slot_prev[s] == SLOT_W'(5 + d));
        second_eleven[d][s] = (slot_last[s] == SLOT_W'(8 + d));
        second_ten[d][s]    = first_nine[d][s] || (slot_last[s] == SLOT_W'(7 + d));
        second_nine[d][s]   = first_eight[d][s] || (slot_last[s] == SLOT_W'(6 + d));
        if (first_nine[d][s]) begin
          first_slot[d][s] = SLOT_W'(9);
        end else if (first_eight[d][s]) begin
          first_slot[d][s] = SLOT_W'(8);
        end else begin
          first_slot[d][s] = SLOT_W'(7);
        end
        if (second_eleven[d][s]) begin
          second_slot[d][s] = SLOT_W'(11);
        end else if (second_ten[d][s]) begin
          second_slot[d][s] = SLOT_W'(10);
        end else if (second_nine[d][s]) begin
          second_slot[d][s] = SLOT_W'(9);
        end else begin
          second_slot[d][s] = SLOT_W'(8);
        end
      end
    end
  end

  // Error beats follow the last booked beat, the first one leaving the R
  // stage two edges after the handshake at the earliest. The stall is not
  // counted here, which can only lengthen the slots.
  always_comb begin
    for (int d = 0; d < 2; d++) begin
      global_next[d] = global_aged[d];
      last_next[d]   = last_aged[d];
      prev_next[d]   = prev_aged[d];
      if (ar_accept_read) begin
        global_next[d] = GLOBAL_W'(ar_two_in ? second_slot[d][ar_slice_in] : first_slot[d][ar_slice_in]);
        last_next[d][ar_slice_in] = ar_two_in ? second_slot[d][ar_slice_in] : first_slot[d][ar_slice_in];
        prev_next[d][ar_slice_in] = ar_two_in ? first_slot[d][ar_slice_in] : last_aged[d][ar_slice_in];
      end else if (ar_valid && ar_error) begin
        global_next[d] = slot_global + GLOBAL_W'(ar_len) + 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      slot_global <= '0;
      slot_last   <= '0;
      slot_prev   <= '0;
    end else begin
      slot_global <= global_next[r_moves];
      slot_last   <= last_next[r_moves];
      slot_prev   <= prev_next[r_moves];
    end
  end

  // ---- Return entries booked per slice ---------------------------------------
  // Entries are booked at the AR handshake and released on the registered
  // ret_valid, so the count never falls below the slice's own.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ret_seen <= '0;
    end else begin
      ret_seen <= ret_valid;
    end
  end

  always_ff @(posedge clk) begin
    for (int s = 0; s < SLICES; s++) begin
      if (!rst_n) begin
        booked[s] <= '0;
      end else if (ar_accept_read && (ar_slice_in == 2'(s))) begin
        booked[s] <= booked[s] + BOOKED_W'(ar_two_in) + BOOKED_W'(1) - BOOKED_W'(ret_seen[s]);
      end else begin
        booked[s] <= booked[s] - BOOKED_W'(ret_seen[s]);
      end
    end
  end

  // ---- Order FIFO ------------------------------------------------------------
  // The head entry sits in its own register, which takes a new read straight
  // from the AR register when the FIFO behind it is empty.
  assign order_push      = ar_valid;
  assign order_push_data = {ar_slice, ar_id, ar_len, ar_error};
  assign head_load       = !head_valid || (r_push && head_last);
  assign order_bypass    = head_load && (order_count == '0);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      order_write_ptr <= '0;
      order_read_ptr  <= '0;
      order_count     <= '0;
    end else begin
      order_write_ptr <= order_write_ptr + 4'(order_push && !order_bypass);
      order_read_ptr  <= order_read_ptr + 4'(head_load && (order_count != '0));
      order_count     <= order_count + 5'(order_push && !order_bypass) - 5'(head_load && (order_count != '0));
    end
  end

  always_ff @(posedge clk) begin
    if (order_push && !order_bypass) begin
      order_mem[order_write_ptr] <= order_push_data;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      head_valid <= 1'b0;
    end else if (head_load) begin
      head_valid <= (order_count != '0) || order_push;
    end
  end

  always_ff @(posedge clk) begin
    if (head_load && (order_count != '0)) begin
      {head_slice, head_id, head_len, head_error} <= order_mem[order_read_ptr];
    end else if (head_load) begin
      {head_slice, head_id, head_len, head_error} <= order_push_data;
    end
  end

  // ---- Return FIFOs ----------------------------------------------------------
  for (genvar s = 0; s < SLICES; s++) begin : g_return
    top_return_fifo u_fifo (
      .clk       (clk),
      .rst_n     (rst_n),
      .scan_en   (scan_en),
      .push      (ret_valid[s]),
      .push_data (ret_data[s]),
      .push_miss (ret_miss[s]),
      .pop       (ret_credit[s]),
      .not_empty (fifo_not_empty[s]),
      .head_data (fifo_data[s]),
      .head_miss (fifo_miss[s])
    );
  end

  // ---- Return multiplexer ----------------------------------------------------
  // Beats are taken from the head read's slice only. The pop is decided from
  // flops alone and is the slice's credit in the same cycle.
  assign head_last = (head_beat == head_len);
  assign r_push    = head_valid && (head_error || fifo_not_empty[head_slice]) && r_stage_ready;

  always_comb begin
    for (int s = 0; s < SLICES; s++) begin
      ret_credit[s] = r_push && !head_error && (head_slice == 2'(s));
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      head_beat <= '0;
    end else if (r_push && head_last) begin
      head_beat <= '0;
    end else if (r_push) begin
      head_beat <= head_beat + 1'b1;
    end
  end

  always_comb begin
    if (head_error) begin
      r_push_data = {{BEAT_W{1'b0}}, head_id, 2'b10, head_last, 2'b00};
    end else begin
      r_push_data = {fifo_data[head_slice], head_id, 2'b00, head_last, fifo_miss[head_slice]};
    end
  end

  // ---- R output register -----------------------------------------------------
  top_skid #(.WIDTH(R_W), .CLEAR_W(R_W - BEAT_W)) u_r_skid (
    .clk       (clk),
    .rst_n     (rst_n),
    .in_valid  (r_push),
    .in_ready  (r_stage_ready),
    .in_data   (r_push_data),
    .out_valid (r_valid),
    .out_ready (isp_rready),
    .out_data  (r_data)
  );

  assign isp_rvalid = r_valid && port_rst_n;
  assign {isp_rdata, isp_rid, isp_rresp, isp_rlast, isp_ruser} = r_data;

  // ---- Latency assertion -----------------------------------------------------
  // The handshake cycle of every accepted OKAY read is queued and compared
  // with its first R handshake. A read that saw an R stall after its own AR
  // handshake is not held to the limit.
  logic [31:0]                 check_cycle;
  logic [31:0]                 check_stall;
  logic [ORDER_DEPTH-1:0][31:0] check_stamp;
  logic [3:0]                  check_write_ptr;
  logic [3:0]                  check_read_ptr;
  logic                        check_first;
  logic                        check_beat;
  logic [31:0]                 check_age;

  assign check_beat = r_valid && isp_rready && check_first && (isp_rresp == 2'b00);
  assign check_age  = check_cycle - check_stamp[check_read_ptr];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      check_cycle     <= '0;
      check_stall     <= '0;
      check_write_ptr <= '0;
      check_read_ptr  <= '0;
      check_first     <= 1'b1;
    end else begin
      check_cycle     <= check_cycle + 1'b1;
      check_write_ptr <= check_write_ptr + 4'(ar_accept_read);
      check_read_ptr  <= check_read_ptr + 4'(check_beat);
      if (r_valid && !isp_rready) begin
        check_stall <= check_cycle;
      end
      if (r_valid && isp_rready) begin
        check_first <= isp_rlast;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (ar_accept_read) begin
      check_stamp[check_write_ptr] <= check_cycle;
    end
  end

  assert property (@(posedge clk) !rst_n || !check_beat || (check_age <= 32'd10) || (check_stall > check_stamp[check_read_ptr]));

endmodule
