// ============================================================================
// slc_reset_sync.sv  Reset synchronizer with scan bypass
// ============================================================================

module slc_reset_sync (
  input  logic clk,
  input  logic rst_n_in,
  input  logic scan_mode,
  output logic rst_n_out
);

  (* keep *) logic stage1;
  (* keep *) logic stage2;

  // Asserted at once, released on the second clock edge
  always_ff @(posedge clk or negedge rst_n_in) begin
    if (!rst_n_in) begin
      stage1 <= 1'b0;
      stage2 <= 1'b0;
    end else begin
      stage1 <= 1'b1;
      stage2 <= stage1;
    end
  end

  // Scan mode hands the reset pin straight to the domain, so that the
  // tester controls it and the synchronizer flops stay out of the chains.
  assign rst_n_out = scan_mode ? rst_n_in : stage2;

endmodule
