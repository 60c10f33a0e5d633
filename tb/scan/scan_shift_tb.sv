// ============================================================================
// scan_shift_tb.sv  Scan shift flush through every chain of a netlist
// ============================================================================

`timescale 1ns/1ps

module scan_shift_tb;

  `include "scan_chains.svh"

  localparam real HALF_PERIOD = 5.0;
  localparam int  RUN_LENGTH  = 32;
  localparam int  SHOWN       = 5;

  logic        clk;
  logic        pclk;
  logic        rst_n;
  logic        presetn;
  logic        scan_en;
  logic        scan_mode;
  logic [19:0] scan_in;
  wire  [19:0] scan_out;

  // ---- Design --------------------------------------------------------------
  // Functional inputs stay open. With scan_en high every scan flop takes SI,
  // so nothing on them can reach a chain.
`ifdef SCAN_TOP
  bayberry_slc dut (
    .clk       (clk),
    .rst_n     (rst_n),
    .pclk      (pclk),
    .presetn   (presetn),
    .scan_en   (scan_en),
    .scan_mode (scan_mode),
    .scan_in   (scan_in),
    .scan_out  (scan_out)
  );
`else
  slc_slice dut (
    .clk      (clk),
    .rst_n    (rst_n),
    .scan_en  (scan_en),
    .scan_in  (scan_in[3:0]),
    .scan_out (scan_out[3:0])
  );
  assign scan_out[19:4] = '0;
`endif

  // ---- Patterns ------------------------------------------------------------
  // Each chain gets a 0011 run and then its own 16-bit LFSR stream.
  logic pattern [0:CHAINS*EDGES-1];

  function automatic logic pattern_bit(input int chain, input int edge_number);
    pattern_bit = pattern[chain * EDGES + edge_number];
  endfunction

  task automatic build_patterns;
    logic [15:0] lfsr;
    for (int chain = 0; chain < CHAINS; chain++) begin
      lfsr = 16'hace1 ^ (16'h1111 * (chain + 1));
      for (int edge_number = 0; edge_number < EDGES; edge_number++) begin
        if (edge_number < RUN_LENGTH) begin
          pattern[chain * EDGES + edge_number] = edge_number[1];
        end else begin
          pattern[chain * EDGES + edge_number] = lfsr[0];
          lfsr = {lfsr[0] ^ lfsr[2] ^ lfsr[3] ^ lfsr[5], lfsr[15:1]};
        end
      end
    end
  endtask

  // ---- Counters ------------------------------------------------------------
  int first_known [0:CHAINS-1];
  int compared    [0:CHAINS-1];
  int wrong       [0:CHAINS-1];
  int flops_read;
  int flops_wrong;

  // A flop at position k (1 = scan_in side) has seen k inverting hops, so
  // after edge n its QN holds pattern bit n-k+1, inverted when k is odd.
  task automatic check_flop(input int chain, input int position, input logic value, input int last_edge);
    logic expected;
    expected = pattern_bit(chain, last_edge - position + 1) ^ position[0];
    flops_read++;
    if (value !== expected) begin
      flops_wrong++;
      if (flops_wrong <= SHOWN) begin
        $display("scan_shift: chain %0d flop %0d holds %b after edge %0d, expected %b",
                 chain_port(chain), position, value, last_edge, expected);
      end
    end
  endtask

  // The chain's flops start unknown, so its output turns known exactly when
  // the first pattern bit arrives. That edge gives the chain's length.
  task automatic observe(input int chain, input int edge_number);
    int   length;
    logic value;
    logic expected;
    length = chain_length(chain);
    value  = scan_out[chain_port(chain)];
    if (first_known[chain] < 0 && value !== 1'bx && value !== 1'bz) begin
      first_known[chain] = edge_number;
    end
    if (edge_number >= length - 1) begin
      expected = pattern_bit(chain, edge_number - length + 1) ^ length[0];
      compared[chain]++;
      if (value !== expected) begin
        wrong[chain]++;
        if (wrong[chain] <= SHOWN) begin
          $display("scan_shift: scan_out[%0d] is %b after edge %0d, expected %b",
                   chain_port(chain), value, edge_number, expected);
        end
      end
    end
  endtask

  // ---- Shift ---------------------------------------------------------------
  initial begin
    int failed;
    clk       = 1'b0;
    pclk      = 1'b0;
    rst_n     = 1'b1;
    presetn   = 1'b1;
    scan_en   = 1'b1;
    scan_mode = 1'b1;
    scan_in   = '0;
    failed    = 0;
    flops_read  = 0;
    flops_wrong = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      first_known[chain] = -1;
      compared[chain]    = 0;
      wrong[chain]       = 0;
    end
    build_patterns();

    for (int edge_number = 0; edge_number < EDGES; edge_number++) begin
      for (int chain = 0; chain < CHAINS; chain++) begin
        if (chain_undriven(chain)) begin
          scan_in[chain_port(chain)] = 1'bx;
        end else begin
          scan_in[chain_port(chain)] = pattern_bit(chain, edge_number);
        end
      end
      #(HALF_PERIOD);
      clk  = 1'b1;
      pclk = 1'b1;
      #(HALF_PERIOD);
      clk  = 1'b0;
      pclk = 1'b0;
      for (int chain = 0; chain < CHAINS; chain++) begin
        observe(chain, edge_number);
      end
      if (edge_number >= EDGES - PROBES) begin
        probe_flops(edge_number);
      end
    end

    // ---- Results -----------------------------------------------------------
    for (int chain = 0; chain < CHAINS; chain++) begin
      $display("scan_shift: chain %0d length %0d, listed %0d, %0d bits compared, %0d wrong",
               chain_port(chain), first_known[chain] + 1, chain_length(chain),
               compared[chain], wrong[chain]);
      if (first_known[chain] < 0) begin
        $display("scan_shift: chain %0d gave no known bit in %0d edges", chain_port(chain), EDGES);
        failed = 1;
      end else if (first_known[chain] + 1 != chain_length(chain)) begin
        $display("scan_shift: chain %0d is %0d flops long, the list gives %0d",
                 chain_port(chain), first_known[chain] + 1, chain_length(chain));
        failed = 1;
      end
      if (wrong[chain] != 0 || compared[chain] == 0) begin
        failed = 1;
      end
    end
    $display("scan_shift: %0d flop values read over %0d edges, %0d wrong", flops_read, PROBES, flops_wrong);
    if (flops_wrong != 0 || flops_read != FLOPS * PROBES) begin
      failed = 1;
    end
    if (failed) begin
      $display("SCAN SHIFT FAIL");
    end else begin
      $display("SCAN SHIFT PASS");
    end
    $finish;
  end

endmodule
