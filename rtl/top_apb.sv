// ============================================================================
// top_apb.sv  APB registers and pclk side of the way-mask crossing
// ============================================================================

module top_apb
  import slc_pkg::*;
(
  input  logic                 pclk,
  input  logic                 rst_n,

  input  logic                 apb_psel,
  input  logic                 apb_penable,
  input  logic                 apb_pwrite,
  input  logic [11:0]          apb_paddr,
  input  logic [4*STREAMS-1:0] apb_pwdata,
  output logic [31:0]          apb_prdata,
  output logic                 apb_pready,
  output logic                 apb_pslverr,

  output logic                 mask_req,
  output logic [4*STREAMS-1:0] mask_data,
  input  logic                 mask_ack,
  input  logic                 mask_need,
  input  logic                 drain_pending,
  input  logic                 dram_error
);

  localparam logic [11:0] ADDR_WAYMASK = 12'h000;
  localparam logic [11:0] ADDR_ID      = 12'h004;
  localparam logic [11:0] ADDR_STATUS  = 12'h008;
  localparam logic [31:0] ID_VALUE     = 32'h4253_4C43;

  typedef enum logic [1:0] {
    XFER_IDLE,
    XFER_WAIT_ACK,
    XFER_WAIT_RELEASE
  } xfer_state_t;

  xfer_state_t          xfer_state;
  logic                 ack_sync;
  logic                 need_sync;
  logic                 drain_sync;
  logic                 error_sync;
  logic                 ready;
  logic [1:0]           ack_settle;
  logic                 access;
  logic                 addr_known;
  logic                 addr_writable;
  logic                 bad_access;
  logic                 mask_write;
  logic [4*STREAMS-1:0] waymask;
  logic                 owed;
  logic                 xfer_start;
  logic                 busy;
  logic [31:0]          read_value;

  // ---- Synchronizers ---------------------------------------------------------
  slc_sync #(.WIDTH(4)) u_sync (
    .clk   (pclk),
    .rst_n (rst_n),
    .d     ({mask_ack, mask_need, drain_pending, dram_error}),
    .q     ({ack_sync, need_sync, drain_sync, error_sync})
  );

  // ---- Access decode ---------------------------------------------------------
  assign access        = apb_psel && apb_penable && apb_pready;
  assign addr_known    = (apb_paddr == ADDR_WAYMASK) || (apb_paddr == ADDR_ID) || (apb_paddr == ADDR_STATUS);
  assign addr_writable = (apb_paddr == ADDR_WAYMASK);
  assign bad_access    = !addr_known || (apb_pwrite && !addr_writable);
  assign mask_write    = access && apb_pwrite && addr_writable;

  always_ff @(posedge pclk) begin
    if (!rst_n) begin
      ready <= 1'b0;
    end else begin
      ready <= 1'b1;
    end
  end

  assign apb_pready  = ready && rst_n;
  assign apb_pslverr = access && bad_access;

  // ---- Registers -------------------------------------------------------------
  always_ff @(posedge pclk) begin
    if (!rst_n) begin
      waymask <= '1;
    end else if (mask_write) begin
      waymask <= apb_pwdata;
    end
  end

  always_comb begin
    case (apb_paddr)
      ADDR_WAYMASK: read_value = 32'(waymask);
      ADDR_ID:      read_value = ID_VALUE;
      ADDR_STATUS:  read_value = {29'd0, error_sync, busy || drain_sync, busy};
      default:      read_value = 32'd0;
    endcase
  end

  assign apb_prdata = (access && !apb_pwrite) ? read_value : 32'd0;

  // ---- Way-mask transfer -----------------------------------------------------
  // A transfer is owed after reset, after every WAYMASK write and whenever
  // the core reports that it has lost its mask. A new one starts only once
  // the acknowledge of the last has fallen. After reset the acknowledge
  // synchronizer must refill first, or an acknowledge of a transfer from
  // before the reset could be taken for the new one.
  //
  // The transfer registers are cleared asynchronously by the APB reset. The
  // core can leave its own reset and sample mask_req before the first pclk
  // edge, and a request withdrawn by the reset, or raised by the power-on
  // state, would then load a stale mask. ack_settle is among them, so that
  // mask_data cannot reload at that edge while the core may still capture it.
  always_ff @(posedge pclk or negedge rst_n) begin
    if (!rst_n) begin
      ack_settle <= '0;
    end else begin
      ack_settle <= {ack_settle[0], 1'b1};
    end
  end

  assign xfer_start = (xfer_state == XFER_IDLE) && (owed || need_sync) && !ack_sync && ack_settle[1];

  always_ff @(posedge pclk or negedge rst_n) begin
    if (!rst_n) begin
      xfer_state <= XFER_IDLE;
      mask_req   <= 1'b0;
      owed       <= 1'b1;
    end else begin
      owed <= mask_write || (owed && !xfer_start);
      case (xfer_state)
        XFER_IDLE: begin
          if (xfer_start) begin
            xfer_state <= XFER_WAIT_ACK;
            mask_req   <= 1'b1;
          end
        end
        XFER_WAIT_ACK: begin
          if (ack_sync) begin
            xfer_state <= XFER_WAIT_RELEASE;
            mask_req   <= 1'b0;
          end
        end
        default: begin
          if (!ack_sync) begin
            xfer_state <= XFER_IDLE;
          end
        end
      endcase
    end
  end

  // Held stable from the rise of the request until the acknowledge falls
  always_ff @(posedge pclk) begin
    if (xfer_start) begin
      mask_data <= waymask;
    end
  end

  // ---- Status ----------------------------------------------------------------
  // The core raises its drain level before the acknowledge, so DRAIN stays
  // set from BUSY into the synchronized level without a gap.
  assign busy = (xfer_state != XFER_IDLE) || owed;

endmodule
