// ============================================================================
// four_state_unknown_bvalid.svh  cam_bvalid forced unknown after reset
// ============================================================================

// expect cam_bvalid unknown
initial begin
  wait (rst_n === 1'b1);
  repeat (20) @(posedge clk);
  force dut.cam_bvalid = 1'bx;
  repeat (2) @(posedge clk);
  release dut.cam_bvalid;
end
