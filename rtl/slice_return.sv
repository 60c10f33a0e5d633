// ============================================================================
// slice_return.sv  Read-return buffers and return port
// ============================================================================

module slice_return
  import slc_pkg::*;
#(
  localparam int INDEX_W = $clog2(RETURN_DEPTH)
)
(
  input  logic                           clk,
  input  logic                           rst_n,
  input  logic                           scan_en,

  input  logic                           reserve_valid,
  input  logic                           reserve_whole,
  output logic [INDEX_W-1:0]             reserve_index,

  input  logic                           fill_valid,
  input  logic                           fill_whole,
  input  logic                           fill_half,
  input  logic [INDEX_W-1:0]             fill_index,
  input  logic [GRANULES-1:0]            fill_hits,
  input  logic [GRANULES*GRANULE_W-1:0]  fill_data,

  input  logic                           ret_credit,
  output logic                           ret_valid,
  output logic [BEAT_W-1:0]              ret_data,
  output logic [1:0]                     ret_miss
);

  localparam int CREDIT_W = $clog2(RET_FIFO_DEPTH + 1);

  logic                                  credit_in;
  logic [CREDIT_W-1:0]                   credits;
  logic [INDEX_W-1:0]                    head;
  logic [INDEX_W-1:0]                    second_index;

  logic [GRANULES*GRANULE_W-1:0]         hit_data;
  logic [BEAT_W-1:0]                     first_data;
  logic [1:0]                            first_miss;
  logic [BEAT_W-1:0]                     second_data;
  logic [1:0]                            second_miss;

  logic [RETURN_DEPTH-1:0]               entry_ready;
  logic [RETURN_DEPTH-1:0][BEAT_W-1:0]   entry_data;
  logic [RETURN_DEPTH-1:0][1:0]          entry_miss;
  logic [RETURN_DEPTH-1:0]               entry_load;
  logic [RETURN_DEPTH-1:0]               entry_second;
  logic [RETURN_DEPTH-1:0]               entry_clock;

  logic                                  bypass;
  logic                                  send;
  logic                                  ret_clock;

  function automatic logic [INDEX_W-1:0] next_index(input logic [INDEX_W-1:0] index);
    if (index == INDEX_W'(RETURN_DEPTH - 1)) begin
      return '0;
    end
    return index + 1'b1;
  endfunction

  // ---- Reservation at stage 1 ----------------------------------------------
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      reserve_index <= '0;
    end else if (reserve_valid) begin
      reserve_index <= reserve_whole ? next_index(next_index(reserve_index)) : next_index(reserve_index);
    end
  end

  // ---- Beats from the data banks -------------------------------------------
  // Granules that missed return zero data and their miss bit
  always_comb begin
    for (int g = 0; g < GRANULES; g++) begin
      hit_data[g*GRANULE_W +: GRANULE_W] = fill_hits[g] ? fill_data[g*GRANULE_W +: GRANULE_W] : '0;
    end
  end

  assign first_data   = (fill_whole || !fill_half) ? hit_data[BEAT_W-1:0] : hit_data[2*BEAT_W-1:BEAT_W];
  assign first_miss   = (fill_whole || !fill_half) ? ~fill_hits[1:0] : ~fill_hits[3:2];
  assign second_data  = hit_data[2*BEAT_W-1:BEAT_W];
  assign second_miss  = ~fill_hits[3:2];
  assign second_index = next_index(fill_index);

  // ---- Send on credit ------------------------------------------------------
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      credit_in <= 1'b0;
    end else begin
      credit_in <= ret_credit;
    end
  end

  assign bypass = fill_valid && fill_index == head && !entry_ready[head];
  // A credit is spent in the cycle it arrives, so that a freed top FIFO entry
  // is refilled two edges after ret_credit, as the top's AR acceptance rule assumes.
  assign send   = (entry_ready[head] || bypass) && (credits != '0 || credit_in);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      credits <= CREDIT_W'(RET_FIFO_DEPTH);
      head    <= '0;
    end else begin
      credits <= credits + CREDIT_W'(credit_in) - CREDIT_W'(send);
      if (send) begin
        head <= next_index(head);
      end
    end
  end

  // ---- Return entries ------------------------------------------------------
  always_comb begin
    for (int i = 0; i < RETURN_DEPTH; i++) begin
      entry_second[i] = fill_valid && fill_whole && second_index == i[INDEX_W-1:0];
      entry_load[i]   = entry_second[i] || (fill_valid && fill_index == i[INDEX_W-1:0] && !(send && bypass));
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      entry_ready <= '0;
    end else begin
      for (int i = 0; i < RETURN_DEPTH; i++) begin
        if (entry_load[i]) begin
          entry_ready[i] <= 1'b1;
        end else if (send && head == i[INDEX_W-1:0]) begin
          entry_ready[i] <= 1'b0;
        end
      end
    end
  end

  for (genvar i = 0; i < RETURN_DEPTH; i++) begin : g_entry
    slc_clock_gate u_gate (
      .clk         (clk),
      .enable      (entry_load[i]),
      .test_enable (scan_en),
      .gclk        (entry_clock[i])
    );

    logic [BEAT_W-1:0] data;
    logic [1:0]        miss;

    always_ff @(posedge entry_clock[i]) begin
      data <= entry_second[i] ? second_data : first_data;
      miss <= entry_second[i] ? second_miss : first_miss;
    end

    assign entry_data[i] = data;
    assign entry_miss[i] = miss;
  end

  // ---- Return registers ----------------------------------------------------
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ret_valid <= 1'b0;
    end else begin
      ret_valid <= send;
    end
  end

  slc_clock_gate u_ret_gate (
    .clk         (clk),
    .enable      (send),
    .test_enable (scan_en),
    .gclk        (ret_clock)
  );

  always_ff @(posedge ret_clock) begin
    ret_data <= bypass ? first_data : entry_data[head];
    ret_miss <= bypass ? first_miss : entry_miss[head];
  end

endmodule
