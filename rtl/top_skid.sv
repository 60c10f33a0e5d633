// ============================================================================
// top_skid.sv  Two-entry skid register for a valid/ready channel
// ============================================================================

module top_skid #(
  parameter int WIDTH   = 8,
  parameter int CLEAR_W = 0
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             in_valid,
  output logic             in_ready,
  input  logic [WIDTH-1:0] in_data,
  output logic             out_valid,
  input  logic             out_ready,
  output logic [WIDTH-1:0] out_data
);

  logic             main_valid;
  logic             skid_valid;
  logic [WIDTH-1:0] skid_data;
  logic [WIDTH-1:0] main_next;
  logic             main_load;
  logic             skid_load;

  // ---- Control ---------------------------------------------------------------
  // The input ready comes from a flop alone, so that neither side sees a
  // combinational path through the register.
  assign in_ready  = !skid_valid;
  assign main_load = out_ready || !main_valid;
  assign skid_load = !main_load && in_valid && !skid_valid;
  assign main_next = skid_valid ? skid_data : in_data;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      main_valid <= 1'b0;
      skid_valid <= 1'b0;
    end else if (main_load) begin
      main_valid <= skid_valid || in_valid;
      skid_valid <= 1'b0;
    end else if (skid_load) begin
      skid_valid <= 1'b1;
    end
  end

  // ---- Data ------------------------------------------------------------------
  always_ff @(posedge clk) begin
    if (skid_load) begin
      skid_data <= in_data;
    end
  end

  // Low fields that leave the block as control outputs are zero while the
  // register is empty, because their source FIFOs hold unreset words then.
  if (CLEAR_W > 0) begin : g_clear
    logic [WIDTH-1:CLEAR_W] main_high;
    logic [CLEAR_W-1:0]     main_low;

    always_ff @(posedge clk) begin
      if (main_load) begin
        main_high <= main_next[WIDTH-1:CLEAR_W];
      end
    end

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        main_low <= '0;
      end else if (main_load) begin
        main_low <= (skid_valid || in_valid) ? main_next[CLEAR_W-1:0] : '0;
      end
    end

    assign out_data = {main_high, main_low};
  end else begin : g_plain
    logic [WIDTH-1:0] main_data;

    always_ff @(posedge clk) begin
      if (main_load) begin
        main_data <= main_next;
      end
    end

    assign out_data = main_data;
  end

  assign out_valid = main_valid;

endmodule
