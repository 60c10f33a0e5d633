// ============================================================================
// withdrawn_macro.v  Netlist that still holds the withdrawn 256x64 macro
// ============================================================================

module withdrawn_macro (
  input  wire        clk,
  input  wire        ce,
  input  wire        we,
  input  wire [7:0]  addr,
  input  wire [63:0] wdata,
  output wire [63:0] rdata
);

  fakeram_256x64 u_bank (
    .clk     (clk),
    .ce_in   (ce),
    .we_in   (we),
    .addr_in (addr),
    .wd_in   (wdata),
    .rd_out  (rdata)
  );

endmodule
