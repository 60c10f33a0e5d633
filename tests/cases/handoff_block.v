// ============================================================================
// handoff_block.v  Small block for the hand-off check cases
// ============================================================================

module handoff_block (clk,
    valid_in,
    ready_out,
    data_in,
    data_out);
 input clk;
 input valid_in;
 output ready_out;
 input [1:0] data_in;
 output [1:0] data_out;

 wire valid_n;
 wire data_n0;
 wire data_n1;

 DFFHQNx1_ASAP7_75t_R valid_reg (.CLK(clk),
    .D(valid_in),
    .QN(valid_n));
 INVx1_ASAP7_75t_R valid_inv (.A(valid_n),
    .Y(ready_out));
 DFFHQNx1_ASAP7_75t_R data_reg0 (.CLK(clk),
    .D(data_in[0]),
    .QN(data_n0));
 INVx1_ASAP7_75t_R data_inv0 (.A(data_n0),
    .Y(data_out[0]));
 DFFHQNx1_ASAP7_75t_R data_reg1 (.CLK(clk),
    .D(data_in[1]),
    .QN(data_n1));
 INVx1_ASAP7_75t_R data_inv1 (.A(data_n1),
    .Y(data_out[1]));
 fakeram7_64x28 u_ram (.clk(clk),
    .ce_in(valid_in),
    .we_in(data_in[0]),
    .addr_in({data_in[1], data_in[0], data_in[1], data_in[0], data_in[1], data_in[0]}),
    .wd_in({data_in[1], data_in[0], data_in[1], data_in[0],
      data_in[1], data_in[0], data_in[1], data_in[0],
      data_in[1], data_in[0], data_in[1], data_in[0],
      data_in[1], data_in[0], data_in[1], data_in[0],
      data_in[1], data_in[0], data_in[1], data_in[0],
      data_in[1], data_in[0], data_in[1], data_in[0],
      data_in[1], data_in[0], data_in[1], data_in[0]}));
 FILLER_ASAP7_75t_R FILLER_0_0 ();
 TAPCELL_ASAP7_75t_R TAP_0 ();
endmodule
