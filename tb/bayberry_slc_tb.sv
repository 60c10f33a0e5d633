// ============================================================================
// bayberry_slc_tb.sv  Self-checking top-level testbench of Bayberry-SLC
// ============================================================================

module bayberry_slc_tb;

  timeunit 1ns;
  timeprecision 1ps;

  // ---- Constants -------------------------------------------------------------
  localparam logic [11:0] REG_WAYMASK   = 12'h000;
  localparam logic [11:0] REG_ID        = 12'h004;
  localparam logic [11:0] REG_STATUS    = 12'h008;
  localparam logic [31:0] ID_VALUE      = 32'h4253_4C43;
  localparam logic [1:0]  RESP_OKAY     = 2'b00;
  localparam logic [1:0]  RESP_SLVERR   = 2'b10;
  localparam int          LATENCY_LIMIT = 10;
  localparam int          WAKE_CLK      = 80;
  localparam int          WAKE_PCLK     = 6;
  localparam int          WAKE_BOTH_CLK = 8;
  localparam int          APB_WAKE_PCLK = 4;

  localparam logic [1:0]  MODE_DROPPED  = 2'd0;
  localparam logic [1:0]  MODE_WRITTEN  = 2'd1;
  localparam logic [1:0]  MODE_UNKNOWN  = 2'd2;

  localparam logic [1:0]  STATE_NONE    = 2'd0;
  localparam logic [1:0]  STATE_KNOWN   = 2'd1;
  localparam logic [1:0]  STATE_UNKNOWN = 2'd2;

  // ---- Ports of the design ---------------------------------------------------
  logic           clk;
  logic           rst_n;
  logic           pclk;
  logic           presetn;

  logic           cam_awvalid;
  logic           cam_awready;
  logic [3:0]     cam_awid;
  logic [39:0]    cam_awaddr;
  logic [7:0]     cam_awlen;
  logic [2:0]     cam_awsize;
  logic [1:0]     cam_awburst;
  logic [1:0]     cam_awuser;
  logic           cam_wvalid;
  logic           cam_wready;
  logic [127:0]   cam_wdata;
  logic [15:0]    cam_wstrb;
  logic           cam_wlast;
  logic           cam_bvalid;
  logic           cam_bready;
  logic [3:0]     cam_bid;
  logic [1:0]     cam_bresp;

  logic           isp_arvalid;
  logic           isp_arready;
  logic [3:0]     isp_arid;
  logic [39:0]    isp_araddr;
  logic [7:0]     isp_arlen;
  logic [2:0]     isp_arsize;
  logic [1:0]     isp_arburst;
  logic           isp_rvalid;
  logic           isp_rready;
  logic [3:0]     isp_rid;
  logic [255:0]   isp_rdata;
  logic [1:0]     isp_rresp;
  logic           isp_rlast;
  logic [1:0]     isp_ruser;

  logic           dram_awvalid;
  logic           dram_awready;
  logic [3:0]     dram_awid;
  logic [39:0]    dram_awaddr;
  logic [7:0]     dram_awlen;
  logic [2:0]     dram_awsize;
  logic [1:0]     dram_awburst;
  logic           dram_wvalid;
  logic           dram_wready;
  logic [255:0]   dram_wdata;
  logic [31:0]    dram_wstrb;
  logic           dram_wlast;
  logic           dram_bvalid;
  logic           dram_bready;
  logic [3:0]     dram_bid;
  logic [1:0]     dram_bresp;

  logic           apb_psel;
  logic           apb_penable;
  logic           apb_pwrite;
  logic [11:0]    apb_paddr;
  logic [31:0]    apb_pwdata;
  logic [31:0]    apb_prdata;
  logic           apb_pready;
  logic           apb_pslverr;

  logic           scan_en;
  logic           scan_mode;
  logic [19:0]    scan_in;
  logic [19:0]    scan_out;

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

  // ---- Run settings and error count ------------------------------------------
  real         clk_period_ns;
  real         pclk_period_ns;
  string       test_name;
  string       vectors_path;
  int          seed;
  int          power_on_pclk;
  int          errors;
  longint      cycle;
  longint      pclk_cycle;
  longint      watchdog_cycles;
  longint      last_progress;
  logic [31:0] test_random;
  logic [31:0] agent_random;

  function automatic void fail(input string message);
    errors++;
    if (errors <= 40) begin
      $display("ERROR cycle %0d (%0t): %s", cycle, $realtime, message);
    end
  endfunction

  function automatic logic [31:0] step_random(inout logic [31:0] state);
    state = state ^ (state << 13);
    state = state ^ (state >> 17);
    state = state ^ (state << 5);
    return state;
  endfunction

  // Test choices
  function automatic int pick(input int low, input int high);
    return low + int'(step_random(test_random) % (high - low + 1));
  endfunction

  function automatic bit chance(input int percent);
    return int'(step_random(test_random) % 100) < percent;
  endfunction

  // Agent back-pressure, kept apart from the test choices
  function automatic bit agent_chance(input int percent);
    return int'(step_random(agent_random) % 100) < percent;
  endfunction

  // ---- Clocks ----------------------------------------------------------------
  // The APB clock starts at a phase set by the seed, since the two clocks
  // are asynchronous and every crossing should see more than one alignment.
  initial begin
    real clock_period;
    int  phase_seed;
    clock_period = 0.938;
    phase_seed   = 1;
    void'($value$plusargs("period_ns=%f", clock_period));
    void'($value$plusargs("seed=%d", phase_seed));
    clk  = 1'b0;
    pclk = 1'b0;
    fork
      forever begin
        #(clock_period / 2.0);
        clk = ~clk;
      end
      begin
        #(0.1 + 0.37 * real'(phase_seed % 23));
        forever begin
          #(5.0);
          pclk = ~pclk;
        end
      end
    join
  end

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  always @(posedge pclk) begin
    pclk_cycle <= pclk_cycle + 1;
  end

  // ---- Knobs of the traffic --------------------------------------------------
  int          knob_cam_gap;
  int          knob_bready;
  int          knob_rready;
  int          knob_len_min;
  int          knob_len_max;
  int          knob_unaligned;
  int          knob_streams;
  int          knob_region_lines;
  int          knob_isp_whole;
  int          knob_isp_behind;
  int          knob_isp_window;
  int          knob_slice_only;
  int          knob_sets;

  int          dram_aw_ready_pct;
  int          dram_w_ready_pct;
  int          dram_b_delay_min;
  int          dram_b_delay;
  logic        dram_aw_hold;
  logic        dram_b_hold;
  logic        dram_b_reorder;
  int          dram_b_error_budget;

  task automatic knobs_default();
    knob_cam_gap      = 10;
    knob_bready       = 80;
    knob_rready       = 80;
    knob_len_min      = 0;
    knob_len_max      = 40;
    knob_unaligned    = 30;
    knob_streams      = 4'b1111;
    knob_region_lines = 96;
    knob_isp_whole    = 50;
    knob_isp_behind   = 70;
    knob_isp_window   = 64;
    knob_slice_only   = -1;
    knob_sets         = 64;
    dram_aw_ready_pct = 70;
    dram_w_ready_pct  = 70;
    dram_b_delay_min  = 0;
    dram_b_delay      = 30;
    dram_aw_hold      = 1'b0;
    dram_b_hold       = 1'b0;
    dram_b_reorder    = 1'b1;
  endtask

  task automatic knobs_full_rate();
    knob_cam_gap      = 0;
    knob_bready       = 100;
    knob_rready       = 100;
    dram_aw_ready_pct = 100;
    dram_w_ready_pct  = 100;
    dram_b_delay      = 8;
  endtask

  // ---- Channel checks --------------------------------------------------------
  int check_errors [8];

  tb_handshake_check #(.WIDTH(4+40+8+3+2+2), .NAME("cam_aw")) u_check_cam_aw (
    .clk (clk), .rst_n (rst_n), .valid (cam_awvalid), .ready (cam_awready),
    .payload ({cam_awid, cam_awaddr, cam_awlen, cam_awsize, cam_awburst, cam_awuser}),
    .errors (check_errors[0]));

  tb_handshake_check #(.WIDTH(128+16+1), .NAME("cam_w")) u_check_cam_w (
    .clk (clk), .rst_n (rst_n), .valid (cam_wvalid), .ready (cam_wready),
    .payload ({cam_wdata, cam_wstrb, cam_wlast}),
    .errors (check_errors[1]));

  tb_handshake_check #(.WIDTH(4+2), .NAME("cam_b")) u_check_cam_b (
    .clk (clk), .rst_n (rst_n), .valid (cam_bvalid), .ready (cam_bready),
    .payload ({cam_bid, cam_bresp}),
    .errors (check_errors[2]));

  tb_handshake_check #(.WIDTH(4+40+8+3+2), .NAME("isp_ar")) u_check_isp_ar (
    .clk (clk), .rst_n (rst_n), .valid (isp_arvalid), .ready (isp_arready),
    .payload ({isp_arid, isp_araddr, isp_arlen, isp_arsize, isp_arburst}),
    .errors (check_errors[3]));

  tb_handshake_check #(.WIDTH(4+256+2+1+2), .NAME("isp_r")) u_check_isp_r (
    .clk (clk), .rst_n (rst_n), .valid (isp_rvalid), .ready (isp_rready),
    .payload ({isp_rid, isp_rdata, isp_rresp, isp_rlast, isp_ruser}),
    .errors (check_errors[4]));

  tb_handshake_check #(.WIDTH(4+40+8+3+2), .NAME("dram_aw")) u_check_dram_aw (
    .clk (clk), .rst_n (rst_n), .valid (dram_awvalid), .ready (dram_awready),
    .payload ({dram_awid, dram_awaddr, dram_awlen, dram_awsize, dram_awburst}),
    .errors (check_errors[5]));

  tb_handshake_check #(.WIDTH(256+32+1), .NAME("dram_w")) u_check_dram_w (
    .clk (clk), .rst_n (rst_n), .valid (dram_wvalid), .ready (dram_wready),
    .payload ({dram_wdata, dram_wstrb, dram_wlast}),
    .errors (check_errors[6]));

  tb_handshake_check #(.WIDTH(4+2), .NAME("dram_b")) u_check_dram_b (
    .clk (clk), .rst_n (rst_n), .valid (dram_bvalid), .ready (dram_bready),
    .payload ({dram_bid, dram_bresp}),
    .errors (check_errors[7]));

  // ---- DRAM model ------------------------------------------------------------
  logic           evict_beat_valid;
  logic [39:0]    evict_beat_addr;
  logic [255:0]   evict_beat_data;
  logic [31:0]    evict_beat_strb;
  logic [3:0]     evict_beat_id;
  int             dram_outstanding;
  int             dram_quiet;
  int             dram_aw_count;
  int             dram_b_count;
  int             dram_b_errors_sent;
  realtime        dram_last_b_time;
  int             dram_errors;

  tb_dram_model u_dram (
    .clk            (clk),
    .rst_n          (rst_n),
    .awvalid        (dram_awvalid),
    .awready        (dram_awready),
    .awid           (dram_awid),
    .awaddr         (dram_awaddr),
    .awlen          (dram_awlen),
    .awsize         (dram_awsize),
    .awburst        (dram_awburst),
    .wvalid         (dram_wvalid),
    .wready         (dram_wready),
    .wdata          (dram_wdata),
    .wstrb          (dram_wstrb),
    .wlast          (dram_wlast),
    .bvalid         (dram_bvalid),
    .bready         (dram_bready),
    .bid            (dram_bid),
    .bresp          (dram_bresp),
    .aw_ready_pct   (dram_aw_ready_pct),
    .w_ready_pct    (dram_w_ready_pct),
    .b_delay_min    (dram_b_delay_min),
    .b_delay_max    (dram_b_delay),
    .aw_hold        (dram_aw_hold),
    .b_hold         (dram_b_hold),
    .b_reorder      (dram_b_reorder),
    .b_error_budget (dram_b_error_budget),
    .seed           (32'(seed)),
    .beat_valid     (evict_beat_valid),
    .beat_addr      (evict_beat_addr),
    .beat_data      (evict_beat_data),
    .beat_strb      (evict_beat_strb),
    .beat_id        (evict_beat_id),
    .outstanding    (dram_outstanding),
    .quiet_cycles   (dram_quiet),
    .aw_count       (dram_aw_count),
    .b_count        (dram_b_count),
    .b_errors_sent  (dram_b_errors_sent),
    .last_b_time    (dram_last_b_time),
    .errors         (dram_errors)
  );

  function automatic logic [127:0] dram_granule(input logic [35:0] key);
    if (u_dram.memory.exists(key)) begin
      return u_dram.memory[key];
    end
    return '0;
  endfunction

  // ---- Reference image -------------------------------------------------------
  // A read's snapshot of a granule holds while write_count is unchanged
  logic [127:0]   expected_value [logic [35:0]];
  logic [1:0]     expected_state [logic [35:0]];
  int             in_flight      [logic [35:0]];
  int unsigned    write_count    [logic [35:0]];

  // Beats that may reach DRAM
  logic [127:0]   sent_data      [int unsigned];
  bit             given_data_seen [logic [163:0]];
  int unsigned    last_evicted   [logic [35:0]];
  int unsigned    next_seq;
  int unsigned    seq_floor;

  logic [15:0]    apb_waymask;
  logic [15:0]    core_waymask;
  logic [15:0]    pending_waymask;
  bit             waymask_moving;

  logic [39:0]    recent_lines [$];
  logic [39:0]    recent_by_slice [4][$];

  function automatic int mask_state(input int stream);
    bit now_zero;
    bit next_zero;
    now_zero  = (core_waymask[4*stream +: 4] == 4'h0);
    next_zero = (pending_waymask[4*stream +: 4] == 4'h0);
    if (waymask_moving && now_zero != next_zero) begin
      return 2;
    end
    return now_zero ? 0 : 1;
  endfunction

  function automatic int unsigned writes_to(input logic [35:0] key);
    return write_count.exists(key) ? write_count[key] : 0;
  endfunction

  // ---- Camera agent ----------------------------------------------------------
  typedef struct {
    logic [39:0]  addr;
    int           len;
    int           stream;
    logic [3:0]   id;
    logic [2:0]   size;
    logic [1:0]   burst;
    int           bad_strobe_beat;
    int           wlast_fault;
    int           resp_expected;
    bit           data_given;
  } cam_request_t;

  typedef struct {
    logic [3:0]   id;
    logic [39:0]  addr;
    logic [7:0]   len;
    logic [2:0]   size;
    logic [1:0]   burst;
    logic [1:0]   user;
  } cam_aw_t;

  typedef struct {
    logic [127:0] data;
    logic [15:0]  strb;
    logic         last;
  } cam_w_t;

  typedef struct {
    logic [3:0]   id;
    logic [1:0]   resp;
    bit           resp_any;
    int           beats;
    longint       w_end;
    logic [39:0]  addr;
  } cam_b_t;

  typedef struct {
    logic [35:0]  key;
    logic [127:0] data;
    logic [1:0]   mode;
  } cam_commit_t;

  cam_aw_t        cam_aw_queue [$];
  cam_w_t         cam_w_queue [$];
  cam_b_t         cam_b_queue [$];
  cam_commit_t    cam_commit_queue [$];
  logic [127:0]   given_data [$];
  logic [15:0]    given_strb [$];
  longint         cam_w_pushed;
  longint         cam_w_sent;
  int             cam_b_received;
  logic [1:0]     last_bresp;

  function automatic cam_request_t cam_request(input logic [39:0] addr, input int len,
                                               input int stream);
    cam_request_t request;
    request.addr            = addr;
    request.len             = len;
    request.stream          = stream;
    request.id              = 4'(pick(0, 15));
    request.size            = 3'd4;
    request.burst           = 2'b01;
    request.bad_strobe_beat = -1;
    request.wlast_fault     = 0;
    request.resp_expected   = -1;
    request.data_given      = 1'b0;
    return request;
  endfunction

  function automatic logic [127:0] beat_pattern(input int unsigned seq, input logic [35:0] key);
    logic [63:0] noise;
    noise = {step_random(test_random), step_random(test_random)};
    return {seq, key, noise[59:0]};
  endfunction

  // Burst scheduling
  function automatic void camera_push(input cam_request_t request);
    cam_aw_t     aw;
    cam_b_t      response;
    bit          bad_form;
    int          stream_state;
    bit          all_dropped;
    bit          any_fault;

    // Expected response
    bad_form     = request.size != 3'd4 || request.burst != 2'b01 || request.addr[3:0] != 4'h0;
    stream_state = mask_state(request.stream);
    all_dropped  = bad_form || stream_state == 0;
    any_fault    = all_dropped || request.bad_strobe_beat >= 0 || request.wlast_fault != 0;

    // Address
    aw.id    = request.id;
    aw.addr  = request.addr;
    aw.len   = 8'(request.len);
    aw.size  = request.size;
    aw.burst = request.burst;
    aw.user  = 2'(request.stream);
    cam_aw_queue.push_back(aw);

    // Beats and their effect on the reference image
    for (int beat = 0; beat <= request.len; beat++) begin
      cam_w_t      w;
      cam_commit_t commit;
      logic [39:0] address;
      int unsigned seq;
      address = request.addr + 40'(16 * beat);
      seq     = next_seq;
      next_seq++;
      commit.key = address[39:4];
      if (request.data_given) begin
        w.data = given_data.pop_front();
        w.strb = given_strb.pop_front();
      end else begin
        w.data = beat_pattern(seq, commit.key);
        w.strb = 16'hFFFF;
        if (beat == request.bad_strobe_beat) begin
          w.strb = 16'hFFFF ^ (16'h1 << pick(0, 15));
        end
      end
      case (request.wlast_fault)
        1:       w.last = (beat == request.len - 1);
        2:       w.last = 1'b0;
        default: w.last = (beat == request.len);
      endcase
      cam_w_queue.push_back(w);

      commit.data = w.data;
      if (all_dropped || w.strb != 16'hFFFF) begin
        commit.mode = MODE_DROPPED;
      end else if (stream_state == 2 || request.wlast_fault != 0) begin
        commit.mode = MODE_UNKNOWN;
      end else begin
        commit.mode = MODE_WRITTEN;
      end
      if (commit.mode != MODE_DROPPED) begin
        in_flight[commit.key]   = (in_flight.exists(commit.key) ? in_flight[commit.key] : 0) + 1;
        write_count[commit.key] = writes_to(commit.key) + 1;
        sent_data[seq]          = w.data;
        if (request.data_given) begin
          given_data_seen[{commit.key, w.data}] = 1'b1;
        end
      end
      cam_commit_queue.push_back(commit);
    end

    // Response
    cam_w_pushed      += request.len + 1;
    response.id       = request.id;
    response.resp     = any_fault ? RESP_SLVERR : RESP_OKAY;
    response.resp_any = (stream_state == 2) && !any_fault;
    if (request.resp_expected >= 0) begin
      response.resp     = 2'(request.resp_expected);
      response.resp_any = 1'b0;
    end
    response.beats    = request.len + 1;
    response.w_end    = cam_w_pushed;
    response.addr     = request.addr;
    cam_b_queue.push_back(response);
  endfunction

  always @(posedge clk or negedge rst_n) begin : camera_aw_driver
    if (!rst_n) begin
      cam_awvalid <= 1'b0;
    end else if (!cam_awvalid || cam_awready) begin
      if (cam_aw_queue.size() != 0 && !agent_chance(knob_cam_gap)) begin
        cam_aw_t aw;
        aw = cam_aw_queue.pop_front();
        cam_awvalid <= 1'b1;
        cam_awid    <= aw.id;
        cam_awaddr  <= aw.addr;
        cam_awlen   <= aw.len;
        cam_awsize  <= aw.size;
        cam_awburst <= aw.burst;
        cam_awuser  <= aw.user;
      end else begin
        cam_awvalid <= 1'b0;
      end
    end
  end

  always @(posedge clk or negedge rst_n) begin : camera_w_driver
    if (!rst_n) begin
      cam_wvalid <= 1'b0;
    end else if (!cam_wvalid || cam_wready) begin
      if (cam_w_queue.size() != 0 && !agent_chance(knob_cam_gap)) begin
        cam_w_t w;
        w = cam_w_queue.pop_front();
        cam_wvalid <= 1'b1;
        cam_wdata  <= w.data;
        cam_wstrb  <= w.strb;
        cam_wlast  <= w.last;
      end else begin
        cam_wvalid <= 1'b0;
      end
    end
  end

  always @(posedge clk or negedge rst_n) begin : camera_b_driver
    if (!rst_n) begin
      cam_bready <= 1'b0;
    end else begin
      cam_bready <= agent_chance(knob_bready);
    end
  end

  // ---- ISP agent -------------------------------------------------------------
  typedef struct {
    logic [3:0]   id;
    logic [39:0]  addr;
    logic [7:0]   len;
    logic [2:0]   size;
    logic [1:0]   burst;
    bit           ruser_check;
    logic [3:0]   ruser_expected;
  } isp_ar_t;

  typedef struct {
    isp_ar_t           ar;
    bit                error;
    longint            ar_cycle;
    longint            stall_mark;
    logic [3:0][1:0]   state;
    logic [3:0][127:0] value;
    logic [3:0][31:0]  writes;
  } isp_read_t;

  isp_ar_t        isp_ar_queue [$];
  isp_ar_t        isp_ar_held;
  isp_read_t      isp_reads [$];
  int             isp_beat;
  longint         rready_low_cycles;
  int             isp_reads_done;

  bit             capture_on;
  logic [259:0]   captured [$];

  function automatic isp_ar_t isp_request(input logic [39:0] addr, input int len);
    isp_ar_t ar;
    ar.id             = 4'(pick(0, 15));
    ar.addr           = addr;
    ar.len            = 8'(len);
    ar.size           = 3'd5;
    ar.burst          = 2'b01;
    ar.ruser_check    = 1'b0;
    ar.ruser_expected = '0;
    return ar;
  endfunction

  function automatic void isp_push(input isp_ar_t ar);
    isp_ar_queue.push_back(ar);
  endfunction

  always @(posedge clk or negedge rst_n) begin : isp_ar_driver
    if (!rst_n) begin
      isp_arvalid <= 1'b0;
    end else if (!isp_arvalid || isp_arready) begin
      if (isp_ar_queue.size() != 0) begin
        isp_ar_t ar;
        ar = isp_ar_queue.pop_front();
        isp_arvalid <= 1'b1;
        isp_arid    <= ar.id;
        isp_araddr  <= ar.addr;
        isp_arlen   <= ar.len;
        isp_arsize  <= ar.size;
        isp_arburst <= ar.burst;
        isp_ar_held <= ar;
      end else begin
        isp_arvalid <= 1'b0;
      end
    end
  end

  always @(posedge clk or negedge rst_n) begin : isp_r_driver
    if (!rst_n) begin
      isp_rready <= 1'b0;
    end else begin
      isp_rready <= agent_chance(knob_rready);
    end
  end

  // ---- Measurements ----------------------------------------------------------
  bit             measure_camera;
  bit             measure_isp;
  longint         camera_beats;
  longint         camera_first;
  longint         camera_last;
  longint         isp_beats;
  longint         isp_first;
  longint         isp_last;
  int             latency_max;
  int             latency_reads;

  // Wake-up times
  realtime        first_awready;
  realtime        first_wready;
  realtime        first_arready;
  realtime        core_release;
  realtime        apb_release;
  int             presetn_high_cycles;

  // ---- Monitor ---------------------------------------------------------------
  // One process judges every port, in a fixed order within the edge, so that
  // a B and an AR in the same cycle always meet the same way.
  always @(posedge clk) begin : monitor
    if (rst_n) begin

      if (cam_awready && first_awready < 0.0) first_awready = $realtime;
      if (cam_wready  && first_wready  < 0.0) first_wready  = $realtime;
      if (isp_arready && first_arready < 0.0) first_arready = $realtime;

      if (cam_bvalid && cam_bready) begin
        camera_b_seen();
      end
      if (cam_wvalid && cam_wready) begin
        cam_w_sent++;
        last_progress = cycle;
        if (measure_camera) begin
          if (camera_beats == 0) camera_first = cycle;
          camera_last = cycle;
          camera_beats++;
        end
      end
      if (isp_arvalid && isp_arready) begin
        isp_ar_seen();
      end
      if (isp_rvalid && isp_rready) begin
        isp_r_seen();
      end
      if (evict_beat_valid) begin
        evict_beat_seen();
      end

      // Counted after the AR, so that a stall in the AR's own cycle also
      // exempts that read from the latency limit
      if (!isp_rready) begin
        rready_low_cycles++;
      end
      if (dram_bvalid && dram_bready) begin
        last_progress = cycle;
      end
      if (!dram_bready && core_settled() && !bready_reported) begin
        fail("dram_bready low outside reset");
        bready_reported = 1'b1;
      end
      if (both_reset_low && !presetn && (cam_awready || cam_wready || isp_arready)
          && !ready_reported) begin
        fail("AXI ready high while presetn is still asserted after both resets");
        ready_reported = 1'b1;
      end
    end
  end

  // The synchronizer and the slice pipeline hold the core in reset for a few
  // edges after rst_n rises.
  longint core_high_edges;
  bit     bready_reported;
  bit     ready_reported;
  bit     both_reset_low;
  always @(posedge clk) begin
    core_high_edges <= rst_n ? core_high_edges + 1 : 0;
  end

  function automatic bit core_settled();
    return core_high_edges > 6;
  endfunction

  function automatic void camera_b_seen();
    cam_b_t response;
    last_progress = cycle;
    cam_b_received++;
    last_bresp = cam_bresp;
    if (cam_b_queue.size() == 0) begin
      fail($sformatf("camera B id %0d with no burst outstanding", cam_bid));
      return;
    end
    response = cam_b_queue.pop_front();
    if (cam_bid != response.id) begin
      fail($sformatf("camera B id %0d, expected %0d (burst at %h)", cam_bid, response.id,
                     response.addr));
    end
    if (!response.resp_any && cam_bresp != response.resp) begin
      fail($sformatf("camera B resp %0d, expected %0d (burst at %h, %0d beats)", cam_bresp,
                     response.resp, response.addr, response.beats));
    end
    if (cam_w_sent < response.w_end) begin
      fail($sformatf("camera B for burst at %h before its last W beat", response.addr));
    end
    for (int beat = 0; beat < response.beats; beat++) begin
      cam_commit_t commit;
      logic [39:0] line;
      commit = cam_commit_queue.pop_front();
      if (commit.mode == MODE_DROPPED) begin
        continue;
      end
      in_flight[commit.key] = in_flight[commit.key] - 1;
      if (commit.mode == MODE_WRITTEN && !response.resp_any) begin
        expected_state[commit.key] = STATE_KNOWN;
        expected_value[commit.key] = commit.data;
        line = {commit.key[35:2], 6'b0};
        if (recent_lines.size() == 0 || recent_lines[$] != line) begin
          recent_lines.push_back(line);
        end
        if (recent_by_slice[line[7:6]].size() == 0 || recent_by_slice[line[7:6]][$] != line) begin
          recent_by_slice[line[7:6]].push_back(line);
        end
      end else begin
        expected_state[commit.key] = STATE_UNKNOWN;
      end
    end
  endfunction

  function automatic void isp_ar_seen();
    isp_read_t read;
    logic [33:0] line;
    last_progress   = cycle;
    read.ar         = isp_ar_held;
    read.error      = read.ar.size != 3'd5 || read.ar.burst != 2'b01 || read.ar.addr[4:0] != 5'd0
                      || read.ar.len > 8'd1 || (read.ar.len == 8'd1 && read.ar.addr[5]);
    read.ar_cycle   = cycle;
    read.stall_mark = rready_low_cycles;
    line            = read.ar.addr[39:6];
    for (int g = 0; g < 4; g++) begin
      logic [35:0] key;
      key              = {line, 2'(g)};
      read.writes[g]   = writes_to(key);
      read.value[g]    = '0;
      if (in_flight.exists(key) && in_flight[key] > 0) begin
        read.state[g] = STATE_UNKNOWN;
      end else if (!expected_state.exists(key)) begin
        read.state[g] = STATE_NONE;
      end else begin
        read.state[g] = expected_state[key];
        read.value[g] = expected_value.exists(key) ? expected_value[key] : '0;
      end
    end
    isp_reads.push_back(read);
  endfunction

  function automatic void isp_r_seen();
    isp_read_t read;
    bit        last_expected;
    last_progress = cycle;
    if (isp_reads.size() == 0) begin
      fail($sformatf("ISP R id %0d with no read outstanding", isp_rid));
      return;
    end
    read          = isp_reads[0];
    last_expected = (isp_beat == int'(read.ar.len));
    if (capture_on) begin
      captured.push_back({isp_rresp, isp_ruser, isp_rdata});
    end

    // Order and framing
    if (isp_rid != read.ar.id) begin
      fail($sformatf("ISP R id %0d, expected %0d (read of %h)", isp_rid, read.ar.id, read.ar.addr));
    end
    if (isp_rlast != last_expected) begin
      fail($sformatf("ISP rlast %0d on beat %0d of %0d (read of %h)", isp_rlast, isp_beat,
                     read.ar.len + 1, read.ar.addr));
    end

    // First-beat latency
    if (isp_beat == 0 && read.stall_mark == rready_low_cycles) begin
      int latency;
      latency = int'(cycle - read.ar_cycle);
      if (latency > LATENCY_LIMIT) begin
        fail($sformatf("ISP read of %h: first beat after %0d cycles", read.ar.addr, latency));
      end
      if (!read.error && isp_rresp == RESP_OKAY) begin
        latency_reads++;
        if (latency > latency_max) latency_max = latency;
      end
    end

    // Data against the reference image
    if (read.error) begin
      if (isp_rresp != RESP_SLVERR || isp_rdata != '0 || isp_ruser != 2'b00) begin
        fail($sformatf("ISP malformed read of %h (len %0d size %0d burst %0d): resp %0d ruser %b data %s",
                       read.ar.addr, read.ar.len, read.ar.size, read.ar.burst, isp_rresp, isp_ruser,
                       isp_rdata == '0 ? "zero" : "not zero"));
      end
    end else begin
      if (isp_rresp != RESP_OKAY) begin
        fail($sformatf("ISP read of %h: resp %0d", read.ar.addr, isp_rresp));
      end
      if (read.ar.ruser_check && isp_ruser != read.ar.ruser_expected[2*isp_beat +: 2]) begin
        fail($sformatf("ISP read of %h beat %0d: ruser %b, expected %b", read.ar.addr, isp_beat,
                       isp_ruser, read.ar.ruser_expected[2*isp_beat +: 2]));
      end
      for (int half = 0; half < 2; half++) begin
        int           g;
        logic [35:0]  key;
        logic [127:0] data;
        logic [127:0] combined;
        bit           flagged;
        g        = 2 * (int'(read.ar.addr[5]) + isp_beat) + half;
        key      = {read.ar.addr[39:6], 2'(g)};
        data     = isp_rdata[128*half +: 128];
        flagged  = isp_ruser[half];
        combined = flagged ? dram_granule(key) : data;
        if (flagged && data != '0) begin
          fail($sformatf("ISP granule %h flagged missing with data not zero", {key, 4'h0}));
        end
        if (writes_to(key) == read.writes[g]) begin
          if (read.state[g] == STATE_KNOWN && combined != read.value[g]) begin
            fail($sformatf("ISP granule %h (%s): write %0d, expected write %0d", {key, 4'h0},
                           flagged ? "DRAM" : "hit", combined[127:96], read.value[g][127:96]));
          end
          if (read.state[g] == STATE_NONE && !flagged) begin
            fail($sformatf("ISP granule %h hit, but nothing was written to it since reset",
                           {key, 4'h0}));
          end
        end
      end
    end

    if (measure_isp) begin
      if (isp_beats == 0) isp_first = cycle;
      isp_last = cycle;
      isp_beats++;
    end
    if (last_expected) begin
      void'(isp_reads.pop_front());
      isp_beat = 0;
      isp_reads_done++;
    end else begin
      isp_beat++;
    end
  endfunction

  // Every granule that reaches DRAM must carry a beat that the camera wrote
  // to it, newer than the last one that reached DRAM, so a line leaves again
  // only after it was rewritten.
  function automatic void evict_beat_seen();
    for (int half = 0; half < 2; half++) begin
      logic [15:0]  strb;
      logic [35:0]  key;
      logic [127:0] data;
      int unsigned  seq;
      strb = evict_beat_strb[16*half +: 16];
      key  = evict_beat_addr[39:4] + 36'(half);
      data = evict_beat_data[128*half +: 128];
      seq  = data[127:96];
      if (strb == 16'h0000) begin
        continue;
      end

      // Data taken from a vector file carries no sequence number, so it is
      // only matched against the writes of its granule.
      if (given_data_seen.exists({key, data})) begin
        continue;
      end
      if (data[95:60] != key || !sent_data.exists(seq) || sent_data[seq] != data) begin
        fail($sformatf("DRAM write of granule %h carries data never written there", {key, 4'h0}));
      end else if (seq < seq_floor) begin
        fail($sformatf("DRAM write of granule %h carries data from before the core reset",
                       {key, 4'h0}));
      end else if (last_evicted.exists(key) && seq <= last_evicted[key]) begin
        fail($sformatf("DRAM write of granule %h repeats write %0d without a newer camera write",
                       {key, 4'h0}, seq));
      end else begin
        last_evicted[key] = seq;
      end
    end
  endfunction

  // ---- Core reset cleanup ----------------------------------------------------
  // Lines and transfers in flight are lost with the core
  always @(negedge rst_n) begin
    scoreboard_clear();
  end

  function automatic void scoreboard_clear();
    cam_aw_queue.delete();
    cam_w_queue.delete();
    cam_b_queue.delete();
    cam_commit_queue.delete();
    isp_ar_queue.delete();
    isp_reads.delete();
    expected_value.delete();
    expected_state.delete();
    in_flight.delete();
    isp_beat      = 0;
    cam_w_pushed  = 0;
    cam_w_sent    = 0;
    seq_floor     = next_seq;
    core_waymask  = apb_waymask;
    first_awready = -1.0;
    first_wready  = -1.0;
    first_arready = -1.0;
    bready_reported = 1'b0;
    ready_reported  = 1'b0;
  endfunction

  // ---- APB agent -------------------------------------------------------------
  logic apb_psel_drive;
  logic apb_penable_drive;

  assign apb_psel    = apb_psel_drive && presetn;
  assign apb_penable = apb_penable_drive && presetn;

  int      apb_wait_states;
  bit      apb_checked_wake;
  realtime apb_sample_time;

  task automatic apb_access(input bit write, input logic [11:0] address, input logic [31:0] wdata,
                            output logic [31:0] rdata, output bit slverr);
    bit completed;
    int waits;
    completed = 1'b0;
    rdata     = '0;
    slverr    = 1'b1;
    waits     = 0;
    @(posedge pclk);
    apb_psel_drive    <= 1'b1;
    apb_penable_drive <= 1'b0;
    apb_pwrite        <= write;
    apb_paddr         <= address;
    apb_pwdata        <= wdata;
    @(posedge pclk);
    apb_penable_drive <= 1'b1;
    while (!completed && waits < 64) begin
      @(posedge pclk);
      if (!presetn) begin
        break;
      end
      if (apb_pready) begin
        completed       = 1'b1;
        rdata           = apb_prdata;
        slverr          = apb_pslverr;
        apb_sample_time = $realtime;
      end else begin
        waits++;
      end
    end
    apb_psel_drive    <= 1'b0;
    apb_penable_drive <= 1'b0;
    if (presetn && !completed) begin
      fail($sformatf("APB access to %h got no pready", address));
    end
    if (completed && waits > 0 && presetn_high_cycles > APB_WAKE_PCLK + 4) begin
      fail($sformatf("APB access to %h took %0d wait states outside reset", address, waits));
    end
    last_progress = cycle;
  endtask

  task automatic apb_write(input logic [11:0] address, input logic [31:0] wdata,
                           input bit error_expected);
    logic [31:0] rdata;
    bit          slverr;
    apb_access(1'b1, address, wdata, rdata, slverr);
    if (presetn && slverr != error_expected) begin
      fail($sformatf("APB write of %h to %h: pslverr %0d", wdata, address, slverr));
    end
    if (presetn && address == REG_WAYMASK) begin
      apb_waymask = wdata[15:0];
    end
  endtask

  task automatic apb_read(input logic [11:0] address, output logic [31:0] rdata,
                          input bit error_expected);
    bit slverr;
    apb_access(1'b0, address, '0, rdata, slverr);
    if (presetn && slverr != error_expected) begin
      fail($sformatf("APB read of %h: pslverr %0d", address, slverr));
    end
  endtask

  task automatic apb_expect(input logic [11:0] address, input logic [31:0] expected);
    logic [31:0] rdata;
    apb_read(address, rdata, 1'b0);
    if (rdata != expected) begin
      fail($sformatf("APB read of %h gave %h, expected %h", address, rdata, expected));
    end
  endtask

  // pready is gated by the reset, prdata and pslverr are judged from the
  // second edge of a reset on.
  bit      apb_reset_seen;
  realtime first_pready;

  always @(posedge pclk) begin
    if (!presetn) begin
      if (pclk_cycle > 1 && apb_pready) begin
        fail("apb_pready high while presetn is asserted");
      end
      if (apb_reset_seen && (apb_pslverr || apb_prdata != '0)) begin
        fail("APB outputs not low while presetn is asserted");
      end
      if (apb_psel || apb_penable) begin
        fail("APB select high while presetn is asserted");
      end
      apb_reset_seen      <= 1'b1;
      presetn_high_cycles <= 0;
      first_pready        <= -1.0;
    end else begin
      apb_reset_seen      <= 1'b0;
      presetn_high_cycles <= presetn_high_cycles + 1;
      if (apb_pready && first_pready < 0.0) begin
        first_pready <= $realtime;
      end
    end
  end

  // STATUS polling
  task automatic status_wait(input logic [31:0] bits, input int limit, input string label);
    logic [31:0] status;
    int          polls;
    polls = 0;
    do begin
      apb_read(REG_STATUS, status, 1'b0);
      polls++;
    end while ((status & bits) != 0 && polls < limit);
    if ((status & bits) != 0) begin
      fail($sformatf("%s: STATUS stayed %h", label, status));
    end
  endtask

  task automatic waymask_set(input logic [15:0] value);
    bit zero_change;
    zero_change = 1'b0;
    for (int stream = 0; stream < 4; stream++) begin
      if ((value[4*stream +: 4] == 4'h0) != (core_waymask[4*stream +: 4] == 4'h0)) begin
        zero_change = 1'b1;
      end
    end
    if (zero_change) begin
      camera_wait_idle(20000);
    end
    pending_waymask = value;
    waymask_moving  = 1'b1;
    apb_write(REG_WAYMASK, {16'h0, value}, 1'b0);
    status_wait(32'h3, 400, $sformatf("WAYMASK %h", value));
    core_waymask   = value;
    waymask_moving = 1'b0;
  endtask

  // ---- Waits -----------------------------------------------------------------
  task automatic cycles(input int count);
    repeat (count) @(posedge clk);
  endtask

  task automatic camera_wait_idle(input int limit);
    int waited;
    waited = 0;
    while ((cam_b_queue.size() != 0 || cam_aw_queue.size() != 0 || cam_w_queue.size() != 0)
           && waited < limit) begin
      @(posedge clk);
      waited++;
    end
    if (waited >= limit) begin
      fail($sformatf("camera: %0d bursts still without B", cam_b_queue.size()));
    end
  endtask

  task automatic isp_wait_idle(input int limit);
    int waited;
    waited = 0;
    while ((isp_reads.size() != 0 || isp_ar_queue.size() != 0 || isp_arvalid) && waited < limit) begin
      @(posedge clk);
      waited++;
    end
    if (waited >= limit) begin
      fail($sformatf("ISP: %0d reads still without data", isp_reads.size() + isp_ar_queue.size()));
    end
  endtask

  // An eviction can still be on its way through a slice when the camera B
  // arrives, so the DRAM side counts as idle only after 32 quiet cycles that
  // all fall after the call.
  task automatic dram_wait_idle(input int limit);
    int waited;
    waited = 0;
    while ((dram_outstanding != 0 || dram_quiet < 32 || waited < 32) && waited < limit) begin
      @(posedge clk);
      waited++;
    end
    if (waited >= limit) begin
      fail($sformatf("DRAM: %0d writes outstanding", dram_outstanding));
    end
  endtask

  task automatic all_wait_idle();
    camera_wait_idle(20000);
    isp_wait_idle(5000);
    dram_wait_idle(20000);
  endtask

  // ---- DRAM image check ------------------------------------------------------
  // Once STATUS bits 1:0 have read zero after a WAYMASK write, DRAM must hold
  // every acknowledged granule.
  task automatic dram_image_check(input string label);
    int compared;
    int wrong;
    compared = 0;
    wrong    = 0;
    foreach (expected_state[key]) begin
      if (expected_state[key] == STATE_KNOWN) begin
        logic [127:0] stored;
        compared++;
        stored = dram_granule(key);
        if (stored != expected_value[key]) begin
          wrong++;
          if (wrong <= 5) begin
            fail($sformatf("%s: DRAM granule %h holds write %0d, expected write %0d", label,
                           {key, 4'h0}, stored[127:96], expected_value[key][127:96]));
          end
        end
      end
    end
    if (wrong > 5) begin
      fail($sformatf("%s: %0d of %0d granules wrong in DRAM", label, wrong, compared));
    end
    $display("NOTE %s: %0d granules compared with DRAM, %0d wrong", label, compared, wrong);
  endtask

  // Every mask is cleared at the end of a run, so that no later beat can
  // reach the lines being compared.
  task automatic flush_and_check(input string label);
    logic [15:0] saved;
    saved = apb_waymask;
    camera_wait_idle(20000);
    isp_wait_idle(5000);
    waymask_set(16'h0000);
    dram_wait_idle(20000);
    dram_image_check(label);
    waymask_set(saved);
  endtask

  // ---- Resets ----------------------------------------------------------------
  task automatic core_reset(input int length);
    real offset;
    offset = clk_period_ns * (0.2 + 0.006 * real'(pick(0, 100)));
    @(posedge clk);
    #(offset);
    rst_n = 1'b0;
    #(real'(length) * clk_period_ns);
    rst_n        = 1'b1;
    core_release = $realtime;
  endtask

  task automatic apb_reset(input int length);
    real offset;
    offset = pclk_period_ns * (0.2 + 0.006 * real'(pick(0, 100)));
    @(posedge pclk);
    #(offset);
    presetn = 1'b0;
    #(real'(length) * pclk_period_ns);
    presetn     = 1'b1;
    apb_release = $realtime;
  endtask

  // Both resets together
  task automatic both_reset(input int core_length, input int apb_length);
    real offset;
    offset = pclk_period_ns * (0.2 + 0.006 * real'(pick(0, 100)));
    @(posedge pclk);
    #(offset);
    rst_n          = 1'b0;
    presetn        = 1'b0;
    both_reset_low = 1'b1;
    fork
      begin
        #(real'(core_length) * clk_period_ns);
        rst_n        = 1'b1;
        core_release = $realtime;
      end
      begin
        #(real'(apb_length) * pclk_period_ns);
        presetn        = 1'b1;
        apb_release    = $realtime;
        both_reset_low = 1'b0;
      end
    join
  endtask

  // First ready after a reset, in rising edges after the reset input rises:
  // 80 clk edges after rst_n, and with both resets also 6 pclk plus 8 clk
  // edges after presetn. One more edge is allowed because the ready is seen
  // at the edge after it rose.
  task automatic check_wake(input string label, input bit with_apb);
    realtime bound;
    realtime latest;
    int      waited;
    bound = core_release + real'(WAKE_CLK + 1) * clk_period_ns;
    if (with_apb && apb_release + real'(WAKE_PCLK) * pclk_period_ns
                    + real'(WAKE_BOTH_CLK + 1) * clk_period_ns > bound) begin
      bound = apb_release + real'(WAKE_PCLK) * pclk_period_ns + real'(WAKE_BOTH_CLK + 1) * clk_period_ns;
    end
    waited = 0;
    while ((first_awready < 0.0 || first_wready < 0.0 || first_arready < 0.0) && waited < 4000) begin
      @(posedge clk);
      waited++;
    end
    if (first_awready < 0.0 || first_wready < 0.0 || first_arready < 0.0) begin
      fail($sformatf("%s: ports not ready %0d cycles after reset (aw %0d w %0d ar %0d)", label,
                     waited, first_awready >= 0.0, first_wready >= 0.0, first_arready >= 0.0));
      return;
    end
    latest = first_awready;
    if (first_wready > latest) latest = first_wready;
    if (first_arready > latest) latest = first_arready;
    if (latest > bound) begin
      fail($sformatf("%s: ports ready %0.1f ns after rst_n, bound %0.1f ns", label,
                     latest - core_release, bound - core_release));
    end
    $display("NOTE %s: ports ready %0.1f ns after rst_n (bound %0.1f ns)", label,
             latest - core_release, bound - core_release);
  endtask

  // First APB access after presetn
  task automatic apb_first_access(input string label);
    logic [31:0] rdata;
    apb_read(REG_ID, rdata, 1'b0);
    #(1.0);
    if (rdata != ID_VALUE) begin
      fail($sformatf("%s: first APB read of ID gave %h", label, rdata));
    end
    if (first_pready < 0.0) begin
      fail($sformatf("%s: pready not seen after presetn", label));
    end else if (first_pready - apb_release > real'(APB_WAKE_PCLK + 1) * pclk_period_ns) begin
      fail($sformatf("%s: pready %0.1f ns after presetn, bound %0d pclk edges", label,
                     first_pready - apb_release, APB_WAKE_PCLK));
    end
  endtask

  // ---- Traffic ---------------------------------------------------------------
  logic [39:0] stream_next [4];
  logic [39:0] stream_base [4];
  int          isp_slice_pointer [4];
  logic [1:0]  isp_last_slice;

  function automatic logic [39:0] line_address(input int slice, input int set, input int tag);
    return {26'(tag), 6'(set), 2'(slice), 6'b0};
  endfunction

  function automatic void streams_restart(input int frame);
    for (int stream = 0; stream < 4; stream++) begin
      stream_base[stream] = 40'h10_0000 * 40'(stream + 1) + 40'h4_0000 * 40'(frame);
      stream_next[stream] = stream_base[stream];
    end
  endfunction

  function automatic int stream_choose();
    int stream;
    for (int attempt = 0; attempt < 16; attempt++) begin
      stream = pick(0, 3);
      if (knob_streams[stream]) return stream;
    end
    for (stream = 0; stream < 4; stream++) begin
      if (knob_streams[stream]) return stream;
    end
    return 0;
  endfunction

  // Slice and set steering
  function automatic logic [39:0] steer(input logic [39:0] address);
    logic [39:0] steered;
    steered = address;
    if (knob_slice_only >= 0) begin
      steered[7:6] = 2'(knob_slice_only);
    end
    if (knob_sets < 64) begin
      steered[13:8] = 6'(int'(address[13:8]) % knob_sets);
    end
    return steered;
  endfunction

  function automatic void camera_next_burst();
    int           stream;
    logic [39:0]  address;
    int           len;
    int           room;
    cam_request_t request;
    stream  = stream_choose();
    address = stream_next[stream];
    if (chance(knob_unaligned)) begin
      address = address + 40'(16 * pick(1, 3));
    end
    if (address >= stream_base[stream] + 40'(64 * knob_region_lines)) begin
      address = stream_base[stream] + 40'(16 * pick(0, 3));
    end
    len = pick(knob_len_min, knob_len_max);
    if (knob_slice_only >= 0 || knob_sets < 64) begin
      address = steer(address);
      room    = (64 - int'(address[5:0])) / 16;
    end else begin
      room = (4096 - int'(address[11:0])) / 16;
    end
    if (len + 1 > room) begin
      len = room - 1;
    end
    request = cam_request(address, len, stream);
    camera_push(request);
    stream_next[stream] = address + 40'(16 * (len + 1));
    if (knob_slice_only >= 0 || knob_sets < 64) begin
      stream_next[stream] = {address[39:6], 6'b0} + 40'h100;
    end
  endfunction

  function automatic void isp_next_read();
    logic [39:0] line;
    isp_ar_t     ar;
    if (recent_lines.size() != 0 && chance(knob_isp_behind)) begin
      // Take the slices in turn, so that each slice's return path carries
      // one read in four and the R port can stream. Each slice walks its own
      // acknowledged lines and goes back by a window at the newest one.
      int slice;
      int position;
      slice = int'(isp_last_slice);
      for (int step = 1; step <= 4; step++) begin
        slice = (int'(isp_last_slice) + step) % 4;
        if (recent_by_slice[slice].size() != 0) break;
      end
      position = isp_slice_pointer[slice];
      if (position >= recent_by_slice[slice].size()) begin
        position = recent_by_slice[slice].size() - knob_isp_window / 4;
        if (position < 0) position = 0;
      end
      line                     = recent_by_slice[slice][position];
      isp_slice_pointer[slice] = position + 1;
    end else begin
      int stream;
      stream = stream_choose();
      line   = stream_base[stream] + 40'(64 * pick(0, knob_region_lines - 1));
      line   = steer(line);
    end
    line[5:0]      = 6'b0;
    isp_last_slice = line[7:6];
    if (chance(knob_isp_whole)) begin
      ar = isp_request(line, 1);
    end else begin
      ar = isp_request(line + 40'(32 * pick(0, 1)), 0);
    end
    isp_push(ar);
    for (int slice = 0; slice < 4; slice++) begin
      while (recent_by_slice[slice].size() > 1024) begin
        void'(recent_by_slice[slice].pop_front());
        if (isp_slice_pointer[slice] > 0) isp_slice_pointer[slice]--;
      end
    end
    while (recent_lines.size() > 64) begin
      void'(recent_lines.pop_front());
    end
  endfunction

  task automatic camera_traffic(input longint stop_cycle);
    while (cycle < stop_cycle) begin
      if (rst_n && cam_aw_queue.size() < 3 && cam_w_queue.size() < 600) begin
        camera_next_burst();
      end
      @(posedge clk);
    end
  endtask

  task automatic isp_traffic(input longint stop_cycle);
    while (cycle < stop_cycle) begin
      if (rst_n && isp_ar_queue.size() < 2) begin
        isp_next_read();
      end
      @(posedge clk);
    end
  endtask

  task automatic traffic(input int length, input bit with_isp);
    longint stop_cycle;
    stop_cycle = cycle + length;
    fork
      camera_traffic(stop_cycle);
      if (with_isp) isp_traffic(stop_cycle);
    join
  endtask

  // ---- Test: workload --------------------------------------------------------
  task automatic test_workload();
    longint camera_rate;
    longint isp_rate;
    longint stop_cycle;
    longint switch_beats;
    longint switch_cycle;
    knobs_full_rate();
    knob_unaligned    = 0;
    knob_region_lines = 1024;
    knob_isp_whole    = 100;
    knob_isp_behind   = 100;
    knob_isp_window   = 256;
    dram_b_reorder    = 1'b1;

    // Stream 0 in 16-beat bursts, then long bursts of four streams
    knob_streams   = 4'b0001;
    knob_len_min   = 15;
    knob_len_max   = 15;
    measure_camera = 1'b1;
    stop_cycle     = cycle + 12000;
    fork
      camera_traffic(stop_cycle);
      begin
        cycles(400);
        measure_isp = 1'b1;
        isp_traffic(stop_cycle);
      end
      begin
        cycles(6000);
        knob_streams = 4'b1111;
        knob_len_min = 64;
        knob_len_max = 255;
        switch_beats = camera_beats;
        switch_cycle = cycle;
      end
    join
    camera_wait_idle(20000);
    measure_camera = 1'b0;
    isp_wait_idle(5000);
    measure_isp = 1'b0;

    // Figures and goals
    camera_rate = (camera_last > camera_first) ? camera_beats * 1000 / (camera_last - camera_first + 1) : 0;
    isp_rate    = (isp_last > isp_first) ? isp_beats * 1000 / (isp_last - isp_first + 1) : 0;
    $display("NOTE camera %0d beats in %0d cycles, ISP %0d beats in %0d cycles, %0d latencies measured",
             camera_beats, camera_last - camera_first + 1, isp_beats, isp_last - isp_first + 1,
             latency_reads);
    $display("NOTE camera 16-beat bursts of stream 0: %0d beats in %0d cycles, long bursts: %0d beats in %0d cycles",
             switch_beats, switch_cycle - camera_first, camera_beats - switch_beats,
             camera_last - switch_cycle + 1);
    $display("FIGURE camera_beats_per_kcycle %0d", camera_rate);
    $display("FIGURE isp_beats_per_kcycle %0d", isp_rate);
    $display("FIGURE isp_hit_latency_max %0d", latency_max);
    $display("FIGURE cycles %0d", cycle);
    if (camera_rate < 1000) fail($sformatf("camera_beats_per_kcycle %0d below 1000", camera_rate));
    if (isp_rate < 1000)    fail($sformatf("isp_beats_per_kcycle %0d below 1000", isp_rate));
    if (latency_reads == 0 || latency_max > LATENCY_LIMIT) begin
      fail($sformatf("isp_hit_latency_max %0d over %0d reads", latency_max, latency_reads));
    end

    flush_and_check("workload");
  endtask

  // ---- Test: random traffic --------------------------------------------------
  task automatic test_traffic();
    for (int round = 0; round < 6; round++) begin
      knob_cam_gap      = pick(0, 30);
      knob_rready       = pick(40, 100);
      knob_bready       = pick(40, 100);
      knob_len_max      = pick(3, 80);
      knob_unaligned    = pick(0, 60);
      knob_isp_whole    = pick(20, 80);
      dram_aw_ready_pct = pick(30, 100);
      dram_w_ready_pct  = pick(30, 100);
      dram_b_delay      = pick(1, 80);
      fork
        traffic(2000, 1'b1);
        begin
          cycles(pick(200, 1200));
          if (round % 2 == 1) begin
            logic [15:0] mask;
            mask = 16'(step_random(test_random));
            for (int stream = 0; stream < 4; stream++) begin
              if (mask[4*stream +: 4] == 4'h0) mask[4*stream +: 4] = 4'h1 << (stream % 4);
            end
            waymask_set(mask);
          end else if (round == 2) begin
            dram_aw_hold = 1'b1;
            cycles(300);
            dram_aw_hold = 1'b0;
          end
        end
      join
    end
    flush_and_check("traffic");
  endtask

  // One slice, few sets, narrow way masks
  task automatic test_hotspot();
    knob_slice_only   = 0;
    knob_sets         = 4;
    knob_len_min      = 0;
    knob_len_max      = 3;
    knob_unaligned    = 20;
    knob_region_lines = 64;
    knob_isp_behind   = 50;
    knob_isp_whole    = 30;
    waymask_set(16'h8421);
    traffic(3000, 1'b1);
    flush_and_check("hotspot one way each");
    waymask_set(16'h3C3C);
    knob_sets = 2;
    traffic(3000, 1'b1);
    flush_and_check("hotspot two ways each");
    waymask_set(16'hFFFF);
    knob_slice_only = -1;
    knob_sets       = 64;
  endtask

  // ---- Directed cases --------------------------------------------------------
  task automatic camera_write_wait(input cam_request_t request);
    camera_push(request);
    camera_wait_idle(5000);
  endtask

  task automatic isp_read_expect(input logic [39:0] address, input int len, input logic [3:0] ruser);
    isp_ar_t ar;
    ar                = isp_request(address, len);
    ar.ruser_check    = 1'b1;
    ar.ruser_expected = ruser;
    isp_push(ar);
    isp_wait_idle(2000);
  endtask

  // DR-3: half-line reads against line completion
  task automatic case_completion_race();
    knobs_full_rate();
    knob_slice_only   = 1;
    knob_sets         = 64;
    knob_len_min      = 3;
    knob_len_max      = 3;
    knob_unaligned    = 0;
    knob_isp_whole    = 0;
    knob_isp_behind   = 90;
    knob_isp_window   = 8;
    knob_region_lines = 512;
    traffic(3000, 1'b1);
    knobs_default();
    flush_and_check("DR-3");
  endtask

  // DR-5: DRAM address channel stalled
  task automatic case_dram_stall();
    knobs_full_rate();
    knob_len_min = 32;
    knob_len_max = 128;
    fork
      traffic(2000, 1'b1);
      begin
        cycles(500);
        dram_aw_hold = 1'b1;
        cycles(300);
        dram_aw_hold = 1'b0;
      end
    join
    knobs_default();
    flush_and_check("DR-5");
  endtask

  // DR-9: unaligned burst and both halves
  task automatic case_unaligned();
    logic [39:0]  line;
    cam_request_t request;
    line    = line_address(2, 17, 300);
    request = cam_request(line + 40'h20, 3, 0);
    camera_write_wait(request);
    isp_read_expect(line,          0, 4'b0011);
    isp_read_expect(line + 40'h20, 0, 4'b0000);
    isp_read_expect(line,          1, 4'b0011);
    isp_read_expect(line + 40'h40, 0, 4'b0000);
    isp_read_expect(line + 40'h60, 0, 4'b0011);
    isp_read_expect(line + 40'h40, 1, 4'b1100);
  endtask

  // Case c: one granule of a half-line
  task automatic case_single_granule();
    logic [39:0]  line;
    cam_request_t request;
    line    = line_address(3, 40, 301);
    request = cam_request(line, 0, 1);
    camera_write_wait(request);
    isp_read_expect(line, 0, 4'b0010);
  endtask

  // DR-10: way mask change with open lines
  task automatic case_waymask_open_lines();
    for (int stream = 0; stream < 4; stream++) begin
      for (int line = 0; line < 6; line++) begin
        cam_request_t request;
        request = cam_request(line_address(line % 4, 8 + line, 400 + stream) + 40'(16 * pick(0, 2)),
                              pick(0, 1), stream);
        camera_push(request);
      end
    end
    camera_wait_idle(5000);
    waymask_set(16'h8421);
    dram_image_check("DR-10 walk");
    dram_wait_idle(5000);
    for (int stream = 0; stream < 4; stream++) begin
      for (int line = 0; line < 6; line++) begin
        isp_push(isp_request(line_address(line % 4, 8 + line, 400 + stream), 1));
      end
    end
    isp_wait_idle(5000);
    waymask_set(16'hFFFF);
  endtask

  // Case a: pending line in the only allowed way
  task automatic case_pending_victim();
    logic [39:0]  line;
    cam_request_t request;
    int           received;
    line = line_address(0, 5, 500);
    waymask_set(16'hFFF1);
    dram_aw_hold = 1'b1;
    request = cam_request(line, 3, 0);
    camera_write_wait(request);
    received = cam_b_received;
    request  = cam_request(line + 40'h4000, 0, 0);
    camera_push(request);
    cycles(100);
    if (cam_b_received != received) begin
      fail("case a: a beat took the way of a line still in flight to DRAM");
    end
    isp_read_expect(line, 1, 4'b0000);
    dram_aw_hold = 1'b0;
    camera_wait_idle(5000);
    dram_wait_idle(5000);
    isp_push(isp_request(line, 1));
    isp_push(isp_request(line + 40'h4000, 1));
    isp_wait_idle(2000);
    waymask_set(16'hFFFF);
  endtask

  // Case b: open line in the only allowed way, still in its fill register
  // when the second line misses, for every way of every slice
  task automatic case_open_victim();
    for (int way = 0; way < 4; way++) begin
      waymask_set(16'hFFF0 | (16'h1 << way));
      for (int slice = 0; slice < 4; slice++) begin
        logic [39:0] line;
        line = line_address(slice, 6 + way, 510);
        camera_write_wait(cam_request(line, 0, 0));
        camera_write_wait(cam_request(line + 40'h4000, 0, 0));
        dram_wait_idle(5000);
        isp_read_expect(line, 1, 4'b1111);
        isp_read_expect(line + 40'h4000, 1, 4'b1110);
      end
    end
    waymask_set(16'hFFFF);
  endtask

  // Case d: DRAIN against held responses. The responses are then let through
  // one at a time, 100 cycles apart, so that a DRAIN that falls before the
  // last of them is read as zero by a later poll. Each read is judged at its
  // access phase, where STATUS is sampled.
  task automatic case_drain();
    logic [31:0] status;
    int          polls;
    int          held;
    for (int line = 0; line < 8; line++) begin
      cam_request_t request;
      request = cam_request(line_address(line % 4, 20 + line, 520), pick(0, 2), 1);
      camera_push(request);
    end
    camera_wait_idle(5000);
    dram_wait_idle(5000);
    dram_b_hold     = 1'b1;
    dram_b_reorder  = 1'b0;
    pending_waymask = 16'hFF0F;
    waymask_moving  = 1'b1;
    apb_write(REG_WAYMASK, 32'hFF0F, 1'b0);
    for (polls = 0; polls < 12; polls++) begin
      apb_read(REG_STATUS, status, 1'b0);
      if (!status[1]) begin
        fail($sformatf("case d: DRAIN clear while %0d DRAM writes wait for B", dram_outstanding));
        break;
      end
    end
    held = dram_outstanding;
    if (held < 8) begin
      fail($sformatf("case d: only %0d lines sent out by the walk reached DRAM", held));
    end

    fork
      begin
        for (int response = 0; response < held; response++) begin
          @(negedge clk);
          dram_b_hold = 1'b0;
          @(negedge clk);
          dram_b_hold = 1'b1;
          cycles(100);
        end
        dram_b_hold = 1'b0;
      end
      begin
        polls = 0;
        do begin
          apb_read(REG_STATUS, status, 1'b0);
          polls++;
          if (!status[1] && (dram_outstanding != 0 || dram_last_b_time >= apb_sample_time)) begin
            fail($sformatf("case d: DRAIN read 0 at %0.1f ns with %0d DRAM writes unanswered, last B at %0.1f ns",
                           apb_sample_time, dram_outstanding, dram_last_b_time));
          end
        end while (status[1:0] != 2'b00 && polls < 400);
        if (status[1:0] != 2'b00) begin
          fail("case d: STATUS never cleared");
        end
      end
    join
    $display("NOTE case d: %0d responses, DRAIN read 0 at %0.1f ns, last B at %0.1f ns", held,
             apb_sample_time, dram_last_b_time);
    dram_b_reorder = 1'b1;
    core_waymask   = 16'hFF0F;
    waymask_moving = 1'b0;
    waymask_set(16'hFFFF);
  endtask

  // Case e: second eviction of a line in flight
  logic [39:0] watched_line;
  logic [3:0]  watched_ids [$];

  always @(posedge clk) begin
    if (rst_n && dram_awvalid && dram_awready && dram_awaddr == watched_line) begin
      watched_ids.push_back(dram_awid);
    end
  end

  task automatic case_rewrite_in_flight();
    logic [39:0]  line;
    cam_request_t request;
    line         = line_address(2, 9, 530);
    watched_line = line;
    watched_ids.delete();
    waymask_set(16'hFF21);
    dram_aw_hold = 1'b1;
    request = cam_request(line, 3, 0);
    camera_write_wait(request);
    request = cam_request(line, 3, 1);
    camera_push(request);
    cycles(60);
    dram_aw_hold = 1'b0;
    camera_wait_idle(5000);
    dram_wait_idle(5000);
    if (watched_ids.size() != 2) begin
      fail($sformatf("case e: line written to DRAM %0d times, expected 2", watched_ids.size()));
    end else if (watched_ids[0] != watched_ids[1]) begin
      fail($sformatf("case e: the two writes used ids %0d and %0d", watched_ids[0], watched_ids[1]));
    end
    for (int g = 0; g < 4; g++) begin
      logic [35:0] key;
      key = {line[39:6], 2'(g)};
      if (dram_granule(key) != expected_value[key]) begin
        fail($sformatf("case e: DRAM granule %0d holds write %0d, expected %0d", g,
                       dram_granule(key)[127:96], expected_value[key][127:96]));
      end
    end
    watched_line = '1;
    waymask_set(16'hFFFF);
  endtask

  // DRAM traffic per slice
  int          dram_aw_slice [4];
  int          dram_b_slice [4];
  cam_w_t      held_beats [$];

  logic [39:0] dram_aw_log [$];
  bit          dram_aw_log_on;

  always @(posedge clk) begin
    if (rst_n && dram_awvalid && dram_awready) begin
      dram_aw_slice[dram_awid[3:2]]++;
      if (dram_aw_log_on) begin
        dram_aw_log.push_back(dram_awaddr);
      end
    end
    if (rst_n && dram_bvalid && dram_bready) begin
      dram_b_slice[dram_bid[3:2]]++;
    end
  end

  // Keeps back the W beats of the burst pushed last, from beat first on.
  // Held beats are either dropped by the new mask or have a free outcome.
  function automatic void camera_hold_tail(input int first, input bit outcome_free);
    cam_b_t response;
    int     held;
    response = cam_b_queue.pop_back();
    held     = response.beats - first;
    for (int beat = 0; beat < held; beat++) begin
      held_beats.push_front(cam_w_queue.pop_back());
    end
    for (int index = cam_commit_queue.size() - held; index < cam_commit_queue.size(); index++) begin
      cam_commit_t commit;
      commit = cam_commit_queue[index];
      if (outcome_free) begin
        commit.mode = MODE_UNKNOWN;
      end else if (commit.mode != MODE_DROPPED) begin
        in_flight[commit.key]   = in_flight[commit.key] - 1;
        write_count[commit.key] = write_count[commit.key] - 1;
        sent_data.delete(commit.data[127:96]);
        commit.mode = MODE_DROPPED;
      end
      cam_commit_queue[index] = commit;
    end
    response.resp     = outcome_free ? RESP_OKAY : RESP_SLVERR;
    response.resp_any = outcome_free;
    cam_b_queue.push_back(response);
  endfunction

  function automatic void camera_release_held();
    while (held_beats.size() != 0) begin
      cam_w_queue.push_back(held_beats.pop_front());
    end
  endfunction

  task automatic camera_wait_sent(input longint count, input string label);
    int waited;
    waited = 0;
    while (cam_w_sent < count && waited < 2000) begin
      @(posedge clk);
      waited++;
    end
    if (cam_w_sent < count) begin
      fail($sformatf("%s: %0d W beats taken, expected %0d", label, cam_w_sent, count));
    end
  endtask

  // M-1: flush while FULL lines wait behind a full queue. In variant 1 the
  // last line is still FILLING at the WAYMASK write, and in variant 2 its
  // second half follows the write. In variant 3 the queue and the staging
  // register hold every line, so none waits in a fill register.
  task automatic case_flush_behind_full_queue(input int variant, input int tag);
    localparam int LINES = 66;
    int           count;
    logic [39:0]  lines  [LINES];
    logic [127:0] stored [LINES][4];
    logic [127:0] late   [2];
    logic [31:0]  status;
    int           aw_before;
    int           b_before;
    int           answered;
    int           polls;
    int           waited;
    bit           written;
    bit           written_before;
    cam_request_t request;
    string        label;

    label = $sformatf("M-1 variant %0d", variant);
    count = (variant == 3) ? LINES - 1 : LINES;
    waymask_set(16'hFFFF);

    // Slice 0 fills the queue and its staging register
    dram_aw_hold = 1'b1;
    aw_before    = dram_aw_slice[0];
    b_before     = dram_b_slice[0];
    for (int line = 0; line < count; line++) begin
      lines[line] = line_address(0, line % 64, tag + line / 64);
      request     = cam_request(lines[line], (variant == 1 || variant == 2) && line == LINES - 1 ? 1 : 3, 0);
      camera_push(request);
    end
    camera_wait_idle(20000);

    // Stream 0 loses every way
    pending_waymask = 16'hFFF0;
    waymask_moving  = 1'b1;
    apb_write(REG_WAYMASK, 32'hFFF0, 1'b0);
    if (variant == 2) begin
      request = cam_request(lines[LINES - 1] + 40'h20, 1, 0);
      camera_push(request);
      late[0] = cam_commit_queue[cam_commit_queue.size() - 2].data;
      late[1] = cam_commit_queue[cam_commit_queue.size() - 1].data;
    end

    // Polls span about three walks, so that a walk that ends without the
    // waiting lines is seen before AW is released
    for (polls = 0; polls < 20; polls++) begin
      apb_read(REG_STATUS, status, 1'b0);
      if (status[1:0] != 2'b11) begin
        fail($sformatf("%s: STATUS %h while DRAM AW is held", label, status));
        break;
      end
    end

    // AW stops again before the last two lines, and DRAIN must stay set
    // while they wait
    dram_aw_hold = 1'b0;
    waited       = 0;
    while (dram_aw_slice[0] - aw_before < count - 2 && waited < 5000) begin
      @(posedge clk);
      waited++;
    end
    dram_aw_hold = 1'b1;
    while (dram_b_slice[0] - b_before < dram_aw_slice[0] - aw_before && waited < 5000) begin
      @(posedge clk);
      waited++;
    end
    if (waited >= 5000) begin
      fail($sformatf("%s: only %0d of %0d lines reached DRAM", label, dram_b_slice[0] - b_before,
                     count));
    end
    answered = dram_b_slice[0] - b_before;
    for (polls = 0; polls < 4; polls++) begin
      apb_read(REG_STATUS, status, 1'b0);
      if (!status[1]) begin
        fail($sformatf("%s: DRAIN clear with %0d of %0d lines answered by DRAM", label, answered,
                       count));
        break;
      end
    end

    dram_aw_hold = 1'b0;
    polls        = 0;
    do begin
      apb_read(REG_STATUS, status, 1'b0);
      polls++;
    end while (status[1:0] != 2'b00 && polls < 400);
    answered = dram_b_slice[0] - b_before;
    for (int line = 0; line < count; line++) begin
      for (int g = 0; g < 4; g++) begin
        stored[line][g] = dram_granule({lines[line][39:6], 2'(g)});
      end
    end
    if (status[1:0] != 2'b00) begin
      fail($sformatf("%s: STATUS stayed %h", label, status));
    end else if (answered < count) begin
      fail($sformatf("%s: DRAIN cleared with %0d of %0d lines answered by DRAM", label, answered,
                     count));
    end
    core_waymask   = 16'hFFF0;
    waymask_moving = 1'b0;
    camera_wait_idle(5000);
    dram_wait_idle(20000);

    // Every line was in DRAM at the clear, and nothing arrived later
    for (int line = 0; line < count; line++) begin
      for (int g = 0; g < 4; g++) begin
        logic [35:0] key;
        key = {lines[line][39:6], 2'(g)};
        if (expected_state.exists(key) && expected_state[key] == STATE_KNOWN
            && stored[line][g] != expected_value[key]) begin
          fail($sformatf("%s: granule %h not in DRAM when STATUS cleared", label, {key, 4'h0}));
        end
        if (dram_granule(key) != stored[line][g]) begin
          fail($sformatf("%s: granule %h reached DRAM after STATUS cleared", label, {key, 4'h0}));
        end
      end
    end

    // Beats that met the write are merged before the load or dropped
    if (variant == 2) begin
      written_before = 1'b1;
      for (int beat = 0; beat < 2; beat++) begin
        written = (stored[LINES - 1][2 + beat] == late[beat]);
        if (last_bresp == RESP_OKAY && !written) begin
          fail($sformatf("%s: beat %0d got B OKAY but is not in DRAM", label, beat));
        end
        if (written && !written_before) begin
          fail($sformatf("%s: beat %0d merged after a dropped beat", label, beat));
        end
        written_before = written;
      end
    end
    waymask_set(16'hFFFF);
  endtask

  // Stream 1 must keep its service after stream 0 lost its ways
  task automatic stream1_probe(input int tag);
    logic [39:0] line;
    line = line_address(1, 50, tag);
    camera_write_wait(cam_request(line, 7, 1));
    isp_read_expect(line,          1, 4'b0000);
    isp_read_expect(line + 40'h40, 1, 4'b0000);
  endtask

  // M-2: stream 0 loses every way four beats into a 16-beat burst. Variant 0
  // is line aligned without gaps, 1 starts mid-line with gaps, in 2 the first
  // beats wait on a pending way, and in 3 the last beats meet the write.
  task automatic case_mask_zero_mid_burst(input int variant, input int tag);
    logic [39:0]  start;
    logic [39:0]  line;
    logic [39:0]  last_line;
    logic [35:0]  keys   [16];
    logic [127:0] data   [16];
    logic [127:0] stored [16];
    logic [3:0]   ruser;
    longint       sent_before;
    int           saved_gap;
    bit           written;
    bit           written_before;
    cam_request_t request;
    string        label;

    label     = $sformatf("M-2 variant %0d", variant);
    saved_gap = knob_cam_gap;
    start     = line_address(0, 44, tag) + ((variant == 1) ? 40'h20 : 40'h0);

    // Only way of stream 0 pending
    if (variant == 2) begin
      waymask_set(16'hFFF1);
      dram_aw_hold = 1'b1;
      camera_write_wait(cam_request(line_address(0, 44, tag + 1), 3, 0));
    end

    // First four beats
    case (variant)
      0:       knob_cam_gap = 0;
      3:       knob_cam_gap = 85;
      default: knob_cam_gap = 40;
    endcase
    sent_before = cam_w_sent;
    request     = cam_request(start, 15, 0);
    camera_push(request);
    for (int beat = 0; beat < 16; beat++) begin
      keys[beat] = cam_commit_queue[cam_commit_queue.size() - 16 + beat].key;
      data[beat] = cam_commit_queue[cam_commit_queue.size() - 16 + beat].data;
    end
    camera_hold_tail(4, variant == 3);
    camera_wait_sent(sent_before + 4, label);

    // Mask change, last twelve beats
    pending_waymask = 16'hFFF0;
    waymask_moving  = 1'b1;
    if (variant == 3) begin
      camera_release_held();
    end
    apb_write(REG_WAYMASK, 32'hFFF0, 1'b0);
    // The request reaches the core within three pclk edges of the write, so
    // the rest of the burst meets the new mask and has a fixed outcome.
    if (variant != 3) begin
      repeat (3) @(posedge pclk);
      camera_release_held();
    end
    if (variant == 2) begin
      cycles(200);
      dram_aw_hold = 1'b0;
    end
    status_wait(32'h3, 400, label);
    for (int beat = 0; beat < 16; beat++) begin
      stored[beat] = dram_granule(keys[beat]);
    end
    core_waymask   = 16'hFFF0;
    waymask_moving = 1'b0;
    for (int beat = 0; beat < 4; beat++) begin
      if (stored[beat] != data[beat]) begin
        fail($sformatf("%s: beat %0d, taken before the change, not in DRAM when STATUS cleared",
                       label, beat));
      end
    end
    camera_wait_idle(5000);
    dram_wait_idle(5000);

    // Last twelve beats
    written_before = 1'b1;
    for (int beat = 4; beat < 16; beat++) begin
      if (variant != 3) begin
        if (dram_granule(keys[beat]) != '0) begin
          fail($sformatf("%s: beat %0d, sent after the change, reached DRAM", label, beat));
        end
      end else begin
        written = (stored[beat] == data[beat]);
        if (dram_granule(keys[beat]) != stored[beat]) begin
          fail($sformatf("%s: beat %0d reached DRAM after STATUS cleared", label, beat));
        end
        if (last_bresp == RESP_OKAY && !written) begin
          fail($sformatf("%s: B OKAY, but beat %0d is not in DRAM", label, beat));
        end
        if (written && !written_before) begin
          fail($sformatf("%s: beat %0d merged after a dropped beat", label, beat));
        end
        written_before = written;
      end
    end
    $display("NOTE %s: burst B resp %0d", label, last_bresp);

    // Reads hit the first four beats alone
    if (variant != 3) begin
      last_line = start + 40'(16 * 15);
      for (line = {start[39:6], 6'b0}; line <= last_line; line += 40'h40) begin
        for (int g = 0; g < 4; g++) begin
          ruser[g] = 1'b1;
          for (int beat = 0; beat < 4; beat++) begin
            if (keys[beat] == {line[39:6], 2'(g)}) ruser[g] = 1'b0;
          end
        end
        isp_read_expect(line, 1, ruser);
      end
    end

    stream1_probe(tag + 2);
    knob_cam_gap = saved_gap;
    waymask_set(16'hFFFF);
  endtask

  // M-3: camera writes to line L of slice 0 against reads of line M in the
  // same slice on every cycle. Pattern 0 reads half 0 of M and pattern 1
  // reads M whole. Pattern 2 writes granules 0 and 1 of L three times each
  // before the rest of the line, against half and whole reads in turn, so
  // that a write of granule 2 or 3 can meet two buffered granules.
  function automatic void write_buffer_bursts(input int pattern, input logic [39:0] line);
    if (pattern == 2) begin
      for (int round = 0; round < 6; round++) begin
        camera_push(cam_request(line + 40'(16 * (round % 2)), 0, 0));
      end
      camera_push(cam_request(line + 40'h20, 1, 0));
    end else begin
      camera_push(cam_request(line, 3, 0));
    end
  endfunction

  task automatic case_write_buffer(input int pattern, input int offset, input int index);
    logic [39:0] read_line;
    logic [39:0] line;
    read_line = line_address(0, 60, 1300);
    line      = line_address(0, index % 48, 1310 + index);

    if (offset < 0) begin
      write_buffer_bursts(pattern, line);
      cycles(-offset);
    end
    for (int read = 0; read < 32; read++) begin
      isp_push(isp_request(read_line, (pattern == 1 || (pattern == 2 && read % 2 == 1)) ? 1 : 0));
    end
    if (offset >= 0) begin
      cycles(offset);
      write_buffer_bursts(pattern, line);
    end
    camera_wait_idle(5000);
    isp_wait_idle(5000);

    isp_read_expect(line, 1, 4'b0000);
    dram_wait_idle(5000);
    for (int g = 0; g < 4; g++) begin
      logic [35:0] key;
      key = {line[39:6], 2'(g)};
      if (dram_granule(key) != expected_value[key]) begin
        fail($sformatf("M-3 pattern %0d offset %0d: DRAM granule %0d holds write %0d, expected %0d",
                       pattern, offset, g, dram_granule(key)[127:96], expected_value[key][127:96]));
      end
    end
  endtask

  task automatic case_write_buffer_sweep();
    int saved_gap;
    int saved_rready;
    saved_gap    = knob_cam_gap;
    saved_rready = knob_rready;
    knob_cam_gap = 0;
    knob_rready  = 100;
    camera_write_wait(cam_request(line_address(0, 60, 1300), 3, 0));
    dram_wait_idle(5000);
    for (int pattern = 0; pattern < 3; pattern++) begin
      for (int offset = -6; offset < 10; offset++) begin
        case_write_buffer(pattern, offset, 16 * pattern + offset + 6);
      end
    end
    knob_cam_gap = saved_gap;
    knob_rready  = saved_rready;
  endtask

  // Every row of every slice is written full and at once rewritten, with
  // each stream held to one way. The rewrite must wait for the DRAM B of the
  // first write, which the DRAM model checks at the second AW.
  task automatic case_rewrite_every_row(input int tag);
    waymask_set(16'h8421);
    knobs_full_rate();
    dram_b_delay_min = 24;
    dram_b_delay     = 40;
    for (int set = 0; set < 64; set++) begin
      for (int way = 0; way < 4; way++) begin
        for (int slice = 0; slice < 4; slice++) begin
          logic [39:0] line;
          line = line_address(slice, set, tag + way);
          camera_push(cam_request(line, 3, way));
          camera_push(cam_request(line, 3, way));
        end
      end
      while (cam_w_queue.size() > 128) begin
        @(posedge clk);
      end
    end
    camera_wait_idle(20000);
    dram_wait_idle(5000);
    knobs_default();
    waymask_set(16'hFFFF);
  endtask

  // A line that leaves its fill register with three granules written must
  // still leave for DRAM as soon as its last granule arrives. Each way is
  // tried with each granule as the last one, in every slice. Eight filler
  // lines, in two groups used in turn, push the line out of the fill
  // registers. They are still open in the other registers when the full line
  // takes its register, and none of them may reach DRAM before a flush.
  task automatic case_complete_from_macros(input int tag);
    logic [39:0] lines [4][4];
    logic [39:0] fillers [8];
    waymask_set(16'h8421);
    for (int slice = 0; slice < 4; slice++) begin
      dram_aw_log.delete();
      dram_aw_log_on = 1'b1;
      for (int filler = 0; filler < 8; filler++) begin
        fillers[filler] = line_address(slice, 48 + filler, tag + 1);
      end
      for (int way = 0; way < 4; way++) begin
        for (int last = 0; last < 4; last++) begin
          int group;
          lines[way][last] = line_address(slice, 24 + 4 * way + last, tag);
          for (int g = 0; g < 4; g++) begin
            if (g != last) begin
              camera_push(cam_request(lines[way][last] + 40'(16 * g), 0, way));
            end
          end
          group = (4 * way + last) % 2;
          for (int filler = 0; filler < 4; filler++) begin
            camera_push(cam_request(fillers[4 * group + filler], 0, filler));
          end
          camera_push(cam_request(lines[way][last] + 40'(16 * last), 0, way));
        end
      end
      camera_wait_idle(5000);
      dram_wait_idle(5000);
      dram_aw_log_on = 1'b0;

      // No flush has run, so DRAM holds these lines only if they left full
      for (int way = 0; way < 4; way++) begin
        for (int last = 0; last < 4; last++) begin
          for (int g = 0; g < 4; g++) begin
            logic [35:0] key;
            key = {lines[way][last][39:6], 2'(g)};
            if (dram_granule(key) != expected_value[key]) begin
              fail($sformatf("slice %0d, line of way %0d completed by granule %0d from the macros: granule %0d not in DRAM",
                             slice, way, last, g));
            end
          end
        end
      end

      foreach (dram_aw_log[index]) begin
        foreach (fillers[filler]) begin
          if (dram_aw_log[index] == fillers[filler]) begin
            fail($sformatf("slice %0d: open filler line %0d written to DRAM", slice, filler));
          end
        end
      end
    end
    waymask_set(16'hFFFF);
  endtask

  // Slice 0 fills the queue and its staging register with full lines while
  // DRAM AW is held. With per_way set, line k goes to stream k % 4, which
  // then owns way k % 4 alone.
  task automatic queue_fill(input int tag, input bit per_way);
    for (int line = 0; line < 65; line++) begin
      if (per_way) begin
        camera_push(cam_request(line_address(0, line / 4, tag + line % 4), 3, line % 4));
      end else begin
        camera_push(cam_request(line_address(0, line % 64, tag + line / 64), 3, 0));
      end
    end
    camera_wait_idle(20000);
    cycles(40);
  endtask

  // One AW handshake: the DRAM model samples the hold at a single edge
  task automatic dram_release_one();
    @(negedge clk);
    dram_aw_hold = 1'b0;
    @(negedge clk);
    dram_aw_hold = 1'b1;
    cycles(40);
  endtask

  // Lines forced out by the walk wait in the eviction request register while
  // the queue is full, and are released one AW at a time. Every read of
  // them must hit their written granules wherever they are held. The line
  // of way 3 is found first, way 0 last.
  task automatic case_walk_behind_full_queue(input int tag);
    logic [39:0] lines [4];
    logic [39:0] fillers [4];
    logic [3:0]  missing [4];
    logic [31:0] status;
    knobs_full_rate();
    waymask_set(16'h8421);
    for (int way = 0; way < 4; way++) begin
      lines[way]   = line_address(0, 43 - way, tag);
      missing[way] = 4'b0001 << ((way + 1) % 4);
      for (int g = 0; g < 4; g++) begin
        if (!missing[way][g]) begin
          camera_push(cam_request(lines[way] + 40'(16 * g), 0, way));
        end
      end
    end

    // Four filler lines take the fill registers and then leave full, so
    // the open lines stay in the macros and the registers end up free.
    for (int way = 0; way < 4; way++) begin
      fillers[way] = line_address(0, 44 + way, tag);
      camera_push(cam_request(fillers[way], 0, way));
    end
    for (int way = 0; way < 4; way++) begin
      camera_push(cam_request(fillers[way] + 40'h10, 2, way));
    end
    camera_wait_idle(5000);
    dram_wait_idle(5000);

    dram_aw_hold = 1'b1;
    queue_fill(tag + 1, 1'b1);

    // Every stream moves to the next way
    pending_waymask = 16'h1842;
    waymask_moving  = 1'b1;
    apb_write(REG_WAYMASK, 32'h1842, 1'b0);

    // The walk reaches the first line within a third of its sets
    cycles(300);
    for (int step = 0; step < 6; step++) begin
      // A line moves on per AW, so the walk holds BUSY until the last line
      // forced out has reached the queue.
      apb_read(REG_STATUS, status, 1'b0);
      if (!status[1] || (step < 4 && !status[0])) begin
        fail($sformatf("walk behind a full queue, step %0d: STATUS %h while DRAM AW is held", step,
                       status));
      end
      for (int way = 0; way < 4; way++) begin
        isp_read_expect(lines[way], 1, missing[way]);
      end
      dram_release_one();
    end
    dram_aw_hold = 1'b0;
    status_wait(32'h3, 400, "walk behind a full queue");
    core_waymask   = 16'h1842;
    waymask_moving = 1'b0;
    dram_wait_idle(5000);

    // Strobes cover the written granules only
    for (int way = 0; way < 4; way++) begin
      for (int g = 0; g < 4; g++) begin
        logic [35:0] key;
        key = {lines[way][39:6], 2'(g)};
        if (dram_granule(key) != (missing[way][g] ? '0 : expected_value[key])) begin
          fail($sformatf("walk behind a full queue: line of way %0d granule %0d wrong in DRAM", way, g));
        end
      end
    end
    knobs_default();
    waymask_set(16'hFFFF);
  endtask

  // Four lines turn FULL behind a full queue in the order 3, 1, 2, 0 of
  // their allocation, and must reach DRAM in that order.
  task automatic case_wait_order(input int tag);
    int          order [4];
    logic [39:0] lines [4];
    int          position [4];
    order = '{3, 1, 2, 0};
    waymask_set(16'hFFFF);
    dram_aw_hold = 1'b1;
    queue_fill(tag, 1'b0);
    for (int line = 0; line < 4; line++) begin
      lines[line] = line_address(0, 50 + line, tag + 2);
      camera_push(cam_request(lines[line], 0, 1));
    end
    camera_wait_idle(5000);
    for (int rank = 0; rank < 4; rank++) begin
      camera_write_wait(cam_request(lines[order[rank]] + 40'h10, 2, 1));
    end

    dram_aw_log.delete();
    dram_aw_log_on = 1'b1;
    dram_aw_hold   = 1'b0;
    dram_wait_idle(5000);
    dram_aw_log_on = 1'b0;
    for (int rank = 0; rank < 4; rank++) begin
      position[rank] = -1;
      foreach (dram_aw_log[index]) begin
        if (dram_aw_log[index] == lines[order[rank]]) begin
          position[rank] = index;
        end
      end
      if (position[rank] < 0) begin
        fail($sformatf("wait order: line %0d never reached DRAM", order[rank]));
      end else if (rank > 0 && position[rank] < position[rank - 1]) begin
        fail($sformatf("wait order: line %0d reached DRAM before line %0d, which was full earlier",
                       order[rank], order[rank - 1]));
      end
    end
  endtask

  // Beats to lines already open in the fill registers need no lookup, so a
  // slice alone merges them at the camera rate. Four lines of slice 0 fill
  // every register, then granules 1 and 2 of the oldest are written again
  // and again.
  task automatic case_merge_rate(input int tag);
    longint rate;
    knobs_full_rate();
    for (int line = 0; line < 4; line++) begin
      camera_push(cam_request(line_address(0, 56 + line, tag), 0, 0));
    end
    camera_wait_idle(5000);
    camera_beats   = 0;
    measure_camera = 1'b1;
    for (int burst = 0; burst < 32; burst++) begin
      camera_push(cam_request(line_address(0, 56, tag) + 40'h10, 1, 0));
    end
    camera_wait_idle(5000);
    measure_camera = 1'b0;
    rate = camera_beats * 1000 / (camera_last - camera_first + 1);
    $display("NOTE merge rate: %0d beats in %0d cycles", camera_beats, camera_last - camera_first + 1);
    // 800 leaves room for the port's limit of eight open bursts, while one
    // replay per beat would cost at least three cycles.
    if (rate < 800) begin
      fail($sformatf("merge rate %0d beats per kcycle into open lines of one slice", rate));
    end
    knobs_default();
  endtask

  // Four open lines of slice 0 fill the registers, the first of them
  // oldest. A new line then takes that register while the next granule of
  // the first line follows a few cycles behind. The gap is swept so that
  // one of them brings the granule to stage 1 in the cycle in which the
  // register changes its line.
  task automatic case_register_replaced(input int tag);
    int saved_gap;
    saved_gap    = knob_cam_gap;
    knob_cam_gap = 0;
    for (int gap = 0; gap < 8; gap++) begin
      logic [39:0] lines [4];
      logic [39:0] newcomer;
      for (int line = 0; line < 4; line++) begin
        lines[line] = line_address(0, 8 * line + gap, tag + gap);
        camera_push(cam_request(lines[line], 0, 0));
      end
      camera_wait_idle(5000);

      newcomer = line_address(0, 32 + gap, tag + gap);
      camera_push(cam_request(newcomer, 0, 0));
      cycles(gap);
      camera_push(cam_request(lines[0] + 40'h10, 0, 0));
      camera_wait_idle(5000);

      isp_read_expect(lines[0], 1, 4'b1100);
      isp_read_expect(newcomer, 1, 4'b1110);
    end
    knob_cam_gap = saved_gap;
  endtask

  // The set's pointer is read from the fill register that made its latest
  // choice. Stream 0 may use way 2 only, stream 1 way 0, stream 2 way 1 and
  // stream 3 ways 0 and 2. Two open lines of other sets take fill registers
  // 0 and 1, so that the line placed in way 1 is held in register 2 with
  // the pointer at 2. The next miss of stream 3 finds ways 0 and 2 both
  // CLEAN and must take way 2.
  task automatic case_pointer_in_register(input int tag);
    logic [39:0] kept;
    logic [39:0] replaced;
    logic [39:0] holder;
    logic [39:0] newcomer;
    waymask_set(16'h5214);
    dram_wait_idle(5000);
    kept     = line_address(0, 61, tag);
    replaced = line_address(0, 61, tag + 1);
    holder   = line_address(0, 61, tag + 2);
    newcomer = line_address(0, 61, tag + 3);
    camera_write_wait(cam_request(kept, 3, 1));
    camera_write_wait(cam_request(replaced, 3, 0));
    dram_wait_idle(5000);

    camera_write_wait(cam_request(line_address(0, 62, tag), 0, 1));
    camera_write_wait(cam_request(line_address(0, 63, tag), 0, 1));
    camera_write_wait(cam_request(holder, 0, 2));
    camera_write_wait(cam_request(newcomer, 0, 3));

    isp_read_expect(kept,     1, 4'b0000);
    isp_read_expect(replaced, 1, 4'b1111);
    isp_read_expect(holder,   1, 4'b1110);
    isp_read_expect(newcomer, 1, 4'b1110);
    waymask_set(16'hFFFF);
  endtask

  task automatic test_directed();
    $display("NOTE DR-9 unaligned burst");
    case_unaligned();
    $display("NOTE case c single granule");
    case_single_granule();
    $display("NOTE case a pending victim");
    case_pending_victim();
    $display("NOTE case b open victim");
    case_open_victim();
    $display("NOTE case d drain");
    case_drain();
    $display("NOTE case e rewrite in flight");
    case_rewrite_in_flight();
    $display("NOTE DR-3 completion race");
    case_completion_race();
    $display("NOTE DR-5 DRAM stall");
    case_dram_stall();
    $display("NOTE DR-10 way mask with open lines");
    case_waymask_open_lines();
    flush_and_check("DR-10");
    $display("NOTE M-1 flush behind a full queue");
    for (int variant = 0; variant < 4; variant++) begin
      case_flush_behind_full_queue(variant, 1200 + 10 * variant);
    end
    $display("NOTE M-2 way mask to zero mid-burst");
    for (int variant = 0; variant < 4; variant++) begin
      case_mask_zero_mid_burst(variant, 1100 + 4 * variant);
    end
    $display("NOTE M-3 write buffer against reads in every cycle");
    case_write_buffer_sweep();
    flush_and_check("M-3");
    $display("NOTE rewrite of every row while its eviction waits");
    case_rewrite_every_row(1500);
    $display("NOTE lines completed from the macros");
    case_complete_from_macros(1510);
    flush_and_check("lines completed from the macros");
    $display("NOTE walk behind a full queue");
    case_walk_behind_full_queue(1520);
    $display("NOTE wait order of full lines");
    case_wait_order(1530);
    $display("NOTE merge rate into open lines");
    case_merge_rate(1540);
    $display("NOTE beat behind the replacement of its fill register");
    case_register_replaced(1550);
    $display("NOTE set pointer held in a fill register");
    case_pointer_in_register(1560);
    flush_and_check("directed");
  endtask

  // ---- Test: malformed transfers and registers -------------------------------
  // STATUS bit 2 is synchronized into pclk, so it is read a few times before
  // it is judged.
  task automatic status_error_expect(input bit expected, input string label);
    logic [31:0] status;
    for (int poll = 0; poll < 4; poll++) begin
      apb_read(REG_STATUS, status, 1'b0);
    end
    if (status[2] != expected) begin
      fail($sformatf("STATUS %h %s", status, label));
    end
  endtask

  task automatic test_errors();
    logic [39:0]  line;
    cam_request_t request;
    logic [31:0]  rdata;

    // Camera bursts that must be dropped whole
    line = line_address(0, 30, 600);
    request = cam_request(line, 3, 0);
    request.size = 3'd3;
    camera_push(request);
    request = cam_request(line + 40'h40, 3, 0);
    request.size = 3'd5;
    camera_push(request);
    request = cam_request(line + 40'h80, 3, 0);
    request.burst = 2'b00;
    camera_push(request);
    request = cam_request(line + 40'hC0, 3, 0);
    request.burst = 2'b10;
    camera_push(request);
    request = cam_request(line + 40'h104, 3, 0);
    camera_push(request);
    request = cam_request(line + 40'h148, 2, 0);
    camera_push(request);
    camera_wait_idle(5000);

    // One bad strobe drops its beat alone
    request = cam_request(line + 40'h200, 7, 1);
    request.bad_strobe_beat = 2;
    camera_push(request);
    // wlast early, then missing
    request = cam_request(line + 40'h300, 5, 2);
    request.wlast_fault = 1;
    camera_push(request);
    request = cam_request(line + 40'h400, 5, 2);
    request.wlast_fault = 2;
    camera_push(request);
    camera_wait_idle(5000);

    // A stream with no ways
    waymask_set(16'h0FFF);
    request = cam_request(line + 40'h500, 3, 3);
    camera_write_wait(request);
    request = cam_request(line + 40'h540, 3, 2);
    camera_write_wait(request);
    waymask_set(16'hFFFF);

    for (int offset = 0; offset < 'h600; offset += 'h40) begin
      isp_push(isp_request(line + 40'(offset), 1));
    end
    isp_wait_idle(5000);

    // ISP reads that must return SLVERR with their full beat count
    begin
      isp_ar_t ar;
      ar = isp_request(line, 1);
      ar.size = 3'd4;
      isp_push(ar);
      ar = isp_request(line, 0);
      ar.burst = 2'b00;
      isp_push(ar);
      ar = isp_request(line, 1);
      ar.burst = 2'b10;
      isp_push(ar);
      ar = isp_request(line + 40'h10, 0);
      isp_push(ar);
      ar = isp_request(line + 40'h08, 1);
      isp_push(ar);
      ar = isp_request(line + 40'h20, 1);
      isp_push(ar);
      ar = isp_request(line, 2);
      isp_push(ar);
      ar = isp_request(line, 3);
      isp_push(ar);
      ar = isp_request(line + 40'h1000, 255);
      isp_push(ar);
      ar = isp_request(line, 1);
      isp_push(ar);
    end
    knob_rready = 50;
    isp_wait_idle(5000);
    knob_rready = 100;

    // Registers
    apb_expect(REG_ID, ID_VALUE);
    apb_expect(REG_WAYMASK, 32'h0000_FFFF);
    apb_read(12'h00C, rdata, 1'b1);
    apb_read(12'hFFC, rdata, 1'b1);
    apb_write(12'h010, 32'h1234, 1'b1);
    apb_write(REG_ID, 32'h0, 1'b1);
    apb_expect(REG_ID, ID_VALUE);
    apb_write(REG_STATUS, 32'h7, 1'b1);
    apb_expect(REG_STATUS, 32'h0);

    // Two WAYMASK writes in a row
    apb_write(REG_WAYMASK, 32'h0FFF, 1'b0);
    apb_write(REG_WAYMASK, 32'hFFFF, 1'b0);
    status_wait(32'h3, 400, "WAYMASK written twice");
    apb_expect(REG_WAYMASK, 32'h0000_FFFF);
    request = cam_request(line + 40'h580, 0, 3);
    camera_write_wait(request);

    // DRAM_ERROR is sticky until rst_n
    dram_b_error_budget = dram_b_errors_sent + 1;
    request = cam_request(line + 40'h600, 3, 0);
    camera_write_wait(request);
    dram_wait_idle(5000);
    status_error_expect(1'b1, "after a DRAM error response");
    request = cam_request(line + 40'h640, 3, 0);
    camera_write_wait(request);
    dram_wait_idle(5000);
    status_error_expect(1'b1, "after a later OKAY response");
    core_reset(8);
    check_wake("reset after DRAM error", 1'b0);
    status_error_expect(1'b0, "after rst_n");
    traffic(1500, 1'b1);
    flush_and_check("errors");
  endtask

  // ---- Test: core reset ------------------------------------------------------
  // Queue an access that the agents will present in the first cycle after the
  // reset ends: a one-beat write and a read of a granule written before it.
  logic [39:0] probe_granule;

  task automatic reset_probe_queue(input int stream);
    cam_request_t request;
    request = cam_request(probe_granule, 0, stream);
    camera_push(request);
    isp_push(isp_request({probe_granule[39:6], 6'h0}, 1));
  endtask

  task automatic core_reset_in_traffic(input int length, input string label);
    logic [31:0] rdata;
    fork
      traffic(1500, 1'b1);
      begin
        cycles(pick(300, 1000));
        probe_granule = recent_lines.size() != 0 ? recent_lines[$] : line_address(0, 0, 700);
        fork
          core_reset(length);
          begin
            #(clk_period_ns * 1.5);
            reset_probe_queue(0);
            apb_read(REG_WAYMASK, rdata, 1'b0);
            if (rdata[15:0] != apb_waymask) begin
              fail($sformatf("%s: WAYMASK %h during rst_n, expected %h", label, rdata, apb_waymask));
            end
          end
        join
        check_wake(label, 1'b0);
      end
    join
    all_wait_idle();
  endtask

  task automatic test_reset_core();
    cam_request_t request;
    // Stream 3 without ways
    waymask_set(16'h0F31);
    knob_streams = 4'b0111;
    core_reset_in_traffic(pick(4, 40), "rst_n in traffic");
    request = cam_request(line_address(0, 3, 710), 1, 3);
    camera_write_wait(request);
    core_reset_in_traffic(4, "rst_n minimum length in traffic");
    request = cam_request(line_address(1, 3, 710), 1, 3);
    camera_write_wait(request);
    apb_expect(REG_WAYMASK, 32'h0000_0F31);
    knobs_full_rate();
    knob_len_min = 16;
    knob_len_max = 200;
    core_reset_in_traffic(pick(4, 12), "rst_n at full rate");
    knobs_default();
    knob_streams = 4'b0111;
    traffic(2000, 1'b1);
    flush_and_check("reset_core");
  endtask

  // ---- Test: APB reset -------------------------------------------------------
  // After presetn the reset value of WAYMASK must reach the core without a
  // register write, which a stream 3 burst shows once it gets OKAY.
  task automatic expect_stream3_open(input string label);
    cam_request_t request;
    bit           accepted;
    accepted = 1'b0;
    for (int attempt = 0; attempt < 40 && !accepted; attempt++) begin
      request = cam_request(line_address(attempt % 4, 12, 800), 0, 3);
      camera_write_wait(request);
      accepted = (last_bresp == RESP_OKAY);
      if (!accepted) begin
        repeat (2) @(posedge pclk);
      end
    end
    if (!accepted) begin
      fail($sformatf("%s: WAYMASK reset value never reached the core", label));
    end
    status_wait(32'h3, 100, label);
    core_waymask   = 16'hFFFF;
    waymask_moving = 1'b0;
  endtask

  task automatic test_reset_apb();
    longint      beats_before;
    longint      reads_before;
    waymask_set(16'h0F31);
    knob_streams = 4'b0111;
    for (int round = 0; round < 3; round++) begin
      fork
        traffic(1500, 1'b1);
        begin
          cycles(pick(200, 600));
          beats_before = cam_w_sent;
          reads_before = isp_reads_done;
          pending_waymask = 16'hFFFF;
          waymask_moving  = 1'b1;
          fork
            apb_reset(round == 0 ? 4 : pick(4, 12));
            begin
              @(posedge presetn);
              apb_first_access("presetn in traffic");
            end
          join
          if (cam_w_sent == beats_before || isp_reads_done == reads_before) begin
            fail("camera or ISP traffic stopped during presetn");
          end
          apb_waymask = 16'hFFFF;
          apb_expect(REG_WAYMASK, 32'h0000_FFFF);
        end
      join
      all_wait_idle();

      expect_stream3_open("presetn in traffic");
      waymask_set(16'h0F31);
    end
    flush_and_check("reset_apb");
  endtask

  // ---- Test: minimum resets --------------------------------------------------
  task automatic test_reset_min();
    cam_request_t request;
    logic [31:0]  rdata;
    for (int round = 0; round < 3; round++) begin
      fork
        traffic(1200, 1'b1);
        begin
          cycles(pick(200, 700));
          probe_granule = recent_lines.size() != 0 ? recent_lines[$] : line_address(0, 0, 900);
          case (round)
            0: begin
              fork
                core_reset(4);
                begin
                  #(clk_period_ns * 1.5);
                  reset_probe_queue(1);
                end
              join
              check_wake("rst_n minimum", 1'b0);
            end
            1: begin
              pending_waymask = 16'hFFFF;
              waymask_moving  = 1'b1;
              fork
                apb_reset(4);
                begin
                  @(posedge presetn);
                  apb_first_access("presetn minimum");
                end
              join
              apb_waymask = 16'hFFFF;
            end
            default: begin
              pending_waymask = 16'hFFFF;
              waymask_moving  = 1'b1;
              fork
                both_reset(4, 4);
                begin
                  #(clk_period_ns * 1.5);
                  reset_probe_queue(2);
                end
                begin
                  @(posedge presetn);
                  apb_first_access("both minimum");
                end
              join
              apb_waymask = 16'hFFFF;
              check_wake("both resets minimum", 1'b1);
            end
          endcase
        end
      join
      all_wait_idle();
      status_wait(32'h3, 200, "after minimum reset");
      core_waymask   = apb_waymask;
      waymask_moving = 1'b0;
      apb_read(REG_WAYMASK, rdata, 1'b0);
      if (rdata[15:0] != apb_waymask) begin
        fail($sformatf("WAYMASK %h after reset, expected %h", rdata, apb_waymask));
      end
    end

    // Scan mode hands both reset pins straight to their domains
    scan_mode       = 1'b1;
    probe_granule   = line_address(2, 7, 910);
    pending_waymask = 16'hFFFF;
    waymask_moving  = 1'b1;
    fork
      both_reset(4, 4);
      begin
        #(clk_period_ns * 1.5);
        reset_probe_queue(3);
      end
      begin
        @(posedge presetn);
        apb_first_access("both resets in scan mode");
      end
    join
    apb_waymask = 16'hFFFF;
    check_wake("both resets in scan mode", 1'b1);
    all_wait_idle();
    status_wait(32'h3, 200, "after both resets in scan mode");
    core_waymask   = apb_waymask;
    waymask_moving = 1'b0;
    scan_mode      = 1'b0;

    traffic(1500, 1'b1);
    flush_and_check("reset_min");
  endtask

  // ---- Test: resets across a way-mask transfer -------------------------------
  // Stream 3 probe
  task automatic probe_stream3(input bit zero_expected, input string label);
    cam_request_t request;
    request = cam_request(line_address(pick(0, 3), pick(0, 63), 1000), 0, 3);
    request.resp_expected = zero_expected ? RESP_SLVERR : RESP_OKAY;
    camera_write_wait(request);
    if (last_bresp != (zero_expected ? RESP_SLVERR : RESP_OKAY)) begin
      fail($sformatf("%s: stream 3 burst resp %0d", label, last_bresp));
    end
  endtask

  task automatic test_reset_sweep();
    realtime start;
    realtime busy_end;
    int      span;
    int      pspan;
    logic [31:0] status;

    // Transfer length
    apb_write(REG_WAYMASK, 32'h0FFF, 1'b0);
    start = $realtime;
    do begin
      apb_read(REG_STATUS, status, 1'b0);
    end while (status[0] && $realtime - start < 20000.0);
    busy_end = $realtime;
    core_waymask = 16'h0FFF;
    status_wait(32'h3, 100, "sweep calibration");
    span  = int'((busy_end - start) / clk_period_ns) + 8;
    pspan = int'((busy_end - start) / pclk_period_ns) + 2;
    $display("NOTE transfer takes at most %0d clk cycles (%0d pclk)", span, pspan);

    // rst_n in each clk cycle
    for (int offset = 0; offset < span; offset++) begin
      logic [15:0] value;
      value = (offset % 2 == 0) ? 16'hFFFF : 16'h0FFF;
      pending_waymask = value;
      waymask_moving  = 1'b1;
      apb_write(REG_WAYMASK, {16'h0, value}, 1'b0);
      cycles(offset);
      core_reset(4);
      check_wake($sformatf("rst_n %0d cycles into a transfer", offset), 1'b0);
      status_wait(32'h3, 100, "after rst_n in a transfer");
      core_waymask   = value;
      waymask_moving = 1'b0;
      probe_stream3(value[15:12] == 4'h0, $sformatf("rst_n %0d cycles into a transfer", offset));
    end

    // presetn in each pclk cycle
    for (int offset = 0; offset < pspan; offset++) begin
      waymask_set(16'hFFFF);
      pending_waymask = 16'h0FFF;
      waymask_moving  = 1'b1;
      apb_write(REG_WAYMASK, 32'h0FFF, 1'b0);
      repeat (offset) @(posedge pclk);
      core_waymask    = 16'h0FFF;
      pending_waymask = 16'hFFFF;
      apb_reset(4);
      apb_waymask = 16'hFFFF;
      apb_first_access($sformatf("presetn %0d pclk cycles into a transfer", offset));
      apb_expect(REG_WAYMASK, 32'h0000_FFFF);
      expect_stream3_open($sformatf("presetn %0d pclk cycles into a transfer", offset));
    end
    waymask_set(16'hFFFF);
    traffic(1000, 1'b1);
    flush_and_check("reset_sweep");
  endtask

  // ---- Test: way mask across a burst -----------------------------------------
  function automatic void camera_hold_last(input int count);
    for (int beat = 0; beat < count; beat++) begin
      held_beats.push_front(cam_w_queue.pop_back());
    end
  endfunction

  task automatic isp_line_capture(input logic [39:0] line, output logic [3:0] present,
                                  output logic [127:0] data [4]);
    captured.delete();
    capture_on = 1'b1;
    isp_push(isp_request(line, 1));
    isp_wait_idle(2000);
    capture_on = 1'b0;
    if (captured.size() != 2) begin
      fail($sformatf("read of %h returned %0d beats", line, captured.size()));
    end
    for (int g = 0; g < 4; g++) begin
      present[g] = 1'b0;
      data[g]    = '0;
      if (captured.size() == 2) begin
        present[g] = !captured[g / 2][256 + g % 2];
        data[g]    = captured[g / 2][128 * (g % 2) +: 128];
      end
    end
  endtask

  task automatic dram_lines_unwritten(input logic [39:0] first, input int lines, input string label);
    foreach (dram_aw_log[index]) begin
      if (dram_aw_log[index] >= first && dram_aw_log[index] < first + 40'(64 * lines)) begin
        fail($sformatf("%s: line %h of the dropped burst written to DRAM", label, dram_aw_log[index]));
      end
    end
  endtask

  // Wait for the transfer of a WAYMASK write or of presetn to end
  task automatic mask_restore(input bit by_reset, input string label);
    pending_waymask = 16'hFFFF;
    waymask_moving  = 1'b1;
    if (by_reset) begin
      apb_reset(4);
      apb_waymask = 16'hFFFF;
      apb_first_access(label);
    end else begin
      apb_write(REG_WAYMASK, 32'h0000_FFFF, 1'b0);
    end
    status_wait(32'h3, 400, label);
    core_waymask   = 16'hFFFF;
    waymask_moving = 1'b0;
  endtask

  // A 256-beat burst of stream 0 starts while the stream has no way, and
  // the mask is given back once beat "restore_after" has been taken. No beat
  // of it may be written. A one-line burst of stream 0 follows it on AW, and
  // its beats are held until the new mask is in force, so that it must be
  // written whole.
  task automatic mask_zero_at_start(input int restore_after, input bit by_reset, input int tag,
                                    input string label);
    logic [39:0] start;
    logic [39:0] next_line;
    longint      sent_before;
    int          saved_gap;
    int          errors_before;

    errors_before = errors;
    saved_gap     = knob_cam_gap;
    start         = line_address(0, 0, tag);
    next_line     = line_address(0, 20, tag);
    waymask_set(16'hFFF0);
    dram_aw_log.delete();
    dram_aw_log_on = 1'b1;
    knob_cam_gap   = 0;

    // Burst from a zero mask, then the next burst
    sent_before = cam_w_sent;
    camera_push(cam_request(start, 255, 0));
    core_waymask = 16'hFFFF;
    camera_push(cam_request(next_line, 3, 0));
    core_waymask = 16'hFFF0;
    camera_hold_last(4 + ((restore_after == 0) ? 255 : 0));

    // Mask given back
    camera_wait_sent(sent_before + restore_after + 1, label);
    mask_restore(by_reset, label);
    camera_release_held();
    camera_wait_idle(20000);

    // Reads miss every line of the burst
    for (int line = 0; line < 64; line++) begin
      isp_read_expect(start + 40'(64 * line), 1, 4'b1111);
    end
    isp_read_expect(next_line, 1, 4'b0000);

    // Flush
    waymask_set(16'hFFF0);
    dram_aw_log_on = 1'b0;
    dram_lines_unwritten(start, 64, label);
    dram_image_check(label);
    knob_cam_gap = saved_gap;
    waymask_set(16'hFFFF);
    $display("NOTE %s: %0d errors", label, errors - errors_before);
  endtask

  // The mask of stream 0 turns zero once beat 63 of a 256-beat burst has
  // been taken and is given back while the last 96 beats are held. The
  // written beats must be a prefix of the burst that ends before the first
  // beat taken after STATUS read zero for the zero mask.
  task automatic mask_zero_and_back(input bit by_reset, input int tag, input string label);
    logic [39:0]  start;
    logic [39:0]  next_line;
    logic [35:0]  keys    [256];
    logic [127:0] data    [256];
    bit           written [256];
    logic [3:0]   present;
    logic [127:0] read_data [4];
    longint       sent_before;
    int           taken;
    int           prefix;
    int           saved_gap;
    int           errors_before;

    errors_before = errors;
    saved_gap     = knob_cam_gap;
    start         = line_address(0, 0, tag);
    next_line     = line_address(0, 20, tag);
    waymask_set(16'hFFFF);
    knob_cam_gap = 0;

    // Burst with a free outcome per beat and SLVERR, then the next burst
    sent_before     = cam_w_sent;
    pending_waymask = 16'hFFF0;
    waymask_moving  = 1'b1;
    camera_push(cam_request(start, 255, 0));
    cam_b_queue[cam_b_queue.size() - 1].resp     = RESP_SLVERR;
    cam_b_queue[cam_b_queue.size() - 1].resp_any = 1'b0;
    for (int beat = 0; beat < 256; beat++) begin
      keys[beat] = cam_commit_queue[cam_commit_queue.size() - 256 + beat].key;
      data[beat] = cam_commit_queue[cam_commit_queue.size() - 256 + beat].data;
    end
    waymask_moving = 1'b0;
    camera_push(cam_request(next_line, 3, 0));
    camera_hold_last(96 + 4);

    // Zero mask
    camera_wait_sent(sent_before + 64, label);
    pending_waymask = 16'hFFF0;
    waymask_moving  = 1'b1;
    apb_write(REG_WAYMASK, 32'h0000_FFF0, 1'b0);
    status_wait(32'h3, 400, label);
    taken          = int'(cam_w_sent - sent_before);
    core_waymask   = 16'hFFF0;
    waymask_moving = 1'b0;

    // Mask given back, held beats released
    mask_restore(by_reset, label);
    camera_release_held();
    camera_wait_idle(20000);

    // Written beats from the reads
    for (int line = 0; line < 64; line++) begin
      isp_line_capture(start + 40'(64 * line), present, read_data);
      for (int g = 0; g < 4; g++) begin
        written[4 * line + g] = present[g];
        if (present[g] && read_data[g] != data[4 * line + g]) begin
          fail($sformatf("%s: beat %0d hit with data never written there", label, 4 * line + g));
        end
      end
    end
    isp_read_expect(next_line, 1, 4'b0000);
    prefix = 0;
    while (prefix < 256 && written[prefix]) begin
      prefix++;
    end
    for (int beat = prefix; beat < 256; beat++) begin
      if (written[beat]) begin
        fail($sformatf("%s: beat %0d written after beat %0d was dropped", label, beat, prefix));
        break;
      end
    end
    if (prefix > taken) begin
      fail($sformatf("%s: %0d beats written, but only %0d were taken before the zero mask was in force",
                     label, prefix, taken));
    end
    $display("NOTE %s: %0d beats written, %0d taken before STATUS cleared", label, prefix, taken);

    // Flush
    waymask_set(16'hFFF0);
    for (int beat = 0; beat < 256; beat++) begin
      if (dram_granule(keys[beat]) != (written[beat] ? data[beat] : '0)) begin
        fail($sformatf("%s: beat %0d %s in DRAM after the flush", label, beat,
                       written[beat] ? "missing" : "found"));
        break;
      end
    end
    dram_image_check(label);
    knob_cam_gap = saved_gap;
    waymask_set(16'hFFFF);
    $display("NOTE %s: %0d errors", label, errors - errors_before);
  endtask

  task automatic test_mask_burst();
    mask_zero_at_start(63, 1'b0, 1600, "zero mask, WAYMASK after beat 63");
    mask_zero_at_start(63, 1'b1, 1601, "zero mask, presetn after beat 63");
    mask_zero_at_start(0,  1'b0, 1602, "zero mask, WAYMASK after beat 0");
    mask_zero_and_back(1'b0, 1603, "mask zero and back by WAYMASK");
    mask_zero_and_back(1'b1, 1604, "mask zero and back by presetn");
    flush_and_check("mask_burst");
  endtask

  // ---- Test: flush of partial lines ------------------------------------------
  // Stream "opener" opens line L with granule 3, and an 18-beat burst of
  // stream "merger" writes the four lines before L whole and granules 0
  // and 1 of L. With fillers set, four more open lines of L's slice take
  // the fill registers, so that L waits in the macros.
  task automatic flush_shared_line(input int opener, input int merger, input logic [15:0] flush_mask,
                                   input bit fillers, input int tag, input string label);
    logic [39:0] line;
    int          errors_before;
    errors_before = errors;
    line          = line_address(1, 33, tag);
    waymask_set(16'hFFFF);
    camera_write_wait(cam_request(line + 40'h30, 0, opener));
    camera_write_wait(cam_request(line - 40'h100, 17, merger));
    if (fillers) begin
      for (int filler = 0; filler < 4; filler++) begin
        camera_write_wait(cam_request(line_address(1, 40 + filler, tag), 0, merger));
      end
    end
    waymask_set(flush_mask);
    dram_image_check(label);
    if (dram_granule({line[39:6], 2'd2}) != '0) begin
      fail($sformatf("%s: granule 2 of the shared line in DRAM, never written", label));
    end
    waymask_set(16'hFFFF);
    $display("NOTE %s: %0d errors", label, errors - errors_before);
  endtask

  // Stream "stream" writes two frames into one buffer of 32 lines, moving
  // between ways 0 and 1 and ways 2 and 3 at each frame's end. Frame 2
  // reopens every line of frame 1 in its old way.
  task automatic flush_ping_pong(input int stream, input int tag, input string label);
    logic [39:0] base;
    logic [15:0] low_ways;
    logic [15:0] high_ways;
    int          errors_before;
    errors_before = errors;
    base          = line_address(0, 0, tag);
    low_ways      = (16'hFFFF & ~(16'hF << (4 * stream))) | (16'h3 << (4 * stream));
    high_ways     = (16'hFFFF & ~(16'hF << (4 * stream))) | (16'hC << (4 * stream));
    waymask_set(low_ways);

    // Frame 1, granules 0 and 1
    for (int line = 0; line < 32; line++) begin
      camera_push(cam_request(base + 40'(64 * line), 1, stream));
    end
    camera_wait_idle(5000);
    waymask_set(high_ways);
    dram_image_check({label, ", frame 1"});

    // Frame 2, granules 1 and 2
    for (int line = 0; line < 32; line++) begin
      camera_push(cam_request(base + 40'(64 * line) + 40'h10, 1, stream));
    end
    camera_wait_idle(5000);
    waymask_set(low_ways);
    dram_image_check({label, ", frame 2"});
    for (int line = 0; line < 32; line++) begin
      isp_read_expect(base + 40'(64 * line), 1, 4'b1001);
    end
    waymask_set(16'hFFFF);
    $display("NOTE %s: %0d errors", label, errors - errors_before);
  endtask

  task automatic test_flush_lines();
    flush_shared_line(1, 0, 16'hFFF0, 1'b0, 1700, "shared line, opener keeps its ways");
    flush_shared_line(1, 0, 16'hFFF0, 1'b1, 1701, "shared line in the macros");
    flush_shared_line(0, 1, 16'hFF0F, 1'b0, 1702, "shared line, merger loses its ways");
    flush_shared_line(1, 0, 16'hFFFF, 1'b1, 1703, "shared line, WAYMASK unchanged");
    flush_ping_pong(2, 1710, "ping-pong ways");
    flush_ping_pong(0, 1720, "ping-pong ways of stream 0");
    flush_and_check("flush_lines");
  endtask

  // ---- Test: resets at their minimum lengths across the pclk phase -----------
  // A 4-beat burst of each stream waits at the ports as rst_n rises
  logic [39:0] wake_lines [4];

  task automatic wake_bursts_push(input int tag);
    for (int stream = 0; stream < 4; stream++) begin
      wake_lines[stream] = line_address(stream, 2 + stream, tag);
      camera_push(cam_request(wake_lines[stream], 3, stream));
    end
  endtask

  task automatic wake_bursts_check(input string label);
    camera_wait_idle(5000);
    for (int stream = 0; stream < 4; stream++) begin
      isp_read_expect(wake_lines[stream], 1,
                      (core_waymask[4 * stream +: 4] == 4'h0) ? 4'b1111 : 4'b0000);
    end
    $display("NOTE %s: wake-up bursts checked", label);
  endtask

  // Power-on at the minimum lengths, both resets falling together
  task automatic power_on_minimum(input int apb_edges);
    rst_n          = 1'b0;
    presetn        = 1'b0;
    both_reset_low = 1'b1;
    fork
      begin
        repeat (4) @(posedge clk);
        #(clk_period_ns * 0.3);
        rst_n        = 1'b1;
        core_release = $realtime;
        wake_bursts_push(2);
      end
      begin
        repeat (apb_edges) @(posedge pclk);
        #(1.0);
        presetn        = 1'b1;
        apb_release    = $realtime;
        both_reset_low = 1'b0;
      end
    join
  endtask

  // WAYMASK 0xFFF0 is written, and while its transfer runs the resets are
  // asserted "phase" ns after a pclk edge. rst_n is held across 4 clk edges
  // and presetn, if with_apb is set, across apb_edges pclk edges.
  task automatic reset_phase_trial(input real phase, input bit with_apb, input int apb_edges,
                                   input int tag, input string label);
    logic [31:0] status;
    int          errors_before;
    errors_before = errors;
    waymask_set(16'hFFFF);
    pending_waymask = 16'hFFF0;
    waymask_moving  = 1'b1;
    apb_write(REG_WAYMASK, 32'h0000_FFF0, 1'b0);
    repeat (1 + tag % 4) @(posedge pclk);
    apb_read(REG_STATUS, status, 1'b0);
    if (!status[0]) begin
      fail($sformatf("%s: BUSY read 0 before the reset", label));
    end
    // The core reset copies the register's value into the image
    if (with_apb) begin
      apb_waymask     = 16'hFFFF;
      pending_waymask = 16'hFFFF;
      waymask_moving  = 1'b0;
    end

    @(posedge pclk);
    #(phase);
    rst_n = 1'b0;
    if (with_apb) begin
      presetn        = 1'b0;
      both_reset_low = 1'b1;
    end
    fork
      begin
        repeat (4) @(posedge clk);
        #(clk_period_ns * (0.1 + 0.08 * real'(tag % 10)));
        rst_n        = 1'b1;
        core_release = $realtime;
        wake_bursts_push(tag);
      end
      begin
        if (with_apb) begin
          repeat (apb_edges) @(posedge pclk);
          #(0.5 + 0.9 * real'(tag % 10));
          presetn        = 1'b1;
          apb_release    = $realtime;
          both_reset_low = 1'b0;
        end
      end
    join

    if (with_apb) begin
      apb_first_access(label);
    end
    check_wake(label, with_apb);
    status_wait(32'h3, 200, label);
    core_waymask   = apb_waymask;
    waymask_moving = 1'b0;
    wake_bursts_check(label);
    apb_expect(REG_WAYMASK, {16'h0, apb_waymask});
    $display("NOTE %s: %0d errors", label, errors - errors_before);
  endtask

  task automatic reset_phase_sweep(input int count, input real first, input real spacing,
                                   input bit with_apb, input int apb_edges, input int first_tag,
                                   input string resets, input string detail);
    for (int step = 0; step < count; step++) begin
      real phase;
      phase = first + spacing * real'(step);
      reset_phase_trial(phase, with_apb, apb_edges, first_tag + step,
                        $sformatf("%s %0.3f ns after pclk%s", resets, phase, detail));
    end
  endtask

  task automatic test_reset_phase();
    reset_phase_sweep(40, 0.125, 0.25, 1'b1, 4, 2000, "both resets", "");
    reset_phase_sweep(4, 0.4, 0.4, 1'b1, 100, 2040, "both resets", ", presetn 100 pclk");
    reset_phase_sweep(8, 0.125, 1.25, 1'b0, 0, 2050, "rst_n", " during a transfer");
    waymask_set(16'hFFFF);
    flush_and_check("reset_phase");
  endtask

  // ---- Test: reference-model vectors -----------------------------------------
  logic [287:0] vectors [0:65535];

  task automatic test_vectors();
    int           index;
    int           records;
    bit           done;
    int           file;
    file = $fopen(vectors_path, "r");
    if (file == 0) begin
      fail($sformatf("cannot read %s", vectors_path));
      return;
    end
    $fclose(file);
    for (int i = 0; i < 65536; i++) begin
      vectors[i] = '0;
    end
    $readmemh(vectors_path, vectors);
    index   = 0;
    records = 0;
    done    = 1'b0;
    dram_b_reorder = 1'b0;
    while (!done && errors == 0) begin
      logic [287:0] header;
      header = vectors[index];
      index++;
      records++;
      case (header[287:280])
        8'h01: begin
          waymask_set(header[15:0]);
        end
        8'h02: begin
          cam_request_t request;
          request = cam_request(header[39:0], int'(header[47:40]), int'(header[49:48]));
          request.id            = header[53:50];
          request.resp_expected = int'(header[55:54]);
          request.size          = header[58:56];
          request.data_given    = 1'b1;
          for (int beat = 0; beat <= int'(header[47:40]); beat++) begin
            given_data.push_back(vectors[index][127:0]);
            given_strb.push_back(vectors[index][143:128]);
            index++;
          end
          camera_write_wait(request);
          dram_wait_idle(20000);
        end
        8'h03: begin
          isp_ar_t ar;
          ar      = isp_request(header[39:0], int'(header[47:40]));
          ar.id   = header[51:48];
          ar.size = header[54:52];
          captured.delete();
          capture_on = 1'b1;
          isp_push(ar);
          isp_wait_idle(5000);
          capture_on = 1'b0;
          for (int beat = 0; beat <= int'(header[47:40]); beat++) begin
            logic [259:0] expected;
            expected = vectors[index][259:0];
            index++;
            if (beat >= captured.size()) begin
              fail($sformatf("vector %0d: read of %h returned %0d beats", records, header[39:0],
                             captured.size()));
            end else if (captured[beat] != expected) begin
              fail($sformatf("vector %0d: read of %h beat %0d: resp %0d ruser %b data %h, expected resp %0d ruser %b data %h",
                             records, header[39:0], beat, captured[beat][259:258],
                             captured[beat][257:256], captured[beat][255:0], expected[259:258],
                             expected[257:256], expected[255:0]));
            end
          end
        end
        8'h05: begin
          for (int half = 0; half < 2; half++) begin
            logic [287:0] word;
            word = vectors[index];
            index++;
            for (int b = 0; b < 32; b++) begin
              logic [39:0] address;
              logic [7:0]  stored;
              address = header[39:0] + 40'(32 * half + b);
              stored  = dram_granule(address[39:4])[8*address[3:0] +: 8];
              if (word[256 + b] && stored != word[8*b +: 8]) begin
                fail($sformatf("vector %0d: DRAM byte %h is %h, expected %h", records, address,
                               stored, word[8*b +: 8]));
              end
            end
          end
        end
        8'hFF: begin
          done = 1'b1;
        end
        default: begin
          fail($sformatf("vector %0d at line %0d: unknown record %h", records, index,
                         header[287:280]));
          done = 1'b1;
        end
      endcase
    end
    $display("NOTE %0d vector records played from %s", records, vectors_path);
  endtask

  // ---- Watchdogs -------------------------------------------------------------
  always @(posedge clk) begin
    if (cycle > watchdog_cycles) begin
      fail($sformatf("watchdog: run longer than %0d cycles", watchdog_cycles));
      finish_run();
    end
    if (cycle - last_progress > 30000) begin
      fail("watchdog: no transfer at any port for 30000 cycles");
      finish_run();
    end
  end

  function automatic void finish_run();
    int total;
    total = errors + dram_errors;
    foreach (check_errors[i]) begin
      total += check_errors[i];
    end
    $display("NOTE %0d cycles, %0d camera beats, %0d ISP reads, %0d DRAM writes", cycle, cam_w_sent,
             isp_reads_done, dram_aw_count);
    if (total == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("NOTE %0d errors", total);
      $display("BENCH FAIL");
    end
    $finish;
  endfunction

  // ---- Main ------------------------------------------------------------------
  // ---- Power-on wake-up -------------------------------------------------------
  // The APB side of the power-on check runs as its own process, because a
  // fork in the main initial block is mis-compiled by Verilator when the
  // block's code is split into several functions.
  bit power_on_apb_start;
  bit power_on_apb_done;

  initial begin
    wait (power_on_apb_start);
    apb_first_access("power-on reset");
    power_on_apb_done = 1'b1;
  end

  initial begin
    clk_period_ns  = 0.938;
    pclk_period_ns = 10.0;
    test_name      = "workload";
    vectors_path   = "tests/cases/vectors.hex";
    seed           = 1;
    void'($value$plusargs("period_ns=%f", clk_period_ns));
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("vectors=%s", vectors_path));
    power_on_pclk = 0;
    void'($value$plusargs("power_on_pclk=%d", power_on_pclk));

    errors              = 0;
    cycle               = 0;
    pclk_cycle          = 0;
    last_progress       = 0;
    watchdog_cycles     = 400000;
    test_random         = 32'h9E37_79B9 ^ 32'(seed);
    agent_random        = 32'h7F4A_7C15 ^ (32'(seed) << 8);
    next_seq            = 1;
    seq_floor           = 1;
    apb_waymask         = 16'hFFFF;
    core_waymask        = 16'hFFFF;
    pending_waymask     = 16'hFFFF;
    waymask_moving      = 1'b0;
    isp_last_slice      = 2'd3;
    foreach (isp_slice_pointer[slice]) isp_slice_pointer[slice] = 0;
    isp_beat            = 0;
    rready_low_cycles   = 0;
    isp_reads_done      = 0;
    cam_w_pushed        = 0;
    cam_w_sent          = 0;
    cam_b_received      = 0;
    last_bresp          = 2'b00;
    capture_on          = 1'b0;
    measure_camera      = 1'b0;
    measure_isp         = 1'b0;
    camera_beats        = 0;
    camera_first        = 0;
    camera_last         = 0;
    isp_beats           = 0;
    isp_first           = 0;
    isp_last            = 0;
    latency_max         = 0;
    latency_reads       = 0;
    first_awready       = -1.0;
    first_wready        = -1.0;
    first_arready       = -1.0;
    core_release        = 0.0;
    apb_release         = 0.0;
    presetn_high_cycles = 0;
    apb_reset_seen      = 1'b0;
    core_high_edges     = 0;
    bready_reported     = 1'b0;
    ready_reported      = 1'b0;
    both_reset_low      = 1'b0;
    first_pready        = -1.0;
    dram_b_error_budget = 0;
    watched_line        = '1;
    dram_aw_log_on      = 1'b0;
    foreach (dram_b_slice[slice]) dram_b_slice[slice] = 0;
    foreach (dram_aw_slice[slice]) dram_aw_slice[slice] = 0;
    knobs_default();
    streams_restart(0);

    rst_n             = 1'b1;
    presetn           = 1'b1;
    scan_en           = 1'b0;
    scan_mode         = 1'b0;
    scan_in           = '0;
    apb_psel_drive    = 1'b0;
    apb_penable_drive = 1'b0;
    apb_pwrite        = 1'b0;
    apb_paddr         = '0;
    apb_pwdata        = '0;
    cam_awid          = '0;
    cam_awaddr        = '0;
    cam_awlen         = '0;
    cam_awsize        = '0;
    cam_awburst       = '0;
    cam_awuser        = '0;
    cam_wdata         = '0;
    cam_wstrb         = '0;
    cam_wlast         = 1'b0;
    isp_arid          = '0;
    isp_araddr        = '0;
    isp_arlen         = '0;
    isp_arsize        = '0;
    isp_arburst       = '0;

    $display("NOTE test %s, seed %0d, clk %0.3f ns, pclk %0.1f ns", test_name, seed, clk_period_ns,
             pclk_period_ns);

    // Power-on reset of both domains, falling after time zero so that the
    // asynchronous assertion acts on flops that start at random values.
    // With +power_on_pclk rst_n is held across 4 clk edges and presetn
    // across that many pclk edges.
    #(clk_period_ns * 0.2);
    if (power_on_pclk > 0) begin
      power_on_minimum(power_on_pclk);
    end else begin
      rst_n          = 1'b0;
      presetn        = 1'b0;
      both_reset_low = 1'b1;
      repeat (10) @(posedge clk);
      repeat (4) @(posedge pclk);
      #(clk_period_ns * 0.3);
      rst_n          = 1'b1;
      presetn        = 1'b1;
      both_reset_low = 1'b0;
      core_release   = $realtime;
      apb_release    = $realtime;
      probe_granule  = line_address(0, 0, 1);
      reset_probe_queue(0);
    end
    power_on_apb_start = 1'b1;
    check_wake("power-on reset", 1'b1);
    wait (power_on_apb_done);
    all_wait_idle();
    if (power_on_pclk > 0) begin
      status_wait(32'h3, 200, "power-on reset");
      wake_bursts_check("power-on reset");
      apb_expect(REG_WAYMASK, 32'h0000_FFFF);
    end

    // The sign-off command takes twelve runs at most, so the flush cases
    // follow the directed cases and the zero-mask bursts the error cases.
    case (test_name)
      "workload":    test_workload();
      "traffic":     test_traffic();
      "hotspot":     test_hotspot();
      "directed": begin
        test_directed();
        test_flush_lines();
      end
      "errors": begin
        test_errors();
        test_mask_burst();
      end
      "reset_core":  test_reset_core();
      "reset_apb":   test_reset_apb();
      "reset_min":   test_reset_min();
      "reset_sweep": test_reset_sweep();
      "reset_phase": test_reset_phase();
      "power_on":    flush_and_check("power_on");
      "vectors":     test_vectors();
      default:       fail($sformatf("unknown test %s", test_name));
    endcase

    all_wait_idle();
    finish_run();
  end

endmodule
