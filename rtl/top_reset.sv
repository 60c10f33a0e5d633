// ============================================================================
// top_reset.sv  Reset synchronizers and slice reset pipelines
// ============================================================================

module top_reset
  import slc_pkg::*;
(
  input  logic              clk,
  input  logic              rst_n,
  input  logic              pclk,
  input  logic              presetn,
  input  logic              scan_mode,
  output logic              core_rst_n,
  output logic              port_rst_n,
  output logic              apb_rst_n,
  output logic [SLICES-1:0] slice_rst_n
);

  logic [SLICES-1:0] slice_stage1;
  logic [SLICES-1:0] slice_stage2;

  // ---- Synchronizers ---------------------------------------------------------
  slc_reset_sync u_core_sync (
    .clk       (clk),
    .rst_n_in  (rst_n),
    .scan_mode (scan_mode),
    .rst_n_out (core_rst_n)
  );

  // A second copy drives only the gates that hold valid and ready outputs
  // low in reset, so that those port paths do not run through the reset tree.
  slc_reset_sync u_port_sync (
    .clk       (clk),
    .rst_n_in  (rst_n),
    .scan_mode (scan_mode),
    .rst_n_out (port_rst_n)
  );

  slc_reset_sync u_apb_sync (
    .clk       (pclk),
    .rst_n_in  (presetn),
    .scan_mode (scan_mode),
    .rst_n_out (apb_rst_n)
  );

  // ---- Slice reset pipelines -------------------------------------------------
  // One pair of flops per slice, placed in the spine beside its pin edge.
  always_ff @(posedge clk) begin
    slice_stage1 <= {SLICES{core_rst_n}};
    slice_stage2 <= slice_stage1;
  end

  assign slice_rst_n = slice_stage2;

endmodule
