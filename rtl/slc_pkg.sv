// ============================================================================
// slc_pkg.sv  Bayberry-SLC shared parameters and field widths
// ============================================================================

package slc_pkg;

  // ---- Sizing ----------------------------------------------------------------
  // Half-line read-return entries per slice (2 to 6)
  localparam int RETURN_DEPTH   = 4;

  // ---- Address fields --------------------------------------------------------
  localparam int ADDR_W         = 40;
  localparam int TAG_W          = 26;
  localparam int SET_W          = 6;
  localparam int WAYS           = 4;
  localparam int GRANULES       = 4;
  localparam int SLICES         = 4;
  localparam int STREAMS        = 4;

  // {tag, set, granule}: a camera beat's address inside a slice
  localparam int GRANULE_ADDR_W = TAG_W + SET_W + 2;
  // {tag, set}: a line's address inside a slice
  localparam int LINE_ADDR_W    = TAG_W + SET_W;

  // ---- Data widths -----------------------------------------------------------
  localparam int GRANULE_W      = 128;
  localparam int BEAT_W         = 256;

  // ---- Top to slice flow control ---------------------------------------------
  localparam int WR_FIFO_DEPTH  = 4;
  localparam int RET_FIFO_DEPTH = 2;
  localparam int BURST_TAG_W    = 3;

endpackage
