// ============================================================================
// targets_withdrawn.v  Placed netlist with a fakeram7_256x64 bank
// ============================================================================

module slc_slice (clk,
    bank_ce);
 input clk;
 input bank_ce;

 wire \u_banks.read_data[0] ;

 fakeram7_256x32 \u_banks.g_lane[0].u_ram  (.clk(clk),
    .ce_in(bank_ce));
 fakeram7_256x64 \u_banks.g_lane[1].u_ram  (.clk(clk),
    .ce_in(bank_ce),
    .rd_out({\u_banks.read_data[0] }));
endmodule
