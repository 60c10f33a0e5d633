// ============================================================================
// bayberry_slc.sv  Bayberry-SLC top level
// ============================================================================

module bayberry_slc
  import slc_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,
  input  logic         pclk,
  input  logic         presetn,

  input  logic         cam_awvalid,
  output logic         cam_awready,
  input  logic [3:0]   cam_awid,
  input  logic [39:0]  cam_awaddr,
  input  logic [7:0]   cam_awlen,
  input  logic [2:0]   cam_awsize,
  input  logic [1:0]   cam_awburst,
  input  logic [1:0]   cam_awuser,
  input  logic         cam_wvalid,
  output logic         cam_wready,
  input  logic [127:0] cam_wdata,
  input  logic [15:0]  cam_wstrb,
  input  logic         cam_wlast,
  output logic         cam_bvalid,
  input  logic         cam_bready,
  output logic [3:0]   cam_bid,
  output logic [1:0]   cam_bresp,

  input  logic         isp_arvalid,
  output logic         isp_arready,
  input  logic [3:0]   isp_arid,
  input  logic [39:0]  isp_araddr,
  input  logic [7:0]   isp_arlen,
  input  logic [2:0]   isp_arsize,
  input  logic [1:0]   isp_arburst,
  output logic         isp_rvalid,
  input  logic         isp_rready,
  output logic [3:0]   isp_rid,
  output logic [255:0] isp_rdata,
  output logic [1:0]   isp_rresp,
  output logic         isp_rlast,
  output logic [1:0]   isp_ruser,

  output logic         dram_awvalid,
  input  logic         dram_awready,
  output logic [3:0]   dram_awid,
  output logic [39:0]  dram_awaddr,
  output logic [7:0]   dram_awlen,
  output logic [2:0]   dram_awsize,
  output logic [1:0]   dram_awburst,
  output logic         dram_wvalid,
  input  logic         dram_wready,
  output logic [255:0] dram_wdata,
  output logic [31:0]  dram_wstrb,
  output logic         dram_wlast,
  input  logic         dram_bvalid,
  output logic         dram_bready,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [3:0]   dram_bid,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic [1:0]   dram_bresp,

  input  logic         apb_psel,
  input  logic         apb_penable,
  input  logic         apb_pwrite,
  input  logic [11:0]  apb_paddr,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [31:0]  apb_pwdata,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [31:0]  apb_prdata,
  output logic         apb_pready,
  output logic         apb_pslverr,

  input  logic         scan_en,
  input  logic         scan_mode,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [19:0]  scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [19:0]  scan_out
);

  logic                                 core_rst_n;
  logic                                 port_rst_n;
  logic                                 apb_rst_n;
  logic [SLICES-1:0]                    slice_rst_n;
  logic                                 ports_open;
  logic [4*STREAMS-1:0]                 waymask;
  logic                                 waymask_load;
  logic                                 mask_req;
  logic [4*STREAMS-1:0]                 mask_data;
  logic                                 mask_ack;
  logic                                 mask_need;
  logic                                 mask_hold;
  logic                                 beats_merged;
  logic                                 transfer_active;
  logic                                 drain_snapshot;
  logic                                 drain_pending;
  logic                                 dram_error;

  logic [SLICES-1:0]                    wr_valid;
  logic [GRANULE_ADDR_W-1:0]            wr_addr;
  logic [GRANULE_W-1:0]                 wr_data;
  logic [1:0]                           wr_stream;
  logic [BURST_TAG_W-1:0]               wr_tag;
  logic [SLICES-1:0]                    wr_credit;
  logic [SLICES-1:0]                    wr_done;
  logic [SLICES-1:0][BURST_TAG_W-1:0]   wr_done_tag;
  logic [SLICES-1:0]                    rd_valid;
  logic [LINE_ADDR_W:0]                 rd_addr;
  logic                                 rd_whole;
  logic [SLICES-1:0]                    ret_credit;
  logic [SLICES-1:0]                    ret_valid;
  logic [SLICES-1:0][BEAT_W-1:0]        ret_data;
  logic [SLICES-1:0][1:0]               ret_miss;
  logic [SLICES-1:0]                    evict_valid;
  logic [SLICES-1:0][LINE_ADDR_W-1:0]   evict_addr;
  logic [SLICES-1:0][GRANULES-1:0]      evict_mask;
  /* verilator lint_off UNUSEDSIGNAL */
  logic [SLICES-1:0][1:0]               evict_stream;
  logic [SLICES-1:0][3:0]               slice_scan_out;
  /* verilator lint_on UNUSEDSIGNAL */
  logic [SLICES-1:0][1:0]               evict_way;
  logic [SLICES-1:0][BEAT_W-1:0]        evict_data;
  logic [SLICES-1:0]                    evict_take;
  logic [SLICES-1:0]                    evict_done;
  logic [SLICES-1:0][SET_W+1:0]         evict_done_row;
  logic [SLICES-1:0]                    walk_done;
  logic [SLICES-1:0]                    init_done;

  // ---- Resets ----------------------------------------------------------------
  top_reset u_reset (
    .clk         (clk),
    .rst_n       (rst_n),
    .pclk        (pclk),
    .presetn     (presetn),
    .scan_mode   (scan_mode),
    .core_rst_n  (core_rst_n),
    .port_rst_n  (port_rst_n),
    .apb_rst_n   (apb_rst_n),
    .slice_rst_n (slice_rst_n)
  );

  // ---- Camera port -----------------------------------------------------------
  top_camera u_camera (
    .clk          (clk),
    .rst_n        (core_rst_n),
    .port_rst_n        (port_rst_n),
    .scan_en      (scan_en),
    .ports_open   (ports_open),
    .mask_hold    (mask_hold),
    .beats_merged (beats_merged),
    .waymask      (waymask),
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
    .wr_valid     (wr_valid),
    .wr_addr      (wr_addr),
    .wr_data      (wr_data),
    .wr_stream    (wr_stream),
    .wr_tag       (wr_tag),
    .wr_credit    (wr_credit),
    .wr_done      (wr_done),
    .wr_done_tag  (wr_done_tag)
  );

  // ---- ISP port --------------------------------------------------------------
  top_isp u_isp (
    .clk         (clk),
    .rst_n       (core_rst_n),
    .port_rst_n       (port_rst_n),
    .scan_en     (scan_en),
    .ports_open  (ports_open),
    .isp_arvalid (isp_arvalid),
    .isp_arready (isp_arready),
    .isp_arid    (isp_arid),
    .isp_araddr  (isp_araddr),
    .isp_arlen   (isp_arlen),
    .isp_arsize  (isp_arsize),
    .isp_arburst (isp_arburst),
    .isp_rvalid  (isp_rvalid),
    .isp_rready  (isp_rready),
    .isp_rid     (isp_rid),
    .isp_rdata   (isp_rdata),
    .isp_rresp   (isp_rresp),
    .isp_rlast   (isp_rlast),
    .isp_ruser   (isp_ruser),
    .rd_valid    (rd_valid),
    .rd_addr     (rd_addr),
    .rd_whole    (rd_whole),
    .ret_credit  (ret_credit),
    .ret_valid   (ret_valid),
    .ret_data    (ret_data),
    .ret_miss    (ret_miss)
  );

  // ---- Eviction queue --------------------------------------------------------
  top_evict u_evict (
    .clk             (clk),
    .rst_n           (core_rst_n),
    .port_rst_n           (port_rst_n),
    .scan_en         (scan_en),
    .evict_valid     (evict_valid),
    .evict_addr      (evict_addr),
    .evict_mask      (evict_mask),
    .evict_way       (evict_way),
    .evict_data      (evict_data),
    .evict_take      (evict_take),
    .evict_done      (evict_done),
    .evict_done_row  (evict_done_row),
    .dram_awvalid    (dram_awvalid),
    .dram_awready    (dram_awready),
    .dram_awid       (dram_awid),
    .dram_awaddr     (dram_awaddr),
    .dram_awlen      (dram_awlen),
    .dram_awsize     (dram_awsize),
    .dram_awburst    (dram_awburst),
    .dram_wvalid     (dram_wvalid),
    .dram_wready     (dram_wready),
    .dram_wdata      (dram_wdata),
    .dram_wstrb      (dram_wstrb),
    .dram_wlast      (dram_wlast),
    .dram_bvalid     (dram_bvalid),
    .dram_bready     (dram_bready),
    .dram_bslice     (dram_bid[3:2]),
    .dram_bresp      (dram_bresp),
    .transfer_active (transfer_active),
    .drain_snapshot  (drain_snapshot),
    .drain_pending   (drain_pending),
    .dram_error      (dram_error)
  );

  // ---- APB registers ---------------------------------------------------------
  top_apb u_apb (
    .pclk          (pclk),
    .rst_n         (apb_rst_n),
    .apb_psel      (apb_psel),
    .apb_penable   (apb_penable),
    .apb_pwrite    (apb_pwrite),
    .apb_paddr     (apb_paddr),
    .apb_pwdata    (apb_pwdata[4*STREAMS-1:0]),
    .apb_prdata    (apb_prdata),
    .apb_pready    (apb_pready),
    .apb_pslverr   (apb_pslverr),
    .mask_req      (mask_req),
    .mask_data     (mask_data),
    .mask_ack      (mask_ack),
    .mask_need     (mask_need),
    .drain_pending (drain_pending),
    .dram_error    (dram_error)
  );

  // ---- Way-mask crossing, core side ------------------------------------------
  top_waymask u_waymask (
    .clk             (clk),
    .rst_n           (core_rst_n),
    .mask_req        (mask_req),
    .mask_data       (mask_data),
    .mask_ack        (mask_ack),
    .mask_need       (mask_need),
    .mask_hold       (mask_hold),
    .beats_merged    (beats_merged),
    .waymask         (waymask),
    .waymask_load    (waymask_load),
    .walk_done       (walk_done),
    .init_done       (init_done),
    .transfer_active (transfer_active),
    .drain_snapshot  (drain_snapshot),
    .ports_open      (ports_open)
  );

  // ---- Slices ----------------------------------------------------------------
  // The slices' scan outputs and eviction stream are not used here. The scan
  // chains are stitched by the flow, and the DRAM write does not carry the
  // stream.
  slc_slice u_slice0 (
    .clk            (clk),
    .rst_n          (slice_rst_n[0]),
    .wr_valid       (wr_valid[0]),
    .wr_addr        (wr_addr),
    .wr_data        (wr_data),
    .wr_stream      (wr_stream),
    .wr_tag         (wr_tag),
    .wr_credit      (wr_credit[0]),
    .wr_done        (wr_done[0]),
    .wr_done_tag    (wr_done_tag[0]),
    .rd_valid       (rd_valid[0]),
    .rd_addr        (rd_addr),
    .rd_whole       (rd_whole),
    .ret_credit     (ret_credit[0]),
    .ret_valid      (ret_valid[0]),
    .ret_data       (ret_data[0]),
    .ret_miss       (ret_miss[0]),
    .evict_valid    (evict_valid[0]),
    .evict_addr     (evict_addr[0]),
    .evict_mask     (evict_mask[0]),
    .evict_stream   (evict_stream[0]),
    .evict_way      (evict_way[0]),
    .evict_data     (evict_data[0]),
    .evict_take     (evict_take[0]),
    .evict_done     (evict_done[0]),
    .evict_done_row (evict_done_row[0]),
    .waymask        (waymask),
    .waymask_load   (waymask_load),
    .walk_done      (walk_done[0]),
    .init_done      (init_done[0]),
    .scan_en        (scan_en),
    .scan_in        (scan_in[3:0]),
    .scan_out       (slice_scan_out[0])
  );

  slc_slice u_slice1 (
    .clk            (clk),
    .rst_n          (slice_rst_n[1]),
    .wr_valid       (wr_valid[1]),
    .wr_addr        (wr_addr),
    .wr_data        (wr_data),
    .wr_stream      (wr_stream),
    .wr_tag         (wr_tag),
    .wr_credit      (wr_credit[1]),
    .wr_done        (wr_done[1]),
    .wr_done_tag    (wr_done_tag[1]),
    .rd_valid       (rd_valid[1]),
    .rd_addr        (rd_addr),
    .rd_whole       (rd_whole),
    .ret_credit     (ret_credit[1]),
    .ret_valid      (ret_valid[1]),
    .ret_data       (ret_data[1]),
    .ret_miss       (ret_miss[1]),
    .evict_valid    (evict_valid[1]),
    .evict_addr     (evict_addr[1]),
    .evict_mask     (evict_mask[1]),
    .evict_stream   (evict_stream[1]),
    .evict_way      (evict_way[1]),
    .evict_data     (evict_data[1]),
    .evict_take     (evict_take[1]),
    .evict_done     (evict_done[1]),
    .evict_done_row (evict_done_row[1]),
    .waymask        (waymask),
    .waymask_load   (waymask_load),
    .walk_done      (walk_done[1]),
    .init_done      (init_done[1]),
    .scan_en        (scan_en),
    .scan_in        (scan_in[7:4]),
    .scan_out       (slice_scan_out[1])
  );

  slc_slice u_slice2 (
    .clk            (clk),
    .rst_n          (slice_rst_n[2]),
    .wr_valid       (wr_valid[2]),
    .wr_addr        (wr_addr),
    .wr_data        (wr_data),
    .wr_stream      (wr_stream),
    .wr_tag         (wr_tag),
    .wr_credit      (wr_credit[2]),
    .wr_done        (wr_done[2]),
    .wr_done_tag    (wr_done_tag[2]),
    .rd_valid       (rd_valid[2]),
    .rd_addr        (rd_addr),
    .rd_whole       (rd_whole),
    .ret_credit     (ret_credit[2]),
    .ret_valid      (ret_valid[2]),
    .ret_data       (ret_data[2]),
    .ret_miss       (ret_miss[2]),
    .evict_valid    (evict_valid[2]),
    .evict_addr     (evict_addr[2]),
    .evict_mask     (evict_mask[2]),
    .evict_stream   (evict_stream[2]),
    .evict_way      (evict_way[2]),
    .evict_data     (evict_data[2]),
    .evict_take     (evict_take[2]),
    .evict_done     (evict_done[2]),
    .evict_done_row (evict_done_row[2]),
    .waymask        (waymask),
    .waymask_load   (waymask_load),
    .walk_done      (walk_done[2]),
    .init_done      (init_done[2]),
    .scan_en        (scan_en),
    .scan_in        (scan_in[11:8]),
    .scan_out       (slice_scan_out[2])
  );

  slc_slice u_slice3 (
    .clk            (clk),
    .rst_n          (slice_rst_n[3]),
    .wr_valid       (wr_valid[3]),
    .wr_addr        (wr_addr),
    .wr_data        (wr_data),
    .wr_stream      (wr_stream),
    .wr_tag         (wr_tag),
    .wr_credit      (wr_credit[3]),
    .wr_done        (wr_done[3]),
    .wr_done_tag    (wr_done_tag[3]),
    .rd_valid       (rd_valid[3]),
    .rd_addr        (rd_addr),
    .rd_whole       (rd_whole),
    .ret_credit     (ret_credit[3]),
    .ret_valid      (ret_valid[3]),
    .ret_data       (ret_data[3]),
    .ret_miss       (ret_miss[3]),
    .evict_valid    (evict_valid[3]),
    .evict_addr     (evict_addr[3]),
    .evict_mask     (evict_mask[3]),
    .evict_stream   (evict_stream[3]),
    .evict_way      (evict_way[3]),
    .evict_data     (evict_data[3]),
    .evict_take     (evict_take[3]),
    .evict_done     (evict_done[3]),
    .evict_done_row (evict_done_row[3]),
    .waymask        (waymask),
    .waymask_load   (waymask_load),
    .walk_done      (walk_done[3]),
    .init_done      (init_done[3]),
    .scan_en        (scan_en),
    .scan_in        (scan_in[15:12]),
    .scan_out       (slice_scan_out[3])
  );

  assign scan_out = '0;

endmodule
