// ============================================================================
// slice_data_banks.sv  Data banks, write buffer and read forwarding
// ============================================================================

module slice_data_banks
  import slc_pkg::*;
(
  input  logic                           clk,
  input  logic                           rst_n,
  input  logic                           scan_en,

  input  logic                           read_valid,
  input  logic [SET_W+1:0]               read_row,
  input  logic [GRANULES-1:0]            read_groups,

  input  logic                           evict_valid,
  input  logic [SET_W+1:0]               evict_row,

  input  logic                           write_valid,
  input  logic [SET_W+1:0]               write_row,
  input  logic [1:0]                     write_group,
  input  logic [GRANULE_W-1:0]           write_data,

  output logic [GRANULES-1:0]            group_pending,
  output logic [1:0]                     buffer_count,
  output logic [GRANULES*GRANULE_W-1:0]  read_data
);

  localparam int SLOTS = 2;

  logic [GRANULES-1:0]                   group_read;
  logic [GRANULES-1:0]                   group_direct;
  logic [GRANULES-1:0]                   group_drain;
  logic [GRANULES-1:0]                   group_ce;
  logic [GRANULES-1:0]                   group_we;
  logic [GRANULES-1:0][SET_W+1:0]        group_addr;
  logic [GRANULES-1:0][GRANULE_W-1:0]    group_wdata;
  logic [GRANULES-1:0][GRANULE_W-1:0]    group_rdata;
  logic [GRANULES-1:0][SET_W+1:0]        drain_row;
  logic [GRANULES-1:0][GRANULE_W-1:0]    drain_data;
  logic                                  write_blocked;

  logic [SLOTS-1:0]                      slot_valid;
  logic [SLOTS-1:0]                      slot_fresh;
  logic [SLOTS-1:0][SET_W+1:0]           slot_row;
  logic [SLOTS-1:0][1:0]                 slot_group;
  logic [SLOTS-1:0][GRANULE_W-1:0]       slot_data;
  logic [SLOTS-1:0]                      slot_drain;
  logic [SLOTS-1:0]                      slot_cancel;
  logic [SLOTS-1:0]                      slot_load;
  logic [SLOTS-1:0]                      slot_clock;

  logic [GRANULES-1:0]                   last_groups;
  logic [SET_W+1:0]                      last_row;

  // ---- Port use per group --------------------------------------------------
  // Reads win every group they use. A camera write that loses goes to the
  // buffer, which holds at most one granule per group.
  always_comb begin
    for (int g = 0; g < GRANULES; g++) begin
      group_read[g]   = evict_valid || (read_valid && read_groups[g]);
      group_direct[g] = write_valid && write_group == g[1:0] && !group_read[g];
    end
    write_blocked = write_valid && group_read[write_group];
  end

  always_comb begin
    group_drain   = '0;
    group_pending = '0;
    drain_row     = '0;
    drain_data    = '0;
    for (int i = 0; i < SLOTS; i++) begin
      slot_drain[i]  = slot_valid[i] && !group_read[slot_group[i]] && !group_direct[slot_group[i]];
      slot_cancel[i] = slot_valid[i] && group_direct[slot_group[i]] && slot_row[i] == write_row;
      if (slot_valid[i]) begin
        group_pending[slot_group[i]] = 1'b1;
      end
      if (slot_drain[i]) begin
        group_drain[slot_group[i]] = 1'b1;
        drain_row[slot_group[i]]   = slot_row[i];
        drain_data[slot_group[i]]  = slot_data[i];
      end
    end
  end

  // ---- Write buffer --------------------------------------------------------
  // The pipeline admits a beat only while the buffer can take every write
  // that may lose its group, so a free slot exists when one is blocked.
  always_comb begin
    slot_load = '0;
    if (write_blocked) begin
      if (!slot_valid[0]) begin
        slot_load[0] = 1'b1;
      end else begin
        slot_load[1] = 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      slot_valid <= '0;
      slot_fresh <= '0;
    end else begin
      for (int i = 0; i < SLOTS; i++) begin
        if (slot_load[i]) begin
          slot_valid[i] <= 1'b1;
        end else if (slot_drain[i] || slot_cancel[i]) begin
          slot_valid[i] <= 1'b0;
        end
        slot_fresh[i] <= slot_load[i];
      end
    end
  end

  for (genvar i = 0; i < SLOTS; i++) begin : g_slot
    slc_clock_gate u_gate (
      .clk         (clk),
      .enable      (slot_load[i]),
      .test_enable (scan_en),
      .gclk        (slot_clock[i])
    );

    logic [SET_W+1:0]     row;
    logic [1:0]           group;
    logic [GRANULE_W-1:0] data;

    always_ff @(posedge slot_clock[i]) begin
      row   <= write_row;
      group <= write_group;
      data  <= write_data;
    end

    assign slot_row[i]   = row;
    assign slot_group[i] = group;
    assign slot_data[i]  = data;
  end

  assign buffer_count = {1'b0, slot_valid[0]} + {1'b0, slot_valid[1]};

  // ---- Macro controls ------------------------------------------------------
  always_comb begin
    for (int g = 0; g < GRANULES; g++) begin
      group_ce[g] = group_read[g] || group_direct[g] || group_drain[g];
      group_we[g] = !group_read[g] && (group_direct[g] || group_drain[g]);
      if (evict_valid) begin
        group_addr[g] = evict_row;
      end else if (group_read[g]) begin
        group_addr[g] = read_row;
      end else if (group_direct[g]) begin
        group_addr[g] = write_row;
      end else begin
        group_addr[g] = drain_row[g];
      end
      group_wdata[g] = group_direct[g] ? write_data : drain_data[g];
    end
  end

  // ---- Banks ---------------------------------------------------------------
  // Group g holds granule g of every line at row {set, way}, 32 bits a macro
  for (genvar g = 0; g < GRANULES; g++) begin : g_group
    for (genvar k = 0; k < 4; k++) begin : g_macro
      slc_ram_256x32 u_ram (
        .clk   (clk),
        .ce    (group_ce[g]),
        .we    (group_we[g]),
        .addr  (group_addr[g]),
        .wdata (group_wdata[g][32*k +: 32]),
        .rdata (group_rdata[g][32*k +: 32])
      );
    end
  end

  // ---- Read forwarding -----------------------------------------------------
  // A read takes a buffered granule of its row. A slot written at the read's
  // own edge is newer than the read and is passed over.
  always_ff @(posedge clk) begin
    last_groups <= group_read;
    last_row    <= evict_valid ? evict_row : read_row;
  end

  always_comb begin
    for (int g = 0; g < GRANULES; g++) begin
      read_data[g*GRANULE_W +: GRANULE_W] = group_rdata[g];
      for (int i = 0; i < SLOTS; i++) begin
        if (last_groups[g] && slot_valid[i] && !slot_fresh[i] && slot_group[i] == g[1:0] && slot_row[i] == last_row) begin
          read_data[g*GRANULE_W +: GRANULE_W] = slot_data[i];
        end
      end
    end
  end

endmodule
