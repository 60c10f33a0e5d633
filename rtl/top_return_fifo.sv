// ============================================================================
// top_return_fifo.sv  Two-beat read return FIFO of one slice
// ============================================================================

module top_return_fifo
  import slc_pkg::*;
(
  input  logic              clk,
  input  logic              rst_n,
  input  logic              scan_en,
  input  logic              push,
  input  logic [BEAT_W-1:0] push_data,
  input  logic [1:0]        push_miss,
  input  logic              pop,
  output logic              not_empty,
  output logic [BEAT_W-1:0] head_data,
  output logic [1:0]        head_miss
);

  logic [1:0]                            count;
  logic                                  write_sel;
  logic                                  read_sel;
  logic [RET_FIFO_DEPTH-1:0]             entry_load;
  logic [RET_FIFO_DEPTH-1:0][BEAT_W+1:0] entry;

  // ---- Pointers --------------------------------------------------------------
  // Slice credits bound the pushes, so the FIFO never overflows.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      count     <= '0;
      write_sel <= 1'b0;
      read_sel  <= 1'b0;
    end else begin
      count     <= count + 2'(push) - 2'(pop);
      write_sel <= write_sel ^ push;
      read_sel  <= read_sel ^ pop;
    end
  end

  assign not_empty = (count != 2'd0);

  // ---- Entries ---------------------------------------------------------------
  for (genvar e = 0; e < RET_FIFO_DEPTH; e++) begin : g_entry
    logic              gclk;
    logic [BEAT_W+1:0] word;

    assign entry_load[e] = push && (write_sel == 1'(e));

    slc_clock_gate u_gate (
      .clk         (clk),
      .enable      (entry_load[e]),
      .test_enable (scan_en),
      .gclk        (gclk)
    );

    always_ff @(posedge gclk) begin
      word <= {push_miss, push_data};
    end

    assign entry[e] = word;
  end

  assign {head_miss, head_data} = entry[read_sel];

endmodule
