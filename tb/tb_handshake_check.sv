// ============================================================================
// tb_handshake_check.sv  Valid and ready rules of one channel
// ============================================================================

module tb_handshake_check #(
  parameter int    WIDTH = 1,
  parameter string NAME  = "channel"
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             valid,
  input  logic             ready,
  input  logic [WIDTH-1:0] payload,
  output int               errors
);

  timeunit 1ns;
  timeprecision 1ps;

  logic             stalled;
  logic [WIDTH-1:0] held_payload;
  int               edges;

  function automatic void report(input string message);
    errors++;
    if (errors <= 10) begin
      $display("ERROR %s at %0t: %s", NAME, $realtime, message);
    end
  endfunction

  initial begin
    errors  = 0;
    stalled = 1'b0;
    edges   = 0;
  end

  // ---- Reset and stability ---------------------------------------------------
  // Outputs are judged once an edge has passed, so that a reset that was
  // already low at time zero has acted on flops that start at random values.
  always @(posedge clk) begin
    if (edges < 2) begin
      edges <= edges + 1;
    end
    if (!rst_n) begin
      if (edges >= 1 && (valid || ready)) begin
        report($sformatf("valid %0d ready %0d while in reset", valid, ready));
      end
      stalled <= 1'b0;
    end else begin
      if (stalled && !valid) begin
        report("valid dropped before ready");
      end
      if (stalled && valid && payload != held_payload) begin
        report("payload changed while valid and not ready");
      end
      stalled      <= valid && !ready;
      held_payload <= payload;
    end
  end

  a_stable: assert property (@(posedge clk) disable iff (!rst_n)
                             (valid && !ready) |=> (valid && $stable(payload)));

endmodule
