// ============================================================================
// tb_dram_model.sv  Memory controller end of the eviction port
// ============================================================================

module tb_dram_model (
  input  logic           clk,
  input  logic           rst_n,

  input  logic           awvalid,
  output logic           awready,
  input  logic [3:0]     awid,
  input  logic [39:0]    awaddr,
  input  logic [7:0]     awlen,
  input  logic [2:0]     awsize,
  input  logic [1:0]     awburst,
  input  logic           wvalid,
  output logic           wready,
  input  logic [255:0]   wdata,
  input  logic [31:0]    wstrb,
  input  logic           wlast,
  output logic           bvalid,
  input  logic           bready,
  output logic [3:0]     bid,
  output logic [1:0]     bresp,

  input  int             aw_ready_pct,
  input  int             w_ready_pct,
  input  int             b_delay_min,
  input  int             b_delay_max,
  input  logic           aw_hold,
  input  logic           b_hold,
  input  logic           b_reorder,
  input  int             b_error_budget,
  input  logic [31:0]    seed,

  output logic           beat_valid,
  output logic [39:0]    beat_addr,
  output logic [255:0]   beat_data,
  output logic [31:0]    beat_strb,
  output logic [3:0]     beat_id,
  output int             outstanding,
  output int             quiet_cycles,
  output int             aw_count,
  output int             b_count,
  output int             b_errors_sent,
  output realtime        last_b_time,
  output int             errors
);

  timeunit 1ns;
  timeprecision 1ps;

  // ---- Storage ---------------------------------------------------------------
  // Granule words by address[39:4], zero where absent
  logic [127:0] memory [logic [35:0]];

  typedef struct {
    logic [3:0]  id;
    logic [39:0] addr;
    logic [7:0]  len;
  } aw_entry_t;

  typedef struct {
    logic [255:0] data;
    logic [31:0]  strb;
    logic         last;
  } w_entry_t;

  typedef struct {
    logic [3:0]  id;
    longint      due;
  } b_entry_t;

  aw_entry_t    aw_list [$];
  logic [39:0]  unanswered [16][$];
  bit           lines_open [logic [39:0]];
  w_entry_t     w_list [$];
  b_entry_t     b_list [$];
  int           beat_index;
  longint       cycle;
  logic [31:0]  random_state;
  bit           seeded;

  function automatic logic [31:0] next_random();
    random_state = random_state ^ (random_state << 13);
    random_state = random_state ^ (random_state >> 17);
    random_state = random_state ^ (random_state << 5);
    return random_state;
  endfunction

  function automatic int percent();
    return int'(next_random() % 100);
  endfunction

  function automatic void report(input string message);
    errors++;
    if (errors <= 20) begin
      $display("ERROR dram cycle %0d: %s", cycle, message);
    end
  endfunction

  function automatic logic [127:0] read_granule(input logic [35:0] key);
    if (memory.exists(key)) begin
      return memory[key];
    end
    return '0;
  endfunction

  // Strobed write
  function automatic void write_granule(input logic [35:0] key, input logic [127:0] data,
                                        input logic [15:0] strb);
    logic [127:0] word;
    word = read_granule(key);
    for (int b = 0; b < 16; b++) begin
      if (strb[b]) begin
        word[8*b +: 8] = data[8*b +: 8];
      end
    end
    memory[key] = word;
  endfunction

  initial begin
    errors        = 0;
    cycle         = 0;
    random_state  = 32'h1234_5678;
    seeded        = 1'b0;
    last_b_time   = 0.0;
    b_errors_sent = 0;
    aw_count      = 0;
    b_count       = 0;
  end

  // ---- Channels --------------------------------------------------------------
  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      awready      <= 1'b0;
      wready       <= 1'b0;
      bvalid       <= 1'b0;
      bid          <= '0;
      bresp        <= '0;
      beat_valid   <= 1'b0;
      aw_list.delete();
      lines_open.delete();
      foreach (unanswered[id]) begin
        unanswered[id].delete();
      end
      w_list.delete();
      b_list.delete();
      beat_index   <= 0;
      outstanding  <= 0;
      quiet_cycles <= 0;
      if (!seeded) begin
        random_state = seed ^ 32'h5EED_0D0D;
        seeded       = 1'b1;
      end
    end else begin
      cycle <= cycle + 1;

      // Address channel
      if (awvalid && awready) begin
        aw_entry_t entry;
        entry.id   = awid;
        entry.addr = awaddr;
        entry.len  = awlen;
        aw_list.push_back(entry);
        quiet_cycles <= 0;
        aw_count     <= aw_count + 1;
        if (awlen != 8'd1 || awsize != 3'd5 || awburst != 2'b01) begin
          report($sformatf("AW %h len %0d size %0d burst %0d, expected 1, 5, INCR",
                           awaddr, awlen, awsize, awburst));
        end
        if (awaddr[5:0] != 6'd0) begin
          report($sformatf("AW %h is not line aligned", awaddr));
        end
        if (awid != {awaddr[7:6], 2'b00}) begin
          report($sformatf("AW %h carries id %0d, expected %0d", awaddr, awid,
                           {awaddr[7:6], 2'b00}));
        end

        // A line is written again only after the B of its previous write
        if (lines_open.exists(awaddr)) begin
          report($sformatf("AW %h while the previous write of the line waits for its B", awaddr));
        end
        lines_open[awaddr] = 1'b1;
        unanswered[awid].push_back(awaddr);
      end else begin
        quiet_cycles <= quiet_cycles + 1;
      end
      awready <= !aw_hold && (percent() < aw_ready_pct);

      // Data channel
      if (wvalid && wready) begin
        w_entry_t entry;
        entry.data = wdata;
        entry.strb = wstrb;
        entry.last = wlast;
        w_list.push_back(entry);
      end
      wready <= (percent() < w_ready_pct);

      // One beat a cycle into memory
      beat_valid <= 1'b0;
      if (aw_list.size() != 0 && w_list.size() != 0) begin
        aw_entry_t head;
        w_entry_t  beat;
        logic [39:0] address;
        head    = aw_list[0];
        beat    = w_list.pop_front();
        address = head.addr + 40'(32 * beat_index);
        for (int g = 0; g < 2; g++) begin
          if (beat.strb[16*g +: 16] != 16'h0000 && beat.strb[16*g +: 16] != 16'hFFFF) begin
            report($sformatf("W to %h: strobes %h are not whole granules", address, beat.strb));
          end
          write_granule(address[39:4] + 36'(g), beat.data[128*g +: 128], beat.strb[16*g +: 16]);
        end
        if (beat.last != (beat_index == int'(head.len))) begin
          report($sformatf("W to %h: wlast %0d on beat %0d of %0d", address, beat.last,
                           beat_index, head.len + 1));
        end
        beat_valid <= 1'b1;
        beat_addr  <= address;
        beat_data  <= beat.data;
        beat_strb  <= beat.strb;
        beat_id    <= head.id;
        if (beat_index >= int'(head.len)) begin
          b_entry_t response;
          response.id  = head.id;
          response.due = cycle + 1 + longint'(b_delay_min)
                         + longint'((b_delay_max > b_delay_min) ? (next_random() % (b_delay_max - b_delay_min)) : 0);
          b_list.push_back(response);
          void'(aw_list.pop_front());
          beat_index <= 0;
        end else begin
          beat_index <= beat_index + 1;
        end
      end

      // Responses, reordered only across ids
      outstanding <= outstanding + int'(awvalid && awready) - int'(bvalid && bready);
      if (bvalid && bready) begin
        if (unanswered[bid].size() != 0) begin
          lines_open.delete(unanswered[bid].pop_front());
        end
        b_count     <= b_count + 1;
        last_b_time <= $realtime;
      end
      if (!bvalid || bready) begin
        int choice;
        int eligible [$];
        eligible.delete();
        for (int i = 0; i < b_list.size(); i++) begin
          bit first_of_id;
          first_of_id = 1'b1;
          for (int j = 0; j < i; j++) begin
            if (b_list[j].id == b_list[i].id) begin
              first_of_id = 1'b0;
            end
          end
          if (first_of_id && b_list[i].due <= cycle) begin
            eligible.push_back(i);
          end
        end
        if (!b_hold && eligible.size() != 0) begin
          choice = b_reorder ? eligible[next_random() % eligible.size()] : eligible[0];
          bvalid <= 1'b1;
          bid    <= b_list[choice].id;
          if (b_errors_sent < b_error_budget) begin
            bresp         <= 2'b10;
            b_errors_sent <= b_errors_sent + 1;
          end else begin
            bresp <= 2'b00;
          end
          b_list.delete(choice);
        end else begin
          bvalid <= 1'b0;
        end
      end
    end
  end

endmodule
