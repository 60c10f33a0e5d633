// ============================================================================
// slice_wr_fifo.sv  Camera beat input FIFO with replay
// ============================================================================

module slice_wr_fifo
  import slc_pkg::*;
#(
  localparam int SLOT_W = $clog2(2 * WR_FIFO_DEPTH)
)
(
  input  logic                      clk,
  input  logic                      rst_n,

  input  logic                      wr_valid,
  input  logic [GRANULE_ADDR_W-1:0] wr_addr,
  input  logic [GRANULE_W-1:0]      wr_data,
  input  logic [1:0]                wr_stream,
  input  logic [BURST_TAG_W-1:0]    wr_tag,
  output logic                      wr_credit,
  output logic                      wr_done,
  output logic [BURST_TAG_W-1:0]    wr_done_tag,

  input  logic                      issue,
  input  logic                      rewind,
  input  logic [SLOT_W-1:0]         rewind_index,
  output logic                      head_valid,
  output logic [SLOT_W-1:0]         head_index,
  output logic [GRANULE_ADDR_W-1:0] head_addr,
  output logic [1:0]                head_stream,
  output logic                      head_forced,

  input  logic                      force_valid,
  input  logic [SLOT_W-1:0]         force_index,

  input  logic                      commit,
  input  logic [SLOT_W-1:0]         data_index,
  output logic [GRANULE_W-1:0]      data
);

  // Four slots beyond the credits, so that a credit can go back as soon as
  // its beat arrives
  localparam int DEPTH = 2 * WR_FIFO_DEPTH;

  logic                      in_valid;
  logic [GRANULE_ADDR_W-1:0] in_addr;
  logic [GRANULE_W-1:0]      in_data;
  logic [1:0]                in_stream;
  logic [BURST_TAG_W-1:0]    in_tag;

  logic [DEPTH-1:0][GRANULE_ADDR_W-1:0] entry_addr;
  logic [DEPTH-1:0][GRANULE_W-1:0]      entry_data;
  logic [DEPTH-1:0][1:0]                entry_stream;
  logic [DEPTH-1:0][BURST_TAG_W-1:0]    entry_tag;
  logic [DEPTH-1:0]                     entry_forced;

  // Pointers carry a wrap bit: write, issue and commit (oldest not merged)
  logic [SLOT_W:0]   write_pointer;
  logic [SLOT_W:0]   issue_pointer;
  logic [SLOT_W:0]   commit_pointer;
  logic [SLOT_W-1:0] rewind_offset;

  // Credits owed to the top, and beats held whose credit has gone back. The
  // second count goes negative when a beat merges before its credit leaves.
  logic [2:0]        credit_owed;
  logic [3:0]        credit_ahead;
  logic              credit_now;

  // ---- Port registers ------------------------------------------------------
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      in_valid <= 1'b0;
    end else begin
      in_valid <= wr_valid;
    end
  end

  always_ff @(posedge clk) begin
    in_addr   <= wr_addr;
    in_data   <= wr_data;
    in_stream <= wr_stream;
    in_tag    <= wr_tag;
  end

  // ---- Storage -------------------------------------------------------------
  // At most four beats are held on returned credits and four on credits the
  // top still holds, so a slot is free.
  always_ff @(posedge clk) begin
    if (in_valid) begin
      entry_addr[write_pointer[SLOT_W-1:0]]   <= in_addr;
      entry_data[write_pointer[SLOT_W-1:0]]   <= in_data;
      entry_stream[write_pointer[SLOT_W-1:0]] <= in_stream;
      entry_tag[write_pointer[SLOT_W-1:0]]    <= in_tag;
    end
  end

  // A beat that has forced a line out keeps a flag in its slot, so that its
  // retries take no further line out.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      entry_forced <= '0;
    end else begin
      for (int slot = 0; slot < DEPTH; slot++) begin
        if (in_valid && write_pointer[SLOT_W-1:0] == slot[SLOT_W-1:0]) begin
          entry_forced[slot] <= 1'b0;
        end else if (force_valid && force_index == slot[SLOT_W-1:0]) begin
          entry_forced[slot] <= 1'b1;
        end
      end
    end
  end

  // ---- Pointers ------------------------------------------------------------
  // A replayed beat is issued again from its own slot, which stays until
  // the beat merges. The rewind index lies between commit and issue.
  assign rewind_offset = rewind_index - commit_pointer[SLOT_W-1:0];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_pointer  <= '0;
      issue_pointer  <= '0;
      commit_pointer <= '0;
    end else begin
      if (in_valid) begin
        write_pointer <= write_pointer + 1'b1;
      end
      if (rewind) begin
        issue_pointer <= commit_pointer + {1'b0, rewind_offset};
      end else if (issue) begin
        issue_pointer <= issue_pointer + 1'b1;
      end
      if (commit) begin
        commit_pointer <= commit_pointer + 1'b1;
      end
    end
  end

  assign head_valid  = issue_pointer != write_pointer;
  assign head_index  = issue_pointer[SLOT_W-1:0];
  assign head_addr   = entry_addr[issue_pointer[SLOT_W-1:0]];
  assign head_stream = entry_stream[issue_pointer[SLOT_W-1:0]];
  assign head_forced = entry_forced[issue_pointer[SLOT_W-1:0]];
  assign data        = entry_data[data_index];

  // ---- Credit and merge acknowledge ----------------------------------------
  // A credit goes back when a beat arrives while fewer than four beats are
  // held on returned credits, and otherwise when a held beat merges. The
  // merge is counted a cycle late from wr_done, which keeps the late commit
  // out of this logic and only frees a slot later than it could.
  assign credit_now = (in_valid || credit_owed != 3'd0)
                   && (credit_ahead != 4'(WR_FIFO_DEPTH) || wr_done);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      credit_owed  <= '0;
      credit_ahead <= '0;
    end else begin
      credit_owed  <= credit_owed + 3'(in_valid) - 3'(credit_now);
      credit_ahead <= credit_ahead + 4'(credit_now) - 4'(wr_done);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      wr_credit <= 1'b0;
      wr_done   <= 1'b0;
    end else begin
      wr_credit <= credit_now;
      wr_done   <= commit;
    end
  end

  always_ff @(posedge clk) begin
    wr_done_tag <= entry_tag[commit_pointer[SLOT_W-1:0]];
  end

endmodule
