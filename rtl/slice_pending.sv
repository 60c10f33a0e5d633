// ============================================================================
// slice_pending.sv  Pending bits of lines in flight to DRAM
// ============================================================================

module slice_pending
  import slc_pkg::*;
(
  input  logic                      clk,
  input  logic                      rst_n,

  input  logic                      set_valid,
  input  logic [SET_W+1:0]          set_row,

  input  logic                      evict_done,
  input  logic [SET_W+1:0]          evict_done_row,

  input  logic [SET_W-1:0]          lookup_set,
  output logic [WAYS-1:0]           lookup_pending
);

  localparam int LINES = (1 << SET_W) * WAYS;

  logic                 done_valid;
  logic [SET_W+1:0]     done_row;
  logic [LINES-1:0]     pending;

  // ---- Port registers ------------------------------------------------------
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      done_valid <= 1'b0;
    end else begin
      done_valid <= evict_done;
    end
  end

  always_ff @(posedge clk) begin
    done_row <= evict_done_row;
  end

  // ---- Pending bits --------------------------------------------------------
  // A set for a new eviction wins over a clear for an older one of the same
  // row, so that the newer write to DRAM stays protected.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pending <= '0;
    end else begin
      for (int line = 0; line < LINES; line++) begin
        if (set_valid && set_row == line[SET_W+1:0]) begin
          pending[line] <= 1'b1;
        end else if (done_valid && done_row == line[SET_W+1:0]) begin
          pending[line] <= 1'b0;
        end
      end
    end
  end

  // ---- Lookup ----------------------------------------------------------------
  // The bit being set this cycle is forwarded, because its line is already
  // CLEAN in the write-back stage.
  always_comb begin
    lookup_pending = pending[lookup_set*WAYS +: WAYS];
    if (set_valid && set_row[SET_W+1:2] == lookup_set) begin
      lookup_pending[set_row[1:0]] = 1'b1;
    end
  end

endmodule
