// ============================================================================
// top_waymask.sv  Core side of the way-mask crossing and port gating
// ============================================================================

module top_waymask
  import slc_pkg::*;
(
  input  logic                 clk,
  input  logic                 rst_n,

  input  logic                 mask_req,
  input  logic [4*STREAMS-1:0] mask_data,
  output logic                 mask_ack,
  output logic                 mask_need,

  output logic                 mask_hold,
  input  logic                 beats_merged,
  output logic [4*STREAMS-1:0] waymask,
  output logic                 waymask_load,
  input  logic [SLICES-1:0]    walk_done,
  input  logic [SLICES-1:0]    init_done,
  output logic                 transfer_active,
  output logic                 drain_snapshot,
  output logic                 ports_open
);

  typedef enum logic [1:0] {
    CORE_IDLE,
    CORE_HOLD,
    CORE_WALK,
    CORE_ACK
  } core_state_t;

  core_state_t       core_state;
  logic [2:0]        settle;
  logic              req_sync;
  logic              withdrawn;
  logic [SLICES-1:0] walked;
  logic [SLICES-1:0] walk_done_q;
  logic              walks_ended;
  logic              mask_take;
  logic              mask_load;
  logic              mask_loaded;

  // ---- Request synchronizer --------------------------------------------------
  slc_sync #(.WIDTH(1)) u_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (mask_req),
    .q     (req_sync)
  );

  // ---- Walk ends -------------------------------------------------------------
  // The slices' walk_done pulses cross the die to this unit, so they are
  // taken into a register first. The walk is seen to end one edge later, and
  // the drain counters' snapshot is corrected for that edge (top_evict).
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      walk_done_q <= '0;
    end else begin
      walk_done_q <= walk_done;
    end
  end

  // ---- Handshake -------------------------------------------------------------
  // A request is served from the fourth edge after reset, once every slice
  // is past its reset pipeline. A slice still clearing its mask rows starts
  // the walk when it is done.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      settle <= '0;
    end else begin
      settle <= {settle[1:0], 1'b1};
    end
  end

  assign mask_take       = (core_state == CORE_IDLE) && req_sync && settle[2];
  assign mask_load       = (core_state == CORE_HOLD) && req_sync && beats_merged;
  assign walks_ended     = ((walked | walk_done_q) == '1);
  assign drain_snapshot  = (core_state == CORE_WALK) && walks_ended;
  assign mask_hold       = (core_state == CORE_HOLD);
  assign transfer_active = (core_state == CORE_HOLD) || (core_state == CORE_WALK);

  // A request that falls before the acknowledge was withdrawn by an APB
  // reset. The walk already started is completed without an acknowledge,
  // so that a later request is never answered by it.
  //
  // mask_need stays high until a transfer is acknowledged. After rst_n alone
  // the APB side can take the acknowledge of a transfer from before the
  // reset while the core serves that transfer again, and the need then makes
  // it send another, so that BUSY covers the walk.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      core_state   <= CORE_IDLE;
      mask_ack     <= 1'b0;
      mask_need    <= 1'b1;
      mask_loaded  <= 1'b0;
      waymask_load <= 1'b0;
      walked       <= '0;
      withdrawn    <= 1'b0;
    end else begin
      waymask_load <= mask_load;
      case (core_state)
        CORE_IDLE: begin
          walked    <= '0;
          withdrawn <= 1'b0;
          if (mask_take) begin
            core_state <= CORE_HOLD;
          end
        end
        CORE_HOLD: begin
          if (!req_sync) begin
            core_state <= CORE_IDLE;
          end else if (mask_load) begin
            core_state  <= CORE_WALK;
            mask_loaded <= 1'b1;
          end
        end
        CORE_WALK: begin
          walked    <= walked | walk_done_q;
          withdrawn <= withdrawn || !req_sync;
          if (walks_ended && (withdrawn || !req_sync)) begin
            core_state <= CORE_IDLE;
          end else if (walks_ended) begin
            core_state <= CORE_ACK;
            mask_ack   <= 1'b1;
            mask_need  <= 1'b0;
          end
        end
        default: begin
          if (!req_sync) begin
            core_state <= CORE_IDLE;
            mask_ack   <= 1'b0;
          end
        end
      endcase
    end
  end

  // The APB side holds mask_data from before the request rose until the
  // acknowledge falls, so it is taken here without a synchronizer.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      waymask <= '1;
    end else if (mask_load) begin
      waymask <= mask_data;
    end
  end

  // ---- Port gating -----------------------------------------------------------
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ports_open <= 1'b0;
    end else begin
      ports_open <= (init_done == '1) && mask_loaded;
    end
  end

endmodule
