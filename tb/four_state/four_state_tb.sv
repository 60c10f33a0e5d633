// ============================================================================
// four_state_tb.sv  Unknown control outputs after reset, gate level
// ============================================================================

`timescale 1ns/1ps

module four_state_tb;

  localparam real         CLK_PERIOD  = 0.938;
  localparam real         PCLK_PERIOD = 10.0;
  localparam real         DRIVE_DELAY = 0.1;
  localparam int          RESET_CLK   = 4;
  localparam int          RESET_PCLK  = 4;
  localparam int          RUN_CYCLES  = 700;
  localparam int          WAIT_LIMIT  = 400;
  localparam int          SHOWN       = 10;
  localparam logic [39:0] LINE        = 40'h00_0000_1040;
  localparam logic [11:0] REG_WAYMASK = 12'h000;
  localparam logic [11:0] REG_ID      = 12'h004;
  localparam logic [11:0] REG_STATUS  = 12'h008;
  localparam logic [31:0] ID_VALUE    = 32'h4253_4c43;

  // ---- Ports ---------------------------------------------------------------
  logic         clk;
  logic         rst_n;
  logic         pclk;
  logic         presetn;

  logic         cam_awvalid;
  wire          cam_awready;
  logic [3:0]   cam_awid;
  logic [39:0]  cam_awaddr;
  logic [7:0]   cam_awlen;
  logic [2:0]   cam_awsize;
  logic [1:0]   cam_awburst;
  logic [1:0]   cam_awuser;
  logic         cam_wvalid;
  wire          cam_wready;
  logic [127:0] cam_wdata;
  logic [15:0]  cam_wstrb;
  logic         cam_wlast;
  wire          cam_bvalid;
  logic         cam_bready;
  wire  [3:0]   cam_bid;
  wire  [1:0]   cam_bresp;

  logic         isp_arvalid;
  wire          isp_arready;
  logic [3:0]   isp_arid;
  logic [39:0]  isp_araddr;
  logic [7:0]   isp_arlen;
  logic [2:0]   isp_arsize;
  logic [1:0]   isp_arburst;
  wire          isp_rvalid;
  logic         isp_rready;
  wire  [3:0]   isp_rid;
  wire  [255:0] isp_rdata;
  wire  [1:0]   isp_rresp;
  wire          isp_rlast;
  wire  [1:0]   isp_ruser;

  wire          dram_awvalid;
  logic         dram_awready;
  wire  [3:0]   dram_awid;
  wire  [39:0]  dram_awaddr;
  wire  [7:0]   dram_awlen;
  wire  [2:0]   dram_awsize;
  wire  [1:0]   dram_awburst;
  wire          dram_wvalid;
  logic         dram_wready;
  wire  [255:0] dram_wdata;
  wire  [31:0]  dram_wstrb;
  wire          dram_wlast;
  logic         dram_bvalid;
  wire          dram_bready;
  logic [3:0]   dram_bid;
  logic [1:0]   dram_bresp;

  logic         apb_psel;
  logic         apb_penable;
  logic         apb_pwrite;
  logic [11:0]  apb_paddr;
  logic [31:0]  apb_pwdata;
  wire  [31:0]  apb_prdata;
  wire          apb_pready;
  wire          apb_pslverr;

  logic         scan_en;
  logic         scan_mode;
  logic [19:0]  scan_in;
  wire  [19:0]  scan_out;

  bayberry_slc dut (
    .clk          (clk),
    .rst_n        (rst_n),
    .pclk         (pclk),
    .presetn      (presetn),
    .cam_awvalid  (cam_awvalid),
    .cam_awready  (cam_awready),
    .cam_awid     (cam_awid),
    .cam_awaddr   (cam_awaddr),
    .cam_awlen    (cam_awlen),
    .cam_awsize   (cam_awsize),
    .cam_awburst  (cam_awburst),
    .cam_awuser   (cam_awuser),
    .cam_wvalid   (cam_wvalid),
    .cam_wready   (cam_wready),
    .cam_wdata    (cam_wdata),
    .cam_wstrb    (cam_wstrb),
    .cam_wlast    (cam_wlast),
    .cam_bvalid   (cam_bvalid),
    .cam_bready   (cam_bready),
    .cam_bid      (cam_bid),
    .cam_bresp    (cam_bresp),
    .isp_arvalid  (isp_arvalid),
    .isp_arready  (isp_arready),
    .isp_arid     (isp_arid),
    .isp_araddr   (isp_araddr),
    .isp_arlen    (isp_arlen),
    .isp_arsize   (isp_arsize),
    .isp_arburst  (isp_arburst),
    .isp_rvalid   (isp_rvalid),
    .isp_rready   (isp_rready),
    .isp_rid      (isp_rid),
    .isp_rdata    (isp_rdata),
    .isp_rresp    (isp_rresp),
    .isp_rlast    (isp_rlast),
    .isp_ruser    (isp_ruser),
    .dram_awvalid (dram_awvalid),
    .dram_awready (dram_awready),
    .dram_awid    (dram_awid),
    .dram_awaddr  (dram_awaddr),
    .dram_awlen   (dram_awlen),
    .dram_awsize  (dram_awsize),
    .dram_awburst (dram_awburst),
    .dram_wvalid  (dram_wvalid),
    .dram_wready  (dram_wready),
    .dram_wdata   (dram_wdata),
    .dram_wstrb   (dram_wstrb),
    .dram_wlast   (dram_wlast),
    .dram_bvalid  (dram_bvalid),
    .dram_bready  (dram_bready),
    .dram_bid     (dram_bid),
    .dram_bresp   (dram_bresp),
    .apb_psel     (apb_psel),
    .apb_penable  (apb_penable),
    .apb_pwrite   (apb_pwrite),
    .apb_paddr    (apb_paddr),
    .apb_pwdata   (apb_pwdata),
    .apb_prdata   (apb_prdata),
    .apb_pready   (apb_pready),
    .apb_pslverr  (apb_pslverr),
    .scan_en      (scan_en),
    .scan_mode    (scan_mode),
    .scan_in      (scan_in),
    .scan_out     (scan_out)
  );

`ifdef FOUR_STATE_CASE
  `include `FOUR_STATE_CASE
`endif

  // ---- Clocks --------------------------------------------------------------
  initial begin
    clk = 1'b0;
    forever #(CLK_PERIOD / 2.0) clk = ~clk;
  end

  initial begin
    pclk = 1'b0;
    forever #(PCLK_PERIOD / 2.0) pclk = ~pclk;
  end

  // ---- Failure log ---------------------------------------------------------
  int failures;
  int unknowns;
  int core_checks;
  int apb_checks;

  task automatic fail(input string message);
    failures++;
    if (failures <= SHOWN) begin
      $display("four_state: %s at %0.3f ns", message, $realtime);
    end
  endtask

  // ---- Output checks -------------------------------------------------------
  localparam int OUTPUTS = 23;

  int  unknown_cycles [0:OUTPUTS-1];
  real first_unknown  [0:OUTPUTS-1];

  function automatic string output_name(input int index);
    case (index)
      0:  output_name = "cam_awready";
      1:  output_name = "cam_wready";
      2:  output_name = "cam_bvalid";
      3:  output_name = "cam_bid";
      4:  output_name = "cam_bresp";
      5:  output_name = "isp_arready";
      6:  output_name = "isp_rvalid";
      7:  output_name = "isp_rid";
      8:  output_name = "isp_rresp";
      9:  output_name = "isp_rlast";
      10: output_name = "isp_ruser";
      11: output_name = "dram_awvalid";
      12: output_name = "dram_awid";
      13: output_name = "dram_awlen";
      14: output_name = "dram_awsize";
      15: output_name = "dram_awburst";
      16: output_name = "dram_wvalid";
      17: output_name = "dram_wstrb";
      18: output_name = "dram_wlast";
      19: output_name = "dram_bready";
      20: output_name = "apb_pready";
      21: output_name = "apb_pslverr";
      22: output_name = "apb_prdata";
      default: output_name = "?";
    endcase
  endfunction

  task automatic check_output(input int index, input logic [31:0] value);
    if (^value === 1'bx) begin
      unknowns++;
      if (unknown_cycles[index] == 0) begin
        first_unknown[index] = $realtime;
        fail($sformatf("%s unknown", output_name(index)));
      end
      unknown_cycles[index]++;
    end
  endtask

  // Every clk-domain control output, once rst_n has ended
  always @(negedge clk) begin
    if (rst_n === 1'b1) begin
      core_checks++;
      check_output(0,  cam_awready);
      check_output(1,  cam_wready);
      check_output(2,  cam_bvalid);
      check_output(3,  cam_bid);
      check_output(4,  cam_bresp);
      check_output(5,  isp_arready);
      check_output(6,  isp_rvalid);
      check_output(7,  isp_rid);
      check_output(8,  isp_rresp);
      check_output(9,  isp_rlast);
      check_output(10, isp_ruser);
      check_output(11, dram_awvalid);
      check_output(12, dram_awid);
      check_output(13, dram_awlen);
      check_output(14, dram_awsize);
      check_output(15, dram_awburst);
      check_output(16, dram_wvalid);
      check_output(17, dram_wstrb);
      check_output(18, dram_wlast);
      check_output(19, dram_bready);
    end
  end

  // APB outputs, once presetn has ended
  always @(negedge pclk) begin
    if (presetn === 1'b1) begin
      apb_checks++;
      check_output(20, apb_pready);
      check_output(21, apb_pslverr);
      check_output(22, apb_prdata);
    end
  end

  // ---- DRAM responder ------------------------------------------------------
  // Accepts every address and beat at once and answers each line with OKAY,
  // in order, after its last beat.
  logic [3:0] write_ids [0:15];
  int         addresses_taken;
  int         lines_taken;
  int         lines_answered;

  always @(posedge clk) begin
    if (rst_n !== 1'b1) begin
      addresses_taken = 0;
      lines_taken     = 0;
      lines_answered  = 0;
    end else begin
      if (dram_awvalid === 1'b1 && dram_awready) begin
        write_ids[addresses_taken % 16] = dram_awid;
        addresses_taken++;
      end
      if (dram_wvalid === 1'b1 && dram_wready && dram_wlast === 1'b1) begin
        lines_taken++;
      end
      if (dram_bvalid && dram_bready === 1'b1) begin
        lines_answered++;
      end
    end
    #(DRIVE_DELAY);
    dram_bvalid = lines_answered < lines_taken && lines_answered < addresses_taken;
    dram_bid    = write_ids[lines_answered % 16];
  end

  // ---- Traffic -------------------------------------------------------------
  task automatic clk_cycles(input int count);
    repeat (count) @(posedge clk);
    #(DRIVE_DELAY);
  endtask

  task automatic apb_access(input bit write, input logic [11:0] address, input logic [31:0] data,
                            output logic [31:0] rdata, output logic slverr);
    int waits;
    @(posedge pclk);
    #(DRIVE_DELAY);
    apb_psel    = 1'b1;
    apb_penable = 1'b0;
    apb_pwrite  = write;
    apb_paddr   = address;
    apb_pwdata  = data;
    @(posedge pclk);
    #(DRIVE_DELAY);
    apb_penable = 1'b1;
    waits = 0;
    @(posedge pclk);
    while (apb_pready !== 1'b1 && waits < 16) begin
      waits++;
      @(posedge pclk);
    end
    rdata  = apb_prdata;
    slverr = apb_pslverr;
    if (apb_pready !== 1'b1) begin
      fail($sformatf("APB access to %h got no pready", address));
    end
    #(DRIVE_DELAY);
    apb_psel    = 1'b0;
    apb_penable = 1'b0;
  endtask

  task automatic wait_ports_open;
    int waited;
    waited = 0;
    while (!(cam_awready === 1'b1 && cam_wready === 1'b1 && isp_arready === 1'b1) && waited < WAIT_LIMIT) begin
      clk_cycles(1);
      waited++;
    end
    if (waited >= WAIT_LIMIT) begin
      fail($sformatf("camera and ISP readies not high %0d cycles after reset", WAIT_LIMIT));
    end else begin
      $display("four_state: ports open %0d cycles after the first check", waited);
    end
  endtask

  // One full line, four beats of 16 bytes
  task automatic camera_line(input logic [39:0] address, input logic [3:0] id);
    int waited;
    cam_awvalid = 1'b1;
    cam_awid    = id;
    cam_awaddr  = address;
    cam_awlen   = 8'd3;
    cam_awsize  = 3'd4;
    cam_awburst = 2'b01;
    cam_awuser  = 2'd0;
    @(posedge clk);
    while (cam_awready !== 1'b1) begin
      @(posedge clk);
    end
    #(DRIVE_DELAY);
    cam_awvalid = 1'b0;
    for (int beat = 0; beat < 4; beat++) begin
      cam_wvalid = 1'b1;
      cam_wdata  = {4{address[31:0] + 32'(beat)}};
      cam_wstrb  = '1;
      cam_wlast  = beat == 3;
      @(posedge clk);
      while (cam_wready !== 1'b1) begin
        @(posedge clk);
      end
      #(DRIVE_DELAY);
    end
    cam_wvalid = 1'b0;
    cam_wlast  = 1'b0;
    waited = 0;
    while (cam_bvalid !== 1'b1 && waited < WAIT_LIMIT) begin
      clk_cycles(1);
      waited++;
    end
    if (cam_bvalid !== 1'b1 || cam_bresp !== 2'b00 || cam_bid !== id) begin
      fail($sformatf("camera burst %h: bvalid %b bresp %b bid %h", address, cam_bvalid, cam_bresp, cam_bid));
    end
    clk_cycles(1);
  endtask

  // Both halves of a line, two beats of 32 bytes
  task automatic isp_line(input logic [39:0] address, input logic [3:0] id);
    int beats;
    int waited;
    isp_arvalid = 1'b1;
    isp_arid    = id;
    isp_araddr  = address;
    isp_arlen   = 8'd1;
    isp_arsize  = 3'd5;
    isp_arburst = 2'b01;
    @(posedge clk);
    while (isp_arready !== 1'b1) begin
      @(posedge clk);
    end
    #(DRIVE_DELAY);
    isp_arvalid = 1'b0;
    beats  = 0;
    waited = 0;
    while (beats < 2 && waited < WAIT_LIMIT) begin
      @(posedge clk);
      if (isp_rvalid === 1'b1) begin
        beats++;
        if (isp_rid !== id || isp_rresp !== 2'b00 || isp_ruser !== 2'b00 || isp_rlast !== (beats == 2)) begin
          fail($sformatf("ISP beat %0d: rid %h rresp %b ruser %b rlast %b",
                         beats, isp_rid, isp_rresp, isp_ruser, isp_rlast));
        end
      end
      waited++;
    end
    if (beats < 2) begin
      fail($sformatf("ISP read %h returned %0d of 2 beats", address, beats));
    end
    #(DRIVE_DELAY);
  endtask

  // ---- Run -----------------------------------------------------------------
  initial begin
    logic [31:0] rdata;
    logic        slverr;
    failures    = 0;
    for (int index = 0; index < OUTPUTS; index++) begin
      unknown_cycles[index] = 0;
    end
    unknowns    = 0;
    core_checks = 0;
    apb_checks  = 0;

    // Quiet inputs, test inputs off
    cam_awvalid  = 1'b0;
    cam_awid     = '0;
    cam_awaddr   = '0;
    cam_awlen    = '0;
    cam_awsize   = '0;
    cam_awburst  = '0;
    cam_awuser   = '0;
    cam_wvalid   = 1'b0;
    cam_wdata    = '0;
    cam_wstrb    = '0;
    cam_wlast    = 1'b0;
    cam_bready   = 1'b1;
    isp_arvalid  = 1'b0;
    isp_arid     = '0;
    isp_araddr   = '0;
    isp_arlen    = '0;
    isp_arsize   = '0;
    isp_arburst  = '0;
    isp_rready   = 1'b1;
    dram_awready = 1'b1;
    dram_wready  = 1'b1;
    dram_bvalid  = 1'b0;
    dram_bid     = '0;
    dram_bresp   = 2'b00;
    apb_psel     = 1'b0;
    apb_penable  = 1'b0;
    apb_pwrite   = 1'b0;
    apb_paddr    = '0;
    apb_pwdata   = '0;
    scan_en      = 1'b0;
    scan_mode    = 1'b0;
    scan_in      = '0;

    // Both resets for the specification's minimum length, from an unknown start
    rst_n   = 1'b0;
    presetn = 1'b0;
    fork
      #(RESET_CLK * CLK_PERIOD) rst_n = 1'b1;
      #(RESET_PCLK * PCLK_PERIOD) presetn = 1'b1;
    join

    wait_ports_open();
    apb_access(1'b0, REG_ID, '0, rdata, slverr);
    if (rdata !== ID_VALUE || slverr !== 1'b0) begin
      fail($sformatf("ID read gave %h with pslverr %b", rdata, slverr));
    end
    camera_line(LINE, 4'h3);
    isp_line(LINE, 4'h5);

    // A way-mask change walks every slice
    apb_access(1'b1, REG_WAYMASK, 32'h0000_7777, rdata, slverr);
    repeat (8) begin
      apb_access(1'b0, REG_STATUS, '0, rdata, slverr);
    end
    camera_line(LINE + 40'h40, 4'h6);
    $display("four_state: traffic ended after %0d checked cycles", core_checks);

    while (core_checks < RUN_CYCLES) begin
      clk_cycles(1);
    end
    if (lines_answered < 2) begin
      fail($sformatf("DRAM took %0d lines, 2 expected", lines_answered));
    end

    for (int index = 0; index < OUTPUTS; index++) begin
      if (unknown_cycles[index] != 0) begin
        $display("four_state: %s unknown in %0d checked cycles, first at %0.3f ns",
                 output_name(index), unknown_cycles[index], first_unknown[index]);
      end
    end
    $display("four_state: %0d clk cycles with 20 control outputs and %0d pclk cycles with 3 APB outputs checked, %0d unknown",
             core_checks, apb_checks, unknowns);
    if (failures == 0) begin
      $display("FOUR STATE PASS");
    end else begin
      $display("FOUR STATE FAIL");
    end
    $finish;
  end

  // ---- Watchdog ------------------------------------------------------------
  initial begin
    #(4.0 * RUN_CYCLES * CLK_PERIOD + 4000.0);
    $display("four_state: watchdog expired");
    $display("FOUR STATE FAIL");
    $finish;
  end

endmodule
