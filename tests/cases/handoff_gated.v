// ============================================================================
// handoff_gated.v  Register behind a clock gate for the SDC check
// ============================================================================

module handoff_gated (clk,
    scan_en,
    enable,
    data_in,
    data_out);
 input clk;
 input scan_en;
 input enable;
 input data_in;
 output data_out;

 wire gated_clk;
 wire data_out_n;

 ICGx1_ASAP7_75t_R u_gate (.CLK(clk),
    .ENA(enable),
    .SE(scan_en),
    .GCLK(gated_clk));
 DFFHQNx1_ASAP7_75t_R u_reg (.CLK(gated_clk),
    .D(data_in),
    .QN(data_out_n));
 INVx1_ASAP7_75t_R u_out (.A(data_out_n),
    .Y(data_out));
endmodule
