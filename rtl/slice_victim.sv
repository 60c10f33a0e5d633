// ============================================================================
// slice_victim.sv  Victim classes of a set, first class not empty
// ============================================================================

module slice_victim
  import slc_pkg::*;
(
  input  logic [WAYS-1:0][1:0]      state,
  input  logic [WAYS-1:0]           held,
  input  logic [WAYS-1:0]           pending,
  input  logic [WAYS-1:0]           allowed,
  input  logic                      forced,
  output logic [WAYS-1:0]           candidates,
  output logic                      evict
);

  localparam logic [1:0] STATE_INVALID = 2'd0;
  localparam logic [1:0] STATE_FILLING = 2'd1;
  localparam logic [1:0] STATE_CLEAN   = 2'd3;

  logic [WAYS-1:0] invalid_ways;
  logic [WAYS-1:0] clean_ways;
  logic [WAYS-1:0] open_ways;
  logic [WAYS-1:0] held_ways;

  // ---- Classes -------------------------------------------------------------
  // A beat that has already forced a line out takes only classes 1 and 2
  always_comb begin
    for (int w = 0; w < WAYS; w++) begin
      invalid_ways[w] = allowed[w] && state[w] == STATE_INVALID;
      clean_ways[w]   = allowed[w] && state[w] == STATE_CLEAN && !pending[w];
      open_ways[w]    = allowed[w] && state[w] == STATE_FILLING && !held[w] && !forced;
      held_ways[w]    = allowed[w] && state[w] == STATE_FILLING && held[w] && !forced;
    end
  end

  // ---- First class that is not empty ---------------------------------------
  always_comb begin
    evict = 1'b0;
    if (|invalid_ways) begin
      candidates = invalid_ways;
    end else if (|clean_ways) begin
      candidates = clean_ways;
    end else if (|open_ways) begin
      candidates = open_ways;
      evict      = 1'b1;
    end else begin
      candidates = held_ways;
      evict      = |held_ways;
    end
  end

endmodule
